name,figure,value
kse,bench_cycles,151305
kse,bench_line_cycles,8448
kse,bench_synthesis_from_ns,815100
kse,bench_synthesis_to_ns,1.34226e+06
kse,cell_area_um2,2.08672e+06
kse,core_area_um2,6.74877e+06
kse,die_area_um2,6.97854e+06
kse,excepted_endpoints,2560
kse,exceptions,12
kse,hold_slack_ns,0.091064
kse,max_delays_ns,8.928
kse,period_ns,8.928
kse,power_mw,105.763
kse,setup_slack_ns,0.561712
kse,synth_cells,139205
kse,timed_endpoints,50194
kse,wire_length_um,8.23248e+06

name,figure,value
kse,bench_cycles,194293
kse,bench_line_cycles,12288
kse,bench_synthesis_from_ns,960519
kse,bench_synthesis_to_ns,1.72774e+06
kse,cell_area_um2,1.73402e+06
kse,core_area_um2,5.76902e+06
kse,die_area_um2,5.98161e+06
kse,excepted_endpoints,2560
kse,exceptions,12
kse,hold_slack_ns,0.092102
kse,max_delays_ns,8.928
kse,period_ns,8.928
kse,power_mw,93.9166
kse,setup_slack_ns,0.752535
kse,synth_cells,111506
kse,timed_endpoints,44650
kse,wire_length_um,6.86281e+06
kse125,bench_cycles,194596
kse125,bench_line_cycles,12288
kse125,bench_synthesis_from_ns,860984
kse125,bench_synthesis_to_ns,1.54846e+06
kse125,cell_area_um2,1.73005e+06
kse125,core_area_um2,5.76902e+06
kse125,die_area_um2,5.98161e+06
kse125,excepted_endpoints,2580
kse125,exceptions,12
kse125,hold_slack_ns,0.106035
kse125,max_delays_ns,8
kse125,period_ns,8
kse125,power_mw,104.661
kse125,setup_slack_ns,0.489726
kse125,synth_cells,108842
kse125,timed_endpoints,44686
kse125,wire_length_um,7.05826e+06
kse_eco1,bench_cycles,194378
kse_eco1,bench_line_cycles,12288
kse_eco1,bench_synthesis_from_ns,960519
kse_eco1,bench_synthesis_to_ns,1.72774e+06
kse_eco1,cell_area_um2,1.73471e+06
kse_eco1,core_area_um2,5.76902e+06
kse_eco1,die_area_um2,5.98161e+06
kse_eco1,excepted_endpoints,2580
kse_eco1,exceptions,12
kse_eco1,hold_slack_ns,0.091579
kse_eco1,max_delays_ns,8.928
kse_eco1,period_ns,8.928
kse_eco1,power_mw,93.9345
kse_eco1,setup_slack_ns,0.755048
kse_eco1,synth_cells,111661
kse_eco1,timed_endpoints,44686
kse_eco1,wire_length_um,6.86676e+06

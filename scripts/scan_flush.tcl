# Netlist of a laid-out database, stitched scan chains included, for the scan flush simulation
read_db $env(DATABASE)
write_verilog $env(NETLIST)
puts "scan_flush: wrote $env(NETLIST) from $env(DATABASE)"

# gatesyn script: synthesis of one kit's netlist from the variables that tools.mk exports

set top $env(DESIGN_NAME)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(NUM_CORES)

# Libraries
read_liberty {*}$env(LIB_FILES)
set_dont_use -quiet $env(DONT_USE_CELLS)
unset_dont_use -quiet $env(CLOCK_GATE_CELL)
read_lef {*}$env(LEF_FILES)

# Registers pair by name with the RTL and keep their polarity, for the equivalence and RTL checks.
# Each lane is built on its own, so that its gates carry the lane's name for the placement regions
# and no register is shared between lanes.
set_keep_hierarchy -across $env(KEEP_MODULES)
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
foreach list $env(FILE_LISTS) {
  set channel [open $list]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
      lappend sources $line
    }
  }
  close $channel
}
read_rtl -top $top {*}$sources
link_design $top

# Constraints
if {[info exists env(PORT_DRIVER)]} {
  set port_driver $env(PORT_DRIVER)
}
read_sdc -read_dir $env(SDC_HELPERS) $env(SDC_FILE)
set_tie_cells -high $env(TIE_HIGH) -low $env(TIE_LOW)

# Clock gates stay, even one that its enable holds open.
set_dont_touch [get_cells -hierarchical *u_icg]

# A grade may ask for more than the default effort (SYNTH_EFFORT).
set options {}
if {[info exists env(SYNTH_EFFORT)]} {
  lappend options -effort $env(SYNTH_EFFORT)
}
synthesize {*}$options -stages $out/stages
write_netlist -flat -paths $out/$top.v

report_cell_usage -flat
report_design_area
report_checks -path_count 20 -group_path_count 5
report_wns
report_tns

# Technology set-up for IHP SG13G2, copied from the installed kit into the build folder
# usage: tclsh flow/platform.tcl DESTINATION
# The copy only drops cells and layers or tightens rules; nothing of the kit is widened.

set destination [lindex $argv 0]
set stock $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

file delete -force $destination
file mkdir $destination

proc copy_into {folder files} {
  file mkdir $folder
  foreach name $files {
    file copy -force $name $folder
  }
}

# Views of the standard cells and of the three macros in use
copy_into $destination/lef [list $stock/lef/sg13g2_tech.lef $stock/lef/sg13g2_stdcell.lef]
copy_into $destination/lib [glob $stock/lib/sg13g2_stdcell_*_1p*V_*C.lib]
copy_into $destination/gds [list $stock/gds/sg13g2_stdcell.gds]
copy_into $destination/cdl [list $stock/cdl/sg13g2_stdcell.cdl]
foreach macro $macros {
  copy_into $destination/lef [list $kit/sg13g2_sram/lef/$macro.lef]
  copy_into $destination/lib [glob $kit/sg13g2_sram/lib/${macro}_*.lib]
  copy_into $destination/gds [list $kit/sg13g2_sram/gds/$macro.gds]
  copy_into $destination/cdl [list $kit/sg13g2_sram/cdl/$macro.cdl]
}

# Parasitics, layer maps and rule decks as shipped
foreach name {setRC.tcl rcx_patterns.rules IHP_rcx_patterns.rules sg13g2.lyt sg13g2.lyp sg13g2.map fill.json} {
  file copy -force $stock/$name $destination
}
foreach folder {drc lvs} {
  file copy -force $stock/$folder $destination
}

# Via resistance as the technology LEF gives it. The stock wire settings put 2 ohms on a cut of
# Via1 to Via4 where the LEF has 20, which made the clock tree 0.75 ns faster than sign-off's
# extraction finds it. Each cut layer's RESISTANCE replaces the stock value, in kilohms.
set channel [open $destination/lef/sg13g2_tech.lef]
set tech [read $channel]
close $channel
set channel [open $destination/setRC.tcl]
set rc [read $channel]
close $channel
foreach {block layer} [regexp -all -inline {\nLAYER (\w+)\n.*?\nEND \1\n} $tech] {
  if {[regexp {\n\s*TYPE\s+CUT ;} $block] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $block -> ohms]} {
    regsub -line "^set_layer_rc -via $layer -resistance .*$" $rc "set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]" rc
  }
}
set channel [open $destination/setRC.tcl w]
puts -nonewline $channel $rc
close $channel

# Routing tracks on the cell grid. Sites are 0.48 um wide and rows 3.78 um (9 x 0.42) tall, so the
# vertical tracks of Metal1 to Metal5 sit on 0.48 um and the horizontal ones on 0.42 um. The stock
# tracks miss that grid, which slows the router. TopMetal2 is the chip's and gets no tracks.
set tracks [open $destination/make_tracks.tcl w]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42"
}
puts $tracks "make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28"
close $tracks

# Global routing resources. Signals route on Metal2 to TopMetal1, never on TopMetal2.
set routing [open $destination/fastroute.tcl w]
puts $routing "set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1"
puts $routing "set_global_routing_layer_adjustment Metal2 0.65"
puts $routing "set_global_routing_layer_adjustment Metal3 0.5"
puts $routing "set_global_routing_layer_adjustment Metal4-TopMetal1 0.15"
close $routing

# Cells that no step may use
set cells [open $destination/cells.tcl w]
puts $cells "set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}"
# Synthesis maps to plain flops, which the scan step swaps, and leaves delay cells and diodes to
# later steps. sdfbbp_1 stays in, as the only flop with an asynchronous set.
puts $cells "set synthesis_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd* sg13g2_antennanp}"
puts $cells "set tie_high {sg13g2_tiehi L_HI}"
puts $cells "set tie_low {sg13g2_tielo L_LO}"
# Decap cells break rule M1.b next to some cells, so filling uses fill cells alone.
puts $cells "set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}"
puts $cells "set site CoreSite"
close $cells

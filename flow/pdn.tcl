# Power grid. TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid must stop at the keep-out, so TopMetal1 is blocked there while the grid is built, and
# opened again for signals afterwards.
set keepout_box [lmap value $keepout {expr {round($value * $dbu)}}]
set top_blockage [odb::dbObstruction_create $block [[$block getTech] findLayer TopMetal1] {*}$keepout_box]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
# The rails join the TopMetal1 straps directly. Horizontal Metal5 straps in the core would lie
# along the rails, and a connection between the two becomes a via stack the whole width of the
# core whose Metal2 to Metal4 pads close those layers to every vertical wire, so Metal5 carries
# supply only over the SRAMs.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4 along the pin edge
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
odb::dbObstruction_destroy $top_blockage

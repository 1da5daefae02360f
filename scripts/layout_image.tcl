# Picture of the final layout for the documents, in OpenROAD's viewer
# usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl, with PLATFORM_DIR, DEF_FILE and IMAGE set

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $env(DEF_FILE)

# Cells and signal wires; the supply straps and fill would hide them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $env(IMAGE)

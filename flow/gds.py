# GDS of the routed block: its DEF streamed through the kit's layer map, with the layouts of the
# standard cells and SRAMs merged in
# usage: klayout -zz -rd routed=DEF -rd platform=DIR -rd top=NAME -rd out=GDS -r flow/gds.py

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
# The LEFs are named with full paths: the technology file would look for them beside the DEF,
# and a DEF read without them loses its vias with no more than a warning.
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top_index = layout.cell(top).cell_index()

# Cell abstracts from the LEFs give way to the real layouts; the vias stay
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()
cell_layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
cell_layouts += sorted(glob.glob(os.path.join(platform, "gds", "RM_IHPSG13_*.gds")))
for name in cell_layouts:
    layout.read(name)

# Only the top and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell that the DEF places must have a layout. Cells inside the SRAMs' own layouts may be
# empty as shipped.
empty = [cell.name for cell in result.each_cell() if cell.name in placed and cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
print("gds: %d cells, %d without layout %s, %d orphans %s" % (result.cells(), len(empty), empty[:5], len(orphans), orphans[:5]))
if empty or orphans:
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
result.write(out, options)
print("gds: wrote %s" % out)

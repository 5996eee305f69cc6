# GRANULITE-TCR GDS stream-out
#
# Run as: klayout -b -r flow/stream_gds.py -rd def_file=D -rd out_file=G -rd top=T

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Name every LEF by its full path, because the technology's LEF paths count from the DEF's
# folder and a missing LEF only drops the vias with a warning.
lef_files = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(refs, "sg13g2_io", "lef", "sg13g2_io.lef")]
lef_files += [os.path.join(refs, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(refs, "sg13g2_io", "gds", "sg13g2_io.gds")]
gds_files += [os.path.join(refs, "sg13g2_sram", "gds", name + ".gds") for name in macros]
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        print("stream_gds: ERROR missing %s" % path)
        sys.exit(1)

# read the routed DEF
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print("stream_gds: read %s" % def_file)

# Empty the cell abstracts and read the cells' layouts in their place.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print("stream_gds: merged %s" % path)

# copy the design alone
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# Fail on a cell without layout, except the SRAMs' empty bit-cell placeholders.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("stream_gds: ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("stream_gds: ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file)
print("stream_gds: wrote %s" % out_file)

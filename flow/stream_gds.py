import os
import re
import sys

import klayout.db as db

# INPUTS
def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeregfile_128x64", "fakeram7_64x21", "fakeram7_256x32", "fakeram_256x64"]
lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(kit, "lef", f"{name}.lef") for name in macros]
cell_gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The kit ships no layout of its SRAMs. They stay empty cells, which the
# sign-off decks take as black boxes.
allow_empty = re.compile(r"(fakeram|fakeregfile).*")

# READER SETTINGS
# Layers, datatypes and the database unit come from the kit's technology
# file. Its LEF path is relative to the flow's own folder, so the LEF files
# are named here in full.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.read_lef_with_def = False

# Placement blockages and regions are no mask shapes, and the kit's layer
# map has no layer for them.
config.produce_placement_blockages = False
config.produce_regions = False

# Standard cells take their layout from the kit's GDS, never from the LEF
cell_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
options.lefdef_config = config

# MERGE
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# Every placed master must have a layout, the SRAMs excepted
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
missing = [name for name in empty if not allow_empty.fullmatch(name)]
for name in empty:
    print(f"{'missing' if name in missing else 'empty, allowed'}: {name}")
if missing:
    sys.exit(f"{len(missing)} cells have no layout")
if top.name != "myna_gbf":
    sys.exit(f"top cell is {top.name}, not myna_gbf")

layout.write(gds_file)
print(f"{gds_file}: top {top.name}, {len(used)} cells in {sum(1 for _ in top.each_inst())} instances")

import re
import sys

import pya

# run as: klayout -zz -r stream_gds.py -rd def=FILE -rd lefs="..." -rd gds="..." -rd map=FILE -rd out=FILE
#   -rd allow_empty=REGEX names cells that may stay without layout

lefs = lefs.split()
gds_files = gds.split()
empty_pattern = re.compile(globals().get("allow_empty", "^$"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.create_other_layers = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
# macros come from their gds, so only their names are read from the lef
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cells already drawn keep their layout; a block's gds brings copies of the kit's cells
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if (cell.is_ghost_cell() or cell.is_empty()) and not empty_pattern.search(cell.name):
        missing.append(cell.name)
if missing:
    print("stream_gds: no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))
    sys.exit(1)

# only the top's own tree is written
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print("stream_gds: %s written, top cell %s, %d cells" % (out, top.name, len(top.called_cells()) + 1))

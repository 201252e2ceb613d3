import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and blocks.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF, in that order")
parser.add_argument("--cells", action="append", default=[], help="GDS with the layouts of cells and blocks")
args = parser.parse_args()

# DESIGN
# Cells come in empty from the DEF and take their layouts from the GDS files below. Pins go to
# the drawing layer and to the pin layer, as the layer map gives them.
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# A block's GDS holds the kit's cells again; the copy read first is kept.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.cells:
    layout.read(path, merge)

missing = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()})
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.gds_file, save)
print(f"wrote {args.gds_file}: {top.name}, {len(top.called_cells())} cells below it")

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.", fromfile_prefix_chars="@")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", action="append", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# cell layouts
libraries = []
library_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    library_cells.update(cell.name for cell in library.each_cell())

# The technology file names its LEF relative to a flow folder, so the LEFs are given here instead. Cells found in
# the layouts are taken from them, and the rest keep their LEF views.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layouts = libraries
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

# every placed cell must have its layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
used = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in used if name not in library_cells and name.upper().startswith("VIA")}
missing = sorted(name for name in used - library_cells - vias if not (allowed and allowed.fullmatch(name)))
abstract = sorted(name for name in used - library_cells - vias if allowed and allowed.fullmatch(name))
print(f"gds merge: {len(used)} cells under {args.top}, {len(used & library_cells)} from layouts, "
      f"{len(vias)} vias, {len(abstract)} as LEF views ({' '.join(abstract)})")
if missing:
    sys.exit(f"gds merge: {len(missing)} cells have no layout, first: {' '.join(missing[:5])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(args.output)
print(f"gds merge: wrote {args.output}")

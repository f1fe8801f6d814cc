# GDS of the routed layout

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--seal")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()


def progress(text):
    print(f"gds_merge: {text} ({time.time() - start:.0f} s)", flush=True)


# Read the DEF with the platform's layer map and absolute LEF paths
# The LEF paths are set here because a .lyt's relative paths count from the
# DEF's folder, and a layout read from elsewhere then loses its vias.
tech = db.Technology()
tech.load(args.lyt)
options = tech.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: FAIL no cell {args.top} in {args.def_file}")
progress(f"read {args.def_file}, {top.child_instances()} instances")

# Find the cells that the DEF places, apart from its vias
placed = {}
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if not cell.name.startswith("VIA_"):
        placed[cell.name] = cell

# Replace each placed cell's abstract with its layout from the libraries
filled = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    count = 0
    for name, cell in placed.items():
        source = library.cell(name)
        if name in filled or source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        filled.add(name)
        count += 1
    progress(f"{count} cells from {path}")

missing = sorted(set(placed) - filled)
if missing:
    sys.exit(f"gds_merge: FAIL no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Drop the LEF cells that nothing places
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

# Put the seal ring's shapes into the top cell itself
if args.seal:
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    shapes = 0
    for index in seal.layer_indexes():
        region = db.Region(seal_top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        target = layout.layer(seal.get_info(index))
        top.shapes(target).insert(region)
        shapes += region.count()
    progress(f"seal ring {seal_top.bbox().width() * layout.dbu:.2f} um wide, {shapes} shapes in {args.top}")

# Check that every placed cell has a layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("VIA_")]
empty = [name for name in empty if not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", name)]
if empty:
    sys.exit(f"gds_merge: FAIL empty cells: {' '.join(empty[:10])}")

layout.write(args.out)
progress(f"wrote {args.out}, {len(placed)} cell types, {layout.cells()} cells in all")

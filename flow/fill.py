# Density fill of the chip GDS

import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=400.0, help="tile side in um")
args = parser.parse_args()
start = time.time()


def progress(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# Fill patterns and keep-outs by layer, in um, from the kit's filler rules
# Each pattern is a list of passes (width, height, pitch x, pitch y); a later
# pass fills what the earlier ones left, at the fill-to-fill space.
#   space: fill to drawn shapes of the layer (AFil.c1, MFil.c, TMxFil.c)
#   fill_space: fill to fill (AFil.b, MFil.b, TMxFil.b)
#   macros: cell names whose whole outline is kept free on this layer
PADS = r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_"
SRAMS = r"RM_IHPSG13_"
METAL_PASSES = [(3.0, 3.0, 4.2, 4.2), (1.2, 1.2, 1.8, 1.8)]
DENSE_PASSES = [(3.4, 3.4, 4.2, 4.2), (1.2, 1.2, 1.8, 1.8)]

# Metal3 takes squares of the least width in the gaps that the others leave
# An 800 um window beside the lowest SRAM row, half over the SRAMs, whose
# outlines get no fill, came to 24.0% of Metal3 against the 25% of M3Fil.h.
GAP_PASS = (1.0, 1.0, 1.42, 1.42)
LAYERS = [
    dict(name="Metal1", fill=(8, 22), drawn=[(8, 0), (8, 2)], space=0.42, fill_space=0.42,
         trans=1.0, passes=DENSE_PASSES, macros=[PADS, SRAMS]),
    dict(name="Metal2", fill=(10, 22), drawn=[(10, 0), (10, 2)], space=0.42, fill_space=0.42,
         trans=1.0, passes=DENSE_PASSES, macros=[PADS, SRAMS]),
    dict(name="Metal3", fill=(30, 22), drawn=[(30, 0), (30, 2)], space=0.42, fill_space=0.42,
         trans=1.0, passes=DENSE_PASSES + [GAP_PASS], macros=[PADS, SRAMS]),
    dict(name="Metal4", fill=(50, 22), drawn=[(50, 0), (50, 2)], space=0.42, fill_space=0.42,
         trans=1.0, passes=METAL_PASSES, macros=[PADS, SRAMS]),
    dict(name="Metal5", fill=(67, 22), drawn=[(67, 0), (67, 2)], space=0.42, fill_space=0.42,
         trans=1.0, passes=METAL_PASSES, macros=[PADS]),
    dict(name="TopMetal1", fill=(126, 22), drawn=[(126, 0), (126, 2)], space=3.0, fill_space=3.05,
         trans=4.9, passes=[(6.0, 6.0, 9.05, 9.05)], macros=[PADS]),
    dict(name="TopMetal2", fill=(134, 22), drawn=[(134, 0), (134, 2)], space=3.0, fill_space=3.05,
         trans=4.9, passes=[(6.0, 6.0, 9.05, 9.05)], macros=[PADS]),
]

# Activ and GatPoly fill go together, outside every cell
# A 5 um unit holds a 3.8 um Activ square and a GatPoly bar across it, which
# overhangs the square by 0.2 um at each end (GFil.j) and keeps 0.8 um to the
# next bar (GFil.c). Units keep 1.2 um from every cell outline, which covers
# the Activ, GatPoly, Cont and NWell spacings of both fill layers.
DEVICE_UNIT = 5.0
DEVICE_SHAPES = {"Activ": ((1, 22), (0.6, 0.6, 4.4, 4.4)), "GatPoly": ((5, 22), (0.4, 1.8, 4.6, 3.2))}
DEVICE_SPACE = 1.2
DEVICE_DRAWN_AREA = {"Activ": [(1, 0), (1, 20)], "GatPoly": [(5, 0)]}
DEVICE_DRAWN = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (32, 0), (26, 0)]

# Fill stays inside the seal ring by more than its Activ spacing (Seal.b)
SEAL_LAYER = (39, 0)
SEAL_MARGIN = 5.0
NO_FILL = [(160, 0)]
TRANS = (26, 0)

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: FAIL no cell {args.top} in {args.gds}")
dbu = layout.dbu
progress(f"read {args.gds}")


def units(value):
    return int(round(value / dbu))


def layer_index(spec):
    return layout.find_layer(db.LayerInfo(*spec))


# Area inside the seal ring
seal = layer_index(SEAL_LAYER)
if seal is None:
    sys.exit("fill: FAIL no seal ring in the layout")
seal_ring = db.Region(top.begin_shapes_rec(seal)).merged()
inside = seal_ring.holes().sized(-units(SEAL_MARGIN))
if inside.is_empty():
    sys.exit("fill: FAIL the seal ring encloses nothing")
progress(f"fill area inside the seal ring {inside.bbox().width() * dbu:.2f} um wide")

# Outlines of the placed cells by kind
outlines = {PADS: db.Region(), SRAMS: db.Region()}
cell_outlines = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    cell_outlines.insert(box)
    for pattern, region in outlines.items():
        if re.match(pattern, cell.name):
            region.insert(box)
cell_outlines.merge()
for region in outlines.values():
    region.merge()
progress(f"{cell_outlines.count()} merged cell outlines, {outlines[PADS].count()} pad and "
         f"{outlines[SRAMS].count()} SRAM outlines")


# Flat shapes of some layers near a box
def shapes_near(specs, box, recursive=True):
    region = db.Region()
    for spec in specs:
        index = layer_index(spec)
        if index is None:
            continue
        if recursive:
            region.insert(top.begin_shapes_rec_touching(index, box))
        else:
            region.insert(top.shapes(index))
    return region


# Candidate boxes of one pass whose lower-left corner lies in a tile
def candidates(tile, offsets, pitch_x, pitch_y):
    region = db.Region()
    first_x = -(-tile.left // pitch_x) * pitch_x
    first_y = -(-tile.bottom // pitch_y) * pitch_y
    for x in range(first_x, tile.right, pitch_x):
        for y in range(first_y, tile.top, pitch_y):
            for left, bottom, right, top_edge in offsets:
                region.insert(db.Box(x + left, y + bottom, x + right, y + top_edge))
    return region


def fill_metal(spec, tile):
    margin = units(max(spec["space"], spec["trans"], spec["fill_space"]) + 12.0)
    window = tile.enlarged(margin, margin)
    blocked = shapes_near(spec["drawn"], window).merged().sized(units(spec["space"]))
    blocked += shapes_near([TRANS], window).sized(units(spec["trans"]))
    blocked += shapes_near(NO_FILL + [(spec["fill"][0], 23)], window)
    for pattern in spec["macros"]:
        blocked += (outlines[pattern] & db.Region(window)).sized(units(spec["space"]))
    area = inside & db.Region(window)

    # Fill a border around the tile in every pass but the last
    # A tile's last pass must see the earlier passes' boxes of its neighbours,
    # or boxes of two passes meet across the tile edge and merge into one
    # wider than MFil.a2 allows. Only boxes that start inside the tile are kept.
    reach = units(max(width for width, _, _, _ in spec["passes"]) + spec["fill_space"]) + 1
    placed = db.Region()
    for number, (width, height, pitch_x, pitch_y) in enumerate(spec["passes"]):
        border = reach * (len(spec["passes"]) - 1 - number)
        boxes = candidates(tile.enlarged(border, border), [(0, 0, units(width), units(height))],
                           units(pitch_x), units(pitch_y))
        boxes = boxes.inside(area).not_interacting(blocked)
        placed += boxes
        blocked += boxes.sized(units(spec["fill_space"]))
    drawn = (shapes_near(spec["drawn"][:1], tile) & db.Region(tile)).area()
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())
             if tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top]
    return {spec["fill"]: (boxes, drawn)}


def fill_device(tile):
    margin = units(DEVICE_SPACE + 2 * DEVICE_UNIT)
    window = tile.enlarged(margin, margin)
    blocked = (cell_outlines & db.Region(window)).sized(units(DEVICE_SPACE))
    blocked += shapes_near(DEVICE_DRAWN, window, recursive=False).sized(units(DEVICE_SPACE))
    blocked += shapes_near(NO_FILL + [(1, 23), (5, 23)], window)
    area = inside & db.Region(window)
    pitch = units(DEVICE_UNIT)
    low_x = min(shape[1][0] for shape in DEVICE_SHAPES.values())
    low_y = min(shape[1][1] for shape in DEVICE_SHAPES.values())
    high_x = max(shape[1][2] for shape in DEVICE_SHAPES.values())
    high_y = max(shape[1][3] for shape in DEVICE_SHAPES.values())
    footprint = (units(low_x), units(low_y), units(high_x), units(high_y))
    kept = candidates(tile, [footprint], pitch, pitch).inside(area).not_interacting(blocked)
    result = {}
    for name, (fill_layer, (left, bottom, right, top_edge)) in DEVICE_SHAPES.items():
        dx = units(left) - footprint[0]
        dy = units(bottom) - footprint[1]
        width = units(right) - units(left)
        height = units(top_edge) - units(bottom)
        boxes = [(box.left + dx, box.bottom + dy, box.left + dx + width, box.bottom + dy + height)
                 for box in (polygon.bbox() for polygon in kept.each())]
        drawn = (shapes_near(DEVICE_DRAWN_AREA[name], tile) & db.Region(tile)).area()
        result[fill_layer] = (boxes, drawn)
    return result


def run_task(task):
    kind, index, tile = task
    tile = db.Box(*tile)
    if kind == "device":
        return kind, fill_device(tile)
    return LAYERS[index]["name"], fill_metal(LAYERS[index], tile)


# Cut the fill area into tiles and fill each layer tile by tile
extent = inside.bbox()
step = units(args.tile)
tiles = []
for x in range(extent.left, extent.right, step):
    for y in range(extent.bottom, extent.top, step):
        tiles.append((x, y, min(x + step, extent.right), min(y + step, extent.top)))
tasks = [("device", 0, tile) for tile in tiles]
tasks += [("metal", index, tile) for index in range(len(LAYERS)) for tile in tiles]
progress(f"{len(tiles)} tiles of {args.tile:.0f} um, {len(tasks)} tasks on {args.threads} processes")

fill_shapes = {}
drawn_area = {}
done = {}
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    for name, result in pool.imap_unordered(run_task, tasks, chunksize=1):
        for fill_layer, (boxes, drawn) in result.items():
            fill_shapes.setdefault(fill_layer, []).extend(boxes)
            drawn_area[fill_layer] = drawn_area.get(fill_layer, 0) + drawn
        done[name] = done.get(name, 0) + 1
        if done[name] == len(tiles):
            progress(f"{'Activ and GatPoly' if name == 'device' else name} filled")

# Insert the fill into the top cell and report it
names = {spec["fill"]: spec["name"] for spec in LAYERS}
names.update({shape[0]: name for name, shape in DEVICE_SHAPES.items()})
die_area = top.bbox().area()
summary = []
for fill_layer in sorted(fill_shapes, key=lambda spec: list(names).index(spec) if spec in names else 99):
    boxes = fill_shapes[fill_layer]
    shapes = top.shapes(layout.layer(*fill_layer))
    for box in boxes:
        shapes.insert(db.Box(*box))
    fill_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    merged = db.Region(shapes).merged()
    widest = max((min(polygon.bbox().width(), polygon.bbox().height()) for polygon in merged.each()), default=0)
    summary.append((names[fill_layer], fill_layer, len(boxes), drawn_area[fill_layer] / die_area,
                    fill_area / die_area, widest * dbu))

layout.write(args.out)
progress(f"wrote {args.out}")
print("fill: layer      fill      shapes   drawn %   fill %  total %  widest um")
for name, fill_layer, count, drawn, density, widest in summary:
    print(f"fill: {name:<10} {fill_layer[0]}/{fill_layer[1]:<6} {count:>9} {100 * drawn:>8.2f} {100 * density:>8.2f} "
          f"{100 * (drawn + density):>8.2f} {widest:>9.2f}")
progress("done")

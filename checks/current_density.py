#!/usr/bin/env python3
# Supply current density against the DC limits

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0

# The grid analysis joins a via to wire nodes up to a few um from its cuts, so
# a via edge whose ends lie outside every via goes to the nearest one.
VIA_REACH_UM = 5.0


def read_tech(path):
    """Routing and cut layers in stack order, with their DC limits and via definitions."""
    layers, limits, kinds, vias = [], {}, {}, {}
    layer = via = via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "TYPE":
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(layer)
                    kinds[layer] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) < 3:
                    raise ValueError(f"{path}: unread DC limit of {layer}: {line.strip()}")
                limits[layer] = float(words[2].rstrip(";"))
            elif layer and words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif words[0] == "VIA" and layer is None:
                via = words[1]
                vias[via] = defaultdict(list)
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via][via_layer].append(tuple(float(n) for n in words[1:5]))
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = via_layer = None
    return [name for name in layers if kinds[name] in ("ROUTING", "CUT")], kinds, limits, vias


def read_lef_pins(paths):
    """Pin shapes of the macros, pads and bond pads, by macro and pin."""
    pins = defaultdict(lambda: defaultdict(list))
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, layer = words[1], None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and layer and words[0] == "RECT":
                    pins[macro][pin].append((layer, tuple(float(n) for n in words[1:5])))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return pins, sizes


def place(rect, size, origin, orient):
    """A macro's rectangle in die coordinates."""
    width, height = size
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        corners.append((x + origin[0], y + origin[1]))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Shapes:
    """Rectangles of one net by layer, with a tile index."""

    def __init__(self):
        self.rects = defaultdict(list)
        self.tiles = defaultdict(lambda: defaultdict(list))

    def add(self, layer, rect, item=None):
        index = len(self.rects[layer])
        self.rects[layer].append((rect, item))
        for tx in range(int(rect[0] // TILE_UM), int(rect[2] // TILE_UM) + 1):
            for ty in range(int(rect[1] // TILE_UM), int(rect[3] // TILE_UM) + 1):
                self.tiles[layer][(tx, ty)].append(index)

    def nearest(self, layer, x, y, reach):
        """The item nearest to a point within reach, by distance to its rectangle."""
        best = None
        for tx in range(int((x - reach) // TILE_UM), int((x + reach) // TILE_UM) + 1):
            for ty in range(int((y - reach) // TILE_UM), int((y + reach) // TILE_UM) + 1):
                for index in self.tiles[layer].get((tx, ty), []):
                    rect, item = self.rects[layer][index]
                    distance = math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, rect, item)
        return [best[1:]] if best else []

    def at(self, layer, x, y):
        tile = self.tiles[layer].get((int(x // TILE_UM), int(y // TILE_UM)), [])
        found = []
        for index in tile:
            rect, item = self.rects[layer][index]
            if rect[0] - 1e-4 <= x <= rect[2] + 1e-4 and rect[1] - 1e-4 <= y <= rect[3] + 1e-4:
                found.append((rect, item))
        return found


def read_net_shapes(def_path, net, tech_vias, kinds, cut_below):
    """Wires, vias and pin shapes of one supply net from the DEF."""
    wires = Shapes()
    vias = Shapes()
    dbu = None
    via_defs = {}
    components = []
    connections = set()
    section = None
    statement = []
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text, statement = statement, []
            if section == "VIAS":
                via_defs[text[1]] = text
            elif section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(text))
                if match:
                    components.append((text[1].replace("\\", ""), text[2], float(match.group(2)) / dbu,
                                       float(match.group(3)) / dbu, match.group(4)))
            elif section == "SPECIALNETS" and text[1] == net:
                joined = " ".join(text)
                connections.update((inst.replace("\\", ""), pin)
                                   for inst, pin in re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0]))
                add_special_wiring(joined, dbu, wires, vias, via_defs, tech_vias, kinds, cut_below)
    return wires, vias, components, connections, dbu


def via_geometry(name, via_defs, tech_vias, kinds, dbu):
    """Cut layer, cut count and the boxes of each layer of a via around its origin, in um."""
    if name in via_defs:
        text = " ".join(via_defs[name])
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if not (layers and size and spacing and enclosure) or re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
            raise ValueError(f"unread via definition {name}")
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        cut_w, cut_h = int(size.group(1)) / dbu, int(size.group(2)) / dbu
        space_x, space_y = int(spacing.group(1)) / dbu, int(spacing.group(2)) / dbu
        half_w = (columns * cut_w + (columns - 1) * space_x) / 2
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2
        bottom_x, bottom_y, top_x, top_y = (int(enclosure.group(i)) / dbu for i in range(1, 5))
        boxes = {
            layers.group(1): (-half_w - bottom_x, -half_h - bottom_y, half_w + bottom_x, half_h + bottom_y),
            layers.group(2): (-half_w, -half_h, half_w, half_h),
            layers.group(3): (-half_w - top_x, -half_h - top_y, half_w + top_x, half_h + top_y),
        }
        return layers.group(2), rows * columns, boxes
    if name in tech_vias:
        cuts = [layer for layer in tech_vias[name] if kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise ValueError(f"via {name} has {len(cuts)} cut layers")
        boxes = {}
        for layer, rects in tech_vias[name].items():
            boxes[layer] = (min(r[0] for r in rects), min(r[1] for r in rects),
                            max(r[2] for r in rects), max(r[3] for r in rects))
        return cuts[0], len(tech_vias[name][cuts[0]]), boxes
    raise ValueError(f"no definition of via {name}")


def add_special_wiring(text, dbu, wires, vias, via_defs, tech_vias, kinds, cut_below):
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        rect = re.search(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
        if rect:
            x0, y0, x1, y1 = (int(rect.group(i)) / dbu for i in range(2, 6))
            wires.add(rect.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        head = part.split()
        if not head:
            continue
        layer, width = head[0], int(head[1]) / dbu
        points = []
        x = y = None
        for token in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|(\b[A-Za-z][\w]*\b)", part[part.index(head[1]) + len(head[1]):]):
            if token.group(1) is not None:
                x = x if token.group(1) == "*" else int(token.group(1)) / dbu
                y = y if token.group(2) == "*" else int(token.group(2)) / dbu
                points.append((x, y))
            elif token.group(3) not in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "DRCFILL", "COREWIRE", "BLOCKWIRE",
                                        "PADRING", "BLOCKRING", "IOWIRE", "FILLWIRE", "BLOCKAGEWIRE", "MASK", "STYLE"):
                cut, cuts, boxes = via_geometry(token.group(3), via_defs, tech_vias, kinds, dbu)
                vx, vy = points[-1]
                extent = [min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                          max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values())]
                vias.add(cut, (vx + extent[0], vy + extent[1], vx + extent[2], vy + extent[3]),
                         {"name": token.group(3), "cuts": cuts, "at": (vx, vy), "current": 0.0})
                for layer_name, box in boxes.items():
                    if layer_name != cut:
                        wires.add(layer_name, (vx + box[0], vy + box[1], vx + box[2], vy + box[3]))
        half = width / 2
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            wires.add(layer, (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))


def main():
    parser = argparse.ArgumentParser(description="supply current density against the technology's DC limits")
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro and pad LEFs")
    parser.add_argument("--nets", default="VDD VSS", help="supply nets that must have a current file; "
                        "any other current file in the folder is checked too")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"current_density: FAIL {message}")

    # Read the limits: mA per um of width on metals, mA per cut on vias
    layers, kinds, limits, tech_vias = read_tech(args.tech_lef)
    cut_below = {}
    for lower, cut, upper in zip(layers, layers[1:], layers[2:]):
        if kinds[lower] == "ROUTING" and kinds[cut] == "CUT" and kinds[upper] == "ROUTING":
            cut_below[(lower, upper)] = cut
    print("current_density: limits " + ", ".join(
        f"{layer} {limits[layer]:g} mA/{'um' if kinds[layer] == 'ROUTING' else 'cut'}"
        for layer in layers if layer in limits))
    pin_shapes, sizes = read_lef_pins(args.lef or layout_def.kit_lefs())

    worst = {}
    counts = defaultdict(int)
    over = defaultdict(int)
    unplaced = defaultdict(int)
    nets = args.nets.split()
    found_nets = sorted(name[:-len(".current.csv")] for name in os.listdir(args.ir) if name.endswith(".current.csv")) \
        if os.path.isdir(args.ir) else []
    nets += [net for net in found_nets if net not in nets]
    print(f"current_density: nets {' '.join(nets)} from {args.ir}")
    for net in nets:
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"no current file {path}")
            continue

        # Collect the net's wires, vias and the supply pins of macros and pads
        print(f"current_density: reading the {net} wiring of {args.def_file}")
        try:
            wires, vias, components, connections, _ = read_net_shapes(args.def_file, net, tech_vias, kinds,
                                                                       cut_below)
        except (OSError, ValueError) as error:
            fail(str(error))
            continue
        every = {pin for inst, pin in connections if inst == "*"}
        for name, master, x, y, orient in components:
            for pin, shapes in pin_shapes.get(master, {}).items():
                if pin in every or (name, pin) in connections:
                    for layer, rect in shapes:
                        wires.add(layer, place(rect, sizes[master], (x, y), orient))
        print(f"current_density: {net}: {sum(len(r) for r in wires.rects.values())} wire and pin shapes, "
              f"{sum(len(r) for r in vias.rects.values())} vias")

        # Judge each wire segment, and sum the current of each via
        print(f"current_density: reading {path}")
        nearby = 0
        with open(path, newline="") as currents:
            rows = csv.reader(currents)
            header = next(rows, None)
            if header != COLUMNS:
                fail(f"{path}: unparsed header {header}")
                continue
            for number, row in enumerate(rows, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                    current_ma = abs(float(row[6])) * 1000.0
                    if len(row) != 7 or not math.isfinite(current_ma):
                        raise ValueError
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: unparsed line {','.join(row)}")
                    continue
                if layer0 == layer1:
                    layer = layer0
                    if layer not in kinds:
                        fail(f"{path}:{number}: unknown layer {layer}")
                        continue
                    found = wires.at(layer, (x0 + x1) / 2, (y0 + y1) / 2)
                    if not found:
                        unplaced[layer] += 1
                        continue
                    along_x = abs(x1 - x0) >= abs(y1 - y0)

                    def span(candidate):
                        rect = candidate[0]
                        return (rect[2] - rect[0]) if along_x else (rect[3] - rect[1])

                    rect = max(found, key=span)[0]
                    width = (rect[3] - rect[1]) if along_x else (rect[2] - rect[0])
                    density = current_ma / width
                    where = ((x0 + x1) / 2, (y0 + y1) / 2, f"{width:.2f} um wide")
                else:
                    layer = cut_below.get((layer0, layer1)) or cut_below.get((layer1, layer0))
                    if layer is None:
                        fail(f"{path}:{number}: no cut layer between {layer0} and {layer1}")
                        continue
                    found = vias.at(layer, x0, y0) or vias.at(layer, x1, y1)
                    if not found:
                        found = vias.nearest(layer, (x0 + x1) / 2, (y0 + y1) / 2, VIA_REACH_UM)
                        nearby += 1 if found else 0
                    if not found:
                        unplaced[layer] += 1
                        continue
                    found[0][1]["current"] += current_ma
                    continue
                counts[layer] += 1
                judge(layer, density, where, net, limits, worst, over)

        if nearby:
            print(f"current_density: {net}: {nearby} via edges joined to the nearest via within {VIA_REACH_UM:g} um")

        # Judge each via by its summed current over its cuts
        for layer, placed in vias.rects.items():
            for _, via in placed:
                if via["current"] == 0.0:
                    continue
                counts[layer] += 1
                where = (via["at"][0], via["at"][1], f"{via['cuts']} cuts of {via['name']}")
                judge(layer, via["current"] / via["cuts"], where, net, limits, worst, over)

    # Report the worst of each layer and its margin
    for layer in layers:
        if layer not in worst:
            continue
        density, (x, y, what), net = worst[layer]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA per cut"
        items = "segments" if kinds[layer] == "ROUTING" else "vias"
        limit = limits.get(layer)
        if limit is None:
            fail(f"{layer} carries supply current but has no DC limit in {args.tech_lef}")
            continue
        margin = 100.0 * (1.0 - density / limit)
        print(f"current_density: {layer:<9} {counts[layer]:7d} {items + ',':<9} worst {density:.4f} {unit} on {net} at "
              f"({x:.2f}, {y:.2f}), {what}; limit {limit:g}, margin {margin:.1f}%")
        if over[layer]:
            fail(f"{layer}: {over[layer]} of {counts[layer]} {items} over the limit of {limit:g} {unit}, worst {density:.4f} "
                 f"at ({x:.2f}, {y:.2f}) on {net}")
    for layer, count in sorted(unplaced.items()):
        fail(f"{layer}: {count} segments lie on no wire, via or pin shape of the layout")

    if failures:
        print(f"current_density: {len(failures)} failures")
        return 1
    print("current_density: passed")
    return 0


def judge(layer, density, where, net, limits, worst, over):
    if layer not in worst or density > worst[layer][0]:
        worst[layer] = (density, where, net)
    if layer in limits and density > limits[layer]:
        over[layer] += 1


if __name__ == "__main__":
    sys.exit(main())

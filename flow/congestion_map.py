#!/usr/bin/env python3
"""Wire density map of a placed layout

Reads a placed DEF and the cell sizes of its LEF files, and spreads each
signal net's half perimeter evenly over its bounding box (the usual RUDY
estimate of routing demand). Writes a PNG of the core in tiles, from dark
blue (no demand) to red (the given demand or more), with the macros in grey,
and prints the total half-perimeter wire length and the share of tiles above
half of the scale.

    python3 flow/congestion_map.py --def placed.def --lef A.lef B.lef --out map.png
"""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    components = {}
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        sys.exit(f'congestion_map: FAIL no COMPONENTS in {path}')
    for entry in section.group(1).split(';'):
        found = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    nets = []
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        sys.exit(f'congestion_map: FAIL no NETS in {path}')
    for entry in section.group(1).split(';'):
        if '+ USE CLOCK' in entry or '+ USE POWER' in entry or '+ USE GROUND' in entry:
            continue
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry)
        if len(pins) > 1:
            nets.append([name for name, _ in pins if name != 'PIN'])
    return die, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tile', type=float, default=20.0, help='tile side, um')
    parser.add_argument('--scale', type=float, default=4.0, help='demand in um of wire per um2 that shows red')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, nets = read_def(args.def_file)
    columns = int(die[2] // args.tile) + 1
    rows = int(die[3] // args.tile) + 1
    demand = [[0.0] * columns for _ in range(rows)]
    centre = {}
    for name, (master, x, y, orient) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        centre[name] = (x + width / 2, y + height / 2, width, height, master)

    # Spread each net's half perimeter over its box
    total = 0.0
    for net in nets:
        points = [centre[name][:2] for name in net if name in centre]
        if len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
        length = (high_x - low_x) + (high_y - low_y)
        total += length
        first_column, last_column = int(low_x // args.tile), int(high_x // args.tile)
        first_row, last_row = int(low_y // args.tile), int(high_y // args.tile)
        tiles = (last_column - first_column + 1) * (last_row - first_row + 1)
        share = length / tiles / (args.tile * args.tile)
        for row in range(first_row, last_row + 1):
            line = demand[row]
            for column in range(first_column, last_column + 1):
                line[column] += share

    # Mark the macros
    macro = [[False] * columns for _ in range(rows)]
    for name, (x, y, width, height, master) in centre.items():
        if master.startswith('RM_'):
            for row in range(int((y - height / 2) // args.tile), int((y + height / 2) // args.tile) + 1):
                for column in range(int((x - width / 2) // args.tile), int((x + width / 2) // args.tile) + 1):
                    macro[row][column] = True

    # Colour each tile and write the picture, north up
    pixel = 4
    rows_out = []
    hot = 0
    counted = 0
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            if macro[row][column]:
                colour = (150, 150, 150)
            else:
                level = min(demand[row][column] / args.scale, 1.0)
                counted += 1
                hot += level > 0.5
                colour = (int(255 * min(1, 2 * level)), int(255 * (1 - abs(2 * level - 1))), int(255 * max(0, 1 - 2 * level)))
            line += bytes(colour) * pixel
        rows_out += [bytes(line)] * pixel
    width = columns * pixel
    raw = b''.join(b'\x00' + line for line in rows_out)
    chunk = lambda kind, data: struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, len(rows_out), 8, 2, 0, 0, 0)) \
        + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
    open(args.out, 'wb').write(png)
    print(f'congestion_map: {len(nets)} signal nets, half-perimeter wire length {total / 1e6:.3f} m, '
          f'{100.0 * hot / max(counted, 1):.1f}% of {counted} core tiles above half of the scale ({args.scale} um/um2)')
    print(f'congestion_map: wrote {args.out}')


if __name__ == '__main__':
    main()

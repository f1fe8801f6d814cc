#!/usr/bin/env python3
"""Layers on which two GDS files differ, as the masks that an ECO changes"""

import argparse
import sys
import time

import klayout.db as db

# layer names of the kit, by GDS layer number
NAMES = {1: 'Activ', 5: 'GatPoly', 6: 'Cont', 7: 'nSD', 8: 'Metal1', 10: 'Metal2', 14: 'pSD', 19: 'Via1',
         29: 'Via2', 30: 'Metal3', 31: 'NWell', 46: 'PWell', 49: 'Via3', 50: 'Metal4', 66: 'Via4', 67: 'Metal5',
         125: 'TopVia1', 126: 'TopMetal1', 133: 'TopVia2', 134: 'TopMetal2'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--out', required=True, help='table of the layers, one line each')
    parser.add_argument('--may-change', nargs='*', help='layer names whose masks may change, fill included; '
                        'any other change fails')
    args = parser.parse_args()
    start = time.time()

    # read both layouts
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f'mask_diff: FAIL no cell {args.top} in {path}')
        layouts.append(layout)
        print(f'mask_diff: read {path} ({time.time() - start:.0f} s)', flush=True)

    # compare each layer flat, in a shape store of its own
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    lines = []
    changed = 0
    for layer, datatype in sorted(keys):
        store = db.DeepShapeStore()
        store.threads = args.threads
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(args.top)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        count = difference.count()
        name = NAMES.get(layer, str(layer))
        label = f'{name} {layer}/{datatype}'
        verdict = 'changed' if count else 'same'
        changed += bool(count)
        lines.append(f'{label:<20} {verdict:<8} {count:>9} shapes {area:>12.2f} um2')
        print(f'mask_diff: {lines[-1]} ({time.time() - start:.0f} s)', flush=True)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'mask_diff: {changed} of {len(keys)} layers differ, table in {args.out}')

    # hold the change to the masks it may touch
    if args.may_change is not None:
        outside = [line.split()[0] + ' ' + line.split()[1] for line in lines
                   if line.split()[2] == 'changed' and line.split()[0] not in args.may_change]
        if outside:
            print(f'mask_diff: FAIL masks outside {" ".join(args.may_change)} changed: {", ".join(outside)}')
            sys.exit(1)
        print(f'mask_diff: only masks of {" ".join(args.may_change)} changed')


if __name__ == '__main__':
    main()

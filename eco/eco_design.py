#!/usr/bin/env python3
"""Design description and file list of the patched copy"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help="the frozen design's description")
    parser.add_argument('--src', required=True, help='patched copy, relative to the project root')
    parser.add_argument('--plusargs', nargs='*', default=[], help='bench runs to add')
    parser.add_argument('--out', required=True)
    parser.add_argument('--files', required=True, help='RTL file list to write')
    args = parser.parse_args()

    design = json.load(open(args.design))
    src = args.src.rstrip('/')

    # point every source into the copy
    def moved(path):
        target = f'{src}/{path}'
        if not os.path.exists(target):
            sys.exit(f'eco_design: FAIL {target} is missing from the patched copy')
        return target

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    if design.get('model'):
        design['model'] = moved(design['model'])
    for plusarg in args.plusargs:
        if plusarg in design['bench']['plusargs']:
            sys.exit(f'eco_design: FAIL {plusarg} is already a run of the bench')
        design['bench']['plusargs'].append(plusarg)

    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    with open(args.files, 'w') as handle:
        handle.write('\n'.join(design['files']) + '\n')
    print(f'eco_design: wrote {args.out} and {args.files}, {len(design["files"])} RTL files, '
          f'{len(design["bench"]["plusargs"])} bench runs')


if __name__ == '__main__':
    main()

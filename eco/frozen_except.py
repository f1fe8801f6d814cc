#!/usr/bin/env python3
"""Cells that the ECO removed, as exceptions of the sign-off's frozen table.

The names stand in the configuration between two marker lines, which this
script writes from the ECO stage's report (--write) or compares with it.
"""

import argparse
import re
import sys

BEGIN = '    # removed cells: written by eco/frozen_except.py from the ECO stage\'s report'
END = '    # end of removed cells'


def removed_cells(report):
    names = []
    with open(report) as handle:
        for line in handle:
            if line.startswith('removed: '):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f'frozen_except: FAIL unparsed line in {report}: {line.strip()}')
                names.append(fields[1].replace('\\', ''))
    if not names:
        sys.exit(f'frozen_except: FAIL no removed cells in {report}')
    return sorted(names)


def split(text, path):
    lines = text.splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f'frozen_except: FAIL {path} needs one pair of marker lines for the removed cells')
    begin = lines.index(BEGIN)
    end = lines.index(END)
    if end < begin:
        sys.exit(f'frozen_except: FAIL the marker lines of {path} are out of order')
    return lines[:begin + 1], lines[begin + 1:end], lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="the ECO stage's report")
    parser.add_argument('--toml', required=True, help="the ECO's sign-off configuration")
    parser.add_argument('--write', action='store_true', help='write the names instead of comparing')
    args = parser.parse_args()

    names = removed_cells(args.report)
    try:
        text = open(args.toml).read()
    except OSError as error:
        sys.exit(f'frozen_except: FAIL {error}')
    head, body, tail = split(text, args.toml)
    wanted = [f'    "{name}",' for name in names]
    if args.write:
        with open(args.toml, 'w') as handle:
            handle.write('\n'.join(head + wanted + tail) + '\n')
        print(f'frozen_except: wrote {len(names)} removed cells into {args.toml}')
        return
    listed = []
    for line in body:
        match = re.fullmatch(r'    "([^"]+)",', line)
        if not match:
            sys.exit(f'frozen_except: FAIL unparsed line between the markers of {args.toml}: {line}')
        listed.append(match.group(1))
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    if missing or extra or len(listed) != len(names):
        print(f'frozen_except: FAIL {args.toml} differs from the layout: {len(missing)} removed cells not listed '
              f'({", ".join(missing[:3])}), {len(extra)} listed cells not removed ({", ".join(extra[:3])})')
        sys.exit(1)
    print(f'frozen_except: the {len(names)} removed cells are those that {args.toml} lists')


if __name__ == '__main__':
    main()

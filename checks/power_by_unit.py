#!/usr/bin/env python3
"""Power by unit and group

Splits the sign-off's instance power table (power/instances.tsv of a run) by
the instances' names into the core's units, and each unit into registers,
logic and SRAMs. Clock tree buffers and gates count as the clock tree and
pad cells as pads, whatever unit they serve. A second table may be given to
print both side by side.

    python3 checks/power_by_unit.py build/signoff/bivalve_roc/power/instances.tsv [OTHER.tsv]
"""

import csv
import re
import sys

UNITS = [
    ('link receivers', r'u_core\.g_link\[\d\]\.u_link_rx'),
    ('link buffers', r'u_core\.g_link\[\d\]\.u_link_buffer'),
    ('merge tree', r'u_core\.u_merge_tree'),
    ('bunch window', r'u_core\.u_bunch_window'),
    ('coincidence window', r'u_core\.u_coinc_window'),
    ('output FIFO', r'u_core\.u_out_fifo'),
    ('output port', r'u_core\.u_out_port'),
    ('settings and ring', r'u_core\.u_config_(regs|ring)'),
]
GROUPS = ['registers', 'logic', 'SRAMs']


def group(name, cell):
    if 'IOPad' in cell or cell.startswith('bondpad') or name.startswith('u_pad'):
        return 'pads'
    if cell.startswith('RM_'):
        return 'SRAMs'
    if re.search(r'clkbuf|clkinv|lgcp', cell) or re.match(r'(clkbuf|clkload|clk_trunk)', name):
        return 'clock tree'
    if re.search(r'_(s?df|dll|dlh)', cell):
        return 'registers'
    return 'logic'


def read(path):
    table = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter='\t')
        missing = {'instance', 'cell', 'total_w'} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f'power_by_unit: FAIL {path} lacks the columns {sorted(missing)}')
        for row in rows:
            name = row['instance'].replace('\\', '')
            kind = group(name, row['cell'])
            unit = kind
            if kind not in ('clock tree', 'pads'):
                unit = next((label for label, pattern in UNITS if re.match(pattern, name)), 'other logic')
            watts = float(row['total_w'])
            table[(unit, kind)] = table.get((unit, kind), 0.0) + watts * 1e3
    if not table:
        sys.exit(f'power_by_unit: FAIL {path} has no instance')
    return table


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    tables = [read(path) for path in sys.argv[1:]]
    units = [label for label, _ in UNITS] + ['other logic', 'clock tree', 'pads']
    print('unit,' + ','.join(f'{kind} {index + 1}' for index in range(len(tables)) for kind in GROUPS + ['total']))
    for unit in units:
        cells = []
        for table in tables:
            values = [table.get((unit, kind), 0.0) for kind in GROUPS]
            total = sum(value for (name, _), value in table.items() if name == unit)
            cells += [f'{value:.2f}' for value in values] + [f'{total:.2f}']
        print(unit + ',' + ','.join(cells))
    print('total,' + ','.join(',' * (len(GROUPS)) + f'{sum(table.values()):.2f}' for table in tables))
    for index, table in enumerate(tables):
        by_group = {}
        for (_, kind), value in table.items():
            by_group[kind] = by_group.get(kind, 0.0) + value
        print(f'groups {index + 1}: ' + ', '.join(f'{kind} {value:.2f}' for kind, value in sorted(by_group.items())))


if __name__ == '__main__':
    main()

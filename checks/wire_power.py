#!/usr/bin/env python3
"""Wire switching power by net group

Reads a sign-off run's typical SPEF, its workload activity and its instance
power table, and splits the switching power of the routed wires by the
group of each net's driver: clock tree, registers, logic, SRAMs and pads.
A wire switches 0.5 C V^2 times its transition density, the rule of the
sign-off's power analysis, so the table shows how much of the chip's
switching power the wire length can still move.

    python3 checks/wire_power.py build/signoff/bivalve_roc [--vdd 1.2]
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_by_unit import group  # noqa: E402

GROUPS = ['clock tree', 'registers', 'logic', 'SRAMs', 'pads']


def fail(message):
    sys.exit(f'wire_power: FAIL {message}')


# Read the activity of every pin and port
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace('\\', '')] = float(match.group(2))
            elif line.startswith('set "::so::activity'):
                fail(f'{path}: unparsed line {line[:80]}')
    if not activity:
        fail(f'{path}: no activity')
    return activity


# Read each net's wire capacitance and driver
def read_spef(path):
    names = {}
    nets = []
    section = None
    net = None

    def resolve(token):
        if token.startswith('*') and token[1:].isdigit():
            if token not in names:
                fail(f'{path}: name {token} is not in the name map')
            return names[token]
        return token

    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT') and line.split()[1:] != ['1', 'PF']:
                fail(f'{path}: capacitance unit {line.strip()}, not 1 PF')
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                fields = line.split()
                net = {'name': resolve(fields[1]), 'cap': float(fields[2]), 'driver': None, 'cell': None}
                nets.append(net)
            elif net is not None and (line.startswith('*I ') or line.startswith('*P ')):
                fields = line.split()
                direction = fields[2]
                if (fields[0] == '*I' and direction in ('O', 'B')) or (fields[0] == '*P' and direction == 'I'):
                    parts = fields[1].split(':')
                    parts[0] = resolve(parts[0])
                    net['driver'] = '.'.join(parts).replace('\\', '').replace('/', '.')
                    net['cell'] = fields[fields.index('*D') + 1] if '*D' in fields else 'port'
    if not nets:
        fail(f'{path}: no nets')
    return nets


# Read the sign-off's switching power by group
def read_switching(path):
    totals = dict.fromkeys(GROUPS, 0.0)
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter='\t')
        if not {'instance', 'cell', 'switching_w'} <= set(rows.fieldnames or []):
            fail(f'{path} lacks the columns instance, cell and switching_w')
        for row in rows:
            totals[group(row['instance'].replace('\\', ''), row['cell'])] += float(row['switching_w'])
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help="a sign-off run's folder")
    parser.add_argument('--vdd', type=float, default=1.2)
    args = parser.parse_args()

    paths = {
        'spef': os.path.join(args.run, 'parasitics', 'typ_1p20V_25C.spef'),
        'activity': os.path.join(args.run, 'activity', 'activity.tcl'),
        'power': os.path.join(args.run, 'power', 'instances.tsv'),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f'{path} is missing')
    print(f'wire_power: reading {paths["spef"]}', flush=True)
    activity = read_activity(paths['activity'])
    nets = read_spef(paths['spef'])
    switching = read_switching(paths['power'])

    # Split the wires by their driver's group
    table = {name: [0, 0.0, 0.0] for name in GROUPS}
    for net in nets:
        if net['driver'] is None:
            fail(f'net {net["name"]} has no driver in the SPEF')
        if net['driver'] not in activity:
            fail(f'driver {net["driver"]} of net {net["name"]} has no activity')
        name = 'pads' if net['cell'] == 'port' else group(net['driver'].rsplit('.', 1)[0], net['cell'])
        row = table[name]
        row[0] += 1
        row[1] += net['cap']
        row[2] += 0.5 * net['cap'] * 1e-12 * args.vdd ** 2 * activity[net['driver']] * 1e3

    print(f'{"driver group":<12} {"nets":>7} {"wire pF":>9} {"wire mW":>8} {"all switching mW":>17}')
    for name in GROUPS:
        count, cap, power = table[name]
        print(f'{name:<12} {count:>7} {cap:>9.1f} {power:>8.3f} {switching[name] * 1e3:>17.3f}')
    count = sum(row[0] for row in table.values())
    cap = sum(row[1] for row in table.values())
    power = sum(row[2] for row in table.values())
    print(f'{"total":<12} {count:>7} {cap:>9.1f} {power:>8.3f} {sum(switching.values()) * 1e3:>17.3f}')


if __name__ == '__main__':
    main()

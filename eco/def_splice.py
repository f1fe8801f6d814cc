#!/usr/bin/env python3
"""Changed nets' wires spliced into the patched DEF."""

import argparse
import re
import sys


def fail(message):
    print(f'def_splice: FAIL {message}')
    sys.exit(1)


# split the NETS section into one entry per net
def read_nets(path):
    head, entries, tail = [], {}, []
    order = []
    section = 'head'
    current = None
    for line in open(path):
        if section == 'head':
            head.append(line)
            if re.match(r'^NETS\s+\d+\s*;', line):
                section = 'nets'
            continue
        if section == 'nets':
            if line.startswith('END NETS'):
                section = 'tail'
                tail.append(line)
                continue
            match = re.match(r'^\s*-\s+(\S+)', line)
            if match and current is None:
                current = match.group(1)
                order.append(current)
                entries[current] = []
            if current is None:
                fail(f'{path}: a NETS line outside an entry: {line.strip()}')
            entries[current].append(line)
            if line.rstrip().endswith(';'):
                current = None
            continue
        tail.append(line)
    if section != 'tail':
        fail(f'{path}: no complete NETS section')
    return head, order, entries, tail


def pins(entry):
    text = ''.join(entry)
    text = text.split('+')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patched', required=True, help='DEF with the new connections and no wires on the changed nets')
    parser.add_argument('--routed', required=True, help='DEF of the routing session')
    parser.add_argument('--changed', required=True, help='names of the changed nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    head, order, entries, tail = read_nets(args.patched)
    _, _, routed, _ = read_nets(args.routed)

    # take each changed net's entry from the routing session
    spliced = 0
    unrouted = []
    for name in changed:
        key = name if name in entries else next((k for k in entries if k.replace('\\', '') == name), None)
        if key is None:
            fail(f'changed net {name} is not in {args.patched}')
        if key not in routed:
            fail(f'changed net {name} is not in {args.routed}')
        if pins(routed[key]) != pins(entries[key]):
            fail(f'net {name} has other pins in the routing session')
        if any('ROUTED' in line for line in entries[key]):
            fail(f'changed net {name} still has wires in {args.patched}')
        pin_count = len(pins(routed[key]))
        if pin_count > 1 and not any('ROUTED' in line for line in routed[key]):
            unrouted.append(name)
        entries[key] = routed[key]
        spliced += 1
    if unrouted:
        fail(f'changed nets without wires after routing: {unrouted}')

    # nets that the routing session should have left alone
    with open(args.out, 'w') as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f'def_splice: {spliced} changed nets spliced into {args.out}, {len(order) - spliced} nets as patched')


if __name__ == '__main__':
    main()

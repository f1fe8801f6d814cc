#!/usr/bin/env python3
"""Change list of a functional ECO, from two synthesized netlists.

Copies the fan-in cones of the changed and new registers of the new netlist,
and writes them as Tcl lists for the layout script.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^sg13g2_(s?dfrbpq?|sdfbbp|dl\w+|s?lgcp)_\d+$')
SCAN_TWIN = {'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
             'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}
DATA_PINS = ('D', 'GATE')


def fail(message):
    print(f'cones: FAIL {message}')
    sys.exit(1)


# read pin directions from Liberty
def liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs[cell] |= set()
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r'\[.*', '', match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
    if not outputs:
        fail('no output pins in the Liberty files')
    return outputs


def clean(net):
    return net.strip().lstrip('\\').strip()


# read a flat gate-level netlist
class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*)endmodule', text, re.S)
        if not body:
            fail(f'no module in {path}')
        self.instances = {}
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for cell, name, connections in pattern.findall(body.group(2)):
            if cell in ('input', 'output', 'wire', 'assign', 'module', 'inout'):
                continue
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
                if net.strip():
                    pins[pin] = clean(net)
            self.instances[name.lstrip('\\')] = (cell, pins)
        if not self.instances:
            fail(f'no instances in {path}')
        self.outputs = outputs
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                fail(f'{path}: cell {cell} of {name} is in no Liberty file')
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)

    # registers, clock gates, macros and pads end a cone
    def is_sink(self, cell):
        return bool(SEQUENTIAL.match(cell)) or not cell.startswith('sg13g2_') or 'IOPad' in cell

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[cell]}


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    if re.search(r'[{}\s]', text):
        fail(f'name {text!r} cannot be written as a Tcl word')
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen design')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--changed', required=True, help='registers whose next state changes, one pattern a line')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--out', required=True, help='Tcl change list')
    args = parser.parse_args()

    outputs = liberty_outputs(args.lib)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    print(f'cones: {len(old.instances)} instances in {args.old}, {len(new.instances)} in {args.new}')

    # sort the sinks into kept, changed and new
    patterns = [line.split('#')[0].strip() for line in open(args.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    if not patterns:
        fail(f'no patterns in {args.changed}')
    old_sinks = {name for name, (cell, _) in old.instances.items() if old.is_sink(cell)}
    new_sinks = {name for name, (cell, _) in new.instances.items() if new.is_sink(cell)}
    removed = sorted(old_sinks - new_sinks)
    if removed:
        fail(f'{len(removed)} registers or macros of the frozen design are gone, such as {removed[0]}')
    added = sorted(new_sinks - old_sinks)
    changed = []
    for pattern in patterns:
        expression = re.compile('^' + '.*'.join(re.escape(part) for part in pattern.split('*')) + '$')
        matches = sorted(name for name in old_sinks if expression.match(name))
        if not matches:
            fail(f'pattern {pattern} matches no register of the frozen design')
        changed += [name for name in matches if name not in changed]
    for name in changed:
        if old.instances[name][0] != new.instances[name][0]:
            fail(f'{name} changes its cell')
        for pin, net in new.inputs(name).items():
            if pin not in DATA_PINS and old.inputs(name).get(pin) is None:
                fail(f'{name} gains the pin {pin}')
    print(f'cones: {len(changed)} changed registers, {len(added)} new registers and clock gates')

    # walk the cones back to their sinks
    gates = set()
    leaves = set()
    starts = []
    for name in changed:
        starts += [net for pin, net in new.inputs(name).items() if pin in DATA_PINS]
    references = {}
    for name in added:
        for pin, net in new.inputs(name).items():
            source = new.driver.get(net)
            if pin in DATA_PINS or (source and source[0] in added):
                starts.append(net)
                continue
            # a clock, reset or scan enable pin joins the net of a kept register
            # that shares the same net, which in the layout is a tree leaf near it
            candidates = sorted(other for other in old_sinks if new.instances[other][1].get(pin) == net
                                and old.instances[other][0].split('_')[1][:2] == new.instances[name][0].split('_')[1][:2])
            if not candidates:
                candidates = sorted(other for other in old_sinks if new.instances[other][1].get(pin) == net)
            if not candidates:
                fail(f'no kept register shares the {pin} net of {name}')
            def shared(other):
                length = 0
                while length < min(len(name), len(other)) and name[length] == other[length]:
                    length += 1
                return length
            candidates.sort(key=lambda other: (-shared(other), other))
            references[(name, pin)] = (candidates[0], pin)
    seen = set()
    while starts:
        net = starts.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new.driver:
            fail(f'net {net} of the new netlist has no driver')
        name, pin = new.driver[net]
        cell = new.instances[name][0]
        if new.is_sink(cell):
            if name not in added:
                leaves.add((name, pin))
            continue
        gates.add(name)
        starts += list(new.inputs(name).values())
    print(f'cones: {len(gates)} gates to copy, {len(leaves)} outputs of kept registers, macros and pads as inputs')

    # name the new cells and nets
    instance_names = {}
    for name in sorted(gates):
        instance_names[name] = args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')
    for name in added:
        instance_names[name] = escaped(name)
    net_names = {}
    for name in sorted(gates) + added:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in outputs[cell] and net not in net_names:
                if name in added and not re.match(r'^_\d+_$', net):
                    net_names[net] = escaped(net)
                else:
                    net_names[net] = args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_')
    if len(set(net_names.values())) != len(net_names) or len(set(instance_names.values())) != len(instance_names):
        fail('two new cells or nets would share a name')

    def reference(net):
        if net in net_names:
            return f'net {tcl_word(net_names[net])}'
        name, pin = new.driver[net]
        if (name, pin) not in leaves:
            fail(f'net {net} is neither new nor the output of a kept register')
        return f'driver {tcl_word(escaped(name))} {pin}'

    # write the change list
    with open(args.out, 'w') as out:
        out.write(f'# Change list written by eco/cones.py from {args.new}\n\n')
        out.write('set eco_cells {\n')
        for name in sorted(gates) + added:
            cell = new.instances[name][0]
            if name in added:
                cell = SCAN_TWIN.get(cell, cell)
            out.write(f'    {{{tcl_word(instance_names[name])} {cell}}}\n')
        out.write('}\n\nset eco_nets {\n')
        for net in sorted(net_names.values()):
            out.write(f'    {tcl_word(net)}\n')
        out.write('}\n\nset eco_pins {\n')
        for name in sorted(gates) + added:
            cell, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if (name, pin) in references:
                    other, other_pin = references[(name, pin)]
                    out.write(f'    {{{tcl_word(instance_names[name])} {pin} pin {tcl_word(escaped(other))} {other_pin}}}\n')
                else:
                    out.write(f'    {{{tcl_word(instance_names[name])} {pin} {reference(net)}}}\n')
        out.write('}\n\nset eco_reconnect {\n')
        for name in changed:
            for pin, net in sorted(new.inputs(name).items()):
                if pin in DATA_PINS:
                    out.write(f'    {{{tcl_word(escaped(name))} {pin} {reference(net)}}}\n')
        out.write('}\n\nset eco_new_flops {\n')
        for name in added:
            if new.instances[name][0] in SCAN_TWIN:
                out.write(f'    {tcl_word(escaped(name))}\n')
        out.write('}\n')
    print(f'cones: wrote {args.out}: {len(gates) + len(added)} cells, {len(net_names)} nets')


if __name__ == '__main__':
    main()

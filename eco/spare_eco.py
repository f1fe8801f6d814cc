#!/usr/bin/env python3
"""Metal-only change list of a functional ECO, on spare cells."""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 17
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_MAX = 11
SPARE_GROUP = re.compile(r'^spare_(\d+)_(\d+)_(\d+)$')
SPARE_ROLES = {'1': 'inv', '2': 'inv', '3': 'inv_strong', '4': 'nand2', '5': 'nand2', '6': 'nor2', '7': 'nor2',
               '8': 'mux2', '9': 'buf', '10': 'buf_strong', '11': 'flop'}
STACK = ('Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1',
         'TopVia2', 'TopMetal2')
MAX_FANOUT = 8


def fail(message):
    print(f'spare_eco: FAIL {message}')
    sys.exit(1)


def say(message):
    print(f'spare_eco: {message}', flush=True)


# read cell functions from Liberty
class Library:
    def __init__(self, paths):
        self.functions = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(set)
        self.sequential = set()
        for path in paths:
            cell = pin = direction = None
            for line in open(path):
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    self.outputs[cell] |= set()
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r'\[.*', '', match.group(2))
                    continue
                match = re.match(r'\s*(ff|latch|clock_gating_integrated_cell|memory)\b', line)
                if match and cell:
                    self.sequential.add(cell)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    if match.group(1) == 'output':
                        self.outputs[cell].add(pin)
                    elif match.group(1) == 'input' and pin not in self.inputs[cell]:
                        self.inputs[cell].append(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    self.functions[(cell, pin)] = match.group(1)
        if not self.functions:
            fail('no cell functions in the Liberty files')
        self.compiled = {}

    # a Liberty function as a Python expression on integers
    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None or 'IQ' in text or text in ('pad', 'c2p'):
                self.compiled[key] = None
            else:
                expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
                if re.search(r'[^\w\s&|^~()]', expression):
                    fail(f'function of {cell}/{pin} not understood: {text}')
                expression = re.sub(r'\b0\b', '0', expression)
                expression = re.sub(r'\b1\b', 'MASK', expression)
                self.compiled[key] = compile(f'({expression}) & MASK', f'{cell}/{pin}', 'eval')
        return self.compiled[key]


def clean(net):
    return net.strip().lstrip('\\').strip()


# read a flat gate-level netlist
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        body = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*)endmodule', text, re.S)
        if not body:
            fail(f'no module in {path}')
        self.ports = {}
        for direction, names in re.findall(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);',
                                           body.group(2), re.M):
            for name in names.split(','):
                self.ports[clean(name)] = direction
        self.instances = {}
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for cell, name, connections in pattern.findall(body.group(2)):
            if cell in ('input', 'output', 'wire', 'assign', 'module', 'inout'):
                continue
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
                net = net.strip()
                if net.startswith('{'):
                    bits = [clean(bit) for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f'{pin}[{index}]'] = bit
                elif net:
                    pins[pin] = clean(net)
            self.instances[name.lstrip('\\')] = (cell, pins)
        if not self.instances:
            fail(f'no instances in {path}')
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = library.outputs.get(cell, set())
            for pin, net in pins.items():
                if re.sub(r'\[\d+\]$', '', pin) in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.assigns = {}
        for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body.group(2), re.M):
            self.assigns[clean(left)] = clean(right)

    def is_register(self, name):
        return self.instances[name][0] in self.library.sequential and 'D' in self.instances[name][1]

    def registers(self):
        return [name for name in self.instances if self.is_register(name)]


# simulate the combinational logic with random values at every cut point
def signatures(netlist, cut_value, constant_pads):
    library = netlist.library
    values = {}
    for net, (name, pin) in netlist.driver.items():
        cell = netlist.instances[name][0]
        if library.evaluator(cell, pin) is None:
            values[net] = constant_pads.get(name, cut_value(name, pin))
    for port, direction in netlist.ports.items():
        if direction == 'input' and port not in netlist.driver:
            values[port] = cut_value('port', port)
    values.setdefault("1'b0", 0)
    values.setdefault("1'b1", MASK)

    # evaluate in order of dependence
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net in netlist.assigns:
            values[net] = value(netlist.assigns[net])
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            values[net] = 0
            return 0
        name, pin = driver
        cell, pins = netlist.instances[name]
        code = library.evaluator(cell, pin)
        scope = {'MASK': MASK}
        for input_pin in library.inputs[cell]:
            scope[input_pin] = value(pins[input_pin]) if input_pin in pins else 0
        values[net] = eval(code, scope)
        return values[net]

    for net in list(netlist.driver):
        value(net)
    for net in list(netlist.assigns):
        value(net)
    return values


# read placement and routed layers from the DEF
def read_def(path, top_layer):
    held_layers = STACK[STACK.index(top_layer) + 1:]
    locations = {}
    held = set()
    section = None
    net = None
    for line in open(path):
        if line.startswith('COMPONENTS'):
            section = 'components'
            continue
        if line.startswith('END COMPONENTS'):
            section = None
            continue
        if line.startswith('NETS'):
            section = 'nets'
            continue
        if line.startswith('END NETS'):
            break
        if section == 'components':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                locations[match.group(1).replace('\\', '')] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        elif section == 'nets':
            match = re.match(r'\s*-\s+(\S+)', line)
            if match:
                net = match.group(1).replace('\\', '')
            if net and any(re.search(rf'\b{layer}(_\w+)?\b', line) for layer in held_layers):
                held.add(net)
    if not locations:
        fail(f'no components in {path}')
    return locations, held


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# trace a net up through buffers and inverters to the cell that roots its tree
def tree_root(netlist, net):
    depth = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return ('port', net), depth
        name, pin = driver
        cell, pins = netlist.instances[name]
        if not re.match(r'sg13g2_(buf|inv|clkbuf|clkinv)_\d+$', cell) or 'A' not in pins:
            return (name, pin), depth
        net = pins['A']
        depth += 1


def cone_support(netlist, net, library):
    support = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.assigns:
            stack.append(netlist.assigns[net])
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            support.add(('port', net))
            continue
        name, pin = driver
        cell, pins = netlist.instances[name]
        if library.evaluator(cell, pin) is None:
            support.add((name, pin))
            continue
        for input_pin in library.inputs[cell]:
            if input_pin in pins:
                stack.append(pins[input_pin])
    return support


# truth table of a net over its support
def truth_table(netlist, net, support, library):
    count = len(support)
    columns = 1 << count
    mask = (1 << columns) - 1
    inputs = {}
    for index, key in enumerate(support):
        pattern = 0
        for column in range(columns):
            if column >> index & 1:
                pattern |= 1 << column
        inputs[key] = pattern
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if net in netlist.assigns:
            return value(netlist.assigns[net])
        driver = netlist.driver.get(net)
        key = ('port', net) if driver is None else driver
        if key in inputs:
            return inputs[key]
        name, pin = driver
        cell, pins = netlist.instances[name]
        scope = {'MASK': mask}
        for input_pin in library.inputs[cell]:
            scope[input_pin] = value(pins[input_pin])
        values[net] = eval(library.evaluator(cell, pin), scope) & mask
        return values[net]

    return value(net), columns


# smallest network of spare gates for a truth table
GATES = {'inv': 1, 'nand2': 2, 'nor2': 2}


def input_patterns(count):
    columns = 1 << count
    patterns = []
    for index in range(count):
        pattern = 0
        for column in range(columns):
            if column >> index & 1:
                pattern |= 1 << column
        patterns.append(pattern)
    return patterns, (1 << columns) - 1


# inputs are (support index, inverted) pairs, in the order of the signals
def map_function(target, count, budget, inputs=None):
    patterns, mask = input_patterns(count)
    if inputs is None:
        inputs = [(index, False) for index in range(count)]
    signals = [~patterns[index] & mask if inverted else patterns[index] for index, inverted in inputs]
    for index, pattern in enumerate(signals):
        if pattern == target:
            return []
    for size in range(1, 6):
        found = search(signals, target, mask, size, dict(budget), [])
        if found is not None:
            return found
    return None


def search(signals, target, mask, size, budget, chosen):
    if size == 0:
        return None
    available = len(signals)
    for kind in GATES:
        if budget.get(kind, 0) == 0:
            continue
        if GATES[kind] == 1:
            pairs = [(a,) for a in range(available)]
        else:
            pairs = list(itertools.combinations(range(available), 2))
        for pair in pairs:
            if kind == 'inv':
                result = ~signals[pair[0]] & mask
            elif kind == 'nand2':
                result = ~(signals[pair[0]] & signals[pair[1]]) & mask
            else:
                result = ~(signals[pair[0]] | signals[pair[1]]) & mask
            if result in signals:
                continue
            step = chosen + [(kind, pair)]
            if result == target:
                return step
            budget[kind] -= 1
            found = search(signals + [result], target, mask, size - 1, budget, step)
            budget[kind] += 1
            if found is not None:
                return found
    return None


def stable_random(key):
    generator = random.Random(f'{key[0]}/{key[1]}')
    return generator.getrandbits(WIDTH)


def constant_pads(netlist, ports):
    pads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith('sg13g2_IOPadIn') and pins.get('pad') in ports:
            pads[name] = 0
    return pads


def spare_groups(netlist, locations):
    groups = defaultdict(dict)
    for name, (cell, pins) in netlist.instances.items():
        match = SPARE_GROUP.match(name)
        if match and match.group(3) in SPARE_ROLES:
            group = f'spare_{match.group(1)}_{match.group(2)}'
            groups[group][match.group(3)] = name
    for group, cells in groups.items():
        if set(cells) != set(SPARE_ROLES):
            fail(f'spare group {group} is incomplete: {sorted(cells)}')
    return {group: (cells, locations[cells['11']]) for group, cells in groups.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='netlist of the routed start database')
    parser.add_argument('--start-def', required=True, help='DEF of the routed start database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--registers', required=True, help='registers whose next state the ECO changes')
    parser.add_argument('--constant-ports', nargs='*', default=['scan_en', 'test_mode'])
    parser.add_argument('--top-layer', default='Metal4', help='highest layer that the changed nets may use')
    parser.add_argument('--out', required=True, help='change list for the layout script')
    args = parser.parse_args()

    library = Library(args.lib)
    start = Netlist(args.start, library)
    new = Netlist(args.new, library)
    locations, held = read_def(args.start_def, args.top_layer)
    say(f'start netlist {len(start.instances)} cells, patched netlist {len(new.instances)} cells, '
        f'{len(held)} nets with wires above {args.top_layer}')

    # decoded signals that meet the new registers' outputs
    # Their inputs take every combination, repeated with random values
    # elsewhere, so that a rare decode such as one register address is
    # simulated often enough to tell select nets apart.
    added = [name for name in new.registers() if name not in start.instances]
    exhaustive = set()
    for name in added:
        output = new.instances[name][1]['Q']
        for load, _ in new.loads[output]:
            cell, pins = new.instances[load]
            for pin, net in pins.items():
                if net == output or pin in library.outputs[cell]:
                    continue
                support = cone_support(new, net, library)
                if len(support) > 1:
                    exhaustive |= support
    exhaustive = sorted(exhaustive)
    if len(exhaustive) > EXHAUSTIVE_MAX:
        fail(f'{len(exhaustive)} inputs of decoded signals meet the new registers, '
             f'more than the {EXHAUSTIVE_MAX} whose combinations the simulation can enumerate')
    say(f'{len(exhaustive)} decode inputs take all combinations in {WIDTH} patterns')
    enumerated = {}
    for index, key in enumerate(exhaustive):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        period = half * 2
        while period < WIDTH:
            pattern |= pattern << period
            period *= 2
        enumerated[key] = pattern & MASK

    # compare every register's next state
    def cut_value(name, pin):
        if pin in ('Q_N', 'QN'):
            return ~cut_value(name, 'Q') & MASK
        if (name, pin) in enumerated:
            return enumerated[(name, pin)]
        return stable_random((name, pin))

    start_values = signatures(start, cut_value, constant_pads(start, args.constant_ports))
    new_values = signatures(new, cut_value, constant_pads(new, args.constant_ports))
    changed = []
    for name in new.registers():
        data = new.instances[name][1]['D']
        if name in added:
            continue
        if new_values[data] != start_values[start.instances[name][1]['D']]:
            changed.append(name)
    missing = [name for name in start.registers()
               if name not in new.instances and not SPARE_GROUP.match(name)
               and not start.instances[name][0].startswith('sg13g2_dl')]
    say(f'{len(changed)} registers change their next state, {len(added)} are new, {len(missing)} are gone')
    for name in sorted(changed):
        say(f'  changed {name}')
    for name in sorted(added):
        say(f'  new {name}')
    if missing:
        fail(f'registers of the layout missing from the patched netlist: {missing[:5]}')

    # hold the list to the plan
    expected = []
    for line in open(args.registers):
        line = line.split('#')[0].strip()
        if line:
            expected.append(re.compile('^' + re.escape(line).replace(r'\*', '.*') + '$'))
    unplanned = [name for name in changed + added if not any(pattern.match(name) for pattern in expected)]
    unmet = [pattern.pattern for pattern in expected if not any(pattern.match(name) for name in changed + added)]
    if unplanned or unmet:
        fail(f'the change differs from {args.registers}: not planned {unplanned}, not seen {unmet}')

    # functions of the new registers over their support
    budget = {'inv': 2, 'nand2': 2, 'nor2': 2}
    new_logic = {}
    for name in sorted(added):
        cell, pins = new.instances[name]
        support = sorted(cone_support(new, pins['D'], library))
        table, columns = truth_table(new, pins['D'], support, library)
        network = map_function(table, len(support), budget)
        if network is None:
            fail(f'no network of spare gates within one group computes the next state of {name}')
        new_logic[name] = (support, network, table)
        say(f'{name}: next state of {len(support)} inputs')

    # each changed register takes a mux between its old next state and one new register
    def register_of(key):
        return key[0] if key[0] in new.instances and new.is_register(key[0]) else None

    read_logic = {}
    start_signature_nets = defaultdict(list)
    for net, signature in start_values.items():
        start_signature_nets[signature].append(net)
    for name in sorted(changed):
        data_new = new_values[new.instances[name][1]['D']]
        old_net = start.instances[name][1]['D']
        data_old = start_values[old_net]
        sources = [key for key in cone_support(new, new.instances[name][1]['D'], library)
                   if register_of(key) in added]
        if len(sources) != 1:
            fail(f'{name} reads {len(sources)} new registers, the mux form needs one')
        source = sources[0]
        source_value = cut_value(*source)
        differ = data_new ^ data_old
        if differ & ~(data_new ^ source_value) & MASK != differ:
            fail(f'{name}: where its next state changes it does not take {source[0]}')
        ones = bin(differ).count('1')
        if ones == 0:
            fail(f'{name}: no pattern sets the new read, the search cannot tell select nets apart')

        # the select is where the new register reaches the next state
        forced = {}
        for level in (0, MASK):
            values = signatures(new, lambda cell, pin: level if (cell, pin) == source else cut_value(cell, pin),
                                constant_pads(new, args.constant_ports))
            forced[level] = values[new.instances[name][1]['D']]
        select = forced[0] ^ forced[MASK]
        if forced[0] != data_old:
            fail(f'{name}: with {source[0]} low its next state is not the old one')
        if (select & data_old) != 0:
            fail(f'{name}: its old next state is not 0 where the new register is read, the mux form does not hold')
        single = [net for net, value in start_values.items() if value == select and not net.startswith("1'b")]
        pairs = []
        if not single:
            covers = sorted((bin(value).count('1'), net) for net, value in start_values.items()
                            if value & select == select and value != MASK)
            covers = covers[:400]
            for (_, first), (_, second) in itertools.combinations(covers, 2):
                if start_values[first] & start_values[second] == select:
                    pairs.append((first, second))
        say(f'{name}: next state differs in {ones} of {WIDTH} patterns, select high in '
            f'{bin(select).count("1")}; {len(single)} nets are the select, {len(pairs)} pairs of nets make it')
        if not single and not pairs:
            fail(f'{name}: no existing net or pair of nets selects {source[0]} into it')
        read_logic[name] = (old_net, source[0], single, pairs)
    plan = place_change(start, new, library, locations, held, new_logic, read_logic, start_values,
                        cut_value, added)
    check_change(start, new, library, plan, cut_value, args)
    write_change(plan, args.out)
    flops = f'{args.out.rsplit("/", 1)[0]}/spare_flops.txt' if '/' in args.out else 'spare_flops.txt'
    with open(flops, 'w') as handle:
        for bit in plan['bits']:
            handle.write(f'{bit["flop"]}\n')
    say(f'wrote {flops}: the {len(plan["bits"])} spare flops in use')
    with open(flops.replace('spare_flops.txt', 'spare_map.txt'), 'w') as handle:
        for bit in plan['bits']:
            handle.write(f'{bit["flop"]} {bit["source"]}\n')


def pins_of(netlist, net):
    pins = []
    driver = netlist.driver.get(net)
    if driver:
        pins.append(driver[0])
    pins += [name for name, _ in netlist.loads.get(net, [])]
    return pins


def output_pin(library, cell):
    outputs = sorted(library.outputs[cell])
    if len(outputs) != 1:
        fail(f'{cell} has {len(outputs)} outputs')
    return outputs[0]


# choose spares, nets and tree leaves for the change
def place_change(start, new, library, locations, held, new_logic, read_logic, start_values, cut_value, added):
    groups = spare_groups(start, locations)
    extra_loads = defaultdict(int)
    signature_nets = defaultdict(list)
    for net, value in start_values.items():
        if net in start.driver and not net.startswith('spare_'):
            signature_nets[value].append(net)

    def where(net):
        return [locations[name] for name in pins_of(start, net) if name in locations]

    def usable(net, loads=1):
        return net not in held and len(start.loads.get(net, [])) + extra_loads[net] + loads <= MAX_FANOUT

    def nearest(nets, point, loads=1):
        best = None
        for net in nets:
            if not usable(net, loads):
                continue
            places = where(net)
            if not places:
                continue
            length = min(distance(point, place) for place in places)
            if best is None or length < best[0]:
                best = (length, net)
        return best

    def copies(key):
        return signature_nets[cut_value(*key)]

    # leaves of a tree, with their depth below its root
    def leaves(pin, new_net):
        root, _ = tree_root(new, new_net)
        found = {}
        for name, (cell, pins) in start.instances.items():
            net = pins.get(pin)
            if net is None or net in found or cell not in library.sequential:
                continue
            leaf_root, depth = tree_root(start, net)
            if leaf_root == root:
                found[net] = depth
        if not found:
            fail(f'no {pin} net of the layout comes from {root}')
        depths = defaultdict(int)
        for depth in found.values():
            depths[depth] += 1
        modal = max(depths, key=depths.get)
        say(f'{pin} tree of {root[0]}/{root[1]}: {len(found)} leaf nets, depth {modal} on {depths[modal]} of them')
        return [net for net, depth in found.items() if depth == modal]

    first = sorted(added)[0]
    clock_leaves = leaves('CLK', new.instances[first][1]['CLK'])
    reset_leaves = leaves('RESET_B', new.instances[first][1]['RESET_B'])

    # one mux group per changed register, nearest to it and its old next state
    changed = sorted(read_logic)
    bits = []
    for name in changed:
        old_net, source, single, pairs = read_logic[name]
        driver = start.driver[old_net][0]
        if old_net in held:
            fail(f'{name}: its old next state {old_net} has wires above the layers that the change may use')
        bits.append({'result': name, 'old_net': old_net, 'source': source,
                     'result_at': locations[name], 'old_at': locations[driver]})
    mux_groups = assign(groups, bits, lambda group, bit: distance(groups[group][1], bit['result_at'])
                        + distance(groups[group][1], bit['old_at']), set())
    for bit, group in zip(bits, mux_groups):
        bit['mux_group'] = group

    # one flop group per new register
    for bit in bits:
        support, network, table = new_logic[bit['source']]
        bit['support'] = support
        bit['network'] = network
        bit['table'] = table

    def flop_cost(group, bit):
        point = groups[group][1]
        cost = distance(point, groups[bit['mux_group']][1])
        for key in bit['support']:
            if key[0] == bit['source']:
                continue
            value = cut_value(*key)
            found = [nearest(signature_nets[pattern], point) for pattern in (value, ~value & MASK)]
            found = [item for item in found if item is not None]
            cost += min(found)[0] if found else 1e9
        cost += nearest(clock_leaves, point)[0] + nearest(reset_leaves, point)[0]
        return cost

    flop_groups = assign(groups, bits, flop_cost, set())
    for bit, group in zip(bits, flop_groups):
        bit['flop_group'] = group

    # the select of the read, shared by the six muxes
    single, pairs = read_logic[changed[0]][2], read_logic[changed[0]][3]
    for name in changed[1:]:
        if read_logic[name][2] != single or read_logic[name][3] != pairs:
            fail(f'{name} needs another select than {changed[0]}')
    select = None
    if single:
        centre = mean_point([groups[bit['mux_group']][1] for bit in bits])
        select = {'net': nearest(single, centre, len(bits))[1]}
    else:
        best = None
        for group in groups:
            if group in flop_groups:
                continue
            point = groups[group][1]
            length = sum(distance(point, groups[bit['mux_group']][1]) for bit in bits)
            for first_net, second_net in pairs:
                a = nearest([first_net], point)
                b = nearest([second_net], point)
                if a is None or b is None:
                    continue
                cost = length + a[0] + b[0]
                if best is None or cost < best[0]:
                    best = (cost, group, first_net, second_net)
        if best is None:
            fail('no spare group and pair of nets make the select')
        select = {'group': best[1], 'inputs': (best[2], best[3])}

    # connections
    connections = []
    new_nets = []
    report = []

    def connect(inst, pin, net):
        connections.append((inst, pin, net))

    def use(net, loads=1):
        extra_loads[net] += loads
        return net

    if 'group' in select:
        cells = groups[select['group']][0]
        first_net, second_net = select['inputs']
        connect(cells['4'], 'A', use(first_net))
        connect(cells['4'], 'B', use(second_net))
        connect(cells['4'], 'Y', 'eco2_status_read_n')
        connect(cells['3'], 'A', 'eco2_status_read_n')
        connect(cells['3'], 'Y', 'eco2_status_read')
        new_nets += ['eco2_status_read_n', 'eco2_status_read']
        select_net = 'eco2_status_read'
        report.append(f'select: {cells["4"]} NAND2 of {first_net} and {second_net}, {cells["3"]} inverts it')
    else:
        select_net = use(select['net'], len(bits))
        report.append(f'select: existing net {select_net}')

    for bit in bits:
        index = re.search(r'\[(\d+)\]', bit['source']).group(1)
        prefix = f'eco2_busy_seen{index}'
        flop_cells = groups[bit['flop_group']][0]
        mux_cells = groups[bit['mux_group']][0]
        point = groups[bit['flop_group']][1]
        flop = flop_cells['11']
        output = f'{prefix}_q'
        new_nets.append(output)
        connect(flop, 'Q', output)

        # next-state gates, on the nearest copy of each input in either polarity
        signals = []
        inputs = []
        for position, key in enumerate(bit['support']):
            if key[0] == bit['source']:
                signals.append(output)
                inputs.append((position, False))
                continue
            usable_any = False
            for inverted in (False, True):
                value = cut_value(*key)
                found = nearest(signature_nets[~value & MASK if inverted else value], point)
                if found is not None:
                    signals.append(found[1])
                    inputs.append((position, inverted))
                    usable_any = True
            if not usable_any:
                states = [(net, len(start.loads.get(net, [])) + extra_loads[net], net in held)
                          for net in copies(key)]
                fail(f'no copy of {key[0]}/{key[1]} in either polarity can take a load: {states[:12]}')
        table = bit['table']
        network = map_function(table, len(bit['support']), {'inv': 2, 'nand2': 2, 'nor2': 2}, inputs)
        if network is None:
            fail(f'no network of one group\'s gates computes the next state of {bit["source"]}')
        used = sorted({index for _, pair in network for index in pair if index < len(inputs)})
        signals = [use(signal) if index in used and signal != output else signal
                   for index, signal in enumerate(signals)]
        bit['network'] = network
        say(f'{bit["source"]}: {len(network)} gates ({", ".join(kind for kind, _ in network)}) on '
            + ', '.join(f'{"~" if inverted else ""}{signals[index]}' for index, (_, inverted) in enumerate(inputs)
                        if index in used))
        roles = {'inv': ['1', '2'], 'nand2': ['4', '5'], 'nor2': ['6', '7']}
        for step, (kind, inputs) in enumerate(bit['network']):
            cell = flop_cells[roles[kind].pop(0)]
            master = start.instances[cell][0]
            for pin, signal in zip(('A', 'B'), inputs):
                connect(cell, pin, signals[signal])
            net = f'{prefix}_n{step}'
            new_nets.append(net)
            connect(cell, output_pin(library, master), net)
            signals.append(net)
        connect(flop, 'D', signals[-1])
        clock = use(nearest(clock_leaves, point)[1])
        reset = use(nearest(reset_leaves, point)[1])
        connect(flop, 'CLK', clock)
        connect(flop, 'RESET_B', reset)

        # read mux, fed through the strong buffer where it stands in another group
        far = output
        if bit['mux_group'] != bit['flop_group']:
            far = f'{prefix}_q_buffered'
            new_nets.append(far)
            connect(flop_cells['10'], 'A', output)
            connect(flop_cells['10'], 'X', far)
        mux = mux_cells['8']
        result_index = re.search(r'result\[(\d+)\]', bit['result']).group(1)
        result_data = f'eco2_result{result_index}_d'
        new_nets.append(result_data)
        connect(mux, 'S', select_net)
        connect(mux, 'A0', bit['old_net'])
        connect(mux, 'A1', far)
        connect(mux, 'X', result_data)
        connect(bit['result'], 'D', result_data)
        report.append(f'{bit["source"]}: flop and gates in {bit["flop_group"]} {groups[bit["flop_group"]][1]}, '
                      f'mux in {bit["mux_group"]} {groups[bit["mux_group"]][1]}, clock {clock}, reset {reset}')
        bit['flop'] = flop
    for line in report:
        say(line)
    return {'connections': connections, 'new_nets': new_nets, 'bits': bits, 'report': report}


def mean_point(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# best one-to-one assignment of groups to bits, over the nearest groups
def assign(groups, bits, cost, taken):
    ranked = sorted((group for group in groups if group not in taken),
                    key=lambda group: sum(cost(group, bit) for bit in bits))[:len(bits) + 3]
    table = {(group, index): cost(group, bit) for group in ranked for index, bit in enumerate(bits)}
    best = None
    for chosen in itertools.permutations(ranked, len(bits)):
        total = sum(table[(group, index)] for index, group in enumerate(chosen))
        if best is None or total < best[0]:
            best = (total, chosen)
    return list(best[1])


# simulate the changed layout netlist against the patched netlist
def check_change(start, new, library, plan, cut_value, args):
    changed = Netlist.__new__(Netlist)
    changed.ports = start.ports
    changed.library = library
    changed.assigns = start.assigns
    changed.instances = dict(start.instances)
    for inst, pin, net in plan['connections']:
        cell, pins = changed.instances[inst]
        pins = dict(pins)
        pins[pin] = net
        changed.instances[inst] = (cell, pins)
    changed.driver = {}
    changed.loads = defaultdict(list)
    for name, (cell, pins) in changed.instances.items():
        outputs = library.outputs.get(cell, set())
        for pin, net in pins.items():
            if re.sub(r'\[\d+\]$', '', pin) in outputs:
                if net in changed.driver:
                    fail(f'net {net} has two drivers after the change')
                changed.driver[net] = (name, pin)
            else:
                changed.loads[net].append((name, pin))
    alias = {bit['flop']: bit['source'] for bit in plan['bits']}

    def aliased(name, pin):
        return cut_value(alias.get(name, name), pin)

    changed_values = signatures(changed, aliased, constant_pads(changed, args.constant_ports))
    new_values = signatures(new, cut_value, constant_pads(new, args.constant_ports))
    mismatched = []
    compared = 0
    renamed = {source: flop for flop, source in alias.items()}
    for name in new.registers():
        layout_name = renamed.get(name, name)
        new_data = new_values[new.instances[name][1]['D']]
        layout_data = changed_values.get(changed.instances[layout_name][1]['D'])
        compared += 1
        if new_data != layout_data:
            mismatched.append(name)
    if mismatched:
        fail(f'{len(mismatched)} registers differ from the patched netlist after the change: {mismatched[:5]}')
    for flop, source in alias.items():
        for pin in ('CLK', 'RESET_B'):
            root = tree_root(new, new.instances[source][1][pin])[0]
            layout_root = tree_root(changed, changed.instances[flop][1][pin])[0]
            if root != layout_root:
                fail(f'{flop}/{pin} comes from {layout_root}, {source} from {root}')
    fanouts = [(net, len(changed.loads[net])) for net in {net for _, _, net in plan['connections']}
               if len(changed.loads[net]) > MAX_FANOUT]
    if fanouts:
        fail(f'nets over the fanout limit after the change: {fanouts}')
    say(f'check: {compared} registers take the patched netlist\'s next state in {WIDTH} patterns, '
        f'the new flops\' clock and reset come from the patched netlist\'s roots')


def write_change(plan, path):
    with open(path, 'w') as handle:
        handle.write('# Connections of the metal-only change, written by eco/spare_eco.py\n')
        handle.write('set eco_new_nets {\n')
        for net in plan['new_nets']:
            handle.write(f'    {{{net}}}\n')
        handle.write('}\n')
        handle.write('set eco_connections {\n')
        for inst, pin, net in plan['connections']:
            handle.write(f'    {{{inst}}} {pin} {{{net}}}\n')
        handle.write('}\n')
    say(f'wrote {path}: {len(plan["connections"])} connections, {len(plan["new_nets"])} new nets')


if __name__ == '__main__':
    main()

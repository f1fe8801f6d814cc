#!/usr/bin/env python3
# Hand-off views against the layout

import argparse
import csv
import hashlib
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

DESIGN = "bivalve_roc"
VIEWS = ("netlist", "lef", "liberty", "spef", "gds", "sdc")
MODES = ("func", "shift")
CLOCK_PINS = ["clk", "ring_clk"] + [f"link{link}_clk" for link in range(6)]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"}
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
BOND_PREFIX = "IO_BOND_"
BOND_LAYER = "TopMetal2"

# Operating point and library file tag of each corner, from the kit's Liberty names
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0, "tag": "_slow_"},
    "typ": {"voltage": 1.20, "temperature": 25.0, "tag": "_typ_"},
    "fast": {"voltage": 1.32, "temperature": -40.0, "tag": "_fast_"},
}
DELAY_TABLES = ("cell_rise", "cell_fall")
# Cut layers whose resistance the extraction takes from the technology LEF
CUT_LAYERS = ("Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

failures = []


def report(message):
    print(f"handoff_views: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def plain(name):
    """A net or port name without the escapes of Verilog, DEF or SPEF."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Netlist

def read_netlist(path):
    """Ports with their directions and every net of the top module."""
    ports, nets = {}, set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if not match:
                if line.lstrip().startswith("endmodule"):
                    break
                continue
            kind, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                bits = [name]
            else:
                step = 1 if int(low) <= int(high) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            for bit in bits:
                nets.add(bit)
                if kind != "wire":
                    ports[bit] = kind
    return ports, nets


# Layout

def read_def_nets(path):
    """Names of the nets that carry wires, and of those that carry none."""
    wired, bare = set(), set()
    section = False
    name, routed = None, False
    with open(path) as layout:
        for line in layout:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name, routed = plain(words[1]), False
            if "ROUTED" in words:
                routed = True
            if name is not None and line.rstrip().endswith(";"):
                (wired if routed else bare).add(name)
                name = None
    if not section:
        raise ValueError(f"{path}: no NETS section")
    return wired, bare


# LEF

def read_lef_abstract(path, macro):
    """Size and pins of one macro: direction, use and the rectangles of each layer."""
    size, pins = None, {}
    pin = layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            head = words[0]
            if head == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif pin and head == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and head == "USE":
                pins[pin]["use"] = words[1]
            elif pin and head == "LAYER":
                layer = words[1]
            elif pin and head == "RECT":
                pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
            elif head == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    inside = False
    if size is None:
        raise ValueError(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def nearest_side(rect, die):
    x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(gaps, key=gaps.get)


def check_lef(path, design, macros, pad_list, ports):
    report(f"lef: reading {path}")
    size, pins = read_lef_abstract(path, DESIGN)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    report(f"lef: macro {size[0]:.2f} x {size[1]:.2f} um, layout die {width:.2f} x {height:.2f} um")
    if abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
        fail(f"lef: macro size {size[0]:.2f} x {size[1]:.2f} um differs from the die {width:.2f} x {height:.2f} um")

    # Compare the pins with the netlist's ports and the supplies
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        fail(f"lef: port {name} of the netlist has no pin")
    for name in sorted(signals - set(ports)):
        fail(f"lef: pin {name} is not a port of the netlist")
    for name in sorted(signals & set(ports)):
        if pins[name]["direction"] != ports[name]:
            fail(f"lef: pin {name} is {pins[name]['direction']}, the netlist's port is {ports[name]}")
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            fail(f"lef: no supply pin {name}")
        elif pins[name]["use"] != use:
            fail(f"lef: supply pin {name} has USE {pins[name]['use']}, not {use}")

    # Find the bond pad of each listed pad and the pin that must cover it
    components = design["components"]
    bond_width, bond_height = macros["bondpad_70x70"]["size"]
    expected = []
    for entry in pad_list:
        name = entry["name"]
        if entry["kind"] == "signal":
            found = [inst for inst, pin in design["port_pads"].get(name, [])
                     if pin == "pad" and not inst.startswith(BOND_PREFIX)]
            if len(found) != 1:
                fail(f"lef: port {name} reaches {len(found)} pad cells in the layout")
                continue
            instance, pin = found[0], name
        else:
            instance = name
            master = components.get(instance, (None, None))[0]
            if master not in SUPPLY_CELLS:
                fail(f"lef: supply pad {instance} is a {master} in the layout, not a supply pad cell")
                continue
            pin = SUPPLY_CELLS[master]
        bond = components.get(BOND_PREFIX + instance)
        if bond is None or bond[1] is None:
            fail(f"lef: pad {instance} has no placed bond pad in the layout")
            continue
        x, y = bond[1][0] / dbu, bond[1][1] / dbu
        expected.append((pin, entry["side"], (x, y, x + bond_width, y + bond_height)))
    bonds = [name for name in components if name.startswith(BOND_PREFIX)]
    report(f"lef: {len(pins)} pins, {len(expected)} listed pads, {len(bonds)} bond pads in the layout")
    if len(bonds) != len(pad_list):
        fail(f"lef: the layout has {len(bonds)} bond pads, the pad list {len(pad_list)}")

    # Check that each bond pad is a port of its pin on the top metal, on its listed side
    covered = set()
    for pin, side, box in expected:
        shapes = [(index, rect) for index, (layer, rect) in enumerate(pins.get(pin, {"rects": []})["rects"])
                  if layer == BOND_LAYER]
        if pin in ports:
            if len(shapes) != 1:
                fail(f"lef: signal pin {pin} has {len(shapes)} {BOND_LAYER} shapes, not one")
            else:
                placed = nearest_side(shapes[0][1], die)
                if placed != side:
                    fail(f"lef: pin {pin} stands on the {placed} side, the pad list puts it on the {side}")
        match = [index for index, rect in shapes if all(abs(a - b) < 0.005 for a, b in zip(rect, box))]
        if not match:
            fail(f"lef: bond pad of {pin} at ({box[0]:.1f}, {box[1]:.1f}) is not a {BOND_LAYER} shape of pin {pin}")
            continue
        covered.add((pin, match[0]))
    for pin, data in sorted(pins.items()):
        for index, (layer, rect) in enumerate(data["rects"]):
            if (pin, index) not in covered:
                fail(f"lef: pin {pin} has a {layer} shape at ({rect[0]:.1f}, {rect[1]:.1f}) on no listed bond pad")
    sides = {}
    for pin, side, box in expected:
        sides[side] = sides.get(side, 0) + 1
    report("lef: bond pads by side " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))


# Liberty

TOKEN = re.compile(r'\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    """Groups as {type, args, attrs, groups}; attributes keep their last value."""
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n" and not token.startswith("/*")]
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            name = statement[0]
            args = [word.strip('"') for word in statement[2:-1] if word != ","] if "(" in statement else []
            group = {"type": name, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token in (";", "}"):
            if statement:
                if len(statement) >= 3 and statement[1] == ":":
                    stack[-1]["attrs"][statement[0]] = " ".join(statement[2:]).strip('"')
                elif len(statement) >= 2 and statement[1] == "(":
                    stack[-1]["attrs"][statement[0]] = [word.strip('"') for word in statement[2:-1] if word != ","]
                statement = []
            if token == "}":
                if len(stack) == 1:
                    raise ValueError("unbalanced braces")
                stack.pop()
        else:
            statement.append(token)
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def liberty_pins(cell):
    """Every pin of a cell, bus members included."""
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")
    return pins


def table_mean(values):
    numbers = [float(number) for row in values for number in row.split(",")]
    return sum(numbers) / len(numbers)


def read_liberty(path, corner, ports):
    report(f"liberty: reading {path}")
    with open(path) as liberty:
        root = parse_liberty(liberty.read())
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    if library["args"] != [f"{DESIGN}_{corner}"]:
        fail(f"liberty {corner}: library is named {library['args']}, not {DESIGN}_{corner}")
    point = CORNERS[corner]
    voltage = float(library["attrs"].get("nom_voltage", "nan"))
    temperature = float(library["attrs"].get("nom_temperature", "nan"))
    if abs(voltage - point["voltage"]) > 0.001 or abs(temperature - point["temperature"]) > 0.1:
        fail(f"liberty {corner}: operating point {voltage} V, {temperature} C, "
             f"not {point['voltage']} V, {point['temperature']} C")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["args"] for cell in cells] != [[DESIGN]]:
        raise ValueError(f"{path}: cells {[cell['args'] for cell in cells]}, not one {DESIGN}")
    cell = cells[0]

    # Compare the pins with the netlist's ports
    pins = {pin["args"][0]: pin for pin in liberty_pins(cell)}
    for name in sorted(set(ports) - set(pins)):
        fail(f"liberty {corner}: port {name} of the netlist is missing")
    for name in sorted(set(pins) - set(ports)):
        fail(f"liberty {corner}: pin {name} is not a port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        direction = pins[name]["attrs"].get("direction")
        if direction != ports[name]:
            fail(f"liberty {corner}: pin {name} is {direction}, the netlist's port is {ports[name]}")
    supplies = {group["args"][0] for group in cell["groups"] if group["type"] == "pg_pin"}
    if supplies != set(SUPPLY_PINS):
        fail(f"liberty {corner}: supply pins {sorted(supplies)}, not {sorted(SUPPLY_PINS)}")
    for name in CLOCK_PINS:
        if name not in pins:
            fail(f"liberty {corner}: clock pin {name} is missing")
        elif pins[name]["attrs"].get("clock") != "true":
            fail(f"liberty {corner}: pin {name} is not marked as a clock")

    # Collect the delay of each arc, early and late apart
    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            attrs = timing["attrs"]
            key = (name, attrs.get("related_pin", ""), attrs.get("timing_type", ""),
                   attrs.get("timing_sense", ""), "early" if "sdf_cond" in attrs else "late")
            for table in timing["groups"]:
                if table["type"] in DELAY_TABLES or (attrs.get("timing_type") == "minimum_period"
                                                     and table["type"] == "rise_constraint"):
                    values = table["attrs"].get("values")
                    if not values:
                        fail(f"liberty {corner}: {table['type']} of {name} from {key[1]} has no values")
                        continue
                    arc = key + (table["type"],)
                    if arc in arcs:
                        fail(f"liberty {corner}: arc {' '.join(arc)} appears twice")
                    arcs[arc] = table_mean(values)
    report(f"liberty {corner}: {len(pins)} pins, {len(supplies)} supply pins, {len(arcs)} delay tables")
    if not arcs:
        fail(f"liberty {corner}: no delay tables")
    return arcs


def check_session_log(path, corner):
    """The corner's own session must have read only its own corner's libraries."""
    if not os.path.exists(path):
        fail(f"liberty {corner}: no session log {path}")
        return
    with open(path) as log:
        lines = log.readlines()
    read = [line.split()[-1] for line in lines if line.startswith(f"handoff: corner {corner} reads ")]
    parasitics = [os.path.basename(line.split()[-1]) for line in lines
                  if line.startswith(f"handoff: corner {corner} parasitics ")]
    if corner == "slow":
        cuts = [line.split()[3] for line in lines if line.startswith("handoff: cut layer ")]
        if sorted(cuts) != sorted(CUT_LAYERS):
            fail(f"liberty slow: its session set the resistance of the cut layers {', '.join(cuts) or 'none'}, "
                 f"not {', '.join(CUT_LAYERS)}, before the extraction")
        if not any(line.startswith("extraction: engine ") for line in lines):
            fail("liberty slow: its session did not choose the extraction engine before the extraction")
    if parasitics != [f"{DESIGN}_{corner}.spef"]:
        fail(f"liberty {corner}: its session read the parasitics {', '.join(parasitics) or 'of no SPEF'}, "
             f"not {DESIGN}_{corner}.spef alone")
    if not read:
        fail(f"liberty {corner}: the session log {path} names no library it read")
    others = [name for name in read if CORNERS[corner]["tag"] not in os.path.basename(name)]
    for name in others:
        fail(f"liberty {corner}: its session also read {os.path.basename(name)}")
    if read and not others:
        report(f"liberty {corner}: its session read {len(read)} libraries, all of this corner")


def compare_corners(arcs):
    slow, typ, fast = arcs["slow"], arcs["typ"], arcs["fast"]
    for corner in ("typ", "fast"):
        for arc in sorted(set(slow) ^ set(arcs[corner])):
            fail(f"liberty: arc {' '.join(arc)} is in only one of slow and {corner}")
    common = sorted(set(slow) & set(typ) & set(fast))
    ratios = []
    for arc in common:
        label = " ".join(part for part in arc if part)
        if not slow[arc] > typ[arc] > fast[arc]:
            fail(f"liberty: {label} is {slow[arc]:.4f} ns slow, {typ[arc]:.4f} typ, {fast[arc]:.4f} fast, "
                 "not slowest at slow and fastest at fast")
        elif fast[arc] > 0:
            ratios.append(slow[arc] / fast[arc])
    if ratios:
        report(f"liberty: {len(common)} delay tables ordered slow > typ > fast, "
               f"slow/fast mean delay ratio {min(ratios):.2f} to {max(ratios):.2f}")


# SPEF

SPEF_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def read_spef_nets(path, label):
    """The header and each net's total capacitance of a SPEF."""
    report(f"{label}: reading {path}")
    names, spef_nets = {}, {}
    header = {}
    section = "header"
    with open(path) as spef:
        for line in spef:
            if not line.startswith("*"):
                continue
            words = line.split()
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*D_NET", "*R_NET"):
                section = "nets"
            if section == "header" and len(words) > 1:
                header[head] = " ".join(words[1:]).strip('"')
            elif section == "map" and len(words) == 2 and head[1:].isdigit():
                names[head] = plain(words[1])
            elif head in ("*D_NET", "*R_NET"):
                name = names.get(words[1], plain(words[1]))
                capacitance = float(words[2]) if len(words) > 2 else 0.0
                if name in spef_nets:
                    fail(f"{label}: net {name} appears twice")
                spef_nets[name] = capacitance
    if header.get("*DESIGN") != DESIGN:
        fail(f"{label}: design is {header.get('*DESIGN')!r}, not {DESIGN}")
    return header, spef_nets


def check_spef_corner(path, corner, typical):
    """A corner's SPEF: the typical one's nets, each at the corner's factor."""
    label = f"spef {corner}"
    factor = SPEF_FACTORS[corner]
    _, spef_nets = read_spef_nets(path, label)
    for name in sorted(set(typical) ^ set(spef_nets))[:10]:
        fail(f"{label}: net {name} is in only one of the {corner} and typical SPEF")
    off = [name for name in typical if name in spef_nets
           and abs(spef_nets[name] - factor * typical[name]) > 1e-5 * typical[name] + 1e-9]
    for name in off[:10]:
        fail(f"{label}: net {name} has {spef_nets[name]:g} pF, not {factor:g} times the typical "
             f"{typical[name]:g} pF")
    if len(off) > 10:
        fail(f"{label}: {len(off) - 10} more nets not {factor:g} times the typical capacitance")
    if not off and set(typical) == set(spef_nets):
        report(f"{label}: {len(spef_nets)} nets, each {factor:g} times the typical capacitance")


def check_spef(path, nets, ports, wired):
    _, spef_nets = read_spef_nets(path, "spef typ")
    zero = [name for name, capacitance in spef_nets.items() if capacitance <= 0.0]
    report(f"spef: {len(spef_nets)} nets with parasitics, {len(wired)} nets with wires in the layout")

    # Every name must be a netlist net, and every wired net must be there
    unknown = sorted(set(spef_nets) - nets)
    for name in unknown[:10]:
        fail(f"spef: net {name} is unknown to the netlist")
    if len(unknown) > 10:
        fail(f"spef: {len(unknown) - 10} more nets unknown to the netlist")
    missing = sorted(name for name in wired if name not in spef_nets)
    for name in missing[:10]:
        fail(f"spef: net {name} has wires in the layout but no parasitics")
    if len(missing) > 10:
        fail(f"spef: {len(missing) - 10} more wired nets without parasitics")
    # The port nets join pad and bond pad by abutment, so they have parasitics without wires
    unwired = sorted(name for name in spef_nets if name in nets and name not in wired and name not in ports)
    for name in unwired[:10]:
        fail(f"spef: net {name} has parasitics but no wires in the layout")
    port_nets = sum(1 for name in ports if name in spef_nets)
    report(f"spef: {len(spef_nets) - port_nets} wired nets and {port_nets} port nets with parasitics")
    for name in zero[:10]:
        fail(f"spef: net {name} has no capacitance")
    return spef_nets


# SDC

# The forwarded clock of each mode and the clock it must be generated from
FORWARDED = {"func": ("out_clk", "clk")}
PLACEMENT_CLOCK = "clk_leaf"
CLOCK_LINE = re.compile(r"^handoff_clocks: (\w+): clock (\S+) propagated ([01]) generated ([01]) "
                        r"master (\S+) waveform (\S+)$")
COUNT_LINE = re.compile(r"^handoff_clocks: (\w+): (\d+) clocks$")
READ_LINE = re.compile(r"^handoff_clocks: (\w+): read ")


def check_sdc_copy(mode, path, source, generator):
    """The handed-off SDC against the generator's copy of the project's own."""
    try:
        result = subprocess.run(["tclsh", generator, source], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sdc {mode}: the generator {generator} did not run: {error}")
        return
    if result.returncode != 0 or not result.stdout:
        fail(f"sdc {mode}: the generator {generator} failed on {source}: {result.stderr.strip()}")
        return
    with open(path) as handed:
        text = handed.read()
    if text == result.stdout:
        report(f"sdc {mode}: equals the copy that {generator} makes of {source}")
        return
    pairs = itertools.zip_longest(text.splitlines(), result.stdout.splitlines())
    where = next((f"line {number}" for number, (got, want) in enumerate(pairs, 1) if got != want), "its end")
    fail(f"sdc {mode}: {path} differs from the copy that {generator} makes of {source}, from {where}")


def check_sdc_clocks(mode, path, netlist, spef, args):
    """Read the SDC alone with the netlist and one corner, and judge its clocks."""
    if not args.timer or not args.timer_libs:
        fail(f"sdc {mode}: no timer command or libraries given, so the clocks were not read")
        return
    os.makedirs(args.log_dir, exist_ok=True)
    log = os.path.join(args.log_dir, f"clocks_{mode}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_clocks.tcl")
    environment = dict(os.environ, MODE=mode, SDC=os.path.abspath(path), NETLIST=os.path.abspath(netlist),
                       SPEF=os.path.abspath(spef), LIBS=args.timer_libs,
                       CLOCKS_SDC=os.path.join(os.path.abspath(args.log_dir), f"clocks_{mode}.sdc"))
    report(f"sdc {mode}: reading {path} alone with {os.path.basename(netlist)} and {os.path.basename(spef)}")
    try:
        result = subprocess.run(shlex.split(args.timer) + [script], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sdc {mode}: the timing session did not run: {error}")
        return
    with open(log, "w") as output:
        output.write(result.stdout)
    if result.returncode != 0:
        fail(f"sdc {mode}: the timing session ended with exit {result.returncode}, see {log}")
        return

    # Collect the clocks that the session printed
    clocks, count = {}, None
    for line in result.stdout.splitlines():
        if not line.startswith("handoff_clocks: "):
            continue
        clock, total = CLOCK_LINE.match(line), COUNT_LINE.match(line)
        if clock and clock.group(1) == mode:
            clocks[clock.group(2)] = {"propagated": clock.group(3) == "1", "generated": clock.group(4) == "1",
                                      "master": clock.group(5)}
        elif total and total.group(1) == mode:
            count = int(total.group(2))
        elif not READ_LINE.match(line):
            fail(f"sdc {mode}: unparsed line of the timing session: {line}")
    if count is None or count != len(clocks):
        fail(f"sdc {mode}: the timing session listed {len(clocks)} clocks and gave the count {count}, see {log}")
        return

    # Every clock propagated, the forwarded one from its own clock, no placement clock
    if "clk" not in clocks:
        fail(f"sdc {mode}: read on its own it creates no clock clk")
    for name, clock in sorted(clocks.items()):
        if not clock["propagated"]:
            fail(f"sdc {mode}: read on its own it leaves clock {name} ideal")
    if PLACEMENT_CLOCK in clocks:
        fail(f"sdc {mode}: read on its own it creates clock {PLACEMENT_CLOCK}")
    if mode in FORWARDED:
        name, master = FORWARDED[mode]
        if name not in clocks:
            fail(f"sdc {mode}: read on its own it creates no clock {name}")
        elif not clocks[name]["generated"]:
            fail(f"sdc {mode}: read on its own it does not generate {name}")
        elif clocks[name]["master"] != master:
            fail(f"sdc {mode}: read on its own it generates {name} from {clocks[name]['master']} and not from {master}")
    report(f"sdc {mode}: read on its own, clocks " + ", ".join(
        f"{name} ({'propagated' if clock['propagated'] else 'ideal'}"
        + (f", from {clock['master']})" if clock["generated"] else ")") for name, clock in sorted(clocks.items())))


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the layout they came from")
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--pads", required=True, help="the flow's pad list")
    parser.add_argument("--final-gds", required=True, help="the GDS that the sign-off judged")
    parser.add_argument("--constraints", required=True, help="folder of the project's SDC files")
    parser.add_argument("--sdc-generator", default="flow/handoff_sdc.tcl",
                        help="Tcl script that writes the hand-off copy of an SDC file")
    parser.add_argument("--timer", default="", help="command that runs a timing session script")
    parser.add_argument("--timer-libs", default="", help="Liberty files of the corner that the SDC is read with")
    parser.add_argument("--log-dir", default="build/checks/handoff_sdc", help="folder for the timing sessions' logs")
    parser.add_argument("--only", default=",".join(VIEWS), help="views to check, comma-separated")
    parser.add_argument("--view", action="append", default=[], metavar="NAME=PATH",
                        help="read this file in place of a view of --dir (lef, netlist, spef_CORNER, gds, "
                             "liberty_CORNER, log_CORNER, sdc_MODE)")
    args = parser.parse_args()
    start = time.time()

    # Name every view, taking the replacements given
    views = {"lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v", "gds": f"{DESIGN}.gds"}
    for corner in CORNERS:
        views[f"spef_{corner}"] = f"{DESIGN}_{corner}.spef"
        views[f"liberty_{corner}"] = f"{DESIGN}_{corner}.lib"
        views[f"log_{corner}"] = f"{corner}.log"
    for mode in MODES:
        views[f"sdc_{mode}"] = f"{DESIGN}_{mode}.sdc"
    views = {key: os.path.join(args.dir, name) for key, name in views.items()}
    for replacement in args.view:
        key, _, path = replacement.partition("=")
        if key not in views:
            print(f"handoff_views: FAIL unknown view {key}")
            return 1
        views[key] = path
    only = [view for view in args.only.split(",") if view]
    for view in only:
        if view not in VIEWS:
            print(f"handoff_views: FAIL unknown check {view}")
            return 1
    # The SDC is read with the netlist and the slow SPEF
    needed = only + ["netlist"]
    for key, path in views.items():
        wanted = key.split("_")[0] in needed or (key == "spef_slow" and "sdc" in only)
        if wanted and not key.startswith("log") and not os.path.isfile(path):
            fail(f"{key}: {path} is missing")
    if failures:
        report(f"{len(failures)} failures")
        return 1

    try:
        # Read the netlist, the pad list and the layout
        report(f"netlist: reading {views['netlist']}")
        ports, nets = read_netlist(views["netlist"])
        report(f"netlist: {len(ports)} ports, {len(nets)} nets")
        if not ports:
            fail("netlist: no ports of the top module")
        with open(args.pads) as listing:
            pad_list = list(csv.DictReader(listing))
        design = None
        if {"netlist", "lef", "spef"} & set(only):
            report(f"layout: reading {args.def_file}")
            design = layout_def.read_def(args.def_file, port_nets=True)

        # Netlist ports against the layout's pins
        if "netlist" in only:
            pins = {plain(name) for name in design["pins"]} - set(SUPPLY_PINS)
            for name in sorted(set(ports) ^ pins):
                fail(f"netlist: {name} is a port of only one of the netlist and the layout")
            if set(ports) == pins:
                report(f"netlist: its {len(ports)} ports are the layout's signal pins")

        if "lef" in only:
            macros = layout_def.read_lef_macros(layout_def.kit_lefs())
            check_lef(views["lef"], design, macros, pad_list, ports)

        if "liberty" in only:
            arcs = {}
            for corner in CORNERS:
                check_session_log(views[f"log_{corner}"], corner)
                arcs[corner] = read_liberty(views[f"liberty_{corner}"], corner, ports)
            compare_corners(arcs)

        if "spef" in only:
            report(f"layout: reading the nets of {args.def_file}")
            wired, bare = read_def_nets(args.def_file)
            layout_nets = wired | bare
            strangers = sorted(layout_nets - nets)
            for name in strangers[:10]:
                fail(f"spef: layout net {name} is not in the netlist")
            typical = check_spef(views["spef_typ"], nets, ports, wired)
            for corner in CORNERS:
                if corner != "typ":
                    check_spef_corner(views[f"spef_{corner}"], corner, typical)

        if "gds" in only:
            handed, judged = sha256(views["gds"]), sha256(args.final_gds)
            report(f"gds: {views['gds']} sha256 {handed[:16]}")
            report(f"gds: {args.final_gds} sha256 {judged[:16]}")
            if handed != judged:
                fail(f"gds: the hand-off GDS differs from the final GDS {args.final_gds}")
            sums = os.path.join(os.path.dirname(views["gds"]), "SHA256SUMS")
            if os.path.isfile(sums):
                with open(sums) as listing:
                    listed = dict(reversed(line.split()) for line in listing if line.strip())
                if listed.get(os.path.basename(views["gds"])) != handed:
                    fail(f"gds: SHA256SUMS gives another sum for {os.path.basename(views['gds'])}")

        if "sdc" in only:
            for mode in MODES:
                source = os.path.join(args.constraints, f"{mode}.sdc")
                check_sdc_copy(mode, views[f"sdc_{mode}"], source, args.sdc_generator)
                check_sdc_clocks(mode, views[f"sdc_{mode}"], views["netlist"], views["spef_slow"], args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")

    elapsed = time.time() - start
    if failures:
        report(f"{len(failures)} failures in {elapsed:.0f} s")
        return 1
    report(f"passed, {', '.join(only)} in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

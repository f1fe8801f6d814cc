#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

CHAINS = 6
BUFFER_LIKE = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = re.compile(r"^sg13g2_dl(l|h)")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
SEARCH_DEPTH = 64


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("endmodule", ";")
    instances = {}
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    statement_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+" + identifier + r"\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
    for statement in text.split(";"):
        stripped = statement.strip()
        if not stripped:
            continue
        first = stripped.split(None, 1)[0]
        if first in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            if first == "assign":
                raise ValueError(f"{path}: an assign statement, which the tracer does not follow: {stripped[:80]}")
            continue
        match = statement_pattern.match(stripped)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {' '.join(stripped.split())[:120]}")
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in pin_pattern.findall(body):
            if net:
                pins[pin] = net.strip().lstrip("\\").replace(" ", "")
        instances[name] = (master, pins)
    return instances


class Tracer:
    def __init__(self, instances, directions):
        self.instances = instances
        self.loads = defaultdict(list)
        self.unknown = set()
        for name, (master, pins) in instances.items():
            if master not in directions:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                if directions[master].get(pin) == "INPUT":
                    self.loads[net].append((name, pin))

    def output_pad_port(self, net):
        """The port of the output pad that a net reaches through buffers."""
        frontier = [net]
        for _ in range(SEARCH_DEPTH):
            following = []
            for current in frontier:
                for name, pin in self.loads[current]:
                    master, pins = self.instances[name]
                    if master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                        return pins.get("pad")
                    if BUFFER_LIKE.match(master):
                        following.append(pins.get("X") or pins.get("Y"))
            frontier = [n for n in following if n]
            if not frontier:
                break
        return None

    def scan_targets(self, net):
        """Scan inputs that a net reaches through buffers and inverters."""
        targets = []
        frontier = [(net, 0, [])]
        seen = set()
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inversions, passed in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for name, pin in self.loads[current]:
                    master, pins = self.instances[name]
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        targets.append(("flop", name, inversions, passed))
                    elif LOCKUP_LATCH.match(master) and pin == "D":
                        targets.append(("lockup", name, inversions, passed))
                    elif MUX.match(master) and pin == "A1":
                        port = self.output_pad_port(pins.get("X", ""))
                        if port and port.startswith("out_data["):
                            targets.append(("end", port, inversions, passed))
                    elif BUFFER_LIKE.match(master):
                        output = pins.get("X") or pins.get("Y")
                        if output:
                            inverted = inversions + (1 if master.startswith("sg13g2_inv") else 0)
                            following.append((output, inverted, passed + [name]))
            frontier = following
            if not frontier:
                break
        return targets

    def start_net(self, port):
        for name, (master, pins) in self.instances.items():
            if master.startswith("sg13g2_IOPadIn") and pins.get("pad") == port:
                return pins.get("p2c"), name
        return None, None

    def trace(self, chain):
        """Follow chain K from linkK_data[0] to its end; return the chain and its faults."""
        port = f"link{chain}_data[0]"
        result = {"flops": [], "lockups": [], "buffers": 0, "inversions": 0, "end": None}
        net, pad = self.start_net(port)
        if net is None:
            return result, [f"chain {chain}: no input pad on {port}"]
        last = pad
        visited = set()
        while True:
            targets = self.scan_targets(net)
            if not targets:
                return result, [f"chain {chain}: broken after {last} ({len(result['flops'])} flops): "
                                f"net {net} reaches no scan input"]
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                return result, [f"chain {chain}: forks after {last} at net {net} into {names}"]
            kind, name, inversions, passed = targets[0]
            result["buffers"] += len(passed)
            result["inversions"] += inversions
            if kind == "end":
                result["end"] = name
                return result, []
            if name in visited:
                return result, [f"chain {chain}: loops back to {name}"]
            visited.add(name)
            master, pins = self.instances[name]
            if kind == "flop":
                result["flops"].append(name)
            else:
                result["lockups"].append((len(result["flops"]) - 1, name))
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                result["inversions"] += 1
            else:
                return result, [f"chain {chain}: {name} drives nothing"]
            last = name


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--table", help="write the chains here, one element a line; a lockup latch "
                        "takes the position of the flop that it follows")
    parser.add_argument("--plusargs", help="write the chain lengths here as simulator plusargs")
    parser.add_argument("--off-chain", action="append", default=[],
                        help="a flop that stays off the chains, with its scan enable and scan input tied low")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"scan_chains: FAIL {message}")

    # Read the netlist and the kit's pin directions
    print(f"scan_chains: reading {args.netlist}")
    try:
        instances = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1
    tracer = Tracer(instances, read_pin_directions(args.lef or layout_def.kit_lefs()))
    for master in sorted(tracer.unknown):
        fail(f"no LEF pin directions for {master}")
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}

    # Count spare flops apart: their clock, scan enable and data are tied low
    tied = {pins.get("L_LO") for master, pins in instances.values() if master == "sg13g2_tielo"}
    tied.discard(None)
    spares = {name for name in scan_flops if re.fullmatch(r"spare_\d+_\d+_\d+", name)
              and all(instances[name][1].get(pin) in tied for pin in ("CLK", "SCE", "D", "SCD"))}
    scan_flops -= spares

    # Count the flops that a change keeps off the chains apart
    # They must never shift, so their scan enable and scan input stay tied low.
    off_chain = set()
    for name in args.off_chain:
        if name not in scan_flops:
            fail(f"{name} is named off the chains but is no scan flop in use")
            continue
        pins = instances[name][1]
        if not all(pins.get(pin) in tied for pin in ("SCE", "SCD")):
            fail(f"{name} is named off the chains but its scan enable or scan input is not tied low")
            continue
        off_chain.add(name)
    scan_flops -= off_chain
    print(f"scan_chains: {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(spares)} spare scan flops with their inputs tied low"
          + (f", {len(off_chain)} flops off the chains with scan enable and scan input tied low" if off_chain else ""))

    # Trace every chain
    chains = []
    for chain in range(CHAINS):
        result, faults = tracer.trace(chain)
        for fault in faults:
            fail(fault)
        chains.append(result)
        if faults:
            continue
        expected = f"out_data[{chain}]"
        if result["end"] != expected:
            fail(f"chain {chain} leaves on {result['end']}, not {expected}")
        if result["inversions"] % 2:
            fail(f"chain {chain} inverts its data ({result['inversions']} inversions)")
        print(f"scan_chains: chain {chain}: {len(result['flops'])} flops, {len(result['lockups'])} lockup latch{'' if len(result['lockups']) == 1 else 'es'}, "
              f"{result['buffers']} buffers, link{chain}_data[0] to {result['end']}")

    # Check lengths and that every scan flop is on exactly one chain
    lengths = [len(result["flops"]) for result in chains]
    if not failures:
        if max(lengths) - min(lengths) > 1:
            fail(f"chain lengths {lengths} differ by more than one flop")
        on_chains = [name for result in chains for name in result["flops"]]
        repeated = len(on_chains) - len(set(on_chains))
        missing = scan_flops - set(on_chains)
        if repeated:
            fail(f"{repeated} scan flops stand on more than one chain")
        if missing:
            fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
        print(f"scan_chains: {len(on_chains)} of {len(scan_flops)} scan flops on {CHAINS} chains, "
              f"lengths {min(lengths)} to {max(lengths)}")

    # Write the table and the lengths for the simulation
    if args.table:
        with open(args.table, "w") as table:
            table.write("chain,position,instance,kind\n")
            for chain, result in enumerate(chains):
                lockups = dict(result["lockups"])
                for position, name in enumerate(result["flops"]):
                    table.write(f"{chain},{position},{name},flop\n")
                    if position in lockups:
                        table.write(f"{chain},{position},{lockups[position]},lockup\n")
    if args.plusargs and not failures:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(" ".join(f"+chain{chain}={length}" for chain, length in enumerate(lengths)) + "\n")

    if failures:
        print(f"scan_chains: {len(failures)} failures")
        return 1
    print("scan_chains: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import csv
import glob
import os
import re
import sys

# Expected orientation of each SRAM: pins down (N) or up (FS) into a channel
SRAM_ORIENTATION = [
    (r"link\\?\[[0145]\\?\]\.u_link_buffer", "N"),
    (r"link\\?\[[23]\\?\]\.u_link_buffer", "FS"),
    (r"bunch_window", "N"),
    (r"out_fifo", "FS"),
]
SPEC_LAYERS = ("Metal2", "Metal5")


def read_config(path):
    values = {}
    pattern = re.compile(r"^export\s+(\w+)\s*\??=\s*(.*)$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_sizes(paths):
    sizes, classes, outputs = {}, {}, set()
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs.add((macro, pin))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, outputs


def read_def_connections(path):
    nets, pin_net = {}, {}
    section = None
    text = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if not section:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            words = text.split()
            text = ""
            if not words or words[0] != "-" or section == "SPECIALNETS" and "SIGNAL" not in words:
                continue
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            nets[words[1]] = pins
            for pin in pins:
                pin_net[pin] = words[1]
    return nets, pin_net


def read_def(path):
    design = {"components": {}, "blockages": [], "rows": [], "nets": {}}
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"][words[1]] = (words[2], place)
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words:
                numbers = [float(n) for n in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                design["blockages"].append(numbers[:4])
            elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
                pins = re.findall(r"\( (\S+) (\S+) \)", line)
                ports = [pin for inst, pin in pins if inst == "PIN"]
                if ports:
                    design["nets"][ports[0]] = [inst for inst, pin in pins if inst != "PIN"]
    return design


def box_of(design, sizes, name):
    master, (x, y, orient) = design["components"][name]
    dbu = design["dbu"]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


SYNC_STAGE = re.compile(r"^(.*)\.stage_([12])(\\?\[\d+\\?\])?(\$.*)?$")
LOCKUP_MASTER = "sg13g2_dllrq_1"
PASS_THROUGH = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv_": ("A", "Y", True)}


def pass_through(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


def liberty_max_fanout():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    with open(path, errors="replace") as liberty:
        for line in liberty:
            match = re.match(r"\s*default_max_fanout\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise RuntimeError(f"no default_max_fanout in {path}")


def check_scan(def_file, components, outputs, fail, chains_csv, case_file):
    nets, pin_net = read_def_connections(def_file)
    master = {name: value[0] for name, value in components.items()}

    # Apply a fault from tests/cases, when the check itself is tested
    if case_file:
        with open(case_file) as case:
            for line in case:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] != "disconnect" or len(words) != 3:
                    raise RuntimeError(f"unknown line in {case_file}: {line.strip()}")
                pin = (words[1], words[2])
                if pin not in pin_net:
                    raise RuntimeError(f"{case_file}: {words[1]}/{words[2]} is on no net")
                nets[pin_net.pop(pin)].remove(pin)
                print(f"check_floorplan: case: {words[1]}/{words[2]} disconnected")

    def driver(net):
        found = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and (master.get(i), p) in outputs]
        return found[0] if len(found) == 1 else None

    def pad_net(port, pad_pin):
        for inst, pin in nets.get(pin_net.get(("PIN", port)), []):
            if master.get(inst, "").startswith("sg13g2_IOPad"):
                return pin_net.get((inst, pad_pin))
        return None

    # Trace each clock pin back to its domain root
    roots = {}
    for name in components:
        match = re.search(r"g_link\\?\[(\d)\\?\]\.u_clock_mux\.u_cell$", name)
        if match:
            roots[pin_net.get((name, "X"))] = "link" + match.group(1)
        elif name.endswith("u_ring_clock_mux.u_cell"):
            roots[pin_net.get((name, "X"))] = "ring"
    roots[pin_net.get(("u_pad_clk", "p2c"))] = "core"
    domains = {}

    def domain_of(net):
        path = []
        while net not in roots and net not in domains:
            path.append(net)
            source = driver(net)
            if source is None:
                domains.update((step, "unknown") for step in path)
                return "unknown"
            inst = source[0]
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
        domain = roots.get(net) or domains[net]
        domains.update((step, domain) for step in path)
        return domain

    # Find the next scan element after a net, through buffers and inverters
    def successors(net, exits):
        found, stack, seen = [], [(net, False)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                kind = master.get(inst, "")
                if pin == "SCD" and kind.startswith("sg13g2_sdf") or pin == "D" and kind == LOCKUP_MASTER \
                        or pin == "A1" and inst in exits:
                    found.append((inst, inverted))
                elif pass_through(kind) and pin == pass_through(kind)[0]:
                    after = pass_through(kind)
                    stack.append((pin_net.get((inst, after[1])), inverted != after[2]))
        return found

    # Find the nets that a net reaches through buffers and inverter pairs
    def buffered_nets(net):
        reached, stack = set(), [(net, False)]
        while stack:
            net, inverted = stack.pop()
            if net is None or (net, inverted) in reached:
                continue
            reached.add((net, inverted))
            for inst, pin in nets.get(net, []):
                after = pass_through(master.get(inst, ""))
                if after and pin == after[0]:
                    stack.append((pin_net.get((inst, after[1])), inverted != after[2]))
        return {net for net, inverted in reached if not inverted}

    scan_flops = {name for name, kind in master.items() if kind.startswith("sg13g2_sdf")}

    # Count spare flops apart: their clock, scan enable and data are tied low
    spares = set()
    for name in scan_flops:
        if not re.fullmatch(r"spare_\d+_\d+_\d+", name):
            continue
        ties = [driver(pin_net.get((name, pin))) for pin in ("CLK", "SCE", "D", "SCD")]
        if all(tie and master.get(tie[0]) == "sg13g2_tielo" for tie in ties):
            spares.add(name)
    scan_flops -= spares
    print(f"check_floorplan: {len(spares)} spare scan flops with their inputs tied low, on no chain")
    exits = {}
    for chain in range(6):
        name = f"u_core.g_scan_out\\[{chain}\\].u_scan_out_mux.u_cell"
        if name in components:
            exits[name] = chain
    if len(exits) != 6:
        fail(f"{len(exits)} scan output muxes in the layout, not 6")

    # Trace the chains from the link pads to the output muxes
    rows, lengths, on_chain = [], {}, {}
    for chain in range(6):
        net = pad_net(f"link{chain}_data[0]", "p2c")
        if net is None:
            fail(f"chain {chain}: no core net behind link{chain}_data[0]")
            continue
        elements, visited = [], set()
        while True:
            after = successors(net, exits)
            if len(after) != 1:
                what = "ends" if not after else f"forks into {len(after)}"
                fail(f"chain {chain} {what} at net {net} after {len(elements)} cells, before its output mux")
                break
            inst, inverted = after[0]
            if inverted:
                fail(f"chain {chain} is inverted ahead of {inst}")
            if inst in exits:
                if exits[inst] != chain:
                    fail(f"chain {chain} leaves through the mux of out_data[{exits[inst]}]")
                port_net = pad_net(f"out_data[{chain}]", "c2p")
                if port_net not in buffered_nets(pin_net.get((inst, "X"))):
                    fail(f"the scan output mux of chain {chain} does not drive the out_data[{chain}] pad")
                break
            if inst in visited:
                fail(f"chain {chain} runs in a loop at {inst}")
                break
            visited.add(inst)
            elements.append(inst)
            net = pin_net.get((inst, "Q"))
            if net is None:
                fail(f"chain {chain}: {inst} has no output net")
                break

        # Check lockups and synchronizer pairs along the chain
        flops = lockups = changes = 0
        last_domain, pending_lockup = None, None
        for position, inst in enumerate(elements):
            if master[inst] == LOCKUP_MASTER:
                kind = "lockup"
                domain = domain_of(pin_net.get((inst, "GATE_N")))
                if pending_lockup:
                    fail(f"chain {chain}: two lockups in a row at {inst}")
                if domain != last_domain:
                    fail(f"chain {chain}: lockup {inst} is gated by {domain}, not by the launching {last_domain}")
                tie = driver(pin_net.get((inst, "RESET_B")))
                if tie is None or master[tie[0]] != "sg13g2_tiehi":
                    fail(f"chain {chain}: lockup {inst} has no tie-high on RESET_B")
                pending_lockup = inst
                lockups += 1
            else:
                flops += 1
                on_chain.setdefault(inst, []).append(chain)
                domain = domain_of(pin_net.get((inst, "CLK")))
                if domain == "unknown":
                    fail(f"chain {chain}: the clock of {inst} reaches no domain root")
                if last_domain is not None and domain != last_domain:
                    changes += 1
                    if not pending_lockup:
                        fail(f"chain {chain}: {last_domain} to {domain} at {inst} without a lockup")
                elif pending_lockup:
                    fail(f"chain {chain}: lockup {pending_lockup} stands inside domain {domain}")
                pending_lockup = None
                last_domain = domain
                kind = "flop"
                stage = SYNC_STAGE.match(inst)
                if stage:
                    kind = f"sync_stage_{stage.group(2)}"
                    key = (stage.group(1), stage.group(3))
                    if stage.group(2) == "1":
                        neighbour = elements[position + 1] if position + 1 < len(elements) else None
                    else:
                        neighbour = elements[position - 1] if position > 0 else None
                    match = SYNC_STAGE.match(neighbour) if neighbour else None
                    if not match or (match.group(1), match.group(3)) != key or match.group(2) == stage.group(2):
                        fail(f"chain {chain}: synchronizer stage {inst} is not next to its other stage")
            rows.append((chain, position, inst, domain, kind))
        lengths[chain] = flops
        sequence = []
        for row in rows:
            if row[0] == chain and row[4] != "lockup" and (not sequence or sequence[-1] != row[3]):
                sequence.append(row[3])
        print(f"check_floorplan: chain {chain}: {flops} flops, {lockups} lockups, {changes} domain changes,"
              f" {' > '.join(sequence)}")

    # Check the chains as a set
    if len(lengths) == 6 and max(lengths.values()) - min(lengths.values()) > 1:
        fail(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")
    missing = scan_flops - set(on_chain)
    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if twice:
        fail(f"{len(twice)} scan flops are on more than one chain, such as {twice[0]}")
    print(f"check_floorplan: {sum(lengths.values())} of {len(scan_flops)} scan flops on {len(lengths)} chains")
    if chains_csv:
        os.makedirs(os.path.dirname(os.path.abspath(chains_csv)), exist_ok=True)
        with open(chains_csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["chain", "position", "instance", "domain", "kind"])
            writer.writerows(rows)
        print(f"check_floorplan: chain table in {chains_csv}")

    # Check the scan enable tree: every scan flop reached, no net over the fanout limit
    limit = liberty_max_fanout()
    net = pad_net("scan_en", "p2c")
    reached, buffers, worst, depth = set(), 0, 0, 0
    stack = [(net, 0, False)] if net else []
    if not net:
        fail("no core net behind the scan_en pad")
    while stack:
        net, level, inverted = stack.pop()
        depth = max(depth, level)
        loads = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and (master.get(i), p) not in outputs]
        worst = max(worst, len(loads))
        if len(loads) > limit:
            fail(f"scan enable net {net} drives {len(loads)} pins, over the fanout limit of {limit:g}")
        for inst, pin in loads:
            after = pass_through(master.get(inst, ""))
            if after and pin == after[0]:
                buffers += 1
                stack.append((pin_net.get((inst, after[1])), level + 1, inverted != after[2]))
            elif pin == "SCE" and inst in scan_flops:
                if inverted:
                    fail(f"scan enable arrives inverted at {inst}")
                reached.add(inst)
    print(f"check_floorplan: scan enable tree: {buffers} buffers, {depth} levels, fanout at most {worst},"
          f" {len(reached)} scan flops reached")
    if scan_flops - reached:
        fail(f"{len(scan_flops - reached)} scan flops get no scan enable from the scan_en pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains-csv", help="table of the traced scan chains")
    parser.add_argument("--scan-case", help="connections to cut before tracing the chains")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("check_floorplan: FAIL", message)

    config = read_config(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or (
        [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        + glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    )
    sizes, classes, outputs = read_lef_sizes(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    # Measure the core from its rows
    rows = design["rows"]
    if not rows:
        fail("the layout has no rows")
        return 1
    core = (
        min(r[0] for r in rows) / dbu,
        min(r[1] for r in rows) / dbu,
        max(r[0] / dbu + r[2] * r[3] / dbu for r in rows),
        max(r[1] for r in rows) / dbu + 3.78,
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um")

    # Check utilization: cells and macros over the core
    cell_area = macro_area = 0.0
    macros, cells = [], []
    for name, (master, place) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        kind = classes.get(master)
        if kind == "BLOCK":
            macros.append(name)
            macro_area += sizes[master][0] * sizes[master][1]
        elif kind == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append(name)
            cell_area += sizes[master][0] * sizes[master][1]
        if place is None:
            fail(f"{name} is not placed")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(config["CORE_UTILIZATION_TARGET"])
    tolerance = float(config.get("CORE_UTILIZATION_TOLERANCE", "4"))
    print(f"check_floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.1f}% is not within {tolerance:g} points of {target:g}%")

    # Check the SRAMs: count, orientation, pins into a free channel, BUF3 west of BUF2
    halo = float(config["MACRO_HALO_UM"])
    channel = float(config["FLOORPLAN_CHANNEL_UM"])
    srams = [name for name in macros if components[name][0].startswith("RM_IHPSG13_")]
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs placed, not 8")
    boxes = {name: box_of(design, sizes, name) for name in srams if components[name][1]}
    for name, box in boxes.items():
        orient = components[name][1][2]
        expected = [o for pattern, o in SRAM_ORIENTATION if re.search(pattern, name)]
        if len(expected) != 1:
            fail(f"SRAM {name} matches no planned place")
            continue
        if orient != expected[0]:
            fail(f"SRAM {name} is {orient}, not {expected[0]}")
        facing = (box[0], box[1] - channel, box[2], box[1]) if orient == "N" else (box[0], box[3], box[2], box[3] + channel)
        for other, other_box in boxes.items():
            if other != name and other_box[0] < facing[2] and facing[0] < other_box[2] \
                    and other_box[1] < facing[3] and facing[1] < other_box[3]:
                fail(f"SRAM {other} stands in the pin channel of {name}")
        if facing[1] < core[1] - 0.01 or facing[3] > core[3] + 0.01:
            fail(f"the pin channel of {name} leaves the core")
    west = [n for n in boxes if re.search(r"link\\?\[3\\?\]", n)]
    east = [n for n in boxes if re.search(r"link\\?\[2\\?\]", n)]
    if west and east and not boxes[west[0]][2] <= boxes[east[0]][0]:
        fail("BUF3 does not stand west of BUF2")

    # Check the keep-outs: a hard blockage and no cell within the halo of each macro
    for name in srams:
        if name not in boxes:
            continue
        x0, y0, x1, y1 = boxes[name]
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        covered = any(b[0] / dbu <= keep_out[0] + 0.01 and b[1] / dbu <= keep_out[1] + 0.01
                      and b[2] / dbu >= keep_out[2] - 0.01 and b[3] / dbu >= keep_out[3] - 0.01
                      for b in design["blockages"])
        if not covered:
            fail(f"no placement blockage covers the {halo:g} um halo of {name}")
    intruders = 0
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    for name in cells:
        master, place = components[name]
        if not place:
            continue
        x0, y0 = place[0] / dbu, place[1] / dbu
        x1, y1 = x0 + sizes[master][0], y0 + sizes[master][1]
        if any(x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1 for k in keep_outs):
            intruders += 1
    if intruders:
        fail(f"{intruders} cells stand inside macro keep-outs")

    # Check the pad ring: every pad on its side, in the listed order
    die = [v / dbu for v in design["die"]]
    with open(args.pads) as pads:
        entries = list(csv.DictReader(pads))
    placed = {}
    for entry in entries:
        if entry["kind"] == "signal":
            instances = [i for i in design["nets"].get(entry["name"], []) if not i.startswith("IO_BOND")]
            if len(instances) != 1:
                fail(f"port {entry['name']} reaches {len(instances)} pads")
                continue
            instance = instances[0]
        else:
            instance = entry["name"].replace("[", "\\[").replace("]", "\\]")
        if instance not in components or not components[instance][1]:
            fail(f"pad {instance} is missing or not placed")
            continue
        x0, y0, x1, y1 = box_of(design, sizes, instance)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        side = min(gaps, key=gaps.get)
        if side != entry["side"]:
            fail(f"pad of {entry['name']} is on the {side} side, not {entry['side']}")
        along = x if entry["side"] in ("north", "south") else y
        placed.setdefault(entry["side"], []).append((int(entry["position"]), along, entry["name"]))
    for side, pads in placed.items():
        by_position = [name for _, _, name in sorted(pads)]
        by_place = [name for _, _, name in sorted(pads, key=lambda pad: pad[1])]
        if by_position != by_place:
            fail(f"the {side} pads are not in the listed order")
    clock_pad = [p for p in placed.get("south", []) if p[2] == "clk"]
    if not clock_pad or min(p[1] for p in placed["south"]) != clock_pad[0][1]:
        fail("the clk pad is not next to the south-west corner")
    print(f"check_floorplan: {sum(len(p) for p in placed.values())} pads of {len(entries)} checked")

    # Check the routing layers of the flow
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    if layers != SPEC_LAYERS:
        fail(f"signal layers {layers[0]} to {layers[1]}, not {SPEC_LAYERS[0]} to {SPEC_LAYERS[1]}")

    # Check that every flop is a scan flop
    flops = [n for n in cells if re.match(r"sg13g2_s?df", components[n][0])]
    plain = [n for n in flops if not components[n][0].startswith("sg13g2_sdf")]
    print(f"check_floorplan: {len(flops) - len(plain)} scan flops, {len(plain)} plain flops")
    if not flops:
        fail("the layout holds no flops")
    for name in plain[:10]:
        fail(f"{name} is a plain flop ({components[name][0]})")

    # Check the scan chains and the scan enable tree
    check_scan(args.def_file, components, outputs, fail, args.chains_csv, args.scan_case)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Core utilization of the routed layout

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

TARGET_PCT = 52.0
TOLERANCE_PCT = 2.0
LAYOUT_ONLY = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser(description="standard cells and macros over the core")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow settings with PAD_RING_DEPTH_UM")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"utilization: FAIL {message}")

    # Read the libraries, the settings and the layout
    lefs = args.lef or layout_def.kit_lefs()
    macros = layout_def.read_lef_macros(lefs)
    sites = layout_def.read_lef_sites(lefs)
    config = layout_def.read_config(args.config)
    if "PAD_RING_DEPTH_UM" not in config:
        print(f"utilization: FAIL no PAD_RING_DEPTH_UM in {args.config}")
        return 1
    ring_depth = float(config["PAD_RING_DEPTH_UM"])
    print(f"utilization: reading {args.def_file}")
    try:
        design = layout_def.read_def(args.def_file)
        core = layout_def.core_box(design, sites)
    except (OSError, ValueError) as error:
        print(f"utilization: FAIL {error}")
        return 1
    die = [value / design["dbu"] for value in design["die"]]

    # Check that die and core are square
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"utilization: die {die_width:.2f} x {die_height:.2f} um, "
          f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
    if abs(die_width - die_height) > 0.01:
        fail(f"the die is not square: {die_width:.2f} x {die_height:.2f} um")
    if abs(core_width - core_height) > 0.01:
        fail(f"the core is not square: {core_width:.2f} x {core_height:.2f} um")

    # Sum standard cells and macros, leaving out fill, decap and tap cells
    cell_area = macro_area = 0.0
    cell_count = macro_count = left_out = 0
    for name, (master, _) in design["components"].items():
        view = macros.get(master)
        if view is None or view["size"] is None:
            fail(f"no LEF size for {master} ({name})")
            continue
        area = view["size"][0] * view["size"][1]
        kind = view["class"]
        if kind == "BLOCK":
            macro_area += area
            macro_count += 1
        elif kind.startswith("CORE"):
            if kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith(LAYOUT_ONLY):
                left_out += 1
                continue
            cell_area += area
            cell_count += 1
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization: {cell_count} standard cells, {cell_area:.0f} um2 "
          f"({left_out} fill, decap and tap cells left out)")
    print(f"utilization: {macro_count} macros, {macro_area:.0f} um2")
    print(f"utilization: core {core_area:.0f} um2, utilization {utilization:.2f}% "
          f"(specification {TARGET_PCT:g}% within {TOLERANCE_PCT:g} points)")
    if cell_count == 0 or macro_count == 0:
        fail(f"{cell_count} standard cells and {macro_count} macros found")
    if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
        fail(f"utilization {utilization:.2f}% is not within {TOLERANCE_PCT:g} points of {TARGET_PCT:g}%")

    # Derive the outline that exactly the target would give
    outline_core = math.sqrt((cell_area + macro_area) / (TARGET_PCT / 100.0))
    outline_die = outline_core + 2 * ring_depth
    print(f"utilization: outline at exactly {TARGET_PCT:g}%: core {outline_core:.2f} um square, "
          f"die {outline_die:.2f} um square with the {ring_depth:g} um pad ring")

    if failures:
        print(f"utilization: {len(failures)} failures")
        return 1
    print("utilization: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

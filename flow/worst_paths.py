#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, grouped by unit."""

import argparse
import csv
import re
import sys
from pathlib import Path


def unit_of(pin):
    name = pin.replace("\\", "")
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"u_core\.(g_link\[\d\]\.)?(u_\w+)", name)
    if match:
        return (match.group(1) or "") + match.group(2)
    return name.split("/")[0].split(".")[0]


def endpoints(tsv, check):
    rows = []
    with open(tsv, newline="") as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if len(fields) >= 7 and fields[0] == "slack" and fields[2] in (check, "output " + check):
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"worst_paths: no {check} slack in {tsv}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    timing = Path(args.run) / "timing"
    for mode in ("func", "shift"):
        for check, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
            tsv = timing / mode / corner / "sta.tsv"
            if not tsv.is_file():
                sys.exit(f"worst_paths: missing {tsv}")
            rows = endpoints(tsv, check)[: args.count]
            print(f"{mode} {check} at {corner}, {args.count} worst endpoints")
            for slack, end, start in rows:
                print(f"  {slack:8.3f}  {unit_of(start):28s} -> {unit_of(end):28s}  {end}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Output port slack at the ends of the clk high-time window

import argparse
import os
import re
import sys

ENDS = ("low", "high")
CHECKS = ("setup", "hold")
CLOCK_LINE = re.compile(r"^output_window: (\w+) (\w+) high time (-?[\d.]+) ns, period ([\d.]+) ns, "
                        r"clk edges ([\d.]+) ([\d.]+), out_clk edges ([\d.]+) ([\d.]+), (\d+) other constraints changed$")
SLACK_LINE = re.compile(r"^output_window: (\w+) (\w+) (setup|hold) slack (-?[\d.]+) ns at (\S+), "
                        r"(\d+) of (\d+) output ports timed against (\S+)$")
NO_PATH_LINE = re.compile(r"^output_window: (\w+) (\w+) (setup|hold) no path to the (\d+) output ports$")
TOLERANCE = 0.0005

failures = []


def report(message):
    print(f"output_window: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def read_report(path, corner, sections):
    """Every line of one corner's report, each into its section."""
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            clock, slack, none = CLOCK_LINE.match(line), SLACK_LINE.match(line), NO_PATH_LINE.match(line)
            match = clock or slack or none
            if not match or match.group(1) != corner or match.group(2) not in ENDS:
                fail(f"{path}:{number}: unparsed line: {line}")
                continue
            key = (corner, match.group(2), "clock" if clock else match.group(3))
            if key in sections:
                fail(f"{path}:{number}: a second {key[2]} line for {corner} at the {key[1]} end")
            sections[key] = (clock or slack or none).groups()


def main():
    parser = argparse.ArgumentParser(description="judge the output port's slack at both ends of the clk high-time window")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="shortest and longest clk high time in ns")
    parser.add_argument("--corners", nargs="+", required=True, help="corners whose reports must be there")
    parser.add_argument("--dir", required=True, help="folder of the reports, one CORNER.txt a corner")
    args = parser.parse_args()
    window = dict(zip(ENDS, args.window))
    if not window["low"] < window["high"]:
        fail(f"the window {window['low']} to {window['high']} ns is empty")

    # Read each corner's report
    sections = {}
    for corner in args.corners:
        path = os.path.join(args.dir, f"{corner}.txt")
        if not os.path.isfile(path):
            fail(f"{corner}: no report {path}")
            continue
        read_report(path, corner, sections)

    # Judge each corner at each end
    rows = []
    for corner in args.corners:
        for end in ENDS:
            label = f"{corner} {end} {window[end]:.3f} ns"
            clock = sections.get((corner, end, "clock"))
            if clock is None:
                fail(f"{label}: no clock section")
            else:
                high, period, clk_rise, clk_fall, out_rise, out_fall, others = map(float, clock[2:])
                if abs(high - window[end]) > TOLERANCE:
                    fail(f"{label}: the session timed a high time of {high:.3f} ns")
                if abs(clk_rise) > TOLERANCE or abs(clk_fall - high) > TOLERANCE:
                    fail(f"{label}: clk has edges at {clk_rise:.3f} and {clk_fall:.3f} ns")
                if abs(out_rise - clk_fall) > TOLERANCE or abs(out_fall - period) > TOLERANCE:
                    fail(f"{label}: out_clk rises at {out_rise:.3f} ns and does not follow the falling edge of clk "
                         f"at {clk_fall:.3f} ns")
                if others:
                    fail(f"{label}: {others:.0f} other constraints changed with the clk waveform")
            slacks = []
            for check in CHECKS:
                found = sections.get((corner, end, check))
                if found is None:
                    fail(f"{label}: no {check} section")
                    slacks.append(None)
                elif len(found) == 4:
                    fail(f"{label}: no {check} path to the {found[3]} output ports")
                    slacks.append(None)
                else:
                    slack, endpoint, count, ports, clocks = float(found[3]), found[4], found[5], found[6], found[7]
                    if count != ports:
                        fail(f"{label}: {check} times {count} of {ports} output ports")
                    if clocks != "out_clk":
                        fail(f"{label}: {check} is timed against {clocks}, not out_clk")
                    # A slack that rounds to -0.000 is still negative
                    if found[3].startswith("-"):
                        fail(f"{label}: {check} slack {slack:.3f} ns at {endpoint} is negative")
                    slacks.append(slack)
            rows.append((corner, end, window[end], *slacks))

    # Print the table
    report(f"{'corner':<8} {'end':<5} {'high time':>10} {'setup':>8} {'hold':>8}")
    for corner, end, high, setup, hold in rows:
        cells = [f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in (setup, hold)]
        report(f"{corner:<8} {end:<5} {high:10.3f} {cells[0]} {cells[1]}")
    if failures:
        report(f"{len(failures)} failures")
        return 1
    report(f"passed, clk high time {window['low']:.3f} to {window['high']:.3f} ns at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write a corner's SPEF by scaling the capacitance of the nominal SPEF.

The kit's extraction rules are nominal only. The sign-off takes the slow
corner's wires at 1.12 times that capacitance and the fast corner's at 0.88
times, with the resistance unchanged, and the hand-off SPEF of those corners
is made the same way: every net total (*D_NET) and every ground and coupling
capacitance (*CAP) is multiplied by the factor; names, connections and
resistances are copied. A line of a *CAP section that it cannot read stops
it.

    python3 flow/spef_scale.py --in NOMINAL.spef --out CORNER.spef --factor 1.12
"""

import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        sys.exit(f"spef_scale: FAIL factor {args.factor} is outside 0.5 to 2")

    nets = caps = 0
    section = "header"
    with open(args.source) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            words = line.split()
            head = words[0] if words else ""
            if head == "*DESIGN" and section == "header":
                out.write(line)
                out.write(f"// capacitance {args.factor:g} times that of the nominal SPEF, "
                          f"written by flow/spef_scale.py\n")
                continue
            if head == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"spef_scale: FAIL {args.source}:{number}: unparsed net line {line.strip()}")
                out.write(f"*D_NET {words[1]} {scale(words[2], args.factor)}\n")
                nets += 1
                section = "net"
                continue
            if head == "*CAP":
                section = "cap"
            elif head.startswith("*"):
                section = "net" if section in ("cap", "net") else section
            elif section == "cap" and words:
                if len(words) not in (3, 4) or not words[0].isdigit():
                    sys.exit(f"spef_scale: FAIL {args.source}:{number}: unparsed capacitance line {line.strip()}")
                words[-1] = scale(words[-1], args.factor)
                out.write(" ".join(words) + "\n")
                caps += 1
                continue
            out.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"spef_scale: FAIL {args.source} has {nets} nets and {caps} capacitances")
    print(f"spef_scale: {args.out}: {nets} nets and {caps} capacitances times {args.factor:g}")


if __name__ == "__main__":
    main()

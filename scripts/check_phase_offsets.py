#!/usr/bin/env python3
"""Holds the shift phases, as they arrive at their registers, to their spacing at every corner."""

import argparse
import os
import re
import sys

PHASES = 4


def read_result(path):
    if not os.path.isfile(path):
        raise ValueError(f"result {path} is missing")
    text = open(path).read()
    header = re.search(r"^corner (\w+) clocks (\w+)$", text, re.M)
    if header is None:
        raise ValueError(f"{path} has no corner line")
    means = {}
    for phase, kind, count, mean in re.findall(r"^phase (\d) (registers|blocks) (\d+) mean ([-\d.]+)", text, re.M):
        means[(int(phase), kind)] = float(mean)
    for phase in range(PHASES):
        if (phase, "registers") not in means:
            raise ValueError(f"{path} gives no register of phase {phase}")
    return header.group(1), header.group(2), means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", action="append", required=True, help="arrivals of one corner")
    parser.add_argument("--spacing", type=float, default=1000.0, help="ps between adjacent phases")
    parser.add_argument("--tolerance", type=float, default=100.0, help="ps")
    parser.add_argument("--period", type=float, default=4000.0, help="shift period, ps")
    arguments = parser.parse_args()

    try:
        results = [read_result(path) for path in arguments.result]
    except (ValueError, OSError) as error:
        print(f"FAIL phase offsets: the check could not run: {error}")
        return 1

    worst = 0.0
    worst_text = ""
    bases = set()
    for corner, clocks, means in results:
        bases.add(clocks)
        offsets = []
        for kind in ("registers", "blocks"):
            if not all((phase, kind) in means for phase in range(PHASES)):
                continue
            for phase in range(PHASES):
                following = (phase + 1) % PHASES
                offset = means[(following, kind)] - means[(phase, kind)]
                if following == 0:
                    offset += arguments.period
                offsets.append(offset)
                gap = abs(offset - arguments.spacing)
                if gap >= worst:
                    worst = gap
                    worst_text = f"{corner}, {kind} of phases {phase} and {following}: {offset:.1f} ps"
        print(f"  {corner}: offsets {', '.join(f'{offset:.1f}' for offset in offsets)} ps ({clocks} clocks)")

    # Before the tree each phase gate drives all its registers unbuffered, and that load sets the figure.
    # It is shown, but only a database with its clock tree can pass.
    passed = worst <= arguments.tolerance and "ideal" not in bases
    basis = ", before the clock tree, so no verdict" if "ideal" in bases else ""
    print(f"{'PASS' if passed else 'FAIL'} phase offsets: worst {worst:.1f} ps from {arguments.spacing:.0f} ps "
          f"({worst_text}), limit {arguments.tolerance:.0f} ps, {len(results)} corners{basis}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

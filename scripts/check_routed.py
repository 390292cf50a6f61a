#!/usr/bin/env python3
"""Hold a routed level to zero router violations and non-negative setup and hold slack.

A miss passes only where signoff/pending lists its key (LEVEL_routed_setup, LEVEL_routed_hold or
LEVEL_routed_drc), so that every open miss is written down.
"""

import argparse
import pathlib
import sys


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def count_violations(path):
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type:"))


def pending_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pnr", required=True, type=pathlib.Path, help="the level's layout folder")
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    args = parser.parse_args()

    try:
        figures = read_figures(args.pnr / "final.figures")
        violations = sum(count_violations(args.pnr / name) for name in ("route_drc.rpt", "final_drc.rpt"))
        setup = figures["setup_wns"]
        hold = figures["hold_wns"]
    except (OSError, ValueError, KeyError) as problem:
        print(f"FAIL {args.level} routed: cannot read the final figures or reports: {problem}")
        return 1

    listed = pending_keys(args.pending)
    results = [
        ("setup", setup >= 0.0, f"worst setup slack {setup:.1f} ps"),
        ("hold", hold >= 0.0, f"worst hold slack {hold:.1f} ps"),
        ("drc", violations == 0, f"{violations} router violations"),
    ]
    failed = False
    for item, met, text in results:
        key = f"{args.level}_routed_{item}"
        if met:
            print(f"PASS {key}: {text}")
        elif key in listed:
            print(f"OPEN {key}: {text}, listed in {args.pending}")
        else:
            print(f"FAIL {key}: {text}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

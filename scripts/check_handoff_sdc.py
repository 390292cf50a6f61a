#!/usr/bin/env python3
"""Check a hand-off SDC written by the timer (flow/handoff_sdc.tcl) against the project's constraints.

The written file must stand alone: no 'source', nothing of the sign-off installation and none of its procedures.
Read back in a fresh session, it must give no warning or error while it is read, and the same worst setup and
hold slack as the project's constraints on the same netlist and SPEF.

    check_handoff_sdc.py --sdc WRITTEN.sdc --project PROJECT.figures --readback READBACK.figures --log READBACK.log
"""

import argparse
import re
import sys

FORBIDDEN = (r"^\s*source\b", r"/opt/signoff", r"\bat_mean_arrival\b", r"\bmean_clock_arrival\b", r"\bclock_arrival::")
BEGIN = "handoff_sdc: read_sdc begin"
END = "handoff_sdc: read_sdc end"


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    for key in ("setup_wns", "hold_wns"):
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--project", required=True, help="figures of the project's constraints")
    parser.add_argument("--readback", required=True, help="figures of the written constraints, read back")
    parser.add_argument("--log", required=True, help="log of the read-back session")
    parser.add_argument("--tolerance", type=float, default=0.001, help="in the timer's time unit (ps)")
    args = parser.parse_args()

    faults = []
    with open(args.sdc) as handle:
        for number, line in enumerate(handle, 1):
            for pattern in FORBIDDEN:
                if re.search(pattern, line):
                    faults.append(f"{args.sdc}:{number}: needs the sign-off installation: {line.strip()[:100]}")

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    if BEGIN not in lines or END not in lines:
        faults.append(f"{args.log}: the constraints were not read to the end")
    else:
        for line in lines[lines.index(BEGIN) + 1:lines.index(END)]:
            if re.match(r"\s*(\[?(WARNING|ERROR)|Warning|Error)", line):
                faults.append(f"{args.log}: {line.strip()}")

    try:
        project = read_figures(args.project)
        readback = read_figures(args.readback)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        project = readback = None
    if project and readback:
        for key in ("setup_wns", "hold_wns"):
            if abs(float(project[key]) - float(readback[key])) > args.tolerance:
                faults.append(f"{key}: {readback[key]} read back, {project[key]} from the project's constraints")
        print(f"check_handoff_sdc: {args.sdc}: setup {float(project['setup_wns']):.3f} / "
              f"{float(readback['setup_wns']):.3f}, hold {float(project['hold_wns']):.3f} / "
              f"{float(readback['hold_wns']):.3f} (project / read back)")
    for fault in faults:
        print(f"check_handoff_sdc: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Counts the SLVT share of the cells and the area of hold buffers in one level's netlist."""

import argparse
import fnmatch
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")


def cell_areas():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    paths = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise ValueError(f"cell LEF {missing[0]} is missing")
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    return areas


def instances(netlist, module):
    if not os.path.isfile(netlist):
        raise ValueError(f"netlist {netlist} is missing")
    text = open(netlist).read()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no module {module} in {netlist}")
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", match.group(1), re.M)
    cells = [(master, name.lstrip("\\")) for master, name in found if master not in ("module", "input", "output", "wire")]
    if not cells:
        raise ValueError(f"module {module} in {netlist} has no instance")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hold-pattern", default="hold*", help="instance names that hold repair gives its buffers")
    parser.add_argument("--hold-repaired", action="store_true", help="the netlist has been through hold repair")
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--hold-limit", type=float, default=7.0)
    arguments = parser.parse_args()

    try:
        areas = cell_areas()
        cells = []
        blocks = 0
        for master, name in instances(arguments.netlist, arguments.level):
            if PHYSICAL.match(master):
                continue
            if master not in areas:
                # macros and hardened blocks are not cells of this level
                blocks += 1
                continue
            cells.append((master, name))
    except (ValueError, OSError) as error:
        print(f"FAIL cell mix {arguments.level}: the check could not run: {error}")
        return 1

    failures = 0
    slvt = sum(1 for master, name in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells)
    passed = share <= arguments.slvt_limit
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {arguments.level}: {slvt} of {len(cells)} cells, {share:.1f}%, "
          f"limit {arguments.slvt_limit:.0f}% ({blocks} macros and blocks left out)")

    total_area = sum(areas[master] for master, name in cells)
    hold = [(master, name) for master, name in cells
            if BUFFER.match(master) and fnmatch.fnmatchcase(name.split("/")[-1], arguments.hold_pattern)]
    hold_area = sum(areas[master] for master, name in hold)
    hold_share = 100.0 * hold_area / total_area
    passed = hold_share < arguments.hold_limit and arguments.hold_repaired
    failures += not passed
    note = "" if arguments.hold_repaired else ", taken before hold repair, so no verdict yet"
    print(f"{'PASS' if passed else 'FAIL'} hold buffers {arguments.level}: {len(hold)} buffers, {hold_area:.1f} of "
          f"{total_area:.1f} um2, {hold_share:.2f}%, limit {arguments.hold_limit:.0f}%{note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Judges the flat timing of the top with every tile inside it: setup at the slow corner, hold at the fast one."""

import argparse
import os
import re
import sys


def read_result(path):
    if not os.path.isfile(path):
        raise ValueError(f"result {path} is missing")
    text = open(path).read()
    header = re.search(r"^mode (\w+) corner (\w+) check (\w+) parasitics (\d) tiles (\d+) paths (\d+)$", text, re.M)
    if header is None:
        raise ValueError(f"{path} has no header line")
    mode, corner, check, parasitics, tiles, paths = header.groups()
    extracted = re.search(r"^parasitics top (\d) tiles (\d)$", text, re.M)
    if extracted is None:
        raise ValueError(f"{path} does not say which levels have parasitics")
    levels = [name for name, flag in zip(("top", "tiles"), extracted.groups()) if flag == "1"]
    if int(tiles) != 8 or int(paths) == 0:
        raise ValueError(f"{path} timed {tiles} tiles and {paths} paths")
    worst = {place: (float(slack), start, end)
             for place, slack, start, end in re.findall(r"^worst (\w+) (\S+) from (\S+) to (\S+)$", text, re.M)}
    negative = {place: int(count) for place, count in re.findall(r"^negative (\w+) (\d+)$", text, re.M)}
    if not worst or set(negative) != {"inside", "across", "top"}:
        raise ValueError(f"{path} has no worst paths or no failing counts")
    enable = None
    if mode in ("shift", "capture"):
        found = re.search(r"^scan_en registers (\d+) timed (\d+) worst (\S+) negative (\d+)$", text, re.M)
        if found is None:
            raise ValueError(f"{path} has no scan_en line")
        registers, timed, enable_worst, enable_negative = found.groups()
        enable = (int(registers), int(timed), None if enable_worst == "none" else float(enable_worst),
                  int(enable_negative))
        if enable[0] == 0:
            raise ValueError(f"{path} found no scan register")
    return mode, corner, check, parasitics == "1", worst, negative, levels, enable


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", action="append", required=True, help="one mode at one corner")
    arguments = parser.parse_args()

    try:
        results = [read_result(path) for path in arguments.result]
    except (ValueError, OSError) as error:
        print(f"FAIL flat timing: the check could not run: {error}")
        return 1

    failing = 0
    untimed = 0
    extracted = all(result[3] for result in results)
    worst_overall = None
    for mode, corner, check, parasitics, worst, negative, levels, enable in results:
        kind = "setup" if check == "max" else "hold"
        slack, start, end = min(worst.values())
        count = sum(negative.values())
        failing += count
        if worst_overall is None or slack < worst_overall[0]:
            worst_overall = (slack, f"{kind} in {mode} at {corner}")
        places = ", ".join(f"{place} {worst[place][0]:.1f}" for place in ("inside", "across", "top") if place in worst)
        print(f"  {mode} {kind} at {corner}: worst {slack:.1f} ps ({places}), {count} failing endpoints"
              f"{', first ' + end if count else ''}")

        # scan_en must be timed to the scan select of every scan register, at both corners
        if enable is not None:
            registers, timed, enable_worst, enable_negative = enable
            worst_text = "no path" if enable_worst is None else f"worst {enable_worst:.1f} ps"
            print(f"    scan_en in {mode} at {corner}: {timed} of {registers} scan registers timed, {worst_text}, "
                  f"{enable_negative} failing")
            if timed < registers:
                untimed += registers - timed
            failing += enable_negative

    passed = failing == 0 and untimed == 0 and extracted
    levels = sorted({level for result in results for level in result[6]})
    extracted_text = " and ".join(levels) if levels else "neither level"
    basis = "" if extracted else f", parasitics for {extracted_text} only and ideal clocks, so no verdict"
    print(f"{'PASS' if passed else 'FAIL'} flat timing: worst {worst_overall[0]:.1f} ps ({worst_overall[1]}), "
          f"{failing} failing endpoints over {len(results)} mode and corner runs, "
          f"{untimed} scan registers without a timed scan_en path{basis}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the top testbench's memory BIST runs on a gate netlist of the top, with the tiles as their RTL."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, kit_cell_models, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist of the top")
    parser.add_argument("--tile", required=True, help="design description of the tile, whose RTL fills each tile")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--runs", required=True, help="the bench's run list; its BIST runs are taken")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--period", default="0.714")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"netlist {arguments.netlist} is missing")
        tile = json.load(open(arguments.tile))
        runs = [line.split() for line in open(arguments.runs) if line.split()[:1] == ["+test=bist"]]
        if not runs:
            raise CheckError(f"{arguments.runs} has no BIST run")
        files = kit_cell_models(arguments.work) + arguments.model + tile["files"] + [arguments.netlist, arguments.bench]
        outcomes = []
        for number, plusargs in enumerate(runs):
            log = os.path.join(arguments.work, f"bist_{number}.log")
            status, output = run(arguments.simulator, files, "sju_tb", arguments.work, log, arguments.timeout,
                                 plusargs + ["+chains_inserted", f"+period_ns={arguments.period}"])
            lines = [line for line in output.splitlines() if line.strip()]
            passed = status == 0 and lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in output
            errors = [line for line in lines if line.startswith("ERROR")][:2]
            outcomes.append((" ".join(plusargs), passed, lines[-1] if lines else "no output", errors))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL memory BIST on the netlist: the check could not run: {error}")
        return 1

    for name, passed, last, errors in outcomes:
        print(f"  {name}: {last}")
        for line in errors:
            print(f"    {line}")
    failed = sum(1 for name, passed, last, errors in outcomes if not passed)
    print(f"{'PASS' if not failed else 'FAIL'} memory BIST on the netlist: {len(outcomes) - failed} of {len(outcomes)} "
          f"BIST runs pass on {arguments.netlist}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())

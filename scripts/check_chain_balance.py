#!/usr/bin/env python3
"""Holds the chains of one level, as the chain definition gives them, within the balance limit."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain definition of the level")
    parser.add_argument("--limit", type=float, default=5.0, help="largest spread, percent of the longest chain")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.chains):
            raise ValueError(f"chain definition {arguments.chains} is missing")
        definition = json.load(open(arguments.chains))
        level = definition["level"]
        broken = [chain["bit"] for chain in definition["chains"] if chain["fault"]]
        if broken:
            raise ValueError(f"chains {broken} are broken in the definition")

        # a level's own chains are those of its own registers; the top's tile chains belong to the tile
        lengths = {chain["bit"]: len(chain["registers"]) for chain in definition["chains"] if not chain["blocks"]}
        if not lengths or min(lengths.values()) == 0:
            raise ValueError(f"{level} has no chain of its own registers")
    except (ValueError, KeyError, OSError) as error:
        print(f"FAIL chain balance: the check could not run: {error}")
        return 1

    longest = max(lengths.values())
    shortest = min(lengths.values())
    spread = 100.0 * (longest - shortest) / longest
    passed = spread <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} chain balance {level}: {len(lengths)} chains of {shortest} to {longest} "
          f"registers, spread {spread:.1f}%, limit {arguments.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

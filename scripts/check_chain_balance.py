#!/usr/bin/env python3
"""Holds the chains of one level, as the chain definition gives them, within the balance limit."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain definition of the level")
    parser.add_argument("--block-chains", help="chain definition of the hardened block that the level's chains pass")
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

        # every chain at the level's ports, a block's chain counted with the registers inside it
        block_lengths = {}
        if arguments.block_chains:
            if not os.path.isfile(arguments.block_chains):
                raise ValueError(f"chain definition {arguments.block_chains} is missing")
            block_definition = json.load(open(arguments.block_chains))
            block_lengths = {chain["bit"]: len(chain["registers"]) for chain in block_definition["chains"]}
        lengths = {}
        for chain in definition["chains"]:
            length = len(chain["registers"])
            for segment in chain["blocks"]:
                if segment["chain"] not in block_lengths:
                    raise ValueError(f"chain {chain['bit']} passes block chain {segment['chain']}, "
                                     f"which no block definition gives")
                length += block_lengths[segment["chain"]]
            lengths[chain["bit"]] = length
        if not lengths or min(lengths.values()) == 0:
            raise ValueError(f"{level} has an empty chain or none")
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

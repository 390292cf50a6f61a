#!/usr/bin/env python3
"""Writes spoiled copies of real inputs, on which each of the project's own checks must fail."""

import argparse
import json
import os
import re
import sys


def broken_chains(source, target):
    # chain 2 loses a register from its definition and chain 1 loses track of an inversion
    definition = json.load(open(source))
    definition["chains"][2]["registers"].pop()
    definition["chains"][1]["inversions"] += 1
    json.dump(definition, open(target, "w"))


def unbalanced_chains(source, target):
    definition = json.load(open(source))
    own = [chain for chain in definition["chains"] if not chain["blocks"]]
    del own[-1]["registers"][int(0.9 * len(own[-1]["registers"])):]
    json.dump(definition, open(target, "w"))


def slvt_netlist(source, target):
    # every cell to SLVT, and hold buffers of about a tenth of the cell area
    text = open(source).read()
    text = re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
    body = "".join(f" BUFx4_ASAP7_75t_R hold_spoiled{index} ();\n" for index in range(4000))
    text = text.replace("endmodule", body + "endmodule", 1)
    open(target, "w").write(text)


def late_phase(source, target):
    # phase 2 arrives 150 ps late on a database that claims its clock tree
    text = open(source).read().replace("clocks ideal", "clocks propagated")
    text = re.sub(r"^(phase 2 \w+ \d+ mean )([-\d.]+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 150.0:.2f}", text, flags=re.M)
    open(target, "w").write(text)


def high_drop(source, target):
    # the tile's drop five times as high
    text = open(source).read()
    text = re.sub(r"^(Percentage drop\s*:\s*)([\d.]+)",
                  lambda match: f"{match.group(1)}{5 * float(match.group(2)):.2f}", text, flags=re.M)
    open(target, "w").write(text)


def flipped_sram(source, target):
    # an SRAM model that stores bit 0 inverted
    text = open(source).read()
    spoiled = text.replace("memory[addr_in] <= faulty(wd_in, addr_in);", "memory[addr_in] <= faulty(wd_in, addr_in) ^ 128'd1;")
    if spoiled == text:
        raise ValueError(f"no write found in {source}")
    open(target, "w").write(spoiled)


def fast_clock(source, target):
    text = open(source).read()
    spoiled = re.sub(r"^set period 714$", "set period 450", text, flags=re.M)
    if spoiled == text:
        raise ValueError(f"no period found in {source}")
    open(target, "w").write(spoiled)


def held_scan_enable(source, target):
    text = open(source).read()
    spoiled = re.sub(r"^(set_case_analysis 1 \[get_ports test_mode\])$", r"\1\nset_case_analysis 1 [get_ports scan_en]",
                     text, flags=re.M)
    if spoiled == text:
        raise ValueError(f"no test_mode case analysis found in {source}")
    open(target, "w").write(spoiled)


KINDS = {
    "broken-chains": broken_chains,
    "unbalanced-chains": unbalanced_chains,
    "slvt-netlist": slvt_netlist,
    "late-phase": late_phase,
    "high-drop": high_drop,
    "flipped-sram": flipped_sram,
    "fast-clock": fast_clock,
    "held-scan-enable": held_scan_enable,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    KINDS[arguments.kind](arguments.source, arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())

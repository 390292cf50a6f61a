#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist and checks it at scan_out after the chain's length."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, kit_cell_models, module_ports, run, tie_inputs  # noqa: E402

COMPARED_BITS = 128


def load_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain definition {path} is missing")
    definition = json.load(open(path))
    if not definition.get("chains"):
        raise CheckError(f"chain definition {path} holds no chain")
    return definition


def resolve(definition, block_definition):
    """Length and inversion count of each chain, with the chains of hardened blocks taken from their own definition."""
    block_chains = {}
    if block_definition is not None:
        block_chains = {chain["bit"]: chain for chain in block_definition["chains"]}
    resolved = []
    for chain in definition["chains"]:
        if chain["fault"]:
            raise CheckError(f"chain {chain['bit']} is broken in its definition: {chain['fault']}")
        if chain["scan_out"] != f"scan_out[{chain['bit']}]":
            raise CheckError(f"chain {chain['bit']} ends at '{chain['scan_out']}'")
        length = len(chain["registers"])
        inversions = chain["inversions"]
        for segment in chain["blocks"]:
            inner = block_chains.get(segment["chain"])
            if inner is None:
                raise CheckError(f"chain {chain['bit']} passes {segment['instance']} chain {segment['chain']}, "
                                 "which no block definition gives")
            length += len(inner["registers"])
            inversions += inner["inversions"]
        if length == 0:
            raise CheckError(f"chain {chain['bit']} holds no register")
        resolved.append((chain["bit"], length, inversions % 2))
    return resolved


def testbench(level, ports, chains, scan_width):
    count = len(chains)
    shifts = max(length for bit, length, parity in chains) + COMPARED_BITS
    table = "\n".join(
        f"    bits[{index}] = {bit}; lengths[{index}] = {length}; parities[{index}] = 1'b{parity};"
        for index, (bit, length, parity) in enumerate(chains))
    if level == "sju_tile":
        driven = {"clk": "clk", "test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
        clocking = """
  // the tile's clk is the shift clock: 4 ns, rising at 4j
  always #2 clk = ~clk;

  task automatic start();
    test_mode = 1'b1;
    #20;
    #1;
  endtask"""
    else:
        driven = {"clk": "1'b0", "scan_clk": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en",
                  "scan_in": "scan_in", "scan_out": "scan_out"}
        clocking = """
  // scan_clk at 1 GHz, rising half a nanosecond after each whole one; the phases come from the top's counter
  always #0.5 scan_clk = ~scan_clk;

  // test_mode is settled low first, so the synchronizer and the phase counter start from a known state,
  // and it only moves while scan_clk is low
  task automatic start();
    test_mode = 1'b0;
    #40.25;
    test_mode = 1'b1;
    #40;
  endtask"""
    connections = tie_inputs(ports, driven)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int SHIFTS = {shifts};
  localparam int COMPARED = {COMPARED_BITS};

  reg clk = 1'b0;
  reg scan_clk = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b1;
  reg [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;
  int bits[CHAINS];
  int lengths[CHAINS];
  bit parities[CHAINS];
  bit sent[CHAINS][SHIFTS];
  int mismatches[CHAINS];
  int unknown[CHAINS];
  int compared[CHAINS];
  int first_miss[CHAINS];
  bit [31:0] state[CHAINS];

  {level} dut (
{connections}
  );
{clocking}

  function automatic bit next_bit(int index);
    state[index] = {{state[index][30:0], state[index][31] ^ state[index][21] ^ state[index][1] ^ state[index][0]}};
    return state[index][0];
  endfunction

  // one shift a 4 ns period: sample every scan_out, then present the next bit, at a time with no rising edge
  initial begin
    int position;
    bit expected;
    bit received_unknown;
{table}
    for (int index = 0; index < CHAINS; index++) begin
      state[index] = 32'h9e3779b9 ^ (bits[index] * 32'h01000193);
      first_miss[index] = -1;
    end
    start();
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int index = 0; index < CHAINS; index++) begin
        position = shift - lengths[index];
        if (position >= 0 && position < COMPARED) begin
          expected = sent[index][position] ^ parities[index];
          received_unknown = $isunknown(scan_out[bits[index]]);
          compared[index]++;
          if (received_unknown) unknown[index]++;
          if (received_unknown || scan_out[bits[index]] !== expected) begin
            mismatches[index]++;
            if (first_miss[index] < 0) first_miss[index] = position;
          end
        end
      end
      for (int index = 0; index < CHAINS; index++) begin
        sent[index][shift] = next_bit(index);
        scan_in[bits[index]] = sent[index][shift];
      end
      #4;
    end
    for (int index = 0; index < CHAINS; index++) begin
      $display("SHIFT chain %0d length %0d inverting %0d compared %0d mismatches %0d unknown %0d first %0d",
               bits[index], lengths[index], parities[index], compared[index], mismatches[index], unknown[index],
               first_miss[index]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["sju_tile", "sju_cluster"])
    parser.add_argument("--chains", required=True, help="chain definition of the level")
    parser.add_argument("--block-chains", help="chain definition of the hardened tile, for the top")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's first")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        definition = load_chains(arguments.chains)
        block_definition = load_chains(arguments.block_chains) if arguments.block_chains else None
        chains = resolve(definition, block_definition)
        ports = module_ports(arguments.netlist[0], arguments.level)
        if ports.get("scan_in", ("", 0))[1] != len(chains):
            raise CheckError(f"the netlist has {ports.get('scan_in', ('', 0))[1]} scan inputs "
                             f"and the definition {len(chains)} chains")
        bench = os.path.join(arguments.work, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(arguments.level, ports, chains, len(chains)))
        files = kit_cell_models(arguments.work) + arguments.model + arguments.netlist + [bench]
        status, output = run(arguments.simulator, files, "scan_shift_tb", arguments.work,
                             os.path.join(arguments.work, "scan_shift.log"), arguments.timeout)
        results = {}
        for match in re.finditer(r"^SHIFT chain (\d+) length (\d+) inverting (\d) compared (\d+) mismatches (\d+) "
                                 r"unknown (\d+) first (-?\d+)", output, re.M):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if status != 0 or "SHIFT DONE" not in output or len(results) != len(chains):
            raise CheckError(f"the simulation ended with status {status} after {len(results)} of {len(chains)} chains "
                             f"(log {arguments.work}/scan_shift.log)")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift {arguments.level}: the check could not run: {error}")
        return 1

    failed = []
    for bit, length, parity in chains:
        sim_length, sim_parity, compared, mismatches, unknown, first = results[bit]
        if compared != COMPARED_BITS or mismatches:
            failed.append(bit)
            print(f"  chain {bit}: length {length}, {mismatches} of {compared} bits wrong ({unknown} unknown), "
                  f"first at bit {first}")
    lengths = sorted(length for bit, length, parity in chains)
    inverting = sum(parity for bit, length, parity in chains)
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict} scan shift {arguments.level}: {len(chains) - len(failed)} of {len(chains)} chains shift "
          f"{COMPARED_BITS} bits through {lengths[0]} to {lengths[-1]} registers ({inverting} inverting)")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())

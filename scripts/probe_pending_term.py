#!/usr/bin/env python3
"""Probe of a surviving mutant: the pending term of one reorder entry in a lane's lines_outstanding.

The sign-off command's mutant of that kind sticks 'rob_state[entry] == ENTRY_PENDING' at 0 for one entry of
lane 1 of every tile. This script writes a copy of rtl/sju_lane.sv and rtl/sju_tile.sv with that mutant
and a probe beside it, which counts for each lane the cycles in which the mutant's lines_outstanding and
busy differ from the design's. It builds the cluster testbench and the tile testbench with Verilator on
the copy, runs every run of tb/runs.list and the tile testbench's runs, and prints one line per run.

busy is the only reader of lines_outstanding, so a run can show the mutant at a port only in a cycle in
which busy differs. The script fails when the copy cannot be made, a build fails, or a run ends without
its verdict line. With --entry all the term is removed for every entry, which the benches do see: a run
of that kind shows the probe at work.
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TILE_RUNS = ["+test=exact", "+test=delayed +seed=1", "+test=delayed +seed=2"]

PROBE = """
  // probe of the mutant, written by scripts/probe_pending_term.py
  logic probe_lines;
  longint probe_lines_cycles = 0;
  longint probe_busy_cycles = 0;
  always_comb begin
    probe_lines = 1'b0;
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      probe_lines = probe_lines || (rob_state[entry] == ENTRY_PENDING) || (rob_state[entry] == ENTRY_DROPPED);
    end
  end
  always @(posedge clk) begin
    if (MUTANT && rst_n) begin
      if (probe_lines != lines_outstanding) probe_lines_cycles++;
      if ((open || head_valid || queued_valid || end_pending || (tuple_held != '0) || probe_lines) != busy) probe_busy_cycles++;
    end
  end
  final begin
    if (MUTANT) $display("PROBE %m lines_outstanding %0d busy %0d", probe_lines_cycles, probe_busy_cycles);
  end
"""


def substitute(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"probe: {name} does not hold '{old.strip()}' exactly once")
    return text.replace(old, new)


def write_copy(root, folder, entry, lane):
    lane_text = (root / "rtl/sju_lane.sv").read_text()
    lane_text = substitute(lane_text, "  parameter int TUPLE_DEPTH = 4\n",
                           "  parameter int TUPLE_DEPTH = 4,\n  parameter bit MUTANT = 0\n", "rtl/sju_lane.sv")
    condition = "MUTANT" if entry == "all" else f"(MUTANT && entry == {int(entry)})"
    lane_text = substitute(lane_text, "lines_outstanding = lines_outstanding || (rob_state[entry] == ENTRY_PENDING)",
                           f"lines_outstanding = lines_outstanding || ((rob_state[entry] == ENTRY_PENDING) && !{condition})",
                           "rtl/sju_lane.sv")
    lane_text = substitute(lane_text, "  assign busy = open ||", PROBE + "\n  assign busy = open ||", "rtl/sju_lane.sv")
    tile_text = (root / "rtl/sju_tile.sv").read_text()
    tile_text = substitute(tile_text, "        .LEADER_DEPTH(LEADER_DEPTH)\n      ) u_lane (",
                           f"        .LEADER_DEPTH(LEADER_DEPTH),\n        .MUTANT(lane == {lane})\n      ) u_lane (",
                           "rtl/sju_tile.sv")
    copy = folder / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    (copy / "sju_lane.sv").write_text(lane_text)
    (copy / "sju_tile.sv").write_text(tile_text)
    return {"rtl/sju_lane.sv": copy / "sju_lane.sv", "rtl/sju_tile.sv": copy / "sju_tile.sv"}


def build(root, folder, top, files, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(folder), "-o", "sim"] + [str(f) for f in files]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"probe: the build of {top} failed, see {folder / 'build.log'}")
    return folder / "sim"


def run(root, sim, plusargs):
    result = subprocess.run([str(sim)] + plusargs.split() + ["+period_ns=0.714"], cwd=root,
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        sys.exit(f"probe: the run {plusargs} ended without a verdict")
    probes = [re.match(r"PROBE (\S+) lines_outstanding (\d+) busy (\d+)$", line) for line in lines
              if line.startswith("PROBE ")]
    if not probes or not all(probes):
        sys.exit(f"probe: the run {plusargs} printed no readable probe line")
    lines_cycles = sum(int(match.group(2)) for match in probes)
    busy_cycles = sum(int(match.group(3)) for match in probes)
    return verdicts[-1], len(probes), lines_cycles, busy_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--entry", default="1", help="reorder entry whose pending term is removed, or 'all'")
    parser.add_argument("--lane", type=int, default=1)
    parser.add_argument("--out", default="build/probe_pending_term")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.entry != "all" and not args.entry.isdigit():
        sys.exit("probe: --entry takes an entry number or 'all'")

    root = Path(__file__).resolve().parent.parent
    folder = (root / args.out).resolve()
    copies = write_copy(root, folder, args.entry, args.lane)
    design = [copies.get(f, root / f) for f in json.loads((root / "design.json").read_text())["files"]]
    tile = [copies.get(f, root / f) for f in json.loads((root / "designs/sju_tile.json").read_text())["files"]]
    models = sorted((root / "tb/models").glob("*.v"))
    cluster_sim = build(root, folder / "cluster", "sju_tb", design + [root / "tb/sju_tb.sv"] + models, args.threads)
    tile_sim = build(root, folder / "tile", "sju_tile_tb", tile + models + [root / "tb/sju_tile_tb.sv"], args.threads)

    runs = [("cluster", line.strip()) for line in (root / "tb/runs.list").read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    runs += [("tile", plusargs) for plusargs in TILE_RUNS]
    print(f"mutant: pending term of entry {args.entry} removed from lines_outstanding in lane {args.lane} of every tile")
    print(f"{'bench':8} {'verdict':12} {'lanes':>5} {'lines_outstanding':>17} {'busy':>6}  run")
    total_busy = 0
    for bench, plusargs in runs:
        sim = cluster_sim if bench == "cluster" else tile_sim
        verdict, lanes, lines_cycles, busy_cycles = run(root, sim, plusargs)
        total_busy += busy_cycles
        print(f"{bench:8} {verdict:12} {lanes:5} {lines_cycles:17} {busy_cycles:6}  {plusargs}")
    print(f"cycles in which busy differs, all runs: {total_busy}")


if __name__ == "__main__":
    main()

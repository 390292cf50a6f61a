#!/usr/bin/env python3
"""Four-state simulation of a level's RTL in which every control output must be known from shortly after reset."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, run  # noqa: E402

SETTLE_CYCLES = 5
IDLE_CYCLES = 200
TRAFFIC_CYCLES = 400

CLUSTER_BENCH = """`timescale 1ns/1ps
module x_reset_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b{reset_idle};
  logic cfg_rst_n = 1'b{reset_idle};
  logic [15:0] leader_valid = '0;
  logic [15:0] leader_ready;
  logic [511:0] leader_data = '0;
  logic [15:0] leader_last = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [255:0] fill_data = '0;
  logic fill_last = 1'b0;
  logic [15:0] tuple_valid;
  logic [511:0] tuple_data;
  logic [15:0] tuple_last;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic cfg_clk;
  logic [39:0] scan_out;
  logic checking = 1'b0;
  int cycles = 0;
  int unknown = 0;
  int counts[string];
  int leaders = 0;
  int tuples = 0;
  int beats = 0;
  int responses = 0;

  sju_cluster dut (
    .clk(clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n), .cfg_clk(cfg_clk),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(40'd0), .scan_out(scan_out),
    .leader_valid(leader_valid), .leader_ready(leader_ready), .leader_data(leader_data), .leader_last(leader_last),
    .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_data(fill_data), .fill_last(fill_last),
    .tuple_valid(tuple_valid), .tuple_ready(1'b1), .tuple_data(tuple_data), .tuple_last(tuple_last),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(1'b1),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(1'b1)
  );

  always #0.357 clk = ~clk;

  // control outputs, the tiles' included; last means nothing while its valid is low
  function automatic string unknown_outputs();
    string names;
    if ($isunknown(leader_ready)) begin names = {names, " leader_ready"}; counts["leader_ready"]++; end
    if ($isunknown(fill_ready)) begin names = {names, " fill_ready"}; counts["fill_ready"]++; end
    if ($isunknown(tuple_valid)) begin names = {names, " tuple_valid"}; counts["tuple_valid"]++; end
    if ($isunknown(tuple_last & tuple_valid)) begin names = {names, " tuple_last"}; counts["tuple_last"]++; end
    if ($isunknown(axi_awready)) begin names = {names, " axi_awready"}; counts["axi_awready"]++; end
    if ($isunknown(axi_wready)) begin names = {names, " axi_wready"}; counts["axi_wready"]++; end
    if ($isunknown(axi_bvalid)) begin names = {names, " axi_bvalid"}; counts["axi_bvalid"]++; end
    if ($isunknown(axi_arready)) begin names = {names, " axi_arready"}; counts["axi_arready"]++; end
    if ($isunknown(axi_rvalid)) begin names = {names, " axi_rvalid"}; counts["axi_rvalid"]++; end
    if ($isunknown(cfg_clk)) begin names = {names, " cfg_clk"}; counts["cfg_clk"]++; end
    if ($isunknown(scan_out)) begin names = {names, " scan_out"}; counts["scan_out"]++; end
{tile_checks}
    return names;
  endfunction

  always @(negedge clk) begin
    string name;
    if (checking) begin
      cycles++;
      name = unknown_outputs();
      if (name != "") begin
        if (unknown < 10) $display("XCHECK unknown%s at %0.3f ns", name, $realtime);
        unknown++;
      end
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      leaders += $countones(leader_valid & leader_ready);
      tuples += $countones(tuple_valid);
      beats += (fill_valid === 1'b1 && fill_ready === 1'b1);
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) responses += (axi_bvalid === 1'b1) + (axi_rvalid === 1'b1);
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge cfg_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (axi_arready !== 1'b1);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
  endtask

  // two lines a beat, coordinates twice their follower index
  task automatic fill(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      for (int k = 0; k < 8; k++) fill_data[32 * k +: 32] = 2 * (8 * beat + k);
      fill_last = (beat == count - 1);
      do @(posedge clk); while (fill_ready !== 1'b1);
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_last = 1'b0;
  endtask

  task automatic stream(input int lane, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      leader_valid[lane] = 1'b1;
      leader_data[32 * lane +: 32] = 3 * index + lane;
      leader_last[lane] = (index == count - 1);
      do @(posedge clk); while (leader_ready[lane] !== 1'b1);
    end
    @(negedge clk);
    leader_valid[lane] = 1'b0;
    leader_last[lane] = 1'b0;
  endtask

  initial begin
    bit timed_out;
    {reset_sequence}
    repeat ({settle}) @(posedge clk);
    checking = 1'b1;

    // idle
    repeat ({idle}) @(posedge clk);

    // light traffic: a count, a short fill, a few streams, reads
    fork
      begin
        axi_write(12'h008, 32'd32);
        axi_read(12'h000);
        fill(4);
        repeat (40) @(posedge clk);
        fork
          stream(0, 8);
          stream(5, 6);
          stream(10, 8);
          stream(15, 5);
        join
        axi_read(12'h00c);
      end
      begin
        repeat ({traffic}) @(posedge clk);
        timed_out = 1'b1;
      end
    join_any
    disable fork;

    // idle again
    repeat ({idle}) @(posedge clk);
    foreach (counts[name]) $display("XCHECK signal %s unknown in %0d cycles", name, counts[name]);
    $display("XCHECK checked %0d cycles, %0d with an unknown output", cycles, unknown);
    $display("XCHECK traffic leaders %0d tuples %0d fill %0d responses %0d timed_out %0d",
             leaders, tuples, beats, responses, timed_out);
    $display("XCHECK DONE");
    $finish;
  end
endmodule
"""

TILE_BENCH = """`timescale 1ns/1ps
module x_reset_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b{reset_idle};
  logic [1:0] leader_valid = '0;
  logic [1:0] leader_ready;
  logic [63:0] leader_data = '0;
  logic [1:0] leader_last = '0;
  logic [1:0] tuple_valid;
  logic [63:0] tuple_data;
  logic [1:0] tuple_last;
  logic req_valid;
  logic [3:0] req_bank;
  logic [7:0] req_row;
  logic [4:0] req_tag;
  logic [15:0] req_credit = '0;
  logic ret_valid = 1'b0;
  logic [4:0] ret_tag = '0;
  logic [127:0] ret_data = '0;
  logic [1:0] lane_busy;
  logic [3:0] scan_out;
  logic checking = 1'b0;
  int cycles = 0;
  int unknown = 0;
  int counts[string];
  int leaders = 0;
  int tuples = 0;
  int requests = 0;
  logic [15:0] credit_due [8];
  logic return_due [8];
  logic [4:0] tag_due [8];
  logic [127:0] data_due [8];

  sju_tile dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .clear(1'b0),
    .leader_valid(leader_valid), .leader_ready(leader_ready), .leader_data(leader_data), .leader_last(leader_last),
    .tuple_valid(tuple_valid), .tuple_ready(2'b11), .tuple_data(tuple_data), .tuple_last(tuple_last),
    .req_valid(req_valid), .req_bank(req_bank), .req_row(req_row), .req_tag(req_tag), .req_credit(req_credit),
    .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_data(ret_data),
    .cfg_follower_count(15'd64), .cfg_lane_enable(2'b11), .lane_busy(lane_busy)
  );

  always #0.357 clk = ~clk;

  // last means nothing while its valid is low
  function automatic string unknown_outputs();
    string names;
    if ($isunknown(leader_ready)) begin names = {names, " leader_ready"}; counts["leader_ready"]++; end
    if ($isunknown(tuple_valid)) begin names = {names, " tuple_valid"}; counts["tuple_valid"]++; end
    if ($isunknown(tuple_last & tuple_valid)) begin names = {names, " tuple_last"}; counts["tuple_last"]++; end
    if ($isunknown(req_valid)) begin names = {names, " req_valid"}; counts["req_valid"]++; end
    if ($isunknown(lane_busy)) begin names = {names, " lane_busy"}; counts["lane_busy"]++; end
    if ($isunknown(scan_out)) begin names = {names, " scan_out"}; counts["scan_out"]++; end
    return names;
  endfunction

  always @(negedge clk) begin
    string name;
    if (checking) begin
      cycles++;
      name = unknown_outputs();
      if (name != "") begin
        if (unknown < 10) $display("XCHECK unknown%s at %0.3f ns", name, $realtime);
        unknown++;
      end
    end
  end

  // memory: the credit two cycles after a request and the line three cycles after, coordinates twice the index
  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      credit_due[slot] = '0;
      return_due[slot] = 1'b0;
    end
  end

  always @(posedge clk) begin
    int line;
    req_credit <= credit_due[0];
    ret_valid <= return_due[0];
    ret_tag <= tag_due[0];
    ret_data <= data_due[0];
    for (int slot = 0; slot < 7; slot++) begin
      credit_due[slot] = credit_due[slot + 1];
      return_due[slot] = return_due[slot + 1];
      tag_due[slot] = tag_due[slot + 1];
      data_due[slot] = data_due[slot + 1];
    end
    credit_due[7] = '0;
    return_due[7] = 1'b0;
    if (checking) begin
      leaders += $countones(leader_valid & leader_ready);
      tuples += $countones(tuple_valid);
    end
    if (req_valid === 1'b1) begin
      requests++;
      line = 16 * req_row + req_bank;
      credit_due[1][req_bank] = 1'b1;
      return_due[2] = 1'b1;
      tag_due[2] = req_tag;
      for (int k = 0; k < 4; k++) data_due[2][32 * k +: 32] = 2 * (4 * line + k);
    end
  end

  task automatic stream(input int lane, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      leader_valid[lane] = 1'b1;
      leader_data[32 * lane +: 32] = 3 * index + lane;
      leader_last[lane] = (index == count - 1);
      do @(posedge clk); while (leader_ready[lane] !== 1'b1);
    end
    @(negedge clk);
    leader_valid[lane] = 1'b0;
    leader_last[lane] = 1'b0;
  endtask

  initial begin
    bit timed_out;
    {reset_sequence}
    repeat ({settle}) @(posedge clk);
    checking = 1'b1;
    repeat ({idle}) @(posedge clk);
    fork
      begin
        fork
          stream(0, 12);
          stream(1, 9);
        join
        repeat (20) @(posedge clk);
        stream(1, 40);
      end
      begin
        repeat ({traffic}) @(posedge clk);
        timed_out = 1'b1;
      end
    join_any
    disable fork;
    repeat ({idle}) @(posedge clk);
    foreach (counts[name]) $display("XCHECK signal %s unknown in %0d cycles", name, counts[name]);
    $display("XCHECK checked %0d cycles, %0d with an unknown output", cycles, unknown);
    $display("XCHECK traffic leaders %0d tuples %0d fill 0 responses %0d timed_out %0d",
             leaders, tuples, requests, timed_out);
    $display("XCHECK DONE");
    $finish;
  end
endmodule
"""


def bench(level, reset):
    # the resets fall after time 0, so that every asynchronous clear sees its edge
    if reset:
        if level == "sju_cluster":
            sequence = "#1;\n    rst_n = 1'b0;\n    cfg_rst_n = 1'b0;\n    repeat (20) @(negedge clk);\n    rst_n = 1'b1;\n    cfg_rst_n = 1'b1;"
        else:
            sequence = "rst_n = 1'b0;\n    repeat (10) @(negedge clk);\n    rst_n = 1'b1;"
    else:
        sequence = "repeat (20) @(negedge clk);"
    template = CLUSTER_BENCH if level == "sju_cluster" else TILE_BENCH
    tile_checks = "\n".join(
        f"    if ($isunknown(dut.u_tile{tile}.req_valid)) begin names = {{names, \" u_tile{tile}.req_valid\"}}; "
        f"counts[\"u_tile{tile}.req_valid\"]++; end\n"
        f"    if ($isunknown(dut.u_tile{tile}.lane_busy)) begin names = {{names, \" u_tile{tile}.lane_busy\"}}; "
        f"counts[\"u_tile{tile}.lane_busy\"]++; end"
        for tile in range(8))
    return (template.replace("{reset_idle}", "1")
            .replace("{reset_sequence}", sequence)
            .replace("{tile_checks}", tile_checks)
            .replace("{settle}", str(SETTLE_CYCLES))
            .replace("{idle}", str(IDLE_CYCLES))
            .replace("{traffic}", str(TRAFFIC_CYCLES)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["sju_tile", "sju_cluster"])
    parser.add_argument("--design", required=True, help="design description that lists the level's RTL")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--no-reset", action="store_true", help="never assert reset, to see the check fail")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        design = json.load(open(arguments.design))
        if design["top"] != arguments.level:
            raise CheckError(f"{arguments.design} describes {design['top']}, not {arguments.level}")
        path = os.path.join(arguments.work, "x_reset_tb.sv")
        with open(path, "w") as handle:
            handle.write(bench(arguments.level, not arguments.no_reset))
        files = design["files"] + arguments.model + [path]
        status, output = run(arguments.simulator, files, "x_reset_tb", arguments.work,
                             os.path.join(arguments.work, "x_reset.log"), arguments.timeout)
        checked = re.search(r"^XCHECK checked (\d+) cycles, (\d+) with an unknown output", output, re.M)
        traffic = re.search(r"^XCHECK traffic leaders (\d+) tuples (\d+) fill (\d+) responses (\d+) timed_out (\d+)",
                            output, re.M)
        if status != 0 or checked is None or traffic is None or "XCHECK DONE" not in output:
            raise CheckError(f"the simulation ended with status {status} and no summary "
                             f"(log {arguments.work}/x_reset.log)")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL unknown outputs {arguments.level}: the check could not run: {error}")
        return 1

    cycles, unknown = int(checked.group(1)), int(checked.group(2))
    leaders, tuples, beats, responses, timed_out = (int(value) for value in traffic.groups())
    for name, count in re.findall(r"^XCHECK signal (\S+) unknown in (\d+) cycles", output, re.M):
        print(f"  {name} unknown in {count} cycles")

    # traffic that never ran would leave only the idle cycles checked
    quiet = leaders == 0 or tuples == 0 or timed_out or (arguments.level == "sju_cluster" and beats == 0)
    passed = unknown == 0 and not quiet and cycles >= 2 * IDLE_CYCLES
    reason = "" if not quiet else ", the traffic did not run through"
    print(f"{'PASS' if passed else 'FAIL'} unknown outputs {arguments.level}: {unknown} of {cycles} cycles with an "
          f"unknown control output after reset, traffic of {leaders} leaders, {tuples} tuples and {beats} fill beats"
          f"{reason}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

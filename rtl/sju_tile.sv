module sju_tile
  import sju_pkg::*;
#(
  parameter int TILE_LANES = LANES_PER_TILE
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_TILE_CHAINS-1:0] scan_in,
  output logic [SCAN_TILE_CHAINS-1:0] scan_out,
  input  logic clear,
  input  logic [1:0] leader_valid,
  output logic [1:0] leader_ready,
  input  logic [2*COORD_BITS-1:0] leader_data,
  input  logic [1:0] leader_last,
  output logic [1:0] tuple_valid,
  input  logic [1:0] tuple_ready,
  output logic [2*COORD_BITS-1:0] tuple_data,
  output logic [1:0] tuple_last,
  output logic req_valid,
  output logic [BANK_BITS-1:0] req_bank,
  output logic [ROW_BITS-1:0] req_row,
  output logic [TAG_BITS-1:0] req_tag,
  input  logic [BANKS-1:0] req_credit,
  input  logic ret_valid,
  input  logic [TAG_BITS-1:0] ret_tag,
  input  logic [LINE_BITS-1:0] ret_data,
  input  logic [COUNT_BITS-1:0] cfg_follower_count,
  input  logic [1:0] cfg_lane_enable,
  output logic [1:0] lane_busy
);

  localparam int SLOTS = 2;
  localparam int LEADER_DEPTH = 8;
  localparam int HELD_BITS = $clog2(LEADER_DEPTH + 1);
  localparam int REQUEST_LINE_BITS = BANK_BITS + ROW_BITS;

  // chains are stitched after synthesis; test_mode only selects clocks in the top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_TILE_CHAINS-1:0] scan_unused;
  logic test_mode_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign test_mode_unused = test_mode;
  assign scan_out = '0;

  // reset and configuration registers
  logic reset_n;
  logic clear_q;
  logic [COUNT_BITS-1:0] follower_count;
  logic [1:0] lane_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b0;
      follower_count <= '0;
      lane_enable <= '0;
    end else begin
      clear_q <= clear;
      follower_count <= cfg_follower_count;
      lane_enable <= cfg_lane_enable;
    end
  end

  // return register
  // The tag is decoded ahead of the register into one write enable per entry, because a decode behind it
  // fans out to every bit of the reorder buffer. The line still reaches the buffer one cycle after the port.
  logic [SLOTS-1:0][ROB_ENTRIES-1:0] return_write;
  logic [LINE_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLOTS; lane++) begin
      for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
        if (!reset_n) begin
          return_write[lane][entry] <= 1'b0;
        end else begin
          return_write[lane][entry] <= ret_valid && (ret_tag == TAG_BITS'(lane * 16 + entry));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_data <= ret_data;
  end

  // lanes
  logic [SLOTS-1:0] request_valid;
  logic [SLOTS-1:0][REQUEST_LINE_BITS-1:0] request_line;
  logic [SLOTS-1:0][ENTRY_BITS-1:0] request_entry;
  logic [SLOTS-1:0] request_grant;

  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_lane
    if (lane < TILE_LANES) begin : g_used
      logic in_valid;
      logic [COORD_BITS-1:0] in_data;
      logic in_last;
      logic ready;
      logic [HELD_BITS-1:0] held;
      logic [HELD_BITS-1:0] held_next;
      logic transfer;
      logic pop;
      logic out_valid;
      logic [COORD_BITS-1:0] out_data;
      logic out_last;
      logic take;
      logic lane_tuple_valid;
      logic [COORD_BITS-1:0] lane_tuple_data;
      logic lane_tuple_last;
      logic lane_busy_now;
      logic lane_active;
      logic gate_enable;
      logic gated_clk;
      logic busy_q;

      // leader port register and space count
      assign transfer = leader_valid[lane] && ready;
      // Pops are counted a cycle late to keep the compare off leader_ready, and transfers are counted from
      // in_valid to keep leader_valid off the count. The count can then miss the leader in the port
      // register, so ready falls one entry early.
      logic pop_q;

      assign held_next = held + HELD_BITS'(in_valid) - HELD_BITS'(pop_q);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          in_valid <= 1'b0;
          ready <= 1'b0;
          held <= '0;
          pop_q <= 1'b0;
        end else begin
          in_valid <= transfer;
          pop_q <= pop;
          ready <= held_next < HELD_BITS'(LEADER_DEPTH - 1);
          held <= held_next;
        end
      end

      always_ff @(posedge clk) begin
        in_data <= leader_data[COORD_BITS*lane +: COORD_BITS];
        in_last <= leader_last[lane];
      end

      assign leader_ready[lane] = ready;

      // tuple port register and a spare register behind it
      logic out_full;
      logic spare_valid;
      logic [COORD_BITS-1:0] spare_data;
      logic spare_last;
      logic next_valid;
      logic [COORD_BITS:0] next_word;
      logic hold_valid;
      logic [COORD_BITS:0] hold_word;

      // the lane is read only while the spare register is empty, so tuple_ready stays out of the lane
      assign take = lane_tuple_valid && !spare_valid;

      // Both choices of the port register are formed from registers and tuple_ready selects between them,
      // because the port leaves the tile only 150 ps. The data has no reset, to keep it off that select.
      assign next_valid = spare_valid || take;
      assign next_word = spare_valid ? {spare_last, spare_data} : {lane_tuple_last, lane_tuple_data};
      assign hold_valid = out_full || next_valid;
      assign hold_word = out_full ? {out_last, out_data} : next_word;

      always_ff @(posedge clk) begin
        {out_last, out_data} <= tuple_ready[lane] ? next_word : hold_word;
      end

      // out_full is a copy of out_valid for the selects, so the flop at the pin drives only the pin
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          out_valid <= 1'b0;
          out_full <= 1'b0;
          spare_valid <= 1'b0;
        end else begin
          out_valid <= tuple_ready[lane] ? next_valid : hold_valid;
          out_full <= tuple_ready[lane] ? next_valid : hold_valid;
          spare_valid <= next_valid && out_full && !tuple_ready[lane];
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          spare_data <= lane_tuple_data;
          spare_last <= lane_tuple_last;
        end
      end

      assign tuple_valid[lane] = out_valid;
      assign tuple_data[COORD_BITS*lane +: COORD_BITS] = out_data;
      assign tuple_last[lane] = out_last;

      // lane clock gate
      assign gate_enable = lane_active || in_valid || !reset_n;

      sju_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      sju_lane #(
        .LEADER_DEPTH(LEADER_DEPTH)
      ) u_lane (
        .clk(gated_clk),
        .rst_n(reset_n),
        .clear(clear_q),
        .leader_valid(in_valid),
        .leader_data(in_data),
        .leader_last(in_last),
        .leader_pop(pop),
        .tuple_valid(lane_tuple_valid),
        .tuple_ready(take),
        .tuple_data(lane_tuple_data),
        .tuple_last(lane_tuple_last),
        .request_valid(request_valid[lane]),
        .request_line(request_line[lane]),
        .request_entry(request_entry[lane]),
        .request_grant(request_grant[lane]),
        .return_write(return_write[lane]),
        .return_data(return_data),
        .follower_count(follower_count),
        .lane_enable(lane_enable[lane]),
        .busy(lane_busy_now),
        .active(lane_active)
      );

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          busy_q <= 1'b0;
        end else begin
          busy_q <= lane_busy_now || in_valid || out_full || spare_valid;
        end
      end

      assign lane_busy[lane] = busy_q;
    end else begin : g_unused
      assign leader_ready[lane] = 1'b0;
      assign tuple_valid[lane] = 1'b0;
      assign tuple_data[COORD_BITS*lane +: COORD_BITS] = '0;
      assign tuple_last[lane] = 1'b0;
      assign lane_busy[lane] = 1'b0;
      assign request_valid[lane] = 1'b0;
      assign request_line[lane] = '0;
      assign request_entry[lane] = '0;
    end
  end

  // request merge, one credit per bank
  logic [BANKS-1:0] credit;
  logic [SLOTS-1:0] eligible;
  logic pick_second;
  logic last_second;
  logic issue;
  logic [REQUEST_LINE_BITS-1:0] issue_line;
  logic [BANKS-1:0] issue_bank;

  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_eligible
    assign eligible[lane] = request_valid[lane] && credit[request_line[lane][BANK_BITS-1:0]];
  end

  // alternate when both lanes can go
  assign pick_second = (&eligible) ? !last_second : eligible[1];
  assign request_grant[0] = eligible[0] && !pick_second;
  assign request_grant[1] = eligible[1] && pick_second;
  assign issue = |eligible;
  assign issue_line = request_line[pick_second];
  assign issue_bank = issue ? (BANKS'(1) << issue_line[BANK_BITS-1:0]) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '1;
      last_second <= 1'b0;
      req_valid <= 1'b0;
      req_bank <= '0;
      req_row <= '0;
      req_tag <= '0;
    end else begin
      credit <= (credit & ~issue_bank) | req_credit;
      req_valid <= issue;
      if (issue) begin
        last_second <= pick_second;
        req_bank <= issue_line[BANK_BITS-1:0];
        req_row <= issue_line[REQUEST_LINE_BITS-1:BANK_BITS];
        req_tag <= {pick_second, request_entry[pick_second]};
      end
    end
  end

endmodule

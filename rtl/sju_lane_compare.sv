module sju_lane_compare
  import sju_pkg::*;
(
  input  logic [LINE_COORDS-1:0][LINE_BITS-1:0] window,
  input  logic [2:0] offset,
  input  logic [LINE_COORDS-1:0] line_full,
  input  logic [LINE_COORDS-1:0] line_partial,
  input  logic [LINE_COORDS-1:0] line_last,
  input  logic [1:0] partial_entries,
  input  logic [COORD_BITS-1:0] leader,
  output logic found,
  output logic [1:0] found_line,
  output logic hit,
  output logic [1:0] hit_entry
);

  logic [LINE_COORDS-1:0] order;
  logic [LINE_COORDS-1:0] select;
  logic [LINE_COORDS-1:0] line_hit;
  logic [LINE_COORDS-1:0][1:0] line_entry;
  logic [LINE_COORDS-1:0] partial_valid;

  // valid entries of the line that holds the count
  assign partial_valid = {1'b0, &partial_entries, partial_entries[1], |partial_entries};

  // ordering and equality probes on every line
  for (genvar line = 0; line < LINE_COORDS; line++) begin : g_line
    logic reached;
    logic [LINE_COORDS-1:0] valid;
    logic [LINE_COORDS-1:0] equal;

    assign reached = offset <= 3'(line);

    for (genvar entry = 0; entry < LINE_COORDS; entry++) begin : g_entry
      assign valid[entry] = line_full[line] || (line_partial[line] && partial_valid[entry]);
      assign equal[entry] = valid[entry] && (window[line][COORD_BITS*entry +: COORD_BITS] == leader);
    end

    // the last line of the array and lines past the count always stop the search
    assign order[line] = reached && (line_last[line] || (window[line][LINE_BITS-1 -: COORD_BITS] >= leader));

    assign line_hit[line] = |equal;
    assign line_entry[line] = equal[0] ? 2'd0 : equal[1] ? 2'd1 : equal[2] ? 2'd2 : 2'd3;
  end

  // first line that can hold the leader
  assign select[0] = order[0];
  assign select[1] = order[1] && !order[0];
  assign select[2] = order[2] && !order[1] && !order[0];
  assign select[3] = order[3] && !order[2] && !order[1] && !order[0];

  assign found = |order;
  assign found_line = {select[3] || select[2], select[3] || select[1]};

  always_comb begin
    hit = 1'b0;
    hit_entry = 2'd0;
    for (int line = 0; line < LINE_COORDS; line++) begin
      hit = hit || (select[line] && line_hit[line]);
      hit_entry = hit_entry | (select[line] ? line_entry[line] : 2'd0);
    end
  end

endmodule

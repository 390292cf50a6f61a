module sju_bank_queue #(
  parameter int PARTS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [PARTS-1:0] push_part,
  input  logic [7:0] push_tile,
  input  logic [4:0] push_tag,
  input  logic [127:0] push_line,
  input  logic pop,
  input  logic [PARTS-1:0] pop_part,
  output logic head_valid,
  output logic [4:0] head_tag,
  output logic [127:0] head_line,
  output logic [7:0] ahead_after_pop,
  output logic [7:0] ahead_without_pop,
  output logic space_for_grant
);

  localparam int LINE_PARTS = PARTS - 1;
  localparam int PART_BITS = 128 / LINE_PARTS;

  logic [7:0] head_tile;
  logic second_valid;
  logic [7:0] second_tile;
  logic [4:0] second_tag;
  logic [127:0] second_line;
  logic [PARTS-1:0] head_valid_part;
  logic [PARTS-1:0] second_valid_part;
  logic [PARTS-1:0] head_from_second;
  logic [PARTS-1:0] head_from_push;
  logic [PARTS-1:0] second_from_push;
  logic [1:0] occupancy;

  // occupancy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= push || (pop ? second_valid : head_valid);
      second_valid <= (push && head_valid && (!pop || second_valid)) || (second_valid && !pop);
    end
  end

  // every part keeps its own copy of the flags, so each entry move is decoded beside the bits it loads.
  // The last part holds the tile and tag, the others a slice of the line
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_part[part] <= 1'b0;
        second_valid_part[part] <= 1'b0;
      end else begin
        head_valid_part[part] <= push_part[part] || (pop_part[part] ? second_valid_part[part] : head_valid_part[part]);
        second_valid_part[part] <= second_from_push[part] || (second_valid_part[part] && !pop_part[part]);
      end
    end

    assign head_from_second[part] = pop_part[part] && second_valid_part[part];
    assign head_from_push[part] = push_part[part] && (pop_part[part] ? !second_valid_part[part] : !head_valid_part[part]);
    assign second_from_push[part] = push_part[part] && head_valid_part[part] && (!pop_part[part] || second_valid_part[part]);
  end

  // line slices
  for (genvar part = 0; part < LINE_PARTS; part++) begin : g_line
    always_ff @(posedge clk) begin
      if (head_from_second[part]) begin
        head_line[PART_BITS*part +: PART_BITS] <= second_line[PART_BITS*part +: PART_BITS];
      end else if (head_from_push[part]) begin
        head_line[PART_BITS*part +: PART_BITS] <= push_line[PART_BITS*part +: PART_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (second_from_push[part]) begin
        second_line[PART_BITS*part +: PART_BITS] <= push_line[PART_BITS*part +: PART_BITS];
      end
    end
  end

  // tile and tag
  always_ff @(posedge clk) begin
    if (head_from_second[PARTS-1]) begin
      head_tile <= second_tile;
      head_tag <= second_tag;
    end else if (head_from_push[PARTS-1]) begin
      head_tile <= push_tile;
      head_tag <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (second_from_push[PARTS-1]) begin
      second_tile <= push_tile;
      second_tag <= push_tag;
    end
  end

  // head of the next cycle by tile, with and without a pop in this cycle
  assign ahead_after_pop = second_valid ? second_tile : push_tile;
  assign ahead_without_pop = head_valid ? head_tile : push_tile;

  // a read granted now lands two edges later, after at most one more pop
  assign occupancy = 2'(head_valid) + 2'(second_valid) + 2'(push) - 2'(pop);
  assign space_for_grant = (occupancy <= 2'd1);

endmodule

module sju_bank_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [7:0] push_tile,
  input  logic [4:0] push_tag,
  input  logic [127:0] push_line,
  input  logic pop,
  output logic head_valid,
  output logic [4:0] head_tag,
  output logic [127:0] head_line,
  output logic [7:0] ahead_after_pop,
  output logic [7:0] ahead_without_pop,
  output logic space_for_grant
);

  logic [7:0] head_tile;
  logic second_valid;
  logic [7:0] second_tile;
  logic [4:0] second_tag;
  logic [127:0] second_line;
  logic head_from_second;
  logic head_from_push;
  logic second_from_push;
  logic [1:0] occupancy;

  // entry moves
  assign head_from_second = pop && second_valid;
  assign head_from_push = push && (pop ? !second_valid : !head_valid);
  assign second_from_push = push && head_valid && (!pop || second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_from_second || head_from_push || (head_valid && !pop);
      second_valid <= second_from_push || (second_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      head_tile <= second_tile;
      head_tag <= second_tag;
      head_line <= second_line;
    end else if (head_from_push) begin
      head_tile <= push_tile;
      head_tag <= push_tag;
      head_line <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (second_from_push) begin
      second_tile <= push_tile;
      second_tag <= push_tag;
      second_line <= push_line;
    end
  end

  // head of the next cycle by tile, with and without a pop in this cycle
  assign ahead_after_pop = second_valid ? second_tile : push_tile;
  assign ahead_without_pop = head_valid ? head_tile : push_tile;

  // a read granted now lands two edges later, after at most one more pop
  assign occupancy = 2'(head_valid) + 2'(second_valid) + 2'(push) - 2'(pop);
  assign space_for_grant = (occupancy <= 2'd1);

endmodule

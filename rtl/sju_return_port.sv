module sju_return_port (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] bank_pop,
  input  logic [15:0] ready_after_pop,
  input  logic [15:0] ready_without_pop,
  output logic [15:0] take,
  output logic [15:0] taken,
  input  logic [79:0] head_tag,
  input  logic [2047:0] head_line,
  output logic ret_valid,
  output logic [4:0] ret_tag,
  output logic [127:0] ret_data
);

  logic reset_n;
  logic [15:0] ready;
  logic [4:0] west_tag;
  logic [4:0] east_tag;
  logic [127:0] west_line;
  logic [127:0] east_line;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  sju_return_arbiter u_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .bank_pop(bank_pop),
    .ready_after_pop(ready_after_pop),
    .ready_without_pop(ready_without_pop),
    .ready(ready),
    .take(take)
  );

  // the arbiter's own copy of the select, so that the pop loop stays beside it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= '0;
      ret_valid <= 1'b0;
    end else begin
      taken <= take;
      ret_valid <= |ready;
    end
  end

  // west banks 0 to 7, east banks 8 to 15
  sju_return_half u_west (
    .clk(clk),
    .rst_n(reset_n),
    .select_next(take[7:0]),
    .head_tag(head_tag[39:0]),
    .head_line(head_line[1023:0]),
    .tag(west_tag),
    .line(west_line)
  );

  sju_return_half u_east (
    .clk(clk),
    .rst_n(reset_n),
    .select_next(take[15:8]),
    .head_tag(head_tag[79:40]),
    .head_line(head_line[2047:1024]),
    .tag(east_tag),
    .line(east_line)
  );

  // the half that lost has an all-zero select, so an or makes the final choice
  assign ret_tag = west_tag | east_tag;
  assign ret_data = west_line | east_line;

endmodule

module sju_return_half (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] select_next,
  input  logic [39:0] head_tag,
  input  logic [1023:0] head_line,
  output logic [4:0] tag,
  output logic [127:0] line
);

  logic [7:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= select_next;
    end
  end

  // one-hot choice, zero when nothing is selected
  always_comb begin
    tag = '0;
    line = '0;
    for (int bank = 0; bank < 8; bank++) begin
      tag = tag | (head_tag[5*bank +: 5] & {5{select[bank]}});
      line = line | (head_line[128*bank +: 128] & {128{select[bank]}});
    end
  end

endmodule

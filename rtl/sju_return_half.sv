module sju_return_half (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] select_next,
  input  logic [39:0] head_tag,
  input  logic [1023:0] head_line,
  output logic [4:0] tag,
  output logic [127:0] line
);

  // one select copy per 32-bit coordinate keeps the fanout of each register near 32
  logic [7:0] select [4];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      if (!rst_n) begin
        select[copy] <= '0;
      end else begin
        select[copy] <= select_next;
      end
    end
  end

  // one-hot choice, zero when nothing is selected
  always_comb begin
    tag = '0;
    line = '0;
    for (int bank = 0; bank < 8; bank++) begin
      tag = tag | (head_tag[5*bank +: 5] & {5{select[0][bank]}});
      for (int coordinate = 0; coordinate < 4; coordinate++) begin
        line[32*coordinate +: 32] = line[32*coordinate +: 32] | (head_line[128*bank + 32*coordinate +: 32] & {32{select[coordinate][bank]}});
      end
    end
  end

endmodule

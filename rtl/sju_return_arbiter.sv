module sju_return_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] ready,
  output logic [15:0] take
);

  logic [15:0] mask;
  logic [15:0] masked;
  logic [15:0] candidates;
  logic [15:0] lower_taken;
  logic [15:0] mask_next;

  // round robin: banks above the last one taken first
  assign masked = ready & mask;
  assign candidates = (|masked) ? masked : ready;

  assign lower_taken[0] = 1'b0;
  assign mask_next[0] = 1'b0;

  for (genvar bank = 1; bank < 16; bank++) begin : g_prefix
    assign lower_taken[bank] = |candidates[bank-1:0];
    assign mask_next[bank] = |take[bank-1:0];
  end

  assign take = candidates & ~lower_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (|ready) begin
      mask <= mask_next;
    end
  end

endmodule

module sju_return_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] bank_pop,
  input  logic [15:0] ready_after_pop,
  input  logic [15:0] ready_without_pop,
  output logic [15:0] ready,
  output logic [15:0] take
);

  logic [15:0] mask;
  logic [15:0] masked;
  logic [15:0] masked_lower;
  logic [15:0] ready_lower;
  logic [15:0] masked_first;
  logic [15:0] ready_first;
  logic [15:0] mask_next;

  // bank heads of the next cycle
  assign ready = (bank_pop & ready_after_pop) | (~bank_pop & ready_without_pop);

  // round robin: banks above the last one taken first
  assign masked = ready & mask;
  assign masked_lower[0] = 1'b0;
  assign ready_lower[0] = 1'b0;
  assign mask_next[0] = 1'b0;

  for (genvar bank = 1; bank < 16; bank++) begin : g_prefix
    assign masked_lower[bank] = |masked[bank-1:0];
    assign ready_lower[bank] = |ready[bank-1:0];
    assign mask_next[bank] = |take[bank-1:0];
  end

  assign masked_first = masked & ~masked_lower;
  assign ready_first = ready & ~ready_lower;
  assign take = (|masked) ? masked_first : ready_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (|ready) begin
      mask <= mask_next;
    end
  end

endmodule

module sju_bank_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] request,
  input  logic allow,
  output logic [7:0] grant,
  output logic granted
);

  logic [7:0] mask;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] lower_taken;
  logic [7:0] mask_next;

  // round robin: slots above the last grant first
  assign masked = request & mask;
  assign candidates = (|masked) ? masked : request;

  assign lower_taken[0] = 1'b0;
  assign mask_next[0] = 1'b0;

  for (genvar slot = 1; slot < 8; slot++) begin : g_prefix
    assign lower_taken[slot] = |candidates[slot-1:0];
    assign mask_next[slot] = |grant[slot-1:0];
  end

  assign grant = allow ? (candidates & ~lower_taken) : 8'd0;
  assign granted = allow && (|request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (granted) begin
      mask <= mask_next;
    end
  end

endmodule

module sju_bank_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] request,
  input  logic allow,
  output logic [7:0] pick,
  output logic [7:0] grant,
  output logic granted
);

  logic [7:0] mask;
  logic [7:0] ahead [8];
  logic [7:0] mask_next;

  // round robin: slots above the last grant go first, then the rest, lowest first.
  // ahead[slot][other] comes from the mask register alone, so a request passes two gate levels to its pick
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int other = 0; other < 8; other++) begin
        if (other < slot) begin
          ahead[slot][other] = mask[other] || !mask[slot];
        end else if (other > slot) begin
          ahead[slot][other] = mask[other] && !mask[slot];
        end else begin
          ahead[slot][other] = 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_pick
    assign pick[slot] = request[slot] && !(|(request & ahead[slot]));
  end

  // the pick alone steers the row, the grant also needs the queue and the sram to be free
  assign grant = allow ? pick : 8'd0;
  assign granted = allow && (|request);

  assign mask_next[0] = 1'b0;

  for (genvar slot = 1; slot < 8; slot++) begin : g_prefix
    assign mask_next[slot] = |pick[slot-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (granted) begin
      mask <= mask_next;
    end
  end

endmodule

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
  logic [15:0] ahead [16];
  logic [15:0] mask_next;

  // bank heads of the next cycle
  assign ready = (bank_pop & ready_after_pop) | (~bank_pop & ready_without_pop);

  // round robin: banks above the last one taken first, then the rest, lowest first.
  // ahead[bank][other] comes from the mask register alone, which keeps the loop through the banks short
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int other = 0; other < 16; other++) begin
        if (other < bank) begin
          ahead[bank][other] = mask[other] || !mask[bank];
        end else if (other > bank) begin
          ahead[bank][other] = mask[other] && !mask[bank];
        end else begin
          ahead[bank][other] = 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_take
    assign take[bank] = ready[bank] && !(|(ready & ahead[bank]));
  end

  assign mask_next[0] = 1'b0;

  for (genvar bank = 1; bank < 16; bank++) begin : g_prefix
    assign mask_next[bank] = |take[bank-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (|ready) begin
      mask <= mask_next;
    end
  end

endmodule

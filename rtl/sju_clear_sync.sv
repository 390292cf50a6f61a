module sju_clear_sync (
  input  logic clk,
  input  logic clear_n,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_out <= first_stage;
    end
  end

endmodule

module sju_status_hold #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic load,
  input  logic [WIDTH-1:0] value_in,
  output logic [WIDTH-1:0] value_out
);

  always_ff @(posedge clk) begin
    if (load) begin
      value_out <= value_in;
    end
  end

endmodule

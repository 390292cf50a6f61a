module sju_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select changes only while both clocks are stopped low
  assign clk_out = select_test ? clk_test : clk_functional;

endmodule

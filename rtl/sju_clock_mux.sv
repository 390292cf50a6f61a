module sju_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // fixed cells with no consensus term, so case analysis on the select leaves one clock live;
  // the select changes only while both clocks are stopped low
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(select_test),
    .A2(clk_test),
    .B1(select_functional),
    .B2(clk_functional),
    .Y(clk_out)
  );

endmodule

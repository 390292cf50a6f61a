module sju_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // fixed cell so that the generated clock has a stable source pin
  BUFx4_ASAP7_75t_R u_buffer (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule

module sju_port_gate #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic reset_n_async,
  output logic port_enable
);

  logic [STAGES-1:0] stages;

  // every stage clears at once, so a clock that is stopped during reset leaves no stale enable
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign port_enable = stages[STAGES-1];

endmodule

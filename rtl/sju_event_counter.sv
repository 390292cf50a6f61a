module sju_event_counter #(
  parameter int EVENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [EVENTS-1:0] events,
  input  logic clear,
  output logic [31:0] count
);

  localparam int SUM_BITS = $clog2(EVENTS + 1);

  logic [EVENTS-1:0] event_register;
  logic [SUM_BITS-1:0] total;
  logic [SUM_BITS-1:0] sum;
  logic clear_register;
  logic [8:0] low_total;
  logic [23:0] upper_incremented;

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_register <= '0;
      clear_register <= 1'b0;
    end else begin
      event_register <= events;
      clear_register <= clear;
    end
  end

  // event sum
  always_comb begin
    total = '0;
    for (int index = 0; index < EVENTS; index++) begin
      total = total + SUM_BITS'(event_register[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= total;
    end
  end

  // count
  // the low byte adds the sum and the upper bits only choose between themselves and their increment, so
  // no carry runs the full 32 bits. A clear is a pulse of one cfg_clk cycle, two core cycles, so only its
  // rising edge counts
  assign low_total = {1'b0, count[7:0]} + 9'(sum);
  assign upper_incremented = count[31:8] + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear && !clear_register) begin
      count <= '0;
    end else begin
      count[7:0] <= low_total[7:0];
      if (low_total[8]) begin
        count[31:8] <= upper_incremented;
      end
    end
  end

endmodule

module sju_skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic clk,
  input  logic rst_n,
  input  logic allow,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COPIES = 3;
  localparam int COPY_BITS = (WIDTH + COPIES - 1) / COPIES;

  logic skid_valid;
  logic [COPIES-1:0] skid_valid_copy;
  logic skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic main_free;
  logic in_take;

  assign in_take = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // the skid entry fills when the output register is held
  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && main_free) begin
      skid_valid_next = 1'b0;
    end else if (!skid_valid && in_take && !main_free) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_valid_copy <= '0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || in_take;
      end
      skid_valid <= skid_valid_next;
      skid_valid_copy <= {COPIES{skid_valid_next}};
      in_ready <= !skid_valid_next && allow;
    end
  end

  // data
  // both data registers load without looking at in_valid, so the input port only reaches the control flops.
  // The skid flag has a copy per third of the word to keep its fanout near 11
  always_ff @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (main_free) begin
        out_data[index] <= skid_valid_copy[index / COPY_BITS] ? skid_data[index] : in_data[index];
      end
      if (!skid_valid_copy[index / COPY_BITS]) begin
        skid_data[index] <= in_data[index];
      end
    end
  end

endmodule

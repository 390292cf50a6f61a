module sju_fill (
  input  logic clk,
  input  logic [31:0] data_clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic fill_enable,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic fill_last,
  output logic fill_done,
  output logic fill_seen,
  output logic [7:0] write_pair,
  output logic [7:0] write_row,
  output logic [255:0] write_data,
  output logic busy
);

  logic reset_n;
  logic finished;
  logic accept;
  logic [10:0] beat_index;
  logic write_last;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // after the last beat the port stays closed until fill_enable falls
  assign fill_ready = fill_enable && !finished && port_enable;
  assign accept = fill_valid && fill_ready;

  // beat count and end of fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
      finished <= 1'b0;
    end else if (!fill_enable) begin
      beat_index <= '0;
      finished <= 1'b0;
    end else if (accept) begin
      beat_index <= beat_index + 11'd1;
      finished <= fill_last;
    end
  end

  // beat register: one pair of banks per beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pair <= '0;
      write_last <= 1'b0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        write_pair[pair] <= accept && (beat_index[2:0] == 3'(pair));
      end
      write_last <= accept && fill_last;
    end
  end

  // loaded every cycle, since write_pair alone marks a beat
  always_ff @(posedge clk) begin
    write_row <= beat_index[10:3];
  end

  // the data chunks are spread over the scan phases to even out the top chains
  for (genvar chunk = 0; chunk < 32; chunk++) begin : g_data
    logic [7:0] data_register;

    always_ff @(posedge data_clk[chunk]) begin
      data_register <= fill_data[8*chunk +: 8];
    end

    assign write_data[8*chunk +: 8] = data_register;
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_done <= 1'b0;
      fill_seen <= 1'b0;
    end else begin
      fill_done <= write_last;
      fill_seen <= fill_valid;
    end
  end

  assign busy = |write_pair;

endmodule

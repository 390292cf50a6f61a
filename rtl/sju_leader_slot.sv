module sju_leader_slot #(
  parameter int END_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic refuse,
  input  logic leader_valid,
  output logic leader_ready,
  input  logic [31:0] leader_data,
  input  logic leader_last,
  output logic tile_valid,
  input  logic tile_ready,
  output logic [31:0] tile_data,
  output logic tile_last,
  input  logic end_sent,
  output logic stream_open,
  output logic leader_taken
);

  localparam logic [END_BITS-1:0] END_LIMIT = {{(END_BITS-2){1'b1}}, 2'b00};

  logic reset_n;
  logic take;
  logic allow;
  logic in_stream;
  logic in_stream_next;
  logic [END_BITS-1:0] ends_owed;
  logic [END_BITS-1:0] ends_owed_next;
  logic ends_full;
  logic last_taken;
  logic stream_open_next;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign take = leader_valid && leader_ready;

  // stream state
  // a slot is mid-stream from its first leader until leader_last is taken. Each taken leader_last owes one
  // end record at the tuple port, and the stream stays open until every owed end record has left
  assign in_stream_next = take ? !leader_last : in_stream;

  // a taken leader_last is counted one cycle later from its own register, which keeps the port inputs off
  // the owed-count adder. Any taken leader leaves the stream open, so the open flag has no such lag
  always_comb begin
    ends_owed_next = ends_owed;
    if (last_taken && !end_sent) begin
      ends_owed_next = ends_owed + 1'b1;
    end else if (end_sent && !last_taken) begin
      ends_owed_next = ends_owed - 1'b1;
    end
  end

  assign stream_open_next = take || in_stream || last_taken || (end_sent ? (ends_owed > 1) : (ends_owed != '0));

  // the owed count lags by up to two streams when it is checked, so new streams stop four short of the top
  assign ends_full = (ends_owed >= END_LIMIT);
  assign allow = in_stream_next || (!refuse && !ends_full);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_stream <= 1'b0;
      ends_owed <= '0;
      last_taken <= 1'b0;
      stream_open <= 1'b0;
      leader_taken <= 1'b0;
    end else begin
      in_stream <= in_stream_next;
      ends_owed <= ends_owed_next;
      last_taken <= take && leader_last;
      stream_open <= stream_open_next;
      leader_taken <= take;
    end
  end

  // slot registers
  sju_skid_buffer #(
    .WIDTH(33)
  ) u_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .allow(allow),
    .in_valid(leader_valid),
    .in_ready(leader_ready),
    .in_data({leader_last, leader_data}),
    .out_valid(tile_valid),
    .out_ready(tile_ready),
    .out_data({tile_last, tile_data})
  );

endmodule

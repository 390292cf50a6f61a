module sju_tuple_slot (
  input  logic clk,
  input  logic rst_n,
  input  logic tile_valid,
  output logic tile_ready,
  input  logic [31:0] tile_data,
  input  logic tile_last,
  output logic tuple_valid,
  input  logic tuple_ready,
  output logic [31:0] tuple_data,
  output logic tuple_last,
  output logic hit_sent,
  output logic end_sent
);

  localparam int COPIES = 3;
  localparam int COPY_BITS = 11;

  logic reset_n;
  logic [32:0] skid_entry;
  logic [COPIES-1:0] skid_full;
  logic tile_ready_next;
  logic take_in;
  logic take_out;
  logic out_free;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the port is driven straight from the output entry, and a skid entry takes the tile's tuple while the
  // output is held. tuple_ready reaches the 33 data bits only as their load enable, at the last gate
  assign take_in = tile_valid && tile_ready;
  assign take_out = tuple_valid && tuple_ready;
  assign out_free = !tuple_valid || tuple_ready;

  // control
  // the slot holds no count. The skid entry is full exactly when tile_ready is low, and both entries are
  // empty when tuple_valid is low, so tile_ready resets high
  assign tile_ready_next = tuple_ready || (tile_ready && !(tuple_valid && tile_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_full <= '0;
      tile_ready <= 1'b1;
      tuple_valid <= 1'b0;
      hit_sent <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      skid_full <= {COPIES{!tile_ready_next}};
      tile_ready <= tile_ready_next;
      tuple_valid <= take_in || !tile_ready || (tuple_valid && !tuple_ready);
      hit_sent <= take_out && !tuple_last;
      end_sent <= take_out && tuple_last;
    end
  end

  // entries
  // the skid flag has a copy per 11 bits to keep its fanout low
  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (out_free) begin
        tuple_data[index] <= skid_full[index / COPY_BITS] ? skid_entry[index] : tile_data[index];
      end
      if (!skid_full[index / COPY_BITS]) begin
        skid_entry[index] <= tile_data[index];
      end
    end
    if (out_free) begin
      tuple_last <= skid_full[COPIES-1] ? skid_entry[32] : tile_last;
    end
    if (!skid_full[COPIES-1]) begin
      skid_entry[32] <= tile_last;
    end
  end

endmodule

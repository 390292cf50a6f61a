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

  logic [32:0] entry [2];
  logic write_pointer;
  logic [2:0] read_select;
  logic take_in;
  logic take_out;

  // two entries read through a mux behind the registers, so tuple_ready only reaches the pointer and
  // count flops of each slot and not the 33 data bits. The read pointer has three equal copies, each
  // selecting 11 bits, to keep the port output within its budget
  assign take_in = tile_valid && tile_ready;
  assign take_out = tuple_valid && tuple_ready;
  assign tuple_data[10:0] = read_select[0] ? entry[1][10:0] : entry[0][10:0];
  assign tuple_data[21:11] = read_select[1] ? entry[1][21:11] : entry[0][21:11];
  assign tuple_data[31:22] = read_select[2] ? entry[1][31:22] : entry[0][31:22];
  assign tuple_last = read_select[2] ? entry[1][32] : entry[0][32];

  // control
  // the slot holds no count. Both entries are full when tile_ready is low and both are empty when
  // tuple_valid is low, so tile_ready resets high. The flags are written so that tuple_ready enters at
  // the last gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_select <= '0;
      tile_ready <= 1'b1;
      tuple_valid <= 1'b0;
      hit_sent <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      if (take_in) begin
        write_pointer <= !write_pointer;
      end
      if (take_out) begin
        read_select <= ~read_select;
      end
      tile_ready <= tuple_ready || (tile_ready && !(tuple_valid && tile_valid));
      tuple_valid <= take_in || !tile_ready || (tuple_valid && !tuple_ready);
      hit_sent <= take_out && !tuple_last;
      end_sent <= take_out && tuple_last;
    end
  end

  // entries
  // the free entry loads whenever the slot has room, whether or not the tile offers a tuple
  always_ff @(posedge clk) begin
    if (tile_ready) begin
      entry[write_pointer] <= {tile_last, tile_data};
    end
  end

endmodule

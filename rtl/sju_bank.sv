module sju_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] request_valid,
  input  logic [63:0] request_row,
  input  logic [39:0] request_tag,
  output logic [7:0] credit,
  input  logic fill_write,
  input  logic [7:0] fill_row,
  input  logic [127:0] write_line,
  input  logic bist_active,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_addr,
  input  logic bist_expect,
  output logic bist_fail,
  input  logic return_take,
  output logic [4:0] head_tag,
  output logic [127:0] head_line,
  output logic [7:0] ahead_after_pop,
  output logic [7:0] ahead_without_pop,
  output logic busy
);

  localparam int PARTS = 9;

  logic reset_n;
  logic [7:0] slot_valid;
  logic [7:0] slot_free;
  logic [7:0] slot_row [8];
  logic [4:0] slot_tag [8];
  logic [7:0] pick;
  logic [7:0] grant;
  logic granted;
  logic allow;
  logic [7:0] grant_row;
  logic [4:0] grant_tag;
  logic read_valid;
  logic [PARTS-1:0] read_valid_part;
  logic [7:0] read_tile;
  logic [4:0] read_tag;
  logic return_grant;
  logic [PARTS-1:0] return_grant_part;
  logic head_valid;
  logic space_for_grant;
  logic override;
  logic [7:0] override_row;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [127:0] sram_read_data;
  logic check_pending;
  logic check_expect;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // request slots, one per tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_free <= '1;
    end else begin
      slot_valid <= (slot_valid & ~grant) | request_valid;
      slot_free <= ~((slot_valid & ~grant) | request_valid);
    end
  end

  // an empty slot loads every cycle, so only the valid bit waits for the bank decode. The load enable has
  // its own inverted copy of the valid bits, which keeps the arbiter's inputs lightly loaded
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (slot_free[tile]) begin
        slot_row[tile] <= request_row[8*tile +: 8];
        slot_tag[tile] <= request_tag[5*tile +: 5];
      end
    end
  end

  // slot choice
  assign allow = space_for_grant && !fill_write && !bist_active;

  sju_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .request(slot_valid),
    .allow(allow),
    .pick(pick),
    .grant(grant),
    .granted(granted)
  );

  always_comb begin
    grant_row = '0;
    grant_tag = '0;
    for (int tile = 0; tile < 8; tile++) begin
      grant_row = grant_row | (slot_row[tile] & {8{pick[tile]}});
      grant_tag = grant_tag | (slot_tag[tile] & {5{pick[tile]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
    end else begin
      credit <= grant;
    end
  end

  // sram inputs: bist, then fill, then the granted read
  // write_line carries fill and bist data alike. The bist and fill row is chosen from registers beside
  // the arbiter, so the granted row meets it at the last gate
  assign override = bist_active || fill_write;
  assign override_row = bist_active ? bist_addr : fill_row;
  assign sram_address = override ? override_row : grant_row;

  always_comb begin
    if (bist_active) begin
      sram_enable = bist_write || bist_read;
      sram_write = bist_write;
    end else if (fill_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
    end else begin
      sram_enable = granted;
      sram_write = 1'b0;
    end
  end

  sju_sram_256x128 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(write_line),
    .read_data(sram_read_data)
  );

  // read in flight, with one copy per queue part
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_valid_part <= '0;
    end else begin
      read_valid <= granted;
      read_valid_part <= {PARTS{granted}};
    end
  end

  // the tile goes one-hot and zero without a read, for the return arbiters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_tile <= '0;
    end else begin
      read_tile <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      read_tag <= grant_tag;
    end
  end

  // read data queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_grant <= 1'b0;
      return_grant_part <= '0;
    end else begin
      return_grant <= return_take;
      return_grant_part <= {PARTS{return_take}};
    end
  end

  sju_bank_queue #(
    .PARTS(PARTS)
  ) u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .push(read_valid),
    .push_part(read_valid_part),
    .push_tile(read_tile),
    .push_tag(read_tag),
    .push_line(sram_read_data),
    .pop(return_grant),
    .pop_part(return_grant_part),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_line(head_line),
    .ahead_after_pop(ahead_after_pop),
    .ahead_without_pop(ahead_without_pop),
    .space_for_grant(space_for_grant)
  );

  // bist compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_pending <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_pending <= bist_active && bist_read;
      bist_fail <= check_pending && (check_expect ? !(&sram_read_data) : (|sram_read_data));
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= bist_expect;
  end

  assign busy = (|slot_valid) || read_valid || head_valid;

endmodule

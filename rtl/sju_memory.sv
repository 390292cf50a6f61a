module sju_memory #(
  parameter int FILL_GROUP = 0,
  parameter logic [63:0] FILL_DATA_GROUPS = 64'h0
) (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic [7:0] req_valid,
  input  logic [31:0] req_bank,
  input  logic [63:0] req_row,
  input  logic [39:0] req_tag,
  output logic [127:0] req_credit,
  output logic [7:0] ret_valid,
  output logic [39:0] ret_tag,
  output logic [1023:0] ret_data,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic fill_last,
  input  logic fill_enable,
  output logic fill_done,
  output logic fill_seen,
  input  logic port_enable,
  input  logic bist_active,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [15:0] bist_fail,
  output logic idle
);

  logic [7:0] write_pair;
  logic [7:0] write_row;
  logic [255:0] write_data;
  logic [255:0] line_data;
  logic fill_busy;
  logic [7:0] bank_request [16];
  logic [7:0] bank_credit [16];
  logic [7:0] bank_after_pop [16];
  logic [7:0] bank_without_pop [16];
  logic [15:0] port_after_pop [8];
  logic [15:0] port_without_pop [8];
  logic [15:0] port_take [8];
  logic [15:0] port_taken [8];
  logic [15:0] bank_take;
  logic [15:0] bank_pop;
  logic [79:0] head_tag;
  logic [2047:0] head_line;
  logic [15:0] bank_busy;
  logic idle_reset_n;
  logic [31:0] fill_data_clk;

  // fill unit
  // byte c of the fill data register runs on the group in FILL_DATA_GROUPS[2c+1:2c]
  for (genvar chunk = 0; chunk < 32; chunk++) begin : g_fill_clock
    assign fill_data_clk[chunk] = clk_group[FILL_DATA_GROUPS[2*chunk +: 2]];
  end

  sju_fill u_fill (
    .clk(clk_group[FILL_GROUP]),
    .data_clk(fill_data_clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .fill_enable(fill_enable),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .fill_done(fill_done),
    .fill_seen(fill_seen),
    .write_pair(write_pair),
    .write_row(write_row),
    .write_data(write_data),
    .busy(fill_busy)
  );

  // one write data bus for fill and bist
  assign line_data = bist_active ? {256{bist_data}} : write_data;

  // request decode
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int tile = 0; tile < 8; tile++) begin
        bank_request[bank][tile] = req_valid[tile] && (req_bank[4*tile +: 4] == 4'(bank));
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    sju_bank u_bank (
      .clk(clk_group[bank/4]),
      .rst_n(rst_n),
      .request_valid(bank_request[bank]),
      .request_row(req_row),
      .request_tag(req_tag),
      .credit(bank_credit[bank]),
      .fill_write(write_pair[bank/2]),
      .fill_row(write_row),
      .write_line(line_data[128*(bank%2) +: 128]),
      .bist_active(bist_active),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_expect(bist_data),
      .bist_fail(bist_fail[bank]),
      .return_take(bank_take[bank]),
      .head_tag(head_tag[5*bank +: 5]),
      .head_line(head_line[128*bank +: 128]),
      .ahead_after_pop(bank_after_pop[bank]),
      .ahead_without_pop(bank_without_pop[bank]),
      .busy(bank_busy[bank])
    );
  end

  // crossbar wiring between banks and tiles
  always_comb begin
    bank_take = '0;
    bank_pop = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int bank = 0; bank < 16; bank++) begin
        req_credit[16*tile + bank] = bank_credit[bank][tile];
        port_after_pop[tile][bank] = bank_after_pop[bank][tile];
        port_without_pop[tile][bank] = bank_without_pop[bank][tile];
        bank_take[bank] = bank_take[bank] | port_take[tile][bank];
        bank_pop[bank] = bank_pop[bank] | port_taken[tile][bank];
      end
    end
  end

  // return ports
  for (genvar tile = 0; tile < 8; tile++) begin : g_return
    sju_return_port u_return (
      .clk(clk_group[tile%4]),
      .rst_n(rst_n),
      .bank_pop(bank_pop),
      .ready_after_pop(port_after_pop[tile]),
      .ready_without_pop(port_without_pop[tile]),
      .take(port_take[tile]),
      .taken(port_taken[tile]),
      .head_tag(head_tag),
      .head_line(head_line),
      .ret_valid(ret_valid[tile]),
      .ret_tag(ret_tag[5*tile +: 5]),
      .ret_data(ret_data[128*tile +: 128])
    );
  end

  // idle, one cycle behind the state it reports
  always_ff @(posedge clk_group[0]) begin
    idle_reset_n <= rst_n;
  end

  always_ff @(posedge clk_group[0]) begin
    if (!idle_reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|bank_busy) && !fill_busy;
    end
  end

endmodule

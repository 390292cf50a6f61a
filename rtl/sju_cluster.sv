module sju_cluster (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] leader_valid,
  output logic [15:0] leader_ready,
  input  logic [511:0] leader_data,
  input  logic [15:0] leader_last,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic fill_last,
  output logic [15:0] tuple_valid,
  input  logic tuple_ready,
  output logic [511:0] tuple_data,
  output logic [15:0] tuple_last,
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // phase of the common registers
  // slot, bank and tile registers take their tile's or column's phase. The rest are spread so that each
  // phase holds two top chains as long as a tile's chains, within 5%: the fill control and the tuple counter
  // on phase 0, BIST and interlock on phase 1, AXI and the leader counter on phase 2, the end and request
  // counters on phase 3, and the 32 bytes of fill data ten on phase 0, six on 1, twelve on 2 and four on 3
  localparam int FILL_GROUP = 0;
  localparam logic [63:0] FILL_DATA_GROUPS = {{4{2'd3}}, {12{2'd2}}, {6{2'd1}}, {10{2'd0}}};
  localparam int CONTROL_GROUP = 1;
  localparam int AXI_GROUP = 2;

  logic [3:0] clk_group;
  logic cfg_clock;
  logic west_port_enable;
  logic east_port_enable;
  logic cfg_port_enable;
  logic core_reset_n;
  logic [7:0] tile_reset_n;
  logic cfg_reset_n;

  logic [15:0] slot_leader_valid;
  logic [15:0] slot_leader_ready;
  logic [511:0] slot_leader_data;
  logic [15:0] slot_leader_last;
  logic [15:0] slot_tuple_valid;
  logic [15:0] slot_tuple_ready;
  logic [511:0] slot_tuple_data;
  logic [15:0] slot_tuple_last;
  logic [15:0] stream_open;
  logic [15:0] leader_taken;
  logic [15:0] hit_sent;
  logic [15:0] end_sent;

  logic [7:0] req_valid;
  logic [31:0] req_bank;
  logic [63:0] req_row;
  logic [39:0] req_tag;
  logic [127:0] req_credit;
  logic [7:0] ret_valid;
  logic [39:0] ret_tag;
  logic [1023:0] ret_data;
  logic [15:0] lane_busy;
  logic [7:0] tile_clear;
  logic [15:0] tile_lane_enable;
  logic [119:0] tile_follower_count;

  logic refuse;
  logic clear;
  logic fill_enable;
  logic fill_done;
  logic fill_seen;
  logic memory_idle;
  logic load_pending;
  logic fill_active;
  logic bist_pending;
  logic any_open;
  logic [15:0] lane_busy_seen;

  logic bist_run;
  logic bist_active;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [15:0] bist_fail;
  logic bist_running;
  logic bist_done;
  logic bist_finished;
  logic bist_fail_any;
  logic [15:0] bist_bank_fail;
  logic [3:0] bist_first_bank;
  logic [7:0] bist_first_address;
  logic [2:0] bist_first_element;
  logic bist_first_valid;

  logic [15:0] lane_enable;
  logic [14:0] follower_count;
  logic bist_start;
  logic [3:0] counter_clear;
  logic [31:0] leader_count;
  logic [31:0] tuple_count;
  logic [31:0] end_count;
  logic [31:0] request_count;
  logic cfg_clock_high;
  logic [31:0] leader_count_held;
  logic [31:0] tuple_count_held;
  logic [31:0] end_count_held;
  logic [31:0] request_count_held;
  logic [23:0] status_held;
  logic [30:0] bist_held;

  // clocks and resets
  sju_clock_reset #(
    .AXI_GROUP(AXI_GROUP)
  ) u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_group(clk_group),
    .cfg_clock(cfg_clock),
    .west_port_enable(west_port_enable),
    .east_port_enable(east_port_enable),
    .cfg_port_enable(cfg_port_enable),
    .core_reset_n(core_reset_n),
    .tile_reset_n(tile_reset_n),
    .cfg_reset_n(cfg_reset_n),
    .cfg_clock_high(cfg_clock_high)
  );

  assign cfg_clk = cfg_clock;

  // leader port
  sju_leader_dist u_leader_dist (
    .clk_group(clk_group),
    .rst_n(core_reset_n),
    .port_enable(west_port_enable),
    .refuse(refuse),
    .leader_valid(leader_valid),
    .leader_ready(leader_ready),
    .leader_data(leader_data),
    .leader_last(leader_last),
    .tile_leader_valid(slot_leader_valid),
    .tile_leader_ready(slot_leader_ready),
    .tile_leader_data(slot_leader_data),
    .tile_leader_last(slot_leader_last),
    .end_sent(end_sent),
    .stream_open(stream_open),
    .leader_taken(leader_taken)
  );

  // tuple port
  sju_tuple_collect u_tuple_collect (
    .clk_group(clk_group),
    .rst_n(core_reset_n),
    .port_enable(east_port_enable),
    .tile_tuple_valid(slot_tuple_valid),
    .tile_tuple_ready(slot_tuple_ready),
    .tile_tuple_data(slot_tuple_data),
    .tile_tuple_last(slot_tuple_last),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .tuple_last(tuple_last),
    .hit_sent(hit_sent),
    .end_sent(end_sent)
  );

  // load interlock
  sju_interlock u_interlock (
    .clk(clk_group[CONTROL_GROUP]),
    .rst_n(core_reset_n),
    .fill_seen(fill_seen),
    .bist_start(bist_start),
    .stream_open(stream_open),
    .lane_busy(lane_busy),
    .memory_idle(memory_idle),
    .fill_done(fill_done),
    .bist_finished(bist_finished),
    .refuse(refuse),
    .clear(clear),
    .fill_enable(fill_enable),
    .bist_run(bist_run),
    .load_pending(load_pending),
    .fill_active(fill_active),
    .bist_pending(bist_pending),
    .any_open(any_open),
    .lane_busy_seen(lane_busy_seen)
  );

  // memory BIST
  sju_bist u_bist (
    .clk(clk_group[CONTROL_GROUP]),
    .rst_n(core_reset_n),
    .start(bist_run),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .running(bist_running),
    .done(bist_done),
    .finished(bist_finished),
    .fail_any(bist_fail_any),
    .bank_fail(bist_bank_fail),
    .first_bank(bist_first_bank),
    .first_address(bist_first_address),
    .first_element(bist_first_element),
    .first_valid(bist_first_valid)
  );

  // event counters
  sju_counters #(
    .LEADER_GROUP(2),
    .TUPLE_GROUP(0),
    .END_GROUP(3),
    .REQUEST_GROUP(3)
  ) u_counters (
    .clk_group(clk_group),
    .rst_n(core_reset_n),
    .leader_taken(leader_taken),
    .hit_sent(hit_sent),
    .end_sent(end_sent),
    .request_valid(req_valid),
    .clear(counter_clear),
    .leader_count(leader_count),
    .tuple_count(tuple_count),
    .end_count(end_count),
    .request_count(request_count)
  );

  // configuration registers
  // core values seen by the AXI registers
  // loaded on the clk edge that lowers cfg_clk, so they are steady at every rising cfg_clk edge and the
  // cfg registers never sample a value that changes on the same clk edge
  sju_status_hold #(
    .WIDTH(32)
  ) u_leader_count_hold (
    .clk(clk_group[0]),
    .load(cfg_clock_high),
    .value_in(leader_count),
    .value_out(leader_count_held)
  );

  sju_status_hold #(
    .WIDTH(32)
  ) u_tuple_count_hold (
    .clk(clk_group[1]),
    .load(cfg_clock_high),
    .value_in(tuple_count),
    .value_out(tuple_count_held)
  );

  sju_status_hold #(
    .WIDTH(32)
  ) u_end_count_hold (
    .clk(clk_group[3]),
    .load(cfg_clock_high),
    .value_in(end_count),
    .value_out(end_count_held)
  );

  sju_status_hold #(
    .WIDTH(32)
  ) u_request_count_hold (
    .clk(clk_group[0]),
    .load(cfg_clock_high),
    .value_in(request_count),
    .value_out(request_count_held)
  );

  sju_status_hold #(
    .WIDTH(24)
  ) u_status_hold (
    .clk(clk_group[1]),
    .load(cfg_clock_high),
    .value_in({lane_busy_seen, load_pending, fill_active, any_open, bist_done, bist_fail_any, bist_running, bist_pending, bist_first_valid}),
    .value_out(status_held)
  );

  sju_status_hold #(
    .WIDTH(31)
  ) u_bist_hold (
    .clk(clk_group[3]),
    .load(cfg_clock_high),
    .value_in({bist_bank_fail, bist_first_bank, bist_first_address, bist_first_element}),
    .value_out(bist_held)
  );

  sju_axi_regs u_axi_regs (
    .clk(cfg_clock),
    .rst_n(cfg_reset_n),
    .port_enable(cfg_port_enable),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .lane_busy(status_held[23:8]),
    .load_pending(status_held[7]),
    .fill_active(status_held[6]),
    .any_open(status_held[5]),
    .bist_done(status_held[4]),
    .bist_fail_any(status_held[3]),
    .bist_running(status_held[2]),
    .bist_pending(status_held[1]),
    .bist_bank_fail(bist_held[30:15]),
    .bist_first_bank(bist_held[14:11]),
    .bist_first_address(bist_held[10:3]),
    .bist_first_element(bist_held[2:0]),
    .bist_first_valid(status_held[0]),
    .leader_count(leader_count_held),
    .tuple_count(tuple_count_held),
    .end_count(end_count_held),
    .request_count(request_count_held),
    .lane_enable(lane_enable),
    .follower_count(follower_count),
    .bist_start(bist_start),
    .counter_clear(counter_clear)
  );

  // tile clear and configuration
  sju_tile_config u_tile_config (
    .clk_group(clk_group),
    .tile_reset_n(tile_reset_n),
    .clear(clear),
    .lane_enable(lane_enable),
    .follower_count(follower_count),
    .tile_clear(tile_clear),
    .tile_lane_enable(tile_lane_enable),
    .tile_follower_count(tile_follower_count)
  );

  // banks, return crossbar and fill
  sju_memory #(
    .FILL_GROUP(FILL_GROUP),
    .FILL_DATA_GROUPS(FILL_DATA_GROUPS)
  ) u_memory (
    .clk_group(clk_group),
    .rst_n(core_reset_n),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_tag(req_tag),
    .req_credit(req_credit),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_data(ret_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .fill_enable(fill_enable),
    .fill_done(fill_done),
    .fill_seen(fill_seen),
    .port_enable(west_port_enable),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .idle(memory_idle)
  );

  // tiles
  // tile t serves slots 2t and 2t+1 and runs on phase t mod 4
  sju_tile u_tile0 (
    .clk(clk_group[0]),
    .rst_n(tile_reset_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .clear(tile_clear[0]),
    .leader_valid(slot_leader_valid[1:0]),
    .leader_ready(slot_leader_ready[1:0]),
    .leader_data(slot_leader_data[63:0]),
    .leader_last(slot_leader_last[1:0]),
    .tuple_valid(slot_tuple_valid[1:0]),
    .tuple_ready(slot_tuple_ready[1:0]),
    .tuple_data(slot_tuple_data[63:0]),
    .tuple_last(slot_tuple_last[1:0]),
    .req_valid(req_valid[0]),
    .req_bank(req_bank[3:0]),
    .req_row(req_row[7:0]),
    .req_tag(req_tag[4:0]),
    .req_credit(req_credit[15:0]),
    .ret_valid(ret_valid[0]),
    .ret_tag(ret_tag[4:0]),
    .ret_data(ret_data[127:0]),
    .cfg_follower_count(tile_follower_count[14:0]),
    .cfg_lane_enable(tile_lane_enable[1:0]),
    .lane_busy(lane_busy[1:0])
  );

  sju_tile u_tile1 (
    .clk(clk_group[1]),
    .rst_n(tile_reset_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .clear(tile_clear[1]),
    .leader_valid(slot_leader_valid[3:2]),
    .leader_ready(slot_leader_ready[3:2]),
    .leader_data(slot_leader_data[127:64]),
    .leader_last(slot_leader_last[3:2]),
    .tuple_valid(slot_tuple_valid[3:2]),
    .tuple_ready(slot_tuple_ready[3:2]),
    .tuple_data(slot_tuple_data[127:64]),
    .tuple_last(slot_tuple_last[3:2]),
    .req_valid(req_valid[1]),
    .req_bank(req_bank[7:4]),
    .req_row(req_row[15:8]),
    .req_tag(req_tag[9:5]),
    .req_credit(req_credit[31:16]),
    .ret_valid(ret_valid[1]),
    .ret_tag(ret_tag[9:5]),
    .ret_data(ret_data[255:128]),
    .cfg_follower_count(tile_follower_count[29:15]),
    .cfg_lane_enable(tile_lane_enable[3:2]),
    .lane_busy(lane_busy[3:2])
  );

  sju_tile u_tile2 (
    .clk(clk_group[2]),
    .rst_n(tile_reset_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .clear(tile_clear[2]),
    .leader_valid(slot_leader_valid[5:4]),
    .leader_ready(slot_leader_ready[5:4]),
    .leader_data(slot_leader_data[191:128]),
    .leader_last(slot_leader_last[5:4]),
    .tuple_valid(slot_tuple_valid[5:4]),
    .tuple_ready(slot_tuple_ready[5:4]),
    .tuple_data(slot_tuple_data[191:128]),
    .tuple_last(slot_tuple_last[5:4]),
    .req_valid(req_valid[2]),
    .req_bank(req_bank[11:8]),
    .req_row(req_row[23:16]),
    .req_tag(req_tag[14:10]),
    .req_credit(req_credit[47:32]),
    .ret_valid(ret_valid[2]),
    .ret_tag(ret_tag[14:10]),
    .ret_data(ret_data[383:256]),
    .cfg_follower_count(tile_follower_count[44:30]),
    .cfg_lane_enable(tile_lane_enable[5:4]),
    .lane_busy(lane_busy[5:4])
  );

  sju_tile u_tile3 (
    .clk(clk_group[3]),
    .rst_n(tile_reset_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .clear(tile_clear[3]),
    .leader_valid(slot_leader_valid[7:6]),
    .leader_ready(slot_leader_ready[7:6]),
    .leader_data(slot_leader_data[255:192]),
    .leader_last(slot_leader_last[7:6]),
    .tuple_valid(slot_tuple_valid[7:6]),
    .tuple_ready(slot_tuple_ready[7:6]),
    .tuple_data(slot_tuple_data[255:192]),
    .tuple_last(slot_tuple_last[7:6]),
    .req_valid(req_valid[3]),
    .req_bank(req_bank[15:12]),
    .req_row(req_row[31:24]),
    .req_tag(req_tag[19:15]),
    .req_credit(req_credit[63:48]),
    .ret_valid(ret_valid[3]),
    .ret_tag(ret_tag[19:15]),
    .ret_data(ret_data[511:384]),
    .cfg_follower_count(tile_follower_count[59:45]),
    .cfg_lane_enable(tile_lane_enable[7:6]),
    .lane_busy(lane_busy[7:6])
  );

  sju_tile u_tile4 (
    .clk(clk_group[0]),
    .rst_n(tile_reset_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .clear(tile_clear[4]),
    .leader_valid(slot_leader_valid[9:8]),
    .leader_ready(slot_leader_ready[9:8]),
    .leader_data(slot_leader_data[319:256]),
    .leader_last(slot_leader_last[9:8]),
    .tuple_valid(slot_tuple_valid[9:8]),
    .tuple_ready(slot_tuple_ready[9:8]),
    .tuple_data(slot_tuple_data[319:256]),
    .tuple_last(slot_tuple_last[9:8]),
    .req_valid(req_valid[4]),
    .req_bank(req_bank[19:16]),
    .req_row(req_row[39:32]),
    .req_tag(req_tag[24:20]),
    .req_credit(req_credit[79:64]),
    .ret_valid(ret_valid[4]),
    .ret_tag(ret_tag[24:20]),
    .ret_data(ret_data[639:512]),
    .cfg_follower_count(tile_follower_count[74:60]),
    .cfg_lane_enable(tile_lane_enable[9:8]),
    .lane_busy(lane_busy[9:8])
  );

  sju_tile u_tile5 (
    .clk(clk_group[1]),
    .rst_n(tile_reset_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .clear(tile_clear[5]),
    .leader_valid(slot_leader_valid[11:10]),
    .leader_ready(slot_leader_ready[11:10]),
    .leader_data(slot_leader_data[383:320]),
    .leader_last(slot_leader_last[11:10]),
    .tuple_valid(slot_tuple_valid[11:10]),
    .tuple_ready(slot_tuple_ready[11:10]),
    .tuple_data(slot_tuple_data[383:320]),
    .tuple_last(slot_tuple_last[11:10]),
    .req_valid(req_valid[5]),
    .req_bank(req_bank[23:20]),
    .req_row(req_row[47:40]),
    .req_tag(req_tag[29:25]),
    .req_credit(req_credit[95:80]),
    .ret_valid(ret_valid[5]),
    .ret_tag(ret_tag[29:25]),
    .ret_data(ret_data[767:640]),
    .cfg_follower_count(tile_follower_count[89:75]),
    .cfg_lane_enable(tile_lane_enable[11:10]),
    .lane_busy(lane_busy[11:10])
  );

  sju_tile u_tile6 (
    .clk(clk_group[2]),
    .rst_n(tile_reset_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .clear(tile_clear[6]),
    .leader_valid(slot_leader_valid[13:12]),
    .leader_ready(slot_leader_ready[13:12]),
    .leader_data(slot_leader_data[447:384]),
    .leader_last(slot_leader_last[13:12]),
    .tuple_valid(slot_tuple_valid[13:12]),
    .tuple_ready(slot_tuple_ready[13:12]),
    .tuple_data(slot_tuple_data[447:384]),
    .tuple_last(slot_tuple_last[13:12]),
    .req_valid(req_valid[6]),
    .req_bank(req_bank[27:24]),
    .req_row(req_row[55:48]),
    .req_tag(req_tag[34:30]),
    .req_credit(req_credit[111:96]),
    .ret_valid(ret_valid[6]),
    .ret_tag(ret_tag[34:30]),
    .ret_data(ret_data[895:768]),
    .cfg_follower_count(tile_follower_count[104:90]),
    .cfg_lane_enable(tile_lane_enable[13:12]),
    .lane_busy(lane_busy[13:12])
  );

  sju_tile u_tile7 (
    .clk(clk_group[3]),
    .rst_n(tile_reset_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .clear(tile_clear[7]),
    .leader_valid(slot_leader_valid[15:14]),
    .leader_ready(slot_leader_ready[15:14]),
    .leader_data(slot_leader_data[511:448]),
    .leader_last(slot_leader_last[15:14]),
    .tuple_valid(slot_tuple_valid[15:14]),
    .tuple_ready(slot_tuple_ready[15:14]),
    .tuple_data(slot_tuple_data[511:448]),
    .tuple_last(slot_tuple_last[15:14]),
    .req_valid(req_valid[7]),
    .req_bank(req_bank[31:28]),
    .req_row(req_row[63:56]),
    .req_tag(req_tag[39:35]),
    .req_credit(req_credit[127:112]),
    .ret_valid(ret_valid[7]),
    .ret_tag(ret_tag[39:35]),
    .ret_data(ret_data[1023:896]),
    .cfg_follower_count(tile_follower_count[119:105]),
    .cfg_lane_enable(tile_lane_enable[15:14]),
    .lane_busy(lane_busy[15:14])
  );

  // the top's own chains are stitched in the layout flow, so their outputs are tied low here
  assign scan_out[39:32] = 8'b0000_0000;

endmodule

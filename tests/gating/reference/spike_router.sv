module spike_router
  import router_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         dma_clk,
  input  logic                                         dma_rst_n,
  input  logic                                         reg_clk,
  input  logic                                         reg_rst_n,
  input  logic                                         scan_en,
  input  logic                                         test_mode,
  input  logic [TOP_SCAN_CHAINS+4*QUAD_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS+4*QUAD_SCAN_CHAINS-1:0] scan_out,

  input  logic [15:0]                                  core_spike_valid,
  input  logic [255:0]                                 core_spike_data,
  output logic [15:0]                                  core_spike_ready,

  output logic [15:0]                                  core_event_valid,
  output logic [255:0]                                 core_event_data,
  input  logic [15:0]                                  core_event_ready,

  input  logic [15:0]                                  core_done,
  output logic [15:0]                                  core_tick,

  input  logic                                         reg_req,
  input  logic                                         reg_write,
  input  logic [15:0]                                  reg_addr,
  input  logic [31:0]                                  reg_wdata,
  output logic                                         reg_ack,
  output logic [31:0]                                  reg_rdata,

  input  logic [135:0]                                 dma_eastbound_in,
  output logic [135:0]                                 dma_eastbound_out,
  input  logic [39:0]                                  dma_westbound_in,
  output logic [39:0]                                  dma_westbound_out
);

  // reset synchronizers
  logic core_sync_rst_n;
  logic dma_sync_rst_n;
  logic reg_sync_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_in_n(rst_n),
    .rst_out_n(core_sync_rst_n)
  );

  reset_sync u_dma_reset_sync (
    .clk(dma_clk),
    .test_mode(test_mode),
    .rst_in_n(dma_rst_n),
    .rst_out_n(dma_sync_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .rst_in_n(reg_rst_n),
    .rst_out_n(reg_sync_rst_n)
  );

  // quadrant links
  logic [3:0]            up_valid;
  logic [4*UP_WIDTH-1:0] up_data;
  logic [3:0]            up_credit;

  logic [3:0]              down_valid;
  logic [4*DOWN_WIDTH-1:0] down_data;
  logic [3:0]              down_credit;

  logic [3:0] tick_advance;
  logic [3:0] quad_ready;
  logic [3:0] quad_phase;
  logic [3:0] pool_overflow;

  // lookup pipeline
  logic        item_valid;
  logic        item_ready;
  logic        item_marker;
  logic        item_spike_valid;
  logic        item_parity;
  logic [1:0]  item_quadrant;
  logic [1:0]  item_core;
  logic [15:0] item_spike;

  ingress_arbiter u_ingress_arbiter (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike)
  );

  logic        source_valid;
  logic        source_ready;
  logic        source_marker;
  logic        source_rows_valid;
  logic        source_parity;
  logic [9:0]  source_pointer;
  logic [9:0]  source_count;

  logic        source_table_req;
  logic        source_table_write;
  logic [9:0]  source_table_index;
  logic [31:0] source_table_wdata;
  logic        source_table_done;
  logic [31:0] source_table_rdata;

  logic        spike_drop;
  logic        source_corrected;
  logic        source_uncorrectable;
  logic        range_drop;

  source_lookup u_source_lookup (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_marker(source_marker),
    .source_rows_valid(source_rows_valid),
    .source_parity(source_parity),
    .source_pointer(source_pointer),
    .source_count(source_count),
    .table_req(source_table_req),
    .table_write(source_table_write),
    .table_index(source_table_index),
    .table_wdata(source_table_wdata),
    .table_done(source_table_done),
    .table_rdata(source_table_rdata),
    .spike_drop(spike_drop),
    .corrected(source_corrected),
    .uncorrectable(source_uncorrectable),
    .range_drop(range_drop)
  );

  logic       row_valid;
  logic       row_ready;
  logic       row_read;
  logic [9:0] row_index;
  logic       row_parity;
  logic [2:0] row_markers;

  row_sequencer u_row_sequencer (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_marker(source_marker),
    .source_rows_valid(source_rows_valid),
    .source_parity(source_parity),
    .source_pointer(source_pointer),
    .source_count(source_count),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers)
  );

  logic                  lookup_valid;
  logic                  lookup_ready;
  logic                  lookup_entry0_valid;
  logic [19:0]           lookup_entry0;
  logic                  lookup_entry1_valid;
  logic [19:0]           lookup_entry1;
  logic [DELAY_BITS-1:0] lookup_delay;
  logic                  lookup_parity;
  logic [2:0]            lookup_markers;

  logic        fanout_table_req;
  logic        fanout_table_write;
  logic [9:0]  fanout_table_index;
  logic [63:0] fanout_table_wdata;
  logic        fanout_table_done;
  logic [63:0] fanout_table_rdata;

  logic        fanout_corrected;
  logic        fanout_uncorrectable;
  logic [1:0]  delay_drops;

  fanout_lookup u_fanout_lookup (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers),
    .out_valid(lookup_valid),
    .out_ready(lookup_ready),
    .out_entry0_valid(lookup_entry0_valid),
    .out_entry0(lookup_entry0),
    .out_entry1_valid(lookup_entry1_valid),
    .out_entry1(lookup_entry1),
    .out_delay(lookup_delay),
    .out_parity(lookup_parity),
    .out_markers(lookup_markers),
    .table_req(fanout_table_req),
    .table_write(fanout_table_write),
    .table_index(fanout_table_index),
    .table_wdata(fanout_table_wdata),
    .table_done(fanout_table_done),
    .table_rdata(fanout_table_rdata),
    .corrected(fanout_corrected),
    .uncorrectable(fanout_uncorrectable),
    .delay_drops(delay_drops)
  );

  logic [31:0] entry_count;

  entry_distributor u_entry_distributor (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .row_valid(lookup_valid),
    .row_ready(lookup_ready),
    .entry0_valid(lookup_entry0_valid),
    .entry0(lookup_entry0),
    .entry1_valid(lookup_entry1_valid),
    .entry1(lookup_entry1),
    .delay(lookup_delay),
    .parity(lookup_parity),
    .markers(lookup_markers),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .entry_count(entry_count)
  );

  // tick barrier
  logic [31:0] tick_count;

  tick_barrier u_tick_barrier (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .tick_advance(tick_advance),
    .tick_count(tick_count)
  );

  // register port
  register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_sync_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .source_req(source_table_req),
    .source_write(source_table_write),
    .source_index(source_table_index),
    .source_wdata(source_table_wdata),
    .source_done(source_table_done),
    .source_rdata(source_table_rdata),
    .fanout_req(fanout_table_req),
    .fanout_write(fanout_table_write),
    .fanout_index(fanout_table_index),
    .fanout_wdata(fanout_table_wdata),
    .fanout_done(fanout_table_done),
    .fanout_rdata(fanout_table_rdata),
    .tick_count(tick_count),
    .entry_count(entry_count),
    .spike_drop(spike_drop),
    .source_corrected(source_corrected),
    .source_uncorrectable(source_uncorrectable),
    .range_drop(range_drop),
    .fanout_corrected(fanout_corrected),
    .fanout_uncorrectable(fanout_uncorrectable),
    .delay_drops(delay_drops),
    .pool_overflow(pool_overflow)
  );

  // dma bus
  dma_passthrough u_dma_passthrough (
    .dma_clk(dma_clk),
    .dma_rst_n(dma_sync_rst_n),
    .eastbound_in(dma_eastbound_in),
    .eastbound_out(dma_eastbound_out),
    .westbound_in(dma_westbound_in),
    .westbound_out(dma_westbound_out)
  );

  // top scan chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // quadrants
  quadrant u_quadrant_sw (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS+0*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+0*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .core_spike_valid(core_spike_valid[3:0]),
    .core_spike_data(core_spike_data[63:0]),
    .core_spike_ready(core_spike_ready[3:0]),
    .core_event_valid(core_event_valid[3:0]),
    .core_event_data(core_event_data[63:0]),
    .core_event_ready(core_event_ready[3:0]),
    .core_done(core_done[3:0]),
    .core_tick(core_tick[3:0]),
    .up_valid(up_valid[0]),
    .up_data(up_data[0*UP_WIDTH +: UP_WIDTH]),
    .up_credit(up_credit[0]),
    .down_valid(down_valid[0]),
    .down_data(down_data[0*DOWN_WIDTH +: DOWN_WIDTH]),
    .down_credit(down_credit[0]),
    .tick_advance(tick_advance[0]),
    .quad_ready(quad_ready[0]),
    .quad_phase(quad_phase[0]),
    .pool_overflow(pool_overflow[0])
  );

  quadrant u_quadrant_se (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS+1*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+1*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .core_spike_valid(core_spike_valid[7:4]),
    .core_spike_data(core_spike_data[127:64]),
    .core_spike_ready(core_spike_ready[7:4]),
    .core_event_valid(core_event_valid[7:4]),
    .core_event_data(core_event_data[127:64]),
    .core_event_ready(core_event_ready[7:4]),
    .core_done(core_done[7:4]),
    .core_tick(core_tick[7:4]),
    .up_valid(up_valid[1]),
    .up_data(up_data[1*UP_WIDTH +: UP_WIDTH]),
    .up_credit(up_credit[1]),
    .down_valid(down_valid[1]),
    .down_data(down_data[1*DOWN_WIDTH +: DOWN_WIDTH]),
    .down_credit(down_credit[1]),
    .tick_advance(tick_advance[1]),
    .quad_ready(quad_ready[1]),
    .quad_phase(quad_phase[1]),
    .pool_overflow(pool_overflow[1])
  );

  quadrant u_quadrant_nw (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS+2*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+2*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .core_spike_valid(core_spike_valid[11:8]),
    .core_spike_data(core_spike_data[191:128]),
    .core_spike_ready(core_spike_ready[11:8]),
    .core_event_valid(core_event_valid[11:8]),
    .core_event_data(core_event_data[191:128]),
    .core_event_ready(core_event_ready[11:8]),
    .core_done(core_done[11:8]),
    .core_tick(core_tick[11:8]),
    .up_valid(up_valid[2]),
    .up_data(up_data[2*UP_WIDTH +: UP_WIDTH]),
    .up_credit(up_credit[2]),
    .down_valid(down_valid[2]),
    .down_data(down_data[2*DOWN_WIDTH +: DOWN_WIDTH]),
    .down_credit(down_credit[2]),
    .tick_advance(tick_advance[2]),
    .quad_ready(quad_ready[2]),
    .quad_phase(quad_phase[2]),
    .pool_overflow(pool_overflow[2])
  );

  quadrant u_quadrant_ne (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS+3*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+3*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS]),
    .core_spike_valid(core_spike_valid[15:12]),
    .core_spike_data(core_spike_data[255:192]),
    .core_spike_ready(core_spike_ready[15:12]),
    .core_event_valid(core_event_valid[15:12]),
    .core_event_data(core_event_data[255:192]),
    .core_event_ready(core_event_ready[15:12]),
    .core_done(core_done[15:12]),
    .core_tick(core_tick[15:12]),
    .up_valid(up_valid[3]),
    .up_data(up_data[3*UP_WIDTH +: UP_WIDTH]),
    .up_credit(up_credit[3]),
    .down_valid(down_valid[3]),
    .down_data(down_data[3*DOWN_WIDTH +: DOWN_WIDTH]),
    .down_credit(down_credit[3]),
    .tick_advance(tick_advance[3]),
    .quad_ready(quad_ready[3]),
    .quad_phase(quad_phase[3]),
    .pool_overflow(pool_overflow[3])
  );

endmodule

module quadrant
  import router_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [QUAD_SCAN_CHAINS-1:0] scan_in,
  output logic [QUAD_SCAN_CHAINS-1:0] scan_out,

  input  logic [3:0]                  core_spike_valid,
  input  logic [63:0]                 core_spike_data,
  output logic [3:0]                  core_spike_ready,

  output logic [3:0]                  core_event_valid,
  output logic [63:0]                 core_event_data,
  input  logic [3:0]                  core_event_ready,

  input  logic [3:0]                  core_done,
  output logic [3:0]                  core_tick,

  output logic                        up_valid,
  output logic [UP_WIDTH-1:0]         up_data,
  input  logic                        up_credit,

  input  logic                        down_valid,
  input  logic [DOWN_WIDTH-1:0]       down_data,
  output logic                        down_credit,

  input  logic                        tick_advance,
  output logic                        quad_ready,
  output logic                        quad_phase,
  output logic                        pool_overflow
);

  logic [SLOT_BITS-1:0] slot_index;
  logic                 tick_parity;
  logic                 tick_advance_now;
  logic                 walk_valid;
  logic [1:0]           walk_core;
  logic [15:0]          walk_event;
  logic [3:0]           core_room;
  logic                 slot_drained;
  logic                 egress_empty;

  // scan chains are stitched after placement; test_mode is not used here
  assign scan_out = '0;

  spike_ingress u_spike_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_spike_valid(core_spike_valid),
    .core_spike_data(core_spike_data),
    .core_spike_ready(core_spike_ready),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit)
  );

  slot_store u_slot_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .walk_valid(walk_valid),
    .walk_core(walk_core),
    .walk_event(walk_event),
    .core_room(core_room),
    .slot_drained(slot_drained),
    .pool_overflow(pool_overflow)
  );

  event_egress u_event_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_core(walk_core),
    .walk_event(walk_event),
    .core_room(core_room),
    .core_event_valid(core_event_valid),
    .core_event_data(core_event_data),
    .core_event_ready(core_event_ready),
    .egress_empty(egress_empty)
  );

  quadrant_barrier u_quadrant_barrier (
    .clk(clk),
    .rst_n(rst_n),
    .core_done(core_done),
    .core_tick(core_tick),
    .tick_advance(tick_advance),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .slot_drained(slot_drained),
    .egress_empty(egress_empty),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now)
  );

endmodule

{
  "top": "quadrant",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/quadrant.sv",
    "rtl/spike_ingress.sv",
    "rtl/pool_bank.sv",
    "rtl/slot_store.sv",
    "rtl/event_egress.sv",
    "rtl/quadrant_barrier.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "spike_router_tb",
    "files": [
      "rtl/dma_passthrough.sv",
      "rtl/entry_distributor.sv",
      "rtl/fanout_lookup.sv",
      "rtl/ingress_arbiter.sv",
      "rtl/register_port.sv",
      "rtl/reset_sync.sv",
      "rtl/row_sequencer.sv",
      "rtl/secded_decode_32.sv",
      "rtl/secded_decode_64.sv",
      "rtl/secded_encode_32.sv",
      "rtl/secded_encode_64.sv",
      "rtl/source_lookup.sv",
      "rtl/spike_router.sv",
      "rtl/sram_512x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/tick_barrier.sv",
      "tb/spike_router_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=basics",
      "+test=ecc",
      "+test=overflow",
      "+test=recycle",
      "+test=random +seed=1",
      "+test=reset_core +seed=3",
      "+test=reset_reg +seed=4",
      "+test=reset_dma +seed=5",
      "+test=barrier +seed=6",
      "+test=drain +seed=7",
      "+test=delay_zero +seed=8"
    ],
    "instance": "dut.u_quadrant_sw"
  },
  "spec": "doc/interface.rst",
  "model": "model/router_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/quadrant/config.mk",
    "sdc": [
      "constraints/quadrant.sdc"
    ]
  },
  "goal": {
    "figure": "events_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

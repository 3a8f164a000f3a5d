{
  "top": "spike_router",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dma_passthrough.sv",
    "rtl/entry_distributor.sv",
    "rtl/event_egress.sv",
    "rtl/fanout_lookup.sv",
    "rtl/ingress_arbiter.sv",
    "rtl/quadrant.sv",
    "rtl/quadrant_barrier.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/row_sequencer.sv",
    "rtl/secded_decode_32.sv",
    "rtl/secded_decode_64.sv",
    "rtl/secded_encode_32.sv",
    "rtl/secded_encode_64.sv",
    "rtl/pool_bank.sv",
    "rtl/slot_store.sv",
    "rtl/source_lookup.sv",
    "rtl/spike_ingress.sv",
    "rtl/spike_router.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tick_barrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "dma_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spike_router_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/router_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/spike_router/config.mk",
    "sdc": [
      "constraints/spike_router.sdc"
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

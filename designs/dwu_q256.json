{
  "top": "dwu_q256",
  "files": [
    "rtl/dwu_pkg.sv",
    "rtl/dwu_q256.sv",
    "rtl/dwu.sv",
    "rtl/dwu_clock_gate.sv",
    "rtl/dwu_commit.sv",
    "rtl/dwu_config.sv",
    "rtl/dwu_counters.sv",
    "rtl/dwu_defer_queue.sv",
    "rtl/dwu_hazard.sv",
    "rtl/dwu_hold_queue.sv",
    "rtl/dwu_input.sv",
    "rtl/dwu_pass_kill.sv",
    "rtl/dwu_reset_sync.sv",
    "rtl/dwu_ring.sv",
    "rtl/dwu_sram_2p.sv",
    "rtl/dwu_sram_sp.sv",
    "rtl/dwu_store.sv",
    "rtl/dwu_sync.sv",
    "rtl/dwu_test_lane.sv",
    "rtl/dwu_test_pipe.sv",
    "rtl/dwu_tile_port.sv"
  ],
  "inc": [],
  "defines": {
    "DWU_QUEUE_ENTRIES": "256"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dwu_tb",
    "files": [
      "tb/dwu_tb_raster.sv",
      "tb/dwu_tb_combiner.sv",
      "tb/dwu_tb_tile_engine.sv",
      "tb/dwu_tb.sv"
    ],
    "inc": [],
    "defines": {
      "DWU_QUEUE_ENTRIES": "256",
      "DWU_TOP": "dwu_q256"
    },
    "data": [
      "tests/cases/q256/*.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=round_trip",
      "+test=overdraw",
      "+test=pk_stall",
      "+test=queue_full",
      "+test=no_candidate",
      "+test=result_errors",
      "+test=tiles",
      "+test=core_reset",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dwu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dwu_func.sdc",
      "constraints/dwu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kiloclock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

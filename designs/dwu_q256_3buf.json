{
  "top": "dwu_q256_3buf",
  "files": [
    "build/dwu_q256_3buf/src/rtl/dwu_pkg.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_q256_3buf.sv",
    "build/dwu_q256_3buf/src/rtl/dwu.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_clock_gate.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_commit.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_config.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_counters.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_defer_queue.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_hazard.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_hold_queue.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_input.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_pass_kill.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_reset_sync.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_ring.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_sram_2p.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_sram_sp.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_store.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_sync.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_test_lane.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_test_pipe.sv",
    "build/dwu_q256_3buf/src/rtl/dwu_tile_port.sv"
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
      "build/dwu_q256_3buf/src/tb/dwu_tb_raster.sv",
      "build/dwu_q256_3buf/src/tb/dwu_tb_combiner.sv",
      "build/dwu_q256_3buf/src/tb/dwu_tb_tile_engine.sv",
      "build/dwu_q256_3buf/src/tb/dwu_tb.sv"
    ],
    "inc": [],
    "defines": {
      "DWU_QUEUE_ENTRIES": "256",
      "DWU_TOP": "dwu_q256_3buf",
      "DWU_TILE_BUFFERS": "3"
    },
    "data": [
      "tests/cases/q256_3buf/*.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=round_trip +then=light_tiles",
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
  "model": "build/dwu_q256_3buf/src/model/dwu_model.py",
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
    "figure": "bench_light_tile_quads_per_kiloclock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

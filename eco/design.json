{
  "top": "cauca_vse",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_sp_512x64.sv",
    "build/eco/src/rtl/sram_tp_512x16.sv",
    "build/eco/src/rtl/sram_tp_256x32.sv",
    "build/eco/src/rtl/stream_tap.sv",
    "build/eco/src/rtl/return_detector.sv",
    "build/eco/src/rtl/plane_buffer.sv",
    "build/eco/src/rtl/seam_buffer.sv",
    "build/eco/src/rtl/cube_classifier.sv",
    "build/eco/src/rtl/cube_fifo.sv",
    "build/eco/src/rtl/vertex_lane.sv",
    "build/eco/src/rtl/vertex_dispatch.sv",
    "build/eco/src/rtl/vertex_chain.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/cauca_vse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "axi_clk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_resetn", "active": "low", "sync": true}],
  "bench": {
    "top": "cauca_vse_tb",
    "files": ["build/eco/src/tb/cauca_vse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=burst +case=burst",
      "+test=latency +case=idle",
      "+test=chain +case=workload",
      "+test=drop +case=drop",
      "+test=axi +case=drop",
      "+test=settings +case=settings",
      "+test=restart +case=restart",
      "+test=resets +case=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cauca_vse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

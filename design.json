{
  "top": "cauca_vse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x16.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/stream_tap.sv",
    "rtl/return_detector.sv",
    "rtl/plane_buffer.sv",
    "rtl/seam_buffer.sv",
    "rtl/cube_classifier.sv",
    "rtl/cube_fifo.sv",
    "rtl/vertex_lane.sv",
    "rtl/vertex_dispatch.sv",
    "rtl/vertex_chain.sv",
    "rtl/axi_regs.sv",
    "rtl/cauca_vse.sv"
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
    "files": ["tb/cauca_vse_tb.sv"],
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
      "+test=workload +case=drop",
      "+test=axi +case=drop",
      "+test=settings +case=settings",
      "+test=restart +case=restart",
      "+test=restart +case=restart_sine",
      "+test=restart +case=restart_cosine",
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

{
  "top": "fde",
  "files": [
    "rtl/fde_sync.v",
    "rtl/fde_reset_sync.v",
    "rtl/fde_clock_gate.v",
    "rtl/fde_sram_256x16.v",
    "rtl/fde_sram_512x64.v",
    "rtl/fde_sram_64x64.v",
    "rtl/fde_regs.v",
    "rtl/fde_scaler.v",
    "rtl/fde_gradient.v",
    "rtl/fde_feature_buffer.v",
    "rtl/fde_column_store.v",
    "rtl/fde_mac_array.v",
    "rtl/fde_cascade.v",
    "rtl/fde_weight_store.v",
    "rtl/fde_nms.v",
    "rtl/fde_box_out.v",
    "rtl/fde.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fde_tb",
    "files": ["tb/fde_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pyramid",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=malformed",
      "+test=corner_cases",
      "+test=small",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fde.sdc"]},
  "goal": {"figure": "scoring_overrun_cycles", "claimed": null},
  "estimate": {"logic_cells": 36000, "basis": "first synthesis at 14 lanes: 36,158 cells without the ABC buffers that the floorplan step removes (run synth-lanes)"},
  "lineage": {"kind": "own", "documents": []}
}

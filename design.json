{
  "top": "echo_canceller",
  "files": [
    "rtl/sram_256x48.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/ref_align.v",
    "rtl/fir_polyphase.v",
    "rtl/eco_tie.v",
    "rtl/subtract_stage.v",
    "rtl/capture.v",
    "rtl/correlator.v",
    "rtl/update_engine.v",
    "rtl/coef_bank.v",
    "rtl/canceller.v",
    "rtl/packet_engine.v",
    "rtl/bridge_mgmt.v",
    "rtl/bridge_smp.v",
    "rtl/reg_file.v",
    "rtl/echo_canceller.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_mgmt", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mgmt_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_echo_canceller",
    "files": ["tb/tb_echo_canceller.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=vectors", "+test=single", "+test=gain",
                 "+test=smp_reset", "+test=mgmt_reset", "+test=conflicts", "+test=registers", "+test=commit"]
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "dambulla_pta",
  "files": [
    "rtl/dambulla_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/event_counter.sv",
    "rtl/crossing_track.sv",
    "rtl/segment_input.sv",
    "rtl/link_lane.sv",
    "rtl/track_fit.sv",
    "rtl/weight_file.sv",
    "rtl/ghost_cancel.sv",
    "rtl/code_lookup.sv",
    "rtl/control_page.sv",
    "rtl/config_port.sv",
    "rtl/dambulla_pta.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "clk_reg", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "dambulla_pta_tb", "files": ["tb/pta_model.sv", "tb/dambulla_pta_tb.sv"], "inc": [], "data": [], "seconds": 10, "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=ghost", "+test=fit", "+test=halt_run", "+test=reset_core", "+test=reset_reg"], "timescale": "1ns/1ps"},
  "spec": "doc/specification.rst",
  "model": "tb/pta_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

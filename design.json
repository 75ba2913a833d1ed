{
  "top": "trac",
  "files": [
    "rtl/trac_pkg.sv",
    "rtl/trac_sync.sv",
    "rtl/trac_reset_sync.sv",
    "rtl/trac_clock_gate.sv",
    "rtl/trac_sram.sv",
    "rtl/trac_input.sv",
    "rtl/trac_convert.sv",
    "rtl/trac_coordinate.sv",
    "rtl/trac_router.sv",
    "rtl/trac_bank.sv",
    "rtl/trac_sweep.sv",
    "rtl/trac_registers.sv",
    "rtl/trac_control_port.sv",
    "rtl/trac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.12, "target_ns": 12.12},
    {"port": "ctl_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trac_tb",
    "files": ["tb/trac_tb_pkg.sv", "tb/trac_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=capacity", "+test=luma", "+test=readout", "+test=hazards",
                 "+test=overflow", "+test=reset_core", "+test=reset_ctl", "+test=reset_handshake",
                 "+test=reset_random +seed=1", "+test=reset_random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/trac_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/trac_func.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

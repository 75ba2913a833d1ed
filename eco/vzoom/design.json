{
  "top": "trac",
  "files": [
    "build/vzoom/rtl/trac_pkg.sv",
    "build/vzoom/rtl/trac_sync.sv",
    "build/vzoom/rtl/trac_reset_sync.sv",
    "build/vzoom/rtl/trac_clock_gate.sv",
    "build/vzoom/rtl/trac_sram.sv",
    "build/vzoom/rtl/trac_input.sv",
    "build/vzoom/rtl/trac_convert.sv",
    "build/vzoom/rtl/trac_coordinate.sv",
    "build/vzoom/rtl/trac_router.sv",
    "build/vzoom/rtl/trac_bank.sv",
    "build/vzoom/rtl/trac_sweep.sv",
    "build/vzoom/rtl/trac_registers.sv",
    "build/vzoom/rtl/trac_control_port.sv",
    "build/vzoom/rtl/trac.sv"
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
    "files": ["build/vzoom/tb/trac_tb_pkg.sv", "build/vzoom/tb/trac_tb.sv"],
    "inc": ["build/vzoom/tb"],
    "data": ["tests/cases", "build/vzoom/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=capacity", "+test=luma", "+test=readout", "+test=hazards",
                 "+test=overflow", "+test=reset_core", "+test=reset_ctl", "+test=reset_handshake",
                 "+test=reset_random +seed=1", "+test=reset_random +seed=2", "+test=vzoom"]
  },
  "spec": "doc/specification.rst",
  "model": "build/vzoom/model/trac_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/trac_func.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

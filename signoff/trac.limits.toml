# -----------------------------------------------------------------------------
# trac.limits.toml
# Sign-off limits of the trace accumulator
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 72000                  # twice the planned 36,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# Register port
[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# Core
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 12.12
uncertainty_ns = [0.05, 0.36]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Every port in scan shift, 45% of 40 ns
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Register port, 45% of 40 ns
[[timing.port]]
name      = ["ctl_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Pixel input and readout, 40% of 12.12 ns
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 4.85]
output_ns = [0.0, 4.85]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# -----------------------------------------------------------------------------
# Performance
# -----------------------------------------------------------------------------

# Capacity on back-to-back lines, against 148.5 Mpixel/s for 1080p60
[[goal]]
figure = "bench_mpixel_per_s"
min    = 148.5

# Beats lost at the pixel FIFO in the workload
[[goal]]
figure = "bench_fifo_overflows"
max    = 0

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# 4:1 strip at 45% utilization, from the placed cell, tap and SRAM area of
# the frozen RTL (3.533 mm2): core about 5,604 x 1,401 um, die about
# 5,624 x 1,421 um
[[goal]]
figure = "die_area_um2"
min    = 7900000
max    = 8080000

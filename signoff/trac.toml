# -----------------------------------------------------------------------------
# trac.toml
# Sign-off configuration of the trace accumulator
# -----------------------------------------------------------------------------

include = "signoff/trac.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/sky130hd/trac/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/trac/base/6_final.odb"
gds   = "build/flow/results/sky130hd/trac/base/6_final.gds"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/trac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/trac_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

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

# The flow places the SRAM from a run-time copy of its LEF that gives every
# input an antenna gate area, since the kit's LEF has none
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]",
          "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]",
          "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]",
          "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]",
          "ctl_wdata[31]"]
reason = "the register map has no field above bit 10, so write data bits 31 to 11 are not stored"

# -----------------------------------------------------------------------------
# SRAM pins
# -----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["bank*/u_sram/u_macro/addr0", "bank*/u_sram/u_macro/addr1"]
reason = "the SRAM view limits its address pins to 0.04 ns, which no sky130hd cell meets at the slow corner, so they are held to the SDC's 0.75 ns instead"

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Shift mode, synchronizers bypassed
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "scan_mode passes each reset pin straight to its registers, so in shift the tester drives and times both resets"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
modes  = ["func"]
reason = "core reset: its assertion clears u_core_reset_sync and, through core_reset_n, every core register at once, with no clock edge; its release passes u_core_reset_sync's two flops in core_clk. It reaches ctl_clk only as the fall of u_control_port.done_level through the done synchronizer (u_control_port.done_first, done_sync), whose flops have no reset"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_ctl_reset_sync.first", "u_ctl_reset_sync.second"]
modes  = ["func"]
reason = "control reset: its assertion clears u_ctl_reset_sync and, through ctl_reset_n, u_control_port.request_level, ctl_ack and ctl_rdata at once, which feed only the core's request synchronizer and the ports; its release passes u_ctl_reset_sync's two flops in ctl_clk. The front end's deciding flops (request_state, ack_state, done_first, done_sync, the launch registers) have no reset and see the assertion and the release of ctl_reset_n through u_control_port.port_run, two more flops in ctl_clk"

# -----------------------------------------------------------------------------
# Register port
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_port.request_level"]
to     = ["u_control_port.u_request_sync.first"]
reason = "request level of the four-phase handshake, held until the core raises done"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_port.done_level"]
to     = ["u_control_port.done_first"]
reason = "done level of the four-phase handshake, held until the request level falls"

[[crossing]]
scheme = "qualified"
from   = ["u_control_port.access_address", "u_control_port.access_write", "u_control_port.access_wdata"]
reason = "launch registers keep the address, direction and write data unchanged for the whole handshake, and the core reads them only under access_valid"

[[crossing]]
scheme = "qualified"
from   = ["u_control_port.read_data"]
to     = ["u_control_port.ctl_rdata"]
reason = "the core holds read data while done is high, and ctl_rdata loads it only on finish, which is decided at ctl_clk edges from flops without reset, the synchronized done (done_sync) among them"

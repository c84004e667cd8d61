# ===========================================================================
# tnr.toml  Sign-off configuration of the level tnr
# ===========================================================================

include = ["signoff/tnr.limits.toml", "signoff/tnr_power_sources.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
[files]
synth = "build/tnr/synth/tnr.v"
odb   = "build/tnr/final/tnr.odb"
gds   = "build/tnr/final/tnr.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The Liberty views are run-time copies without power groups, so that the
# specified macro power alone counts in the drop analysis.
[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "build/views/fakeram7_128x64.lib", slow = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "build/views/fakeram_256x64.lib", slow = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Power and drop
# ---------------------------------------------------------------------------
# The window covers output rows 64 to 2,096 of the workload's first
# 2,160-row stripe, where both pixel ports move one pixel every cycle; the
# bench prints its ends. Each supply net is fed only at the points where
# the chip grid lands on its M9 straps, 50 um apart and offset by 25 um
# between VDD and VSS. The sources are in tnr_power_sources.toml, which
# scripts/power_sources.py writes from the database.
[power]
workload = "test=workload"
mode     = "func"
corner   = "TT"
from_ns  = 19075
to_ns    = 255762

# The committed feed points must be those of the final database.
[[rebuilt]]
built     = "build/tnr/power_sources.toml"
committed = "signoff/tnr_power_sources.toml"

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and test_mode and scan_en are 0 in functional mode"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside reset pins, each synchronized by two flops in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.acknowledge", "u_regs.reset_flag"]
reason = "four-phase request and acknowledge of the register crossing, and the core reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_write", "u_regs.request_address", "u_regs.request_data",
          "u_regs.response_error", "u_regs.response_data"]
reason = "held request and response words, read only while the synchronized request or acknowledge is high"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what   = "constant_output"
names  = ["fetch_data[0]", "fetch_data[1]", "fetch_data[2]", "fetch_data[3]", "fetch_data[4]",
          "fetch_data[6]", "fetch_data[7]", "fetch_data[8]", "fetch_data[9]", "fetch_data[10]",
          "fetch_data[11]", "fetch_data[12]", "pix_out_tdata[10]", "pix_out_tdata[11]",
          "pix_out_tdata[12]", "pix_out_tdata[13]", "pix_out_tdata[14]", "pix_out_tdata[15]",
          "mv_data[30]", "mv_data[31]"]
reason = "a fetch request counts 0 or 32 words from a window start that is a multiple of 32, and the unused high bits of the pixel and record words are zero by the interface"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable", "pix_in_tdata[10]",
          "pix_in_tdata[11]", "pix_in_tdata[12]", "pix_in_tdata[13]", "pix_in_tdata[14]",
          "pix_in_tdata[15]", "ref_tdata[60]", "ref_tdata[61]", "ref_tdata[62]", "ref_tdata[63]"]
reason = "byte offset and protection are ignored by the interface, the access starts in the setup phase and ends four or more cycles later so PENABLE adds nothing, and the unused high bits of pixel and reference words are zero"

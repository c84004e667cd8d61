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

# The hand-off views that the repository keeps (make handoff-views) must be
# those of the final database: abstract, constraints and timing models of
# each mode and corner, and the Vt report.
[[rebuilt]]
built     = "build/tnr/final/tnr.lef"
committed = "views/tnr.lef"

[[rebuilt]]
built     = "build/tnr/final/tnr_*_*.lib"
committed = "views/tnr_*_*.lib"

[[rebuilt]]
built     = "build/tnr/final/tnr_*_*.sdc"
committed = "views/tnr_*_*.sdc"

[[rebuilt]]
built     = "build/tnr/final/tnr_vt.txt"
committed = "views/tnr_vt.txt"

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

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# Design review findings, each brought back into the RTL
[[fault]]
name  = "gyro_table_overwrite"
patch = "faults/r1_gyro_full.patch"
fails = "bench:run/test=starvation"

[[fault]]
name  = "apb_reset_no_recovery"
patch = "faults/r2_apb_recover.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
name  = "core_reset_runs_pending_access"
patch = "faults/r2_core_pending.patch"
fails = "bench:run/test=short_reset"

[[fault]]
name  = "stale_reference_words"
patch = "faults/r3_stale_words.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "rows_before_marker"
patch = "faults/s1_early_rows.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "short_reset_missed"
patch = "faults/s2_reset_flag.patch"
fails = "bench:run/test=short_reset"

# Own checks, each on a broken input. A copy holds no earlier stage than the
# database that it needs, so make is told never to remake that database (-o).
[[fault]]
name    = "xreset_unknown_ready"
patch   = "faults/xreset_sample_valid.patch"
command = "make TNR_BUILD=build/tnr check-xreset"
says    = "gyro_ready unknown"

[[fault]]
name    = "scan_chain_cut"
build   = "openroad -python -no_splash -exit faults/break_database.py scan build/tnr/final/tnr.odb"
command = "make TNR_BUILD=build/tnr -o build/tnr/final/tnr.odb check-scan"
says    = "SCAN ERROR chain"
needs   = ["build/tnr/final/tnr.odb"]

[[fault]]
name    = "slvt_over_cap"
build   = "openroad -python -no_splash -exit faults/break_database.py slvt build/tnr/final/tnr.odb"
command = "make TNR_BUILD=build/tnr -o build/tnr/final/tnr.odb check-vt"
says    = "above 28%"
needs   = ["build/tnr/final/tnr.odb"]

[[fault]]
name    = "port_on_wrong_edge"
build   = "openroad -python -no_splash -exit faults/break_database.py port build/tnr/final/tnr.odb"
command = "make TNR_BUILD=build/tnr -o build/tnr/final/tnr.odb check-layout"
says    = "pix_in_tdata[0] is on the east edge"
needs   = ["build/tnr/final/tnr.odb"]

# The placed block is given a quarter more cell area than its outline was
# sized for, as the plan's first estimate of 0.12 um2 a cell would have
# left it (design review, R4).
[[fault]]
name    = "outline_from_first_estimate"
build   = "openroad -python -no_splash -exit faults/break_database.py area build/tnr/place.odb"
command = "make TNR_BUILD=build/tnr -o build/tnr/place.odb check-floorplan"
says    = "planned utilization"
needs   = ["build/tnr/place.odb"]

# ---------------------------------------------------------------------------
# Release 1.1 goals
# ---------------------------------------------------------------------------
# Power at TT in func over the workload's window, with the specified macro
# powers, against 27.73, 8.10 and 0.181 mW in release 1.0. Hold at FF keeps
# the 4 to 6 ps by which flat chip timing can read hold worse inside the
# block.
[[goal]]
figure = "power_mw"
max    = 26.3

[[goal]]
figure = "clock_power_mw"
max    = 6.8

[[goal]]
figure = "leakage_power_mw"
max    = 0.075

[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# Outline of release 1.1, derived again at its own RTL freeze (specification,
# section 11.1): a die of 24,155 um2, and room for 2% more cell area from
# closure at 54% of the free area, as the locked goal allowed release 1.0
# (314 um2 of die). The locked bound of 25,300 um2 stays for release 1.0.
[[goal]]
figure = "die_area_um2"
max    = 24470

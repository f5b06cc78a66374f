# ==============================================================
# zonda_bsy_1200.toml
# Sign-off configuration of the 1,200 MHz grade
# ==============================================================

include = "signoff/zonda_bsy_1200.limits.toml"
design  = "design_1200.json"

[files]
synth = "build/1200/synth/zonda_bsy.v"
def   = "build/1200/pnr/final.def"
gds   = "build/1200/pnr/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zonda_bsy_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zonda_bsy_shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# --------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_req_q", "u_config.cfg_ack_q", "u_config.sts_req_q", "u_ring.sts_ack_q", "u_reset_ring.u_sync.sync_q"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the ring domain's reset into the clk half of the status handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.comm_*", "u_config.snapshot_q*"]
reason = "the committed set is held while its request is high; the status snapshot changes only as its request rises, once the ring has dropped the acknowledge of the last one; each is taken only after its synchronized request"

# --------------------------------------------------------------
# Extra bench
# --------------------------------------------------------------

# MISS_COUNT and DET_COUNT pass 65,535 only after 0.38 and 3.16
# million cycles (2 s and 22 s on the RTL), too long to repeat on the
# netlists, and the bench already holds its twelve runs. cordic_ties
# holds bursts whose phases a tie of the arctangent's rounding decides
# (verification plan, section 3.5), and has no room in the twelve.
[[extra_bench]]
top       = "zbsy_tb"
files     = ["tb/zbsy_tb.sv"]
plusargs  = ["+case=saturate_miss", "+case=saturate_det", "+case=cordic_ties"]
timescale = "1ns/1ps"

# --------------------------------------------------------------
# Coverage
# --------------------------------------------------------------

[[coverage.exclude]]
module = "zbsy_ring"
text   = ["end else if (!cfg_ack_sync) begin"]
reason = "a request would have to start while the acknowledge of one withdrawn by a ring reset is still high, but at the rated clocks that acknowledge falls within a few clk cycles, before the reset ends and long before a commit frame or reload can start"

[[coverage.exclude]]
module = "zbsy_sine_rom"
text   = ["default : value = 11'd0;"]
reason = "the table index is a step of 0 to 255 or 256 less such a step, so it never exceeds 256"

# --------------------------------------------------------------
# Release views
# --------------------------------------------------------------

[[rebuilt]]
committed = "views/1200/zonda_bsy.lef"
built     = "build/1200/views/zonda_bsy.lef"

[[rebuilt]]
committed = "views/1200/zonda_bsy_*.lib"
built     = "build/1200/views/zonda_bsy_*.lib"

[[rebuilt]]
committed = "views/1200/zonda_bsy.v"
built     = "build/1200/views/zonda_bsy.v"

[[rebuilt]]
committed = "views/1200/zonda_bsy_*.sdc"
built     = "build/1200/views/zonda_bsy_*.sdc"

# --------------------------------------------------------------
# Goals
# --------------------------------------------------------------

# Logic power on the workload. The SRAM model charges every clock edge
# whatever its enables, so its power is left out of the bound.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.0

# --------------------------------------------------------------
# Clock-gate faults
# --------------------------------------------------------------

[[fault]]
patch = "tests/faults/buffer_read.patch"
fails = "bench:run/case=edges"

[[fault]]
patch = "tests/faults/buffer_request.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/config_commit.patch"
fails = "bench:run/case=commits"

[[fault]]
patch = "tests/faults/config_status.patch"
fails = "bench:run/case=ring_reset"

[[fault]]
patch = "tests/faults/corr_post_end.patch"
fails = "bench:run/case=edges"

[[fault]]
patch = "tests/faults/corr_post_start.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/corr_search_end.patch"
fails = "bench:run/case=edges"

[[fault]]
patch = "tests/faults/drain_beat.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/drain_handoff.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/est_handoff.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/est_job.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/est_results.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/ingest_close.patch"
fails = "bench:run/case=edges"

[[fault]]
patch = "tests/faults/ingest_limit.patch"
fails = "bench:run/case=window"

[[fault]]
patch = "tests/faults/ingest_open.patch"
fails = "bench:run/case=edges"

[[fault]]
patch = "tests/faults/line_shift_start.patch"
fails = "bench:run/case=workload"

# --------------------------------------------------------------
# Arctangent rounding fault
# --------------------------------------------------------------

# Ties of a negative Y rounded toward zero pass every locked run
[[fault]]
name    = "tie_negative"
patch   = "tests/unit/front_arith/faults/tie_negative.patch"
command = "make GRADE=1200 cordic-ties"
says    = "BENCH FAIL"

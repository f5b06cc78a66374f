# ==============================================================
# zonda_bsy_eco.toml
# Sign-off of the release 1.2 metal-only ECO
# ==============================================================

include = "signoff/zonda_bsy.limits.toml"
name    = "zonda_bsy_eco"
design  = "eco/design.json"

# The patched copy of the sources and its synthesized netlist
[files]
synth = "build/eco/synth/zonda_bsy.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# --------------------------------------------------------------
# Frozen 1.1 layout
# --------------------------------------------------------------

# Only wires of the touched nets may change, on M4 and below
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes the metal of release 1.1 on M1 to M4 alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zonda_bsy_func.sdc"]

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
from   = ["u_ring.cfg_req_q", "u_config.cfg_ack_q", "u_config.sts_req_q", "u_ring.sts_ack_q"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.comm_*", "u_config.snapshot_q*"]
reason = "committed set and status snapshot are held while their request is high and taken after the synchronized request"

# --------------------------------------------------------------
# Extra bench
# --------------------------------------------------------------

# MISS_COUNT and DET_COUNT pass 65,535 only after 0.38 and 3.16
# million cycles (2 s and 22 s on the RTL), too long to repeat on the
# netlists, and the bench already holds its twelve runs
[[extra_bench]]
top       = "zbsy_tb"
files     = ["build/eco/src/tb/zbsy_tb.sv"]
plusargs  = ["+case=saturate_miss +cases=build/eco/src/tests/cases",
             "+case=saturate_det +cases=build/eco/src/tests/cases"]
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

# The 1.2 views differ from those of 1.1 beyond the check's tolerance
# (new coupling at the ring inputs), so they are committed apart
[[rebuilt]]
committed = "eco/views/zonda_bsy.lef"
built     = "build/eco/views/zonda_bsy.lef"

[[rebuilt]]
committed = "eco/views/zonda_bsy_*.lib"
built     = "build/eco/views/zonda_bsy_*.lib"

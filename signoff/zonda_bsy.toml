# ==============================================================
# zonda_bsy.toml
# Sign-off configuration of the burst synchronizer
# ==============================================================

include = "signoff/zonda_bsy.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/zonda_bsy.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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

# ==============================================================
# zonda_bsy_w128.limits.toml
# Sign-off limits of the burst synchronizer, 256x128 derivative
# ==============================================================

# The 1,062.5 MHz block (zonda_bsy.limits.toml) with each sample
# buffer held in one 256x128 SRAM in place of a pair of 256x64
# SRAMs, in the same outline and pins.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
# The same bits per second as the six 256x64 SRAMs at 5 mW each,
# through three macros of twice the word width
macro_mw.fakeram_256x128 = 10.0 # each sample-buffer SRAM

# --------------------------------------------------------------
# Clocks by mode
# --------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Port budgets by interface and mode
# --------------------------------------------------------------

[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]

[[timing.port]]
name      = "thru_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = "thru_out_*"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "sym_*"
modes     = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "ring_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------
# Throughput
# --------------------------------------------------------------

[[goal]]
figure = "bench_gbaud"          # sustained workload, Gbaud
min    = 2.125

# --------------------------------------------------------------
# Outline of the 1,062.5 MHz block, kept
# --------------------------------------------------------------

# 214.434 x 109.080 um die, the same slot in the chip
[[goal]]
figure = "die_area_um2"
min    = 23100
max    = 23400

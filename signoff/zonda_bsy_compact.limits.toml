# ==============================================================
# zonda_bsy_compact.limits.toml
# Sign-off limits of the burst synchronizer, compact outline
# ==============================================================

# The 1,062.5 MHz block (zonda_bsy.limits.toml), with its function,
# six 256x64 SRAMs, ports, clocks and budgets, in a narrower slot of
# the same height.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 5.0   # each sample-buffer SRAM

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
# Outline of the compact slot
# --------------------------------------------------------------

# The 1,062.5 MHz block's height, so that the west and east pins stay
# where the neighbours meet them
[[goal]]
figure = "die_height_um"
min    = 109.07
max    = 109.09

# At most 183.3 um wide
[[goal]]
figure = "die_width_um"
max    = 183.3

# At most 20,000 um2 against 23,390 um2
[[goal]]
figure = "die_area_um2"
max    = 20000

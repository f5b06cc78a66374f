# ==============================================================
# zonda_bsy_1200.limits.toml
# Sign-off limits of the burst synchronizer, 1,200 MHz grade
# ==============================================================

# The same block as the 1,062.5 MHz grade (zonda_bsy.limits.toml),
# closed at an 833 ps compute clock in the same outline and pins.
# Port budgets keep the share of the period that the standard
# grade's budgets take.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 5.7   # 5 mW per SRAM at 1,062.5 MHz, scaled to 1,200 MHz

# --------------------------------------------------------------
# Clocks by mode
# --------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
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

# 420, 470 and 375 ps of 941 ps, taken as the same share of 833 ps
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.372]

[[timing.port]]
name      = "thru_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.416]

[[timing.port]]
name      = "thru_out_*"
modes     = ["func"]
output_ns = [0.0, 0.416]

[[timing.port]]
name      = "sym_*"
modes     = ["func"]
output_ns = [0.0, 0.332]

[[timing.port]]
name      = "ring_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]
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
figure = "bench_gbaud"          # sustained workload, Gbaud (two symbols per clock)
min    = 2.40

# --------------------------------------------------------------
# Outline of the standard grade, kept
# --------------------------------------------------------------

# 214.434 x 109.080 um die, the slot of the standard grade
[[goal]]
figure = "die_area_um2"
min    = 23100
max    = 23400

# ==============================================================
# grade_1062.mk
# Settings of the 1,062.5 MHz grade
# ==============================================================

GRADE_TITLE    := 1,062.5 MHz
GRADE_CONFIG   := zonda_bsy
GRADE_DESIGN   := design.json
GRADE_VIEWS    := views
BUILD          := build

# Constraints by mode
MODE_SDC_func  := constraints/zonda_bsy_func.sdc
MODE_SDC_shift := constraints/zonda_bsy_shift.sdc

# Bench clock, ns and ps
PERIOD_NS      := 0.941
PERIOD_PS      := 941

# Clock tree leaves filled up to 40 registers, which the derivative
# takes over too. Left to its own pick, the builder made 612 leaves of
# 16 registers on average for this grade, and with 40 it makes 435,
# for 0.22 mW less logic power (specification, section 14.7.6)
export CTS_CLUSTER_SIZE := 40

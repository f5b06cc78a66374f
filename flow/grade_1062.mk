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

# ==============================================================
# grade_1200.mk
# Settings of the 1,200 MHz grade
# ==============================================================

GRADE_TITLE    := 1,200 MHz
GRADE_CONFIG   := zonda_bsy_1200
GRADE_DESIGN   := design_1200.json
GRADE_VIEWS    := views/1200
BUILD          := build/1200

# Constraints by mode
MODE_SDC_func  := constraints/zonda_bsy_1200_func.sdc
MODE_SDC_shift := constraints/zonda_bsy_shift.sdc

# Bench clock, ns and ps
PERIOD_NS      := 0.833
PERIOD_PS      := 833

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# Each accumulator loop on one leaf buffer of its own
export LOOP_LEAF_GROUPS = u_drain.u_timing_acc.pos_q* u_drain.u_phase_acc.phase_q*

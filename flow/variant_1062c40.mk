# ==============================================================
# variant_1062c40.mk
# Trial of the 1,062.5 MHz grade with leaf clusters set
# ==============================================================

GRADE_TITLE    := 1,062.5 MHz
GRADE_CONFIG   := zonda_bsy
GRADE_DESIGN   := design.json
GRADE_VIEWS    := views
BUILD          := build/1062_c40

# The grade's own synthesis
SYNTH_DIR      := build/synth
PROOF_DIR      := $(BUILD)/synth

# Trial: leaves filled up to 40 registers, in place of the builder's own
# pick, which gave 612 leaves of 16 registers on average
export CTS_CLUSTER_SIZE := 40

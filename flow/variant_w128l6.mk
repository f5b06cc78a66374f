# ==============================================================
# variant_w128l6.mk
# Release 1.8 derivative, SRAM clocks one level up
# ==============================================================

# --------------------------------------------------------------
# Names and folders
# --------------------------------------------------------------

GRADE_TITLE    := 1,062.5 MHz 256x128
GRADE_CONFIG   := zonda_bsy_w128
GRADE_DESIGN   := design_w128.json
GRADE_VIEWS    := views/w128
GRADE_SUFFIX   := _w128
BUILD          := build/w128_l6

# The derivative's own synthesis
SYNTH_DIR      := build/w128/synth
PROOF_DIR      := $(BUILD)/synth

# --------------------------------------------------------------
# SRAM
# --------------------------------------------------------------

# One fakeram_256x128 a buffer, in the footprint of a stacked pair of
# fakeram_256x64
export MACRO_MASTER := fakeram_256x128
MACRO_LEF            = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_MODEL          = sim/fakeram_256x128.sv

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Trial: the columns of release 1.3, pins west, channel west of each column
export MACRO_STACK       := 1
export MACRO_PLACE_HALO  := 1 2
export MACRO_PIN_SIDE    := west
export MACRO_ORIENTATION := R0

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# Trial: every SRAM clock one level up from release 1.7's, where the
# hold windows of the release 1.8 placement leave the read paths over
# 100 ps at FF and the inputs under 15 ps
export MACRO_CLOCK_LEVELS := 6

# --------------------------------------------------------------
# Threshold recovery
# --------------------------------------------------------------

# Failing batches are halved down to 25 cells rather than 100, so that
# fewer cells beside a swap that breaks the margin stay SLVT
# (specification, section 14.7.4)
export VT_RECOVERY_MIN_BATCH := 25

# ==============================================================
# variant_w128c30.mk
# Trial of the 256x128 derivative with leaf clusters set
# ==============================================================

# --------------------------------------------------------------
# Names and folders
# --------------------------------------------------------------

GRADE_TITLE    := 1,062.5 MHz 256x128
GRADE_CONFIG   := zonda_bsy_w128
GRADE_DESIGN   := design_w128.json
GRADE_VIEWS    := views/w128
GRADE_SUFFIX   := _w128
BUILD          := build/w128_c30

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

# The three columns of release 1.3, one macro each, pins west with the
# channel west of each column (release 1.7; release 1.5 faced them
# east). A column of the pair stood 88 um tall with its halos, so 2 um
# halos north and south keep the through-bus bands level with the pins
# of release 1.0.
export MACRO_STACK       := 1
export MACRO_PLACE_HALO  := 1 2
export MACRO_PIN_SIDE    := west
export MACRO_ORIENTATION := R0

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# Every SRAM clock at the default level, six above the registers. With
# the release 1.8 placement one level lower left the inputs under 15 ps
# of hold at FF and the reads over 100 ps (specification, section 14.7.5)
export MACRO_CLOCK_LEVELS := 6

# Trial: leaves filled up to 30 registers within 100 um, in place of the
# builder's own pick, which gave 655 leaves of 16 registers on average
export CTS_CLUSTER_SIZE     := 30
export CTS_CLUSTER_DIAMETER := 100

# --------------------------------------------------------------
# Threshold recovery
# --------------------------------------------------------------

# Failing batches are halved down to 25 cells rather than 100, so that
# fewer cells beside a swap that breaks the margin stay SLVT
# (specification, section 14.7.4)
export VT_RECOVERY_MIN_BATCH := 25

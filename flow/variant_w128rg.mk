# ==============================================================
# variant_w128rg.mk
# Gate-feed attempt on the chosen site
# ==============================================================

# --------------------------------------------------------------
# Names and folders
# --------------------------------------------------------------

GRADE_TITLE    := 1,062.5 MHz 256x128
GRADE_CONFIG   := zonda_bsy_w128
GRADE_DESIGN   := design_w128.json
GRADE_VIEWS    := views/w128
GRADE_SUFFIX   := _w128
BUILD          := build/w128_rg

# One synthesis for every trial of the respin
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

# Every SRAM clock one level lower than release 1.5's site C, which
# puts each inside its hold window (specification, section 14.7.2)
export MACRO_CLOCK_LEVELS := 5

# --------------------------------------------------------------
# Threshold recovery
# --------------------------------------------------------------

# Failing batches are halved down to 25 cells rather than 100, so that
# fewer cells beside a swap that breaks the margin stay SLVT
# (specification, section 14.7.4)
export VT_RECOVERY_MIN_BATCH := 25

# --------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------

# The estimator's job gate and correlator stage 4, which take most of
# the transfers between branches, share the clock path of the registers
# that launch into them (specification, section 14.7.2)
export GATE_SHARED_FEEDS := u_front.u_estimator.u_job_gate.u_icg* u_front.u_search.cap_mag* \
                            u_front.u_correlator.u_stage4_gate.u_icg* u_front.u_correlator.s3_b*

# ==============================================================
# variant_w128ra.mk
# Respin trial A of the 256x128 derivative
# ==============================================================

# --------------------------------------------------------------
# Names and folders
# --------------------------------------------------------------

GRADE_TITLE    := 1,062.5 MHz 256x128
GRADE_CONFIG   := zonda_bsy_w128
GRADE_DESIGN   := design_w128.json
GRADE_VIEWS    := views/w128
GRADE_SUFFIX   := _w128
BUILD          := build/w128_ra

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

# The three columns of release 1.3, one macro each, pins east. A column
# of the pair stood 88 um tall with its halos, so 2 um halos north and
# south keep the through-bus bands level with the pins of release 1.0.
export MACRO_STACK      := 1
export MACRO_PLACE_HALO := 1 2

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# Buffers 0 and 2 one level lower than release 1.5, onto the net that
# already feeds buffer 1, which puts each SRAM clock inside its hold
# window (specification, section 14.7.2)
export MACRO_CLOCK_FEEDS := g_buffer?0?.u_buffer.u_bank 5 g_buffer?2?.u_buffer.u_bank 5

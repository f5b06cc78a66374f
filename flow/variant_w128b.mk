# ==============================================================
# variant_w128b.mk
# Floorplan trial B of the 256x128 derivative
# ==============================================================

# --------------------------------------------------------------
# Names and folders
# --------------------------------------------------------------

GRADE_TITLE    := 1,062.5 MHz 256x128
GRADE_CONFIG   := zonda_bsy_w128
GRADE_DESIGN   := design_w128.json
GRADE_VIEWS    := views/w128
GRADE_SUFFIX   := _w128
BUILD          := build/w128_b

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

# Trial: macros lying on their side, pins north, one buffer a row
export MACRO_STACK       := 1
export MACRO_PIN_SIDE    := north
export MACRO_ORIENTATION := MYR90
export MACRO_CHANNEL     := 10.608

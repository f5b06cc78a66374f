# ==============================================================
# variant_compact.mk
# Settings of the compact outline
# ==============================================================

# --------------------------------------------------------------
# Names and folders
# --------------------------------------------------------------

GRADE_TITLE    := 1,062.5 MHz compact
GRADE_CONFIG   := zonda_bsy_compact
GRADE_DESIGN   := design.json
GRADE_VIEWS    := views/compact
GRADE_SUFFIX   := _compact
BUILD          := build/compact

# The RTL, constraints and synthesis script are the 1,062.5 MHz grade's,
# so its netlist is read from its folder; the layout proofs and early
# runs stay in this level's folder
SYNTH_DIR      := build/synth
PROOF_DIR      := $(BUILD)/synth

# --------------------------------------------------------------
# Outline and pins
# --------------------------------------------------------------

# 3,353 sites and 396 rows, the widest core on the site grid within the
# slot of 183.3 um with the 1.08 um margin (specification, section 15.1)
export CORE_SIZE         := 181.062 106.920
export CORE_UTILIZATION  := 62
export CORE_ASPECT_RATIO := 0.59
export PIN_PLAN          := flow/pins_compact.txt

# Slot of a column of eight instances
export DIE_SLOT          := height 109.07 109.09 width 0 183.3 area 0 20000

# Pins against release 1.0's by edge, and the abstract's differences
# from release 1.3's. The M9 straps east of the new edge are gone.
PIN_RULES   := west:same east:edge north:plan supply:inside
LEF_ALLOWED := size obstruction_extent east_pin_x north_pin_x supply_cut

# --------------------------------------------------------------
# SRAM band
# --------------------------------------------------------------

# The columns of release 1.3 turned so that their pins face west,
# towards the ingest that writes them, with a 7.5 um channel west of
# each column and the band east of the middle so that the west and east
# rows stand at the same density (section 15.3). The read data cross
# their column eastward on M6. Trial B of the record, chosen over trial
# A (pins east, flow/variant_compact_a.mk) for its hold cells.
export MACRO_PIN_SIDE    := west
export MACRO_ORIENTATION := R0
export MACRO_CHANNEL     := 7.5
export MACRO_BAND_CENTER := 0.527

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The builder's own pick of leaf clusters, 456 leaves of 22 registers on
# average, and not the 1,062.5 MHz grade's leaves of up to 40
export CTS_CLUSTER_SIZE :=

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# The rows outside the band hold about 64% of cells, against 53% in
# release 1.3, whose target density was 0.62
export PLACE_DENSITY     := 0.72

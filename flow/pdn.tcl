# ==============================================================
# pdn.tcl
# Rails, straps, top mesh and SRAM grid
# ==============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) \
  -pitch $::env(PDN_MESH_PITCH) -offset 2.0

# Only M9 reaches the die edge, so the block's supply pins are on M9 alone
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) \
  -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) \
  -pitch $::env(PDN_MESH_PITCH) -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The mesh comes down through M7 straps. A stack from M5 straight to M8
# left M6 pads taller than the M6 width limit and V7 without enclosure.
# Default via arrays break the V6 and V8 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_V8_CUT_PITCH)

# --------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------

# The core straps on M5 cross the SRAMs and take their M4 supply bars.
# A macro lying on its side turns its bars north to south, beside the
# M5 straps, so there the M6 straps take them through stacked vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo $::env(MACRO_PLACE_HALO)
if {$::env(MACRO_PIN_SIDE) in {north south}} {
  add_pdn_connect -grid sram -layers {M4 M6}
} else {
  add_pdn_connect -grid sram -layers {M4 M5}
}

# ==============================================================
# handoff_abstract.tcl
# Abstract and netlists of the final layout
# ==============================================================

source flow/views.tcl
read_db $::env(HANDOFF_DB)

set out $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out.lef

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------

# Taps, fill and decap have no function: the plain netlist leaves them
# out, the one with supplies keeps them for layout versus schematic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd $out.pg.v

# ==============================================================
# handoff_mode.tcl
# Constraints of one mode as applied to the layout
# ==============================================================

source flow/views.tcl
read_db $::env(HANDOFF_DB)
source scripts/clock_network.tcl

# Wires first, so that the port budgets see the tree's arrivals
source $::env(SET_RC_TCL)
if {[file exists $::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  estimate_parasitics -placement
}

read_sdc $::env(HANDOFF_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc

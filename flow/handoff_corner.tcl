# ==============================================================
# handoff_corner.tcl
# Parasitics and timing model of one corner
# ==============================================================

set_thread_count $::env(NUM_CORES)

# One corner a session: with several loaded, every model would take
# the slow corner's clock-to-output
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source scripts/clock_network.tcl

set mode $::env(MODEL_MODE)
set out $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER)
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)[expr {$mode eq "func" ? "" : "_$mode"}]_$::env(CORNER)

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The functional model's session extracts, and other modes read its file
source $::env(SET_RC_TCL)
if {$routed && $mode ne "func"} {
  read_spef $out.spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  read_spef $out.spef
} else {
  puts "HANDOFF-OPEN no signal wiring: no parasitics written, the model is timed on placement estimates"
  estimate_parasitics -placement
}

# --------------------------------------------------------------
# Timing model
# --------------------------------------------------------------

# The constraints' copy has no driving cells, which the model would
# otherwise count into every arc from an input
read_sdc $::env(MODEL_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name [file tail $model] \
  -cell_name $::env(DESIGN_NAME) $model.lib

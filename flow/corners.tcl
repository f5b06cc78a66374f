# ==============================================================
# corners.tcl
# Views at both corners, and both modes
# ==============================================================

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

# Functional constraints, then shift mode at both corners, where the
# chain links from QN to SI are timed for hold. Clock wires are valued
# after the platform's values are read.
proc read_modes {} {
  set_mode func
  uplevel #0 source flow/constraints.tcl
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift \
      -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  set_mode func
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_propagated_clock [all_clocks]
}

# Port budgets count from a reference register near the mean clock
# arrival, which the constraints choose as they are read. Read before
# the wires were valued, they chose one whose arrival later lay 5 to
# 7 ps from sign-off's choice, and input hold read that much better
# than at sign-off. Each stage reads them again once its wires are
# valued.
proc read_budgets {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
}

# Routed wires are extracted from the stage's DEF by OpenROAD, with the
# rules and cut values that sign-off uses. The layout tool's own
# extraction gave 7% more wire capacitance than sign-off's (-4% to +35%
# by net), and input hold at FF read 2.5 ps better than at sign-off.
# Write the DEF first.
proc extract_def {def spef log} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit flow/extract.tcl > $log 2>@1
  foreach scene [scene_names] {
    read_spef -corner $scene $spef
  }
}

proc scene_names {} {
  set names $::env(CORNERS)
  foreach corner $::env(CORNERS) {
    lappend names shift_$corner
  }
  return $names
}

# --------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------

# repair_timing takes one hold margin for every scene, so the functional
# mode's larger margin is added to its hold uncertainty for the repair.
# The hold delay cells are free for this repair alone. HOLD_REPAIR_ARGS
# holds the router's own options, such as one that leaves ends already
# within the margin as they are.
proc repair_hold {func_margin shift_margin args} {
  set_mode func
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $func_margin - $shift_margin}] [all_clocks]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $shift_margin {*}$::env(HOLD_REPAIR_ARGS) {*}$args
  set_dont_use $::env(HOLD_CELLS)
  set_mode func
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
}

# ==============================================================
# hold_report.tcl
# Hold cells of a layout stage by class
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
source flow/hold_classes.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_modes

if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach scene [scene_names] {
    read_spef -corner $scene $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}
read_budgets

sta::redirect_file_begin $::env(HOLD_REPORT)
puts "database       $::env(HOLD_DB)"
puts "area           [area_figures]"
puts ""
puts -nonewline [timing_summary]
puts ""
puts "hold ends at FF in both modes"
puts [hold_class_table {fast shift_fast} $::env(HOLD_REPORT).ends]
puts ""
puts "hold cells"
puts [hold_cell_masters]
sta::redirect_file_end

# ==============================================================
# path_report.tcl
# Worst paths into refused_q on one layout
# ==============================================================

source flow/corners.tcl
read_def $::env(PATH_DEF)
set ::clock_tree_built 1
read_modes
foreach scene [scene_names] {
  read_spef -corner $scene $::env(PATH_SPEF)
}
read_budgets

# The register's D and every input pin of the gate that drives it
set block [ord::get_db_block]
set refused [$block findInst {u_ring.refused_q$_SDFFE_PP0P_}]
set target [get_pins -of_objects [get_cells [$refused getName]] -filter "name == D"]

sta::redirect_file_begin $::env(PATH_REPORT)
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path [find_timing_paths -scene $corner -path_delay $delay -to $target]
    puts [format "refused_q D  %-5s %-3s arrival %8.1f ps  slack %8.1f ps  from %s" $corner $delay \
      [get_property $path arrival] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
foreach corner $::env(CORNERS) {
  report_checks -scene $corner -path_delay max -to $target -fields {capacitance slew} -digits 1
  report_checks -scene $corner -path_delay min -to $target -fields {capacitance slew} -digits 1
}
sta::redirect_file_end

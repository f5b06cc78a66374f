# ==============================================================
# finish.tcl
# Fill, supply pins, final database and extracted timing
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(PNR_DIR)/4_route.odb
set ::clock_tree_built 1
read_modes

set reports $::env(PNR_DIR)/reports

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Fill cells only, since decaps carry M1 shapes that can break
# spacing to wires laid before them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_fill

write_db  $::env(PNR_DIR)/5_final.odb
write_def $::env(PNR_DIR)/5_final.def

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The database and DEF are written first, since extraction drops the
# router's patches
set antennas [check_antennas -report_file $reports/5_antennas.rpt]
drt::check_drc -output_file $reports/5_drc.rpt
set markers [drc_markers $reports/5_drc.rpt]

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PNR_DIR)/5_final.spef
foreach scene [scene_names] {
  read_spef -corner $scene $::env(PNR_DIR)/5_final.spef
}
read_budgets

sta::redirect_file_begin $reports/5_final.rpt
puts "area           [area_figures]"
puts "antennas       $antennas"
puts "drc markers    $markers"
puts "wire           [wire_figures]"
puts ""
puts "extracted"
puts -nonewline [timing_summary]
puts ""
report_clock_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count $::env(REPORT_PATH_COUNT)
report_checks -path_delay min -format end -group_path_count $::env(REPORT_PATH_COUNT)
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1
report_checks -path_delay min -path_group clk -fields {slew cap fanout} -digits 1
sta::redirect_file_end

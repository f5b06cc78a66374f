# ==============================================================
# route.tcl
# Global route, repair, detailed route and antennas
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(PNR_DIR)/3_cts.odb
set ::clock_tree_built 1
read_modes

set reports $::env(PNR_DIR)/reports

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# Overflow stops the stage here, with its congestion report
foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}
sta::redirect_file_begin $reports/4_congestion.rpt
global_route -verbose -congestion_report_file $reports/4_congestion_markers.rpt
sta::redirect_file_end

estimate_parasitics -global_routing
read_budgets
set routed_timing [timing_summary]

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TREE_SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/4_congestion_repair.rpt

estimate_parasitics -global_routing
set repaired_timing [timing_summary]

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

# Signals stay on M2 to M7, and M1 is reached only inside the pins
detailed_route -output_drc $reports/4_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

set antennas [check_antennas -report_file $reports/4_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/4_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set antennas [check_antennas -report_file $reports/4_antennas.rpt]
}

write_db  $::env(PNR_DIR)/4_route.odb
write_def $::env(PNR_DIR)/4_route.def

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

sta::redirect_file_begin $reports/4_route.rpt
puts "area           [area_figures]"
puts "antennas       $antennas"
puts ""
puts "global route"
puts -nonewline $routed_timing
puts "after repair"
puts -nonewline $repaired_timing
sta::redirect_file_end

# ==============================================================
# place.tcl
# Global placement, scan chains, repair and legalization
# ==============================================================

source flow/views.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source flow/constraints.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/clock_gates.tcl

set block [ord::get_db_block]

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getName] eq $::env(TAP_CELL_NAME)} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set used [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  return [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $taps $macros $core_area $used]
}

set start_area [area_figures]
set start_count [llength [$block getInsts]]

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)

# --------------------------------------------------------------
# Clock gates beside their registers
# --------------------------------------------------------------

set gates [place_clock_gates]

# --------------------------------------------------------------
# Revision pairs and spare cells
# --------------------------------------------------------------

place_revision_pairs
set spares [create_spare_groups]

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

set chains {}
if {$::env(SCAN_STITCH)} {
  set chains [stitch_scan_chains]
}
repair_tie_fanout -separation $::env(TIE_SEPARATION)

# --------------------------------------------------------------
# Repair at the slow corner
# --------------------------------------------------------------

estimate_parasitics -placement
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -max -digits 1
set placed_timing [sta::redirect_string_end]

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)

# --------------------------------------------------------------
# Legalization
# --------------------------------------------------------------

detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# Cells added by script (scan output buffers) need their supply pins too
global_connect

write_db  $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -placement
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

sta::redirect_file_begin $::env(REPORTS_DIR)/2_place.rpt
puts [format "die            %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts "start          $start_area, $start_count instances"
puts "placed         [area_figures], [llength [$block getInsts]] instances"
puts ""
puts [join $chains \n]
puts [join $spares \n]
puts [join $gates \n]
puts ""
puts "before repair"
puts -nonewline $placed_timing
puts "after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count $::env(REPORT_PATH_COUNT)
report_checks -path_delay max -path_group clk -group_path_count 3 \
  -fields {slew cap fanout} -digits 1

foreach entry $::env(REPORT_LOOPS) {
  lassign [split $entry :] name pattern
  set registers {}
  foreach cell [get_cells -quiet $pattern] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isSequential]} {
      lappend registers $cell
    }
  }
  puts "loop $name: [llength $registers] registers match $pattern"
  if {[llength $registers] > 0} {
    report_checks -path_delay max -from $registers -to $registers -digits 1
  }
}
sta::redirect_file_end

# Congestion estimate, not kept in the database
sta::redirect_file_begin $::env(REPORTS_DIR)/2_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/2_congestion_markers.rpt
sta::redirect_file_end

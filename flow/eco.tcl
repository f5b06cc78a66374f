# ==============================================================
# eco.tcl
# Fix rounds on the routed design, final database
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
source flow/vt_recovery.tcl
read_db $::env(PNR_DIR)/5_final.odb
set ::clock_tree_built 1
read_modes

set block   [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set result  $::env(PNR_DIR)/6_eco

proc route_signals {} {
  detailed_route -output_drc $::reports/6_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

proc extract {} {
  extract_def $::result.def $::result.spef $::reports/6_eco_extract.log
  read_budgets
}

# Setup, hold, slew and load misses in any scene. Hold counts as missed
# under the ECO margin, which the global-route estimate can lose.
proc misses {} {
  set count 0
  foreach scene [scene_names] {
    if {[worst_slack -max -scene $scene] < 0
        || [worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# Pins, places and cells of each signal net
proc net_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# --------------------------------------------------------------
# Routed design as it stands
# --------------------------------------------------------------

# Written first, so that a design with nothing to mend still gives the
# final files, and the extraction reads this DEF
write_db  $result.odb
write_def $result.def

extract
set start_timing [timing_summary]
set start_misses [misses]
set rounds 0

# --------------------------------------------------------------
# Fix rounds
# --------------------------------------------------------------

while {[misses] > 0 && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  puts "eco: round $rounds, [misses] scenes and limits miss"

  remove_fillers
  set before [net_shapes]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(TREE_SETUP_SLACK_MARGIN)
  repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
  detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)

  # Nets whose pins changed or moved are routed afresh
  set after [net_shapes]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  route_signals

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_fill

  write_db  $result.odb
  write_def $result.def
  extract
}

# --------------------------------------------------------------
# Threshold swap
# --------------------------------------------------------------

# The fill is laid again, so that each gap takes the implant of the
# cells beside it
set vt_timing [timing_summary]
set ::vt_table [read_vt_table $::env(VT_TABLE)]
lassign [leakage_by_class] vt_leakage vt_cells
set vt_start [clock seconds]
lassign [recover_vt] vt_swaps vt_undone
if {[dict size $vt_swaps] > 0} {
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_fill
  write_db  $result.odb
  write_def $result.def
  extract
}
lassign [leakage_by_class] vt_leakage_after vt_cells_after

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

sta::redirect_file_begin $reports/6_vt.rpt
puts "threshold swap, margin $::env(VT_RECOVERY_MARGIN) ps at SS, [expr {[clock seconds] - $vt_start}] s, $vt_undone batches undone"
puts ""
puts [format "%-14s %8s %8s %12s %12s" class before after "uW before" "uW after"]
foreach class {SLVT LVT RVT other} {
  puts [format "%-14s %8d %8d %12.1f %12.1f" $class [dict get $vt_cells $class] \
    [dict get $vt_cells_after $class] [dict get $vt_leakage $class] [dict get $vt_leakage_after $class]]
}
set total_before [tcl::mathop::+ {*}[dict values $vt_leakage]]
set total_after [tcl::mathop::+ {*}[dict values $vt_leakage_after]]
puts [format "%-14s %8s %8s %12.1f %12.1f" total "" "" $total_before $total_after]
set cells [tcl::mathop::+ {*}[dict values $vt_cells_after]]
puts [format "SLVT share     %.1f%% of %d cells" [expr {100.0 * [dict get $vt_cells_after SLVT] / $cells}] $cells]
puts ""
foreach class [lsort [dict keys $vt_swaps]] {
  puts [format "swapped        %-12s %6d" $class [llength [dict get $vt_swaps $class]]]
}
puts ""
puts "before the swap"
puts -nonewline $vt_timing
puts "after the swap"
puts -nonewline [timing_summary]
sta::redirect_file_end

drt::check_drc -output_file $reports/6_eco_check.rpt

sta::redirect_file_begin $reports/6_eco.rpt
puts "rounds         $rounds of $::env(ECO_ROUNDS)"
puts "area           [area_figures]"
puts "antennas       [check_antennas]"
puts "drc markers    [drc_markers $reports/6_eco_check.rpt]"
puts "wire           [wire_figures]"
puts ""
puts "routed design"
puts -nonewline $start_timing
puts "after the rounds"
puts -nonewline [timing_summary]
puts ""
report_clock_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count $::env(REPORT_PATH_COUNT)
report_checks -path_delay min -format end -group_path_count $::env(REPORT_PATH_COUNT)
sta::redirect_file_end

if {[misses] > 0} {
  puts "eco: [misses] scenes and limits still miss after $rounds rounds"
}

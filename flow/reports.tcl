# ==============================================================
# reports.tcl
# Area, slack and clock figures of a layout stage
# ==============================================================

# Cells without taps and fill, over the core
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
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set used [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  return [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cells $taps $macros $used]
}

# Setup at the slow corner and hold at both, by scene
proc timing_summary {} {
  set text ""
  foreach name [scene_names] {
    append text [format "%-12s setup WNS %8.1f  TNS %10.1f   hold WNS %8.1f  TNS %10.1f\n" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $text
}

# Latency, skew and the mean register arrival by clock and corner
proc report_clock_figures {} {
  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    foreach clock {clk ring_clk} {
      puts [format "mean arrival %-8s %-5s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
}

# Signal wire length on routed nets
proc wire_figures {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength]}]
    }
  }
  return [format "%.0f um" [ord::dbu_to_microns $length]]
}

# Markers in a report of the router's checker
proc drc_markers {file} {
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Every site of every row holds a cell, fill or tap
proc check_fill {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {int(floor(([$box yMin] - $base) / double($height)))}]
    set last [expr {int(ceil(([$box yMax] - $base) / double($height))) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend spans $index [list [$box xMin] [$box xMax]]
    }
  }
  set open 0
  set short_rows 0
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $base) / $height}]
    set x [$box xMin]
    set covered {}
    if {[dict exists $spans $index]} {
      set covered [lsort -integer -index 0 [dict get $spans $index]]
    }
    set gap 0
    foreach span $covered {
      lassign $span x0 x1
      if {$x1 <= $x || $x0 >= [$box xMax]} continue
      if {$x0 > $x} {
        incr gap [expr {$x0 - $x}]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      incr gap [expr {[$box xMax] - $x}]
    }
    if {$gap > 0} {
      incr short_rows
      incr open $gap
    }
  }
  puts [format "fill: %d of %d rows with %.3f um of open sites" \
    $short_rows [llength $rows] [ord::dbu_to_microns $open]]
  if {$open > 0} {
    error "fill: rows not filled"
  }
}

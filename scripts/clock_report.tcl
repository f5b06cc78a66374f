# ==============================================================
# clock_report.tcl
# Clock insertion delay and skew over every clock sink
# ==============================================================

set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------
# Views of one corner
# --------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

source scripts/clock_network.tcl

# --------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------

# Wires first, so that the port budgets see the tree's arrivals
source $::env(SET_RC_TCL)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, $::env(SPEF_FILE)"
} else {
  if {[info exists ::env(CTS_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocking "propagated"
} else {
  set clocking "ideal, no tree in the layout"
}

# A first timing update, which the arrival queries below need
report_worst_slack -max

# --------------------------------------------------------------
# Sinks and arrivals
# --------------------------------------------------------------

# Every clock pin that is not a repeater input counts: registers, clock
# gates and the SRAM clock pins. A gate also passes the clock on.
proc clock_sinks {source} {
  set sinks {}
  set nets [list [port_net $source]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [net_loads $net] {
      set inst [$pin instance]
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      if {[is_repeater $inst]} {
        lappend nets [[lindex $outputs 0] net]
        continue
      }
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set kind other
      foreach output $outputs {
        if {[sta::is_clock $output]} {
          set kind gate
          lappend nets [$output net]
        }
      }
      if {[$master isBlock]} {
        set kind macro
      } elseif {$kind ne "gate" && [$master isSequential]} {
        set kind register
      }
      lappend sinks [list $pin $kind]
    }
  }
  return $sinks
}

# Midway between early and late rise arrival, as the port budgets count it
proc insertion_ps {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {(([$early arrival] + [$late arrival]) / 2 - $edge) * 1e12}]
}

proc figures {times} {
  set sorted [lsort -real $times]
  set sum [tcl::mathop::+ 0.0 {*}$sorted]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

set failures {}
set lines {}
lappend lines [format "%-10s %-9s %6s %9s %9s %9s %9s" \
  clock sinks count "min ps" "mean ps" "max ps" "skew ps"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [lindex [$clock waveform] 0]
  set times {}
  set kinds {}
  set unclocked {}
  set earliest {}
  set latest {}
  foreach entry [clock_sinks [lindex [get_property $clock sources] 0]] {
    lassign $entry pin kind
    set time [insertion_ps $pin $edge]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend times $time
    dict lappend kinds $kind $time
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $time]
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $time]
    }
  }
  if {[llength $times] == 0} {
    lappend failures "$name: no clock sink found"
    continue
  }
  if {[llength $unclocked] > 0} {
    lappend failures "$name: [llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
  }
  if {[dict exists $kinds other]} {
    lappend failures "$name: [llength [dict get $kinds other]] sinks that are neither registers, gates nor macros"
  }

  lassign [figures $times] count low mean high skew
  lappend lines [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $name all $count $low $mean $high $skew]
  foreach kind {register gate macro other} {
    if {[dict exists $kinds $kind]} {
      lassign [figures [dict get $kinds $kind]] count low mean high skew
      lappend lines [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" "" ${kind}s $count $low $mean $high $skew]
    }
  }
  lappend lines [format "%-10s earliest %s (%.1f ps)" "" {*}$earliest]
  lappend lines [format "%-10s latest   %s (%.1f ps)" "" {*}$latest]
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "corner       $::env(CORNER)"
puts $report "layout       $::env(CLOCK_DEF)"
puts $report "clocks       $clocking"
puts $report "parasitics   $parasitics"
puts $report ""
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

puts "CLOCK-REPORT $::env(CORNER) $clocking"
puts [join $lines \n]
foreach failure $failures {
  puts "CLOCK-FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}

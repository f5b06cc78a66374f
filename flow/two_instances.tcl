# ==============================================================
# two_instances.tcl
# Abutment timing of two instances from the hand-off views
# ==============================================================

set design  $::env(DESIGN_NAME)
set views   $::env(TWO_VIEWS_DIR)
set corner  $::env(TWO_CORNER)
set mode    $::env(TWO_MODE)
set out_dir $::env(TWO_OUT_DIR)
set top     ${design}_pair

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "TWO-FAIL $text"
}

proc finish {} {
  set report [open $::out_dir/two_instances_${::corner}_${::mode}.rpt w]
  puts $report [join $::lines \n]
  foreach failure $::failures {
    puts $report "FAIL $failure"
  }
  close $report
  puts [join $::lines \n]
  exit [expr {[llength $::failures] > 0}]
}

set lines [list "corner $corner" "mode   $mode" "views  $views"]

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

set lef_file $views/$design.lef
set sdc_file $views/${design}_$mode.sdc
set lib_file $views/$design[expr {$mode eq "func" ? "" : "_$mode"}]_$corner.lib
if {[info exists ::env(TWO_LIB)] && $::env(TWO_LIB) ne ""} {
  set lib_file $::env(TWO_LIB)
}
lappend lines "model  $lib_file"

foreach view [list $::env(TECH_LEF) $lef_file $lib_file $sdc_file] {
  if {![file readable $view] || [file size $view] == 0} {
    fail "missing view $view"
  }
}
if {![file readable $::env(TWO_SKEW_FILE)]} {
  fail "missing neighbor skew $::env(TWO_SKEW_FILE)"
}
if {[llength $failures] > 0} {
  finish
}

# Periods, uncertainty and the scan_en setting of the mode, as the
# block's own constraints give them
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
foreach clock {clk ring_clk} {
  if {![regexp "create_clock -name $clock -period (\\S+)" $sdc_text -> period($clock)]} {
    fail "no period of $clock in $sdc_file"
  }
  foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\\S+) $clock" $sdc_text -> uncertainty($clock,$check)]} {
      set uncertainty($clock,$check) 0
    }
  }
}
set scan_en_value ""
regexp {set_case_analysis (\d) \[get_ports \{?scan_en\}?\]} $sdc_text -> scan_en_value

# Neighbor skew stated in the notes, in ps by interface
source $::env(TWO_SKEW_FILE)

if {[llength $failures] > 0} {
  finish
}

# One model a session: with several corners loaded, the fast model
# would take the slow one's clock-to-output
read_lef $::env(TECH_LEF)
read_lef $lef_file
read_liberty $lib_file

# --------------------------------------------------------------
# Top netlist
# --------------------------------------------------------------

# Each thru_out_* or ring_out_* bus of instance 0 drives the bus of
# instance 1 named *_in_* instead
set master [[ord::get_db] findMaster $design]
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set base $name
  }
  set width [expr {$index + 1}]
  if {[dict exists $buses $base width]} {
    set width [expr {max($width, [dict get $buses $base width])}]
  }
  dict set buses $base width $width
  dict set buses $base direction [string tolower [$mterm getIoType]]
}

set links {}
dict for {base info} $buses {
  if {[regexp {^(thru|ring)_out_(.*)$} $base -> bus field]} {
    set partner ${bus}_in_$field
    if {![dict exists $buses $partner]} {
      fail "$base has no $partner to drive"
    } elseif {[dict get $buses $partner width] != [dict get $info width]} {
      fail "$base and $partner differ in width"
    } else {
      dict set links $base $partner
    }
  }
}
foreach bus {thru ring} {
  if {[llength [dict filter $links key ${bus}_out_*]] == 0} {
    fail "no $bus abutment in the abstract"
  }
}

proc declaration {direction width name} {
  if {$width > 0} {
    return "  $direction \[[expr {$width - 1}]:0\] $name;"
  }
  return "  $direction $name;"
}

set ports {}
set body {}
set connections(0) {}
set connections(1) {}
dict for {base info} $buses {
  set width [dict get $info width]
  set direction [dict get $info direction]
  if {$base in {clk ring_clk}} {
    lappend ports $base
    lappend body [declaration input $width $base]
    lappend connections(0) ".$base\($base\)"
    lappend connections(1) ".$base\($base\)"
  } elseif {[dict exists $links $base]} {
    set net link_$base
    lappend body [declaration wire $width $net]
    lappend connections(0) ".$base\($net\)"
    lappend connections(1) ".[dict get $links $base]\($net\)"
  } elseif {$base in [dict values $links]} {
    lappend ports $base
    lappend body [declaration $direction $width $base]
    lappend connections(0) ".$base\($base\)"
  } else {
    foreach instance {0 1} {
      lappend ports bsy${instance}_$base
      lappend body [declaration $direction $width bsy${instance}_$base]
      lappend connections($instance) ".$base\(bsy${instance}_$base\)"
    }
  }
}
dict for {base partner} $links {
  lappend ports $base
  set info [dict get $buses $base]
  lappend body [declaration output [dict get $info width] $base]
  lappend connections(1) ".$base\($base\)"
}

set netlist $out_dir/${top}_${corner}_${mode}.v
set handle [open $netlist w]
puts $handle "// Written by flow/two_instances.tcl from $lef_file"
puts $handle "module $top ([join $ports {, }]);"
puts $handle [join $body \n]
foreach instance {0 1} {
  puts $handle "  $design u_bsy$instance ([join $connections($instance) {, }]);"
}
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design $top

# --------------------------------------------------------------
# Abutment
# --------------------------------------------------------------

# Instance 1 stands against instance 0's east edge, and each through-bus
# pin of instance 0 must meet its partner there on the same layer
set block [ord::get_db_block]
set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db] getDbuPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] $height]
foreach instance {0 1} {
  set inst [$block findInst u_bsy$instance]
  $inst setOrigin [expr {$instance * $width}] 0
  $inst setPlacementStatus FIRM
}

proc pin_shapes {instance pin} {
  set inst [$::block findInst u_bsy$instance]
  lassign [$inst getOrigin] x y
  set shapes {}
  foreach mpin [[$::master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $shapes
}

proc shapes_meet {first second} {
  foreach a $first {
    foreach b $second {
      lassign $a layer ax0 ay0 ax1 ay1
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        return 1
      }
    }
  }
  return 0
}

set bits {}
dict for {base partner} $links {
  set width_of [dict get $buses $base width]
  if {$width_of == 0} {
    lappend bits [list $base $partner]
  } else {
    for {set index 0} {$index < $width_of} {incr index} {
      lappend bits [list "$base\[$index\]" "$partner\[$index\]"]
    }
  }
}

set met 0
set apart 0
set ring_gaps {}
foreach pair $bits {
  lassign $pair out_pin in_pin
  set first [pin_shapes 0 $out_pin]
  set second [pin_shapes 1 $in_pin]
  if {[string match thru_* $out_pin]} {
    if {[shapes_meet $first $second]} {
      incr met
    } else {
      incr apart
      fail "u_bsy0/$out_pin does not meet u_bsy1/$in_pin at the shared edge"
    }
  } else {
    lassign [lindex $first 0] - ax0 ay0 ax1 ay1
    lassign [lindex $second 0] - bx0 by0 bx1 by1
    lappend ring_gaps [expr {(abs(($bx0 + $bx1 - $ax0 - $ax1) / 2.0) \
                              + abs(($by0 + $by1 - $ay0 - $ay1) / 2.0)) / $dbu}]
  }
}
lappend lines [format "abutment: %d through-bus pins meet at the shared edge, %d apart" $met $apart]
if {[llength $ring_gaps] > 0} {
  lappend lines [format "ring: %d pins, %.1f to %.1f um between driver and receiver pins" \
    [llength $ring_gaps] [tcl::mathfunc::min {*}$ring_gaps] [tcl::mathfunc::max {*}$ring_gaps]]
}

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# The top clocks have no tree and no wire. They are propagated all the
# same: on an ideal clock the timer takes the models' insertion delay
# off their arcs, the shortest at launch and the longest at capture,
# which hides the spread of the block's own tree.
foreach clock {clk ring_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $uncertainty($clock,setup) [get_clocks $clock]
  set_clock_uncertainty -hold  $uncertainty($clock,hold)  [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_input_transition $clock_transition [get_ports {clk ring_clk}]
if {$scan_en_value ne ""} {
  set_case_analysis $scan_en_value [get_ports {bsy0_scan_en bsy1_scan_en}]
}

lappend lines [format "clocks clk %g ps, ring_clk %g ps, transition %g ps, scan_en %s" \
  $period(clk) $period(ring_clk) $clock_transition \
  [expr {$scan_en_value eq "" ? "free" : $scan_en_value}]]
lappend lines ""

# --------------------------------------------------------------
# Abutment paths
# --------------------------------------------------------------

# A path that does not start at instance 0's partner pin on the
# interface's clock, or ends without a check of that clock, counts as
# unconstrained
proc abutment_slacks {delay} {
  set worst {}
  foreach pair $::bits {
    lassign $pair out_pin in_pin
    set bus [string range $out_pin 0 3]
    set clock [expr {$bus eq "ring" ? "ring_clk" : "clk"}]
    set name u_bsy1/$in_pin
    set ends [find_timing_paths -to [get_pins $name] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      fail "$name is unconstrained ($delay)"
      continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    if {$start ne "u_bsy0/$out_pin" || $launch ne $clock || $capture ne $clock} {
      fail "$name is timed from $start on $launch into $capture, not from u_bsy0/$out_pin on $clock ($delay)"
      continue
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $bus] || $slack < [lindex [dict get $worst $bus] 0]} {
      dict set worst $bus [list $slack $name]
    }
  }
  return $worst
}

# Skew on instance 1's clock pins: none, later by the notes' hold
# limit, earlier by their setup limit
set cases [list \
  none  {clk 0 ring_clk 0} \
  late  [list clk $hold_skew(thru) ring_clk $hold_skew(ring)] \
  early [list clk [expr {-$setup_skew(thru)}] ring_clk [expr {-$setup_skew(ring)}]]]

lappend lines [format "%-6s %-6s %-5s %9s %9s %6s  %s" \
  case check bus "skew ps" "slack ps" pins "worst endpoint"]
foreach {case latencies} $cases {
  foreach {clock latency} $latencies {
    set_clock_latency $latency [get_pins u_bsy1/$clock]
  }
  foreach {check delay} {setup max hold min} {
    set worst [abutment_slacks $delay]
    foreach bus {thru ring} {
      if {![dict exists $worst $bus]} {
        continue
      }
      lassign [dict get $worst $bus] slack name
      set clock [expr {$bus eq "ring" ? "ring_clk" : "clk"}]
      set count [llength [lsearch -all -glob -index 0 $bits ${bus}_*]]
      lappend lines [format "%-6s %-6s %-5s %9.1f %9.1f %6d  %s" \
        $case $check $bus [dict get $latencies $clock] $slack $count $name]
      if {$slack < 0} {
        fail "$check slack [format %.1f $slack] ps at $name, skew case $case"
      }
    }
  }
}

finish

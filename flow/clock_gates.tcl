# ==============================================================
# clock_gates.tcl
# Clock gate placement and cloning by register location
# ==============================================================

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(ICG_CELL_PATTERN) [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Clock pins that a gate output drives
proc gate_sinks {gate} {
  set net [[$gate findITerm $::env(ICG_OUTPUT_PIN)] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc sink_centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# Each gate goes to the centroid of its registers, and legalization
# then finds it a site there
proc place_clock_gates {} {
  set report {}
  foreach gate [clock_gates] {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} continue
    lassign [$gate getLocation] old_x old_y
    lassign [sink_centroid $sinks] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend report [format "gates: %-44s %5d sinks, moved %.1f um" [$gate getName] [llength $sinks] \
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
  }
  return $report
}

# --------------------------------------------------------------
# Cloning
# --------------------------------------------------------------

# Splits sinks into groups of at most size sinks, halving along the
# longer side of their box each time, so that groups are compact and
# even
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {concat $iterm [[$iterm getInst] getLocation]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

  # Cut at a whole number of groups, so that no group is left small
  set groups [expr {int(ceil([llength $sinks] / double($size)))}]
  set first [expr {$groups / 2 * [llength $sinks] / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $size] \
                 [split_sinks [lrange $sorted $first end] $size]]
}

# Nets that carry the test enable to scan flops, with the place of
# their driver
proc test_enable_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $::env(ICG_TEST_PIN)] getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    set place ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set place [[$iterm getInst] getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set place [list [$box xMin] [$box yMin]]
    }
    if {$place ne ""} {
      dict set nets [$net getName] [list $net {*}$place]
    }
  }
  return $nets
}

# A copy far from the original gate would hang its test enable on the
# original's local net, whose driver then misses the slew limit at
# sign-off. The flow cannot see that slew, since both modes hold
# scan_en. Each gate takes the test enable net of the scan flops whose
# driver is nearest, which has the same polarity.
proc connect_test_enable {gate nets} {
  lassign [$gate getLocation] x y
  set best ""
  dict for {name entry} $nets {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set pin [$gate findITerm $::env(ICG_TEST_PIN)]
  $pin disconnect
  $pin connect $best
}

# A gate with more sinks than ICG_CLONE_SINKS gets copies on the same
# clock, enable and test enable, one for each location group, so that
# the tree below each copy stays local
proc clone_clock_gates {} {
  set block [ord::get_db_block]
  set report {}
  set clones 0
  set test_nets [test_enable_nets]
  foreach gate [clock_gates] {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] <= $::env(ICG_CLONE_SINKS)} continue
    set groups [split_sinks $sinks $::env(ICG_CLONE_SINKS)]
    set master [$gate getMaster]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0

    # The first group stays on the gate itself
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
      } else {
        set name [$gate getName]_clone_$index
        set copy [odb::dbInst_create $block $master $name]
        foreach {pin net} $inputs {
          [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm $::env(ICG_OUTPUT_PIN)] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      lassign [sink_centroid $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      connect_test_enable $copy $test_nets
      $copy setDoNotTouch $kept
      lappend report [format "gates: %-52s %5d sinks" [$copy getName] [llength $group]]
      incr index
    }
  }
  lappend report "gates: [llength [clock_gates]] gates, $clones of them clones"
  return $report
}

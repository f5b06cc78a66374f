# ==============================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# The scan flop keeps the name, nets and QN polarity; SI stays tied low
# until the chains are stitched.
proc swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable [$block findNet $::env(SCAN_ENABLE)]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
    [$block findBTerm $::env(SCAN_ENABLE)] connect $enable
  }
  lassign $::env(SCAN_TIE_CELL) tie_cell tie_pin
  set tie_net [odb::dbNet_create $block scan_si_tie]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
  [$tie findITerm $tie_pin] connect $tie_net

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp "^$::env(SCAN_FLOP_FROM)\\d+_" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp "^$::env(SCAN_FLOP_FROM)(\\d+)_(.+)$" [[$inst getMaster] getName] -> drive flavor
    set master [$db findMaster $::env(SCAN_FLOP_TO)${drive}_$flavor]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect $tie_net
  }

  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match $::env(SCAN_FLOP_TO)* [$master getName]]} {
      incr left
    }
  }
  puts "scan: [llength $flops] flops swapped, $left other sequential cells such as clock gates kept"
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# True where the D input is reached from another domain's register or an
# asynchronous port without passing a register of its own domain.
proc crossing_flop {inst domain_of} {
  set block [ord::get_db_block]
  set own [dict get $domain_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 5000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::env(SCAN_ASYNC_PORTS)} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set name [$driver getName]
      if {[dict exists $domain_of $name]} {
        if {[dict get $domain_of $name] ne $own} {
          return 1
        }
        continue
      }
      if {[[$driver getMaster] isSequential]} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# Puts a port on the north edge near a point, on a free track of its
# layer. Pins of a pin plan stay where the plan puts them.
proc move_north_pin {name x} {
  if {$::env(PIN_PLAN) ne ""} {
    return
  }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set layer [lindex $::env(IO_PLACER_V) 0]
  set pitch [[$tech findLayer $layer] getPitch]
  set top   [[$block getDieArea] yMax]
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer && [$box yMax] == $top} {
          dict set taken [expr {([$box xMin] + [$box xMax]) / 2 / $pitch}] 1
        }
      }
    }
  }
  set track [expr {$x / $pitch}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {![dict exists $taken $candidate] && ![dict exists $taken [expr {$candidate + 1}]]
          && ![dict exists $taken [expr {$candidate - 1}]]} {
        place_pin -pin_name $name -layer $layer -force_to_die_boundary \
          -location [list [ord::dbu_to_microns [expr {$candidate * $pitch}]] \
                          [ord::dbu_to_microns $top]]
        return
      }
    }
  }
  error "scan: no free track for $name"
}

proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Each domain's flops are cut into strips west to east, one a chain. A
# chain runs down the west half of its strip and back up the east half,
# so that both of its ports sit on the north edge.
proc stitch_scan_chains {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set domain_of {}
  set domains {}
  foreach entry $::env(SCAN_CLOCK_CHAINS) {
    lassign [split $entry :] clock count
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domain_of [$inst getName] $clock
      }
    }
    lappend domains $clock $count $flops
  }

  set tie_net [$block findNet scan_si_tie]
  set old_drivers {}
  set chain 0
  set report {}
  foreach {clock count flops} $domains {
    set by_x [lsort -integer -index 1 [lmap inst $flops {
      list $inst [lindex [inst_center $inst] 0] [lindex [inst_center $inst] 1]
    }]]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last  [expr {($strip + 1) * $total / $count - 1}]
      set members [lrange $by_x $first $last]
      set half [expr {[llength $members] / 2}]
      set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
      set up   [lsort -integer -increasing -index 2 [lrange $members $half end]]
      set order [lmap item [concat $down $up] {lindex $item 0}]

      # No chain ends on a crossing's first stage
      for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![crossing_flop [lindex $order $i] $domain_of]} break
      }
      if {$i < 0} {
        error "scan: chain $chain has only crossing flops"
      }
      set end [lindex $order $i]
      set order [concat [lreplace $order $i $i] [list $end]]

      # Ports at the strip's ends
      set scan_in  [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      move_north_pin [$scan_in getName] [lindex [inst_center [lindex $order 0]] 0]
      move_north_pin [$scan_out getName] [lindex [inst_center $end] 0]

      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
      }
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # The scan output gets a buffer of its own from the last QN
      set out_net [$scan_out getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_drivers [$iterm getInst]
          $iterm disconnect
        }
      }
      lassign $::env(SCAN_OUT_BUFFER) buffer_cell in_pin out_pin
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buf_$chain"]
      [$buffer findITerm $in_pin] connect $previous
      [$buffer findITerm $out_pin] connect $out_net
      lassign [$end getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      lappend report [format "scan: chain %2d  %-8s %5d flops  ends %s" \
        $chain $clock [llength $order] [$end getName]]
      incr chain
    }
  }

  # Port drivers and ties left without loads
  set ties [list [$block findInst scan_si_tie]]
  foreach inst $old_drivers {
    if {[unloaded $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
              lappend ties [$driver getInst]
            }
          }
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  foreach inst [lsort -unique $ties] {
    if {$inst ne "NULL" && [unloaded $inst]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts [join $report \n]
  return $report
}

# --------------------------------------------------------------
# Order by leaf cluster
# --------------------------------------------------------------

# Ends the chain with its last flop that is no crossing's first stage
proc end_off_crossing {order domain_of chain} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![crossing_flop [lindex $order $i] $domain_of]} break
  }
  if {$i < 0} {
    error "scan: chain $chain has only crossing flops"
  }
  set end [lindex $order $i]
  return [concat [lreplace $order $i $i] [list $end]]
}

# Once the tree stands, each domain's flops are stitched again, cluster
# by cluster of the leaf buffers that clock them. A link between two
# flops of one leaf has no skew beyond the leaf wire, and needs no hold
# cell. Clusters are taken in strips west to east, down the west half of
# a strip and up the east half, and the sequence is cut into chains of
# equal length. With SCAN_LEAF_ORDER = arrival, each half takes its
# clusters from the latest clock arrival to the earliest, so that a link
# between clusters is launched no earlier than it is captured.
proc restitch_scan_chains {} {
  set block [ord::get_db_block]

  set domain_of {}
  set domains {}
  foreach entry $::env(SCAN_CLOCK_CHAINS) {
    lassign [split $entry :] clock count
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domain_of [$inst getName] $clock
      }
    }
    lappend domains $clock $count $flops
  }

  # Old links, with any hold cell on them
  set old_cells {}
  foreach {clock count flops} $domains {
    foreach inst $flops {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
          lappend old_cells [$iterm getInst]
        }
      }
    }
  }

  set chain 0
  set report {}
  set links 0
  set leaf_links 0
  foreach {clock count flops} $domains {
    set clusters {}
    foreach inst $flops {
      lassign [inst_center $inst] x y
      dict lappend clusters [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centers {}
    dict for {leaf members} $clusters {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set size [llength $members]
      set first [lindex $members 0 0]
      set arrival [get_property [get_pins "[$first getName]/CLK"] arrival_max_rise]
      lappend centers [list $leaf [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size $arrival]
    }

    # Strips of whole clusters, west to east
    set total [llength $flops]
    set strips {}
    set placed 0
    foreach center [lsort -integer -index 1 $centers] {
      set middle [expr {$placed + [lindex $center 3] / 2}]
      dict lappend strips [expr {min($count - 1, $middle * $count / $total)}] $center
      incr placed [lindex $center 3]
    }

    set sequence {}
    for {set strip 0} {$strip < $count} {incr strip} {
      if {![dict exists $strips $strip]} continue
      set members [dict get $strips $strip]
      set half [expr {[llength $members] / 2}]
      set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
      set up   [lsort -integer -increasing -index 2 [lrange $members $half end]]
      if {$::env(SCAN_LEAF_ORDER) eq "arrival"} {
        set down [lsort -real -decreasing -index 4 $down]
        set up   [lsort -real -decreasing -index 4 $up]
      }
      foreach center $down {
        foreach member [lsort -integer -decreasing -index 2 [dict get $clusters [lindex $center 0]]] {
          lappend sequence [lindex $member 0]
        }
      }
      foreach center $up {
        foreach member [lsort -integer -increasing -index 2 [dict get $clusters [lindex $center 0]]] {
          lappend sequence [lindex $member 0]
        }
      }
    }

    for {set piece 0} {$piece < $count} {incr piece} {
      set first [expr {$piece * $total / $count}]
      set last  [expr {($piece + 1) * $total / $count - 1}]
      set order [end_off_crossing [lrange $sequence $first $last] $domain_of $chain]
      set end [lindex $order end]

      set scan_in  [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      move_north_pin [$scan_in getName] [lindex [inst_center [lindex $order 0]] 0]
      move_north_pin [$scan_out getName] [lindex [inst_center $end] 0]

      set previous [$scan_in getNet]
      set previous_leaf ""
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne ""} {
          incr links
          if {$leaf eq $previous_leaf} {
            incr leaf_links
          }
        }
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
      }

      set buffer [$block findInst scan_out_buf_$chain]
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $previous
        }
      }
      lassign [$end getLocation] x y
      $buffer setLocation $x $y
      $buffer setDoNotTouch $kept

      lappend report [format "scan: chain %2d  %-8s %5d flops  ends %s" \
        $chain $clock [llength $order] [$end getName]]
      incr chain
    }
  }

  # Hold cells of the old links that now drive nothing
  set removed 0
  while {[llength $old_cells] > 0} {
    set next {}
    foreach inst [lsort -unique $old_cells] {
      if {![unloaded $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
              lappend next [$driver getInst]
            }
          }
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
    set old_cells $next
  }

  lappend report [format "scan: %d of %d links within one leaf, %d old hold cells removed" \
    $leaf_links $links $removed]
  puts [join $report \n]
  return $report
}

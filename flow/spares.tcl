# ==============================================================
# spares.tcl
# Revision tie pairs and spare cell groups
# ==============================================================

# --------------------------------------------------------------
# Revision ties
# --------------------------------------------------------------

# The ties and both nets of every pair stay as linked, so that tie
# repair neither duplicates nor removes them
proc keep_revision_ties {} {
  set block [ord::get_db_block]
  set cells 0
  set nets 0
  foreach inst [$block getInsts] {
    if {![string match $::env(REVISION_TIES) [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr nets
      }
    }
  }
  if {$cells != 2 * $::env(REVISION_BITS)} {
    error "spares: $cells revision ties, [expr {2 * $::env(REVISION_BITS)}] expected"
  }
  puts "spares: $cells revision ties and $nets nets kept"
}

# After global placement the cell that drives the bit stands near the
# read multiplexer; its partner goes beside it
proc place_revision_pairs {} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    set pair {}
    foreach side {hi lo} {
      set pattern [string map [list * "bit${bit}_$side"] $::env(REVISION_TIES)]
      set inst [$block findInst $pattern]
      if {$inst eq "NULL"} {
        error "spares: no revision tie $pattern"
      }
      lappend pair $inst
    }
    lassign $pair high low
    set driver $high
    set partner $low
    if {[llength [[[$low findITerm L] getNet] getITerms]] > 1} {
      set driver $low
      set partner $high
    }
    lassign [$driver getLocation] x y
    $partner setOrient [$driver getOrient]
    $partner setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $partner setPlacementStatus PLACED
  }
}

# --------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------

# Standard-cell regions around the macro columns and through-bus bands:
# west and east logic, the channel beside each column, and the strips of
# rows under the bands
proc spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  set bands {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set bands [lsort -integer -index 1 $bands]
  if {[llength $bands] != 2} {
    error "spares: [llength $bands] hard blockages, two through-bus bands expected"
  }
  lassign [lindex $bands 0] band_x0 south_y0 band_x1 south_y1
  lassign [lindex $bands 1] - north_y0 - north_y1

  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set x1 [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    set y0 [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    set y1 [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
    dict set columns $x0 $x1
    dict set rows $y0 $y1
  }

  set regions {}
  lappend regions [list west [$core xMin] [$core yMin] $band_x0 [$core yMax]]
  lappend regions [list east $band_x1 [$core yMin] [$core xMax] [$core yMax]]
  if {$south_y0 > [$core yMin]} {
    lappend regions [list south $band_x0 [$core yMin] $band_x1 $south_y0]
  }
  if {$north_y1 < [$core yMax]} {
    lappend regions [list north $band_x0 $north_y1 $band_x1 [$core yMax]]
  }

  set index 0
  if {[dict size $columns] == 1} {
    # Macros that lie on their side stand in one column, with a channel
    # beside each row
    set edge $south_y1
    foreach y0 [lsort -integer [dict keys $rows]] {
      if {$y0 - $edge > [ord::microns_to_dbu 1.0]} {
        lappend regions [list channel$index $band_x0 $edge $band_x1 $y0]
        incr index
      }
      set edge [dict get $rows $y0]
    }
    if {$north_y0 - $edge > [ord::microns_to_dbu 1.0]} {
      lappend regions [list channel$index $band_x0 $edge $band_x1 $north_y0]
    }
  } else {
    set edge $band_x0
    foreach x0 [lsort -integer [dict keys $columns]] {
      if {$x0 - $edge > [ord::microns_to_dbu 1.0]} {
        lappend regions [list channel$index $edge $south_y1 $x0 $north_y0]
        incr index
      }
      set edge [dict get $columns $x0]
    }
    if {$band_x1 - $edge > [ord::microns_to_dbu 1.0]} {
      lappend regions [list channel$index $edge $south_y1 $band_x1 $north_y0]
    }
  }
  return $regions
}

# Fewest groups on a regular grid that keep every point of the region
# within the reach of a group center, measured along the axes
proc spare_grid {width height reach} {
  set best {}
  for {set nx 1} {$nx <= 64} {incr nx} {
    set rest [expr {$reach - $width / (2.0 * $nx)}]
    if {$rest <= 0} continue
    set ny [expr {max(1, int(ceil($height / (2.0 * $rest) - 1e-9)))}]
    set count [expr {$nx * $ny}]
    set worst [expr {$width / (2.0 * $nx) + $height / (2.0 * $ny)}]
    if {$best eq "" || $count < [lindex $best 0]
        || ($count == [lindex $best 0] && $worst < [lindex $best 3])} {
      set best [list $count $nx $ny $worst]
    }
  }
  return [lrange $best 1 end]
}

# Cells of a group stand in one row from the left, centered on the grid
# point; the legalizer then moves them and their neighbours into sites.
proc place_group_cells {cells x y} {
  set block [ord::get_db_block]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core [$block getCoreArea]
  set left [expr {$x - $width / 2}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $row_height))}]
  foreach inst $cells {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
}

proc create_spare_groups {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(SPARE_REACH)]

  set ring_registers {}
  foreach cell [all_registers -clock [get_clocks $::env(SPARE_RING_CLOCK)] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    lappend ring_registers [inst_center $inst]
  }

  lassign $::env(SPARE_TIE) tie_cell tie_pin
  set flop_master [$db findMaster $::env(SPARE_FLOP)]
  set enable [$block findNet $::env(SCAN_ENABLE)]
  set si_tie [$block findNet scan_si_tie]

  set group 0
  set report {}
  foreach region [spare_regions] {
    lassign $region name x0 y0 x1 y1
    lassign [spare_grid [ord::dbu_to_microns [expr {$x1 - $x0}]] \
               [ord::dbu_to_microns [expr {$y1 - $y0}]] $::env(SPARE_GRID_REACH)] nx ny worst
    lappend report [format "spares: %-9s %7.2f x %6.2f um, %d x %d groups, reach %.1f um" \
      $name [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
      $nx $ny $worst]
    for {set i 0} {$i < $nx} {incr i} {
      for {set j 0} {$j < $ny} {incr j} {
        set x [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / double($nx))}]
        set y [expr {$y0 + round(($j + 0.5) * ($y1 - $y0) / double($ny))}]
        set prefix [format "spare_%02d" $group]

        # Gates with inputs tied low and outputs open
        # A net never shares a name with a cell, which netlist readers refuse
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
        [$tie findITerm $tie_pin] connect $tie_net
        set cells [list $tie]
        foreach {kind master_name count} $::env(SPARE_GATES) {
          for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$k]
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
              }
            }
            $inst setDoNotTouch 1
            lappend cells $inst
          }
        }

        # Flops stay free, so that the tree clocks them and the chains
        # take them in
        set clocks [list $::env(SPARE_CLOCK)]
        set near 0
        foreach center $ring_registers {
          if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) <= $reach} {
            incr near
          }
        }
        if {$near >= $::env(SPARE_RING_MIN)} {
          lappend clocks $::env(SPARE_RING_CLOCK)
        }
        foreach clock $clocks {
          set suffix [expr {$clock eq $::env(SPARE_CLOCK) ? "flop" : "ring_flop"}]
          set flop [odb::dbInst_create $block $flop_master ${prefix}_$suffix]
          [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
          [$flop findITerm D] connect $tie_net
          [$flop findITerm SE] connect $enable
          [$flop findITerm SI] connect $si_tie
          [$flop findITerm QN] connect [odb::dbNet_create $block ${prefix}_${suffix}_qn]
          lappend cells $flop
        }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1

        place_group_cells $cells $x $y
        incr group
      }
    }
  }
  lappend report "spares: $group groups"
  puts [join $report \n]
  return $report
}

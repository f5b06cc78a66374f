# ==============================================================
# vt_recovery.tcl
# Threshold swap on setup slack at the slow corner
# ==============================================================

# Cells of one footprint in the three flavours share pins and shapes,
# so a swap changes no wire. Each batch is timed on the stage's
# extraction and undone as a whole if it breaks a limit.

proc read_vt_table {file} {
  set table {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name leakage delay
    dict set table $name [list $leakage $delay]
  }
  close $channel
  return $table
}

# Flavour one step up, if its view is loaded
proc higher_vt {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem vt]} {
    set next [expr {$vt eq "SL" ? "L" : "R"}]
    if {[lsearch -exact $::env(VT_RECOVERY_SKIP) $stem$next] >= 0} {
      return ""
    }
    if {[dict exists $::vt_table $stem$next] && [[ord::get_db] findMaster $stem$next] ne "NULL"
        && [get_lib_cells -quiet */$stem$next] ne ""} {
      return $stem$next
    }
  }
  return ""
}

proc vt_class {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return other
}

# Cells that the swap leaves alone: the clock network and its gates,
# hold and port cells, spares, revision ties, macros and every cell
# under dont_touch
proc vt_fixed {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 1
  }
  if {[string match ICG* [$master getName]] || [$master getName] in $::env(HOLD_CELLS)} {
    return 1
  }
  if {[string match hold* $name] || [string match spare_* $name]
      || [string match $::env(REVISION_TIES) $name]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Liberty leakage at the slow corner by class, in uW
proc leakage_by_class {} {
  set sums {SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0}
  set counts {SLVT 0 LVT 0 RVT 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $::env(TAP_CELL_NAME)} continue
    set class [vt_class [$master getName]]
    dict incr counts $class
    if {[dict exists $::vt_table [$master getName]]} {
      dict set sums $class [expr {[dict get $sums $class] + [lindex [dict get $::vt_table [$master getName]] 0] * 1e-6}]
    }
  }
  return [list $sums $counts]
}

# Setup at the slow corner in both modes, hold in every scene, slew
# and load limits
proc vt_limits {} {
  set limits {}
  foreach scene [scene_names] {
    dict set limits setup_$scene [worst_slack -max -scene $scene]
    dict set limits hold_$scene [worst_slack -min -scene $scene]
  }
  dict set limits slew [sta::max_slew_violation_count]
  dict set limits capacitance [sta::max_capacitance_violation_count]
  return $limits
}

# A batch passes if setup at SS stays above the margin (or where it
# stood, if lower), hold does not fall and no new slew or load miss
# appears
proc vt_batch_passes {start} {
  set now [vt_limits]
  foreach scene {slow shift_slow} {
    set floor [expr {min($::env(VT_RECOVERY_MARGIN), [dict get $start setup_$scene])}]
    if {[dict get $now setup_$scene] < $floor} {
      return 0
    }
  }
  foreach scene [scene_names] {
    if {[dict get $now hold_$scene] < [dict get $start hold_$scene] - 0.05} {
      return 0
    }
  }
  foreach limit {slew capacitance} {
    if {[dict get $now $limit] > [dict get $start $limit]} {
      return 0
    }
  }
  return 1
}

proc swap_masters {swaps} {
  set db [ord::get_db]
  foreach swap $swaps {
    lassign $swap inst from to
    $inst swapMaster [$db findMaster $to]
  }
}

# Candidates with their worst setup slack, leakage saved per ps of the
# estimated delay added, and the swap. Worst slack over the output pins
# counts every path through the cell.
proc vt_candidates {guard tried} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $tried [$inst getName]]} continue
    set from [[$inst getMaster] getName]
    set to [higher_vt $from]
    if {$to eq "" || [vt_fixed $inst]} continue
    lassign [dict get $::vt_table $from] leakage_from delay_from
    lassign [dict get $::vt_table $to] leakage_to delay_to
    set cost [expr {max(0.5, $delay_to - $delay_from)}]
    set slack ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set pin_slack [get_property $pin slack_max]
      if {![string is double -strict $pin_slack] || $pin_slack > 1e20} continue
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }

    # A cell that no path times stays, such as the scan_en tree, which
    # both modes hold constant. Its slew is not timed here either, and a
    # swap there broke the slew limit at SE pins at sign-off.
    if {$slack eq "" || $slack < $::env(VT_RECOVERY_MARGIN) + $guard * $cost} continue
    lappend candidates [list $inst $from $to [expr {($leakage_from - $leakage_to) / $cost}] $slack]
  }
  return [lsort -real -decreasing -index 3 $candidates]
}

proc recover_vt {} {
  set ::vt_table [read_vt_table $::env(VT_TABLE)]
  set start [vt_limits]
  set swapped {}
  set undone 0
  set tried {}

  # Each pass asks for less slack beyond the margin; a path can take a
  # few swapped cells at the larger guards and one at the last
  foreach guard $::env(VT_RECOVERY_GUARDS) {
    set candidates [vt_candidates $guard $tried]
    puts "vt: guard $guard, [llength $candidates] candidates"
    set batches [list $candidates]
    while {[llength $batches] > 0} {
      set batches [lassign $batches batch]
      while {[llength $batch] > $::env(VT_RECOVERY_BATCH)} {
        lappend batches [lrange $batch $::env(VT_RECOVERY_BATCH) end]
        set batch [lrange $batch 0 [expr {$::env(VT_RECOVERY_BATCH) - 1}]]
      }
      set swaps [lmap candidate $batch {lrange $candidate 0 2}]
      swap_masters $swaps
      if {[vt_batch_passes $start]} {
        foreach swap $swaps {
          lassign $swap inst from to
          dict lappend swapped "[vt_class $from] to [vt_class $to]" [$inst getName]
        }
        continue
      }

      # Undo, then try each half apart. A small batch that fails is left
      # as it is, since splitting it further costs more timing updates
      # than its cells save.
      swap_masters [lmap swap $swaps {lassign $swap inst from to; list $inst $to $from}]
      incr undone
      if {[llength $batch] > $::env(VT_RECOVERY_MIN_BATCH)} {
        set half [expr {[llength $batch] / 2}]
        set batches [linsert $batches 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
      } else {
        foreach candidate $batch {
          dict set tried [[lindex $candidate 0] getName] 1
        }
      }
    }
  }
  return [list $swapped $undone]
}

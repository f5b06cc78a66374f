# ==============================================================
# hold_gates.tcl
# Hold ends by launch and capture clock gate
# ==============================================================

source flow/clock_gates.tcl

# Clock gate copy above a register or SRAM clock pin. An SRAM stands
# for its own clock, and a register on the ungated tree is free. The
# database escapes the brackets in gate names, the timer does not.
proc gate_copy_of {pin gates} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(MACRO_MASTER)} {
    return [get_full_name $cell]
  }
  set gate [clock_gate_of $pin]
  if {$gate ne "free" && ![dict exists $gates $gate]} {
    error "hold gates: $gate above [get_full_name $pin] is no $::env(ICG_CELL_PATTERN) gate"
  }
  return [string map {\\ {}} $gate]
}

# Copies made before the tree carry the original's name and a suffix
proc original_gate {copy} {
  regsub {_clone_[0-9]+$} $copy "" original
  return $original
}

# Hold ends of the given classes from the rows that hold_class_table
# writes, by the original gates above the launch and capture clock
# pins, and by whether both sit below one copy or both on the ungated
# tree (same) or not (other).
# Per pair: ends, hold cells, worst slack and the mean skew at FF,
# capture clock less launch clock, in ps. Sorted by cells.
proc hold_gate_table {rows_file classes} {
  set gates {}
  foreach gate [clock_gates] {
    dict set gates [$gate getName] 1
  }
  if {[dict size $gates] == 0} {
    error "hold gates: no clock gate of $::env(ICG_CELL_PATTERN) in the database"
  }

  set pairs {}
  set rows [open $rows_file]
  while {[gets $rows line] >= 0} {
    set class [string trim [string range $line 0 19]]
    if {$class ni $classes} continue
    set fields [string range $line 20 end]
    if {[llength $fields] != 8} {
      error "hold gates: unparsed row: $line"
    }
    lassign $fields end start required own added skew slack cells
    if {![string is double -strict $skew] || ![string is double -strict $slack]
        || ![string is integer -strict $cells]} {
      error "hold gates: unparsed row: $line"
    }
    set launch [gate_copy_of [clock_pin [get_cells -of_objects [get_pins $start]]] $gates]
    set capture [gate_copy_of [clock_pin [get_cells -of_objects [get_pins $end]]] $gates]
    set copy [expr {$launch eq $capture ? "same" : "other"}]
    dict lappend pairs [list [original_gate $launch] [original_gate $capture] $copy] \
      [list $cells $slack $skew]
  }
  close $rows
  if {[dict size $pairs] == 0} {
    error "hold gates: no hold end in the classes '[join $classes {', '}]'"
  }

  set table {}
  dict for {pair list} $pairs {
    set cells 0
    set worst ""
    set skew 0.0
    foreach row $list {
      lassign $row cells_here slack skew_here
      incr cells $cells_here
      set skew [expr {$skew + $skew_here}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set count [llength $list]
    lappend table [list {*}$pair $count $cells $worst [expr {$skew / $count}]]
  }
  set table [lsort -integer -decreasing -index 4 \
    [lsort -integer -decreasing -index 3 [lsort -index 0 $table]]]

  set lines [list [format "%-42s %-42s %-5s %6s %7s %10s %10s" launch capture copy ends cells \
    worst skew]]
  set total_ends 0
  set total_cells 0
  foreach row $table {
    lassign $row launch capture copy count cells worst skew
    lappend lines [format "%-42s %-42s %-5s %6d %7d %10.1f %10.1f" $launch $capture $copy \
      $count $cells $worst $skew]
    incr total_ends $count
    incr total_cells $cells
  }
  lappend lines [format "%-42s %-42s %-5s %6d %7d" all "" "" $total_ends $total_cells]
  return [join $lines \n]
}

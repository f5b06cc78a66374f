# ==============================================================
# hold_classes.tcl
# Hold cells and hold ends sorted by class
# ==============================================================

# Clock gate above a register clock pin, or free
proc clock_gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return free
}

# Clock pin of a register or of an SRAM, whose paths can start there
proc clock_pin {cell} {
  set pin [expr {[get_property $cell ref_name] eq $::env(MACRO_MASTER) ? $::env(MACRO_CLOCK_PIN) : "CLK"}]
  return [get_pins [get_full_name $cell]/$pin]
}

proc is_hold_cell {name} {
  return [string match hold* $name]
}

proc is_port {object} {
  return [expr {[llength [get_ports -quiet [get_full_name $object]]] > 0}]
}

# Class of a hold end from its worst path
proc hold_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[is_port $start]} {
    return "port input"
  }
  if {[is_port $end]} {
    return "port output"
  }
  set end_inst [get_cells -of_objects $end]
  if {[get_property $end_inst ref_name] eq $::env(MACRO_MASTER)} {
    return "SRAM input"
  }
  if {[get_property $end lib_pin_name] ne "SI"} {
    return "functional"
  }
  set start_inst [get_cells -of_objects $start]
  set launch_clock [get_pins [get_full_name $start_inst]/CLK]
  set capture_clock [get_pins [get_full_name $end_inst]/CLK]
  set launch_net [get_full_name [get_nets -of_objects $launch_clock]]
  set capture_net [get_full_name [get_nets -of_objects $capture_clock]]
  if {$launch_net eq $capture_net} {
    return "scan, one leaf"
  }
  if {[clock_gate_of $launch_clock] eq [clock_gate_of $capture_clock]} {
    return "scan, two leaves"
  }
  return "scan, across a gate"
}

# Hold cells by the class of the worst hold path through each, at the
# given scenes. Each end is taken once, at its worst scene. Per end, in
# ps: the data delay from the launch clock that the check requires, the
# path's own delay without hold cells, the delay of its hold cells, the
# capture clock less the launch clock after pessimism removal, and the
# slack. A cell counts with the first end whose worst path it is on.
proc hold_class_table {scenes {rows_file ""}} {
  set ::hold_rows ""
  if {$rows_file ne ""} {
    set ::hold_rows [open $rows_file w]
  }
  set cells [get_cells -quiet hold*]
  set ends {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach end [get_fanout -from $pin -endpoints_only] {
        dict set ends [get_full_name $end] $end
      }
    }
  }

  set counted {}
  set rows {}
  dict for {name end} $ends {
    set worst ""
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay min -scene $scene -to $end] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
    }
    if {$worst eq ""} continue
    set class [hold_class $worst]
    set points [get_property $worst points]
    set start [get_property $worst startpoint]
    if {[is_port $start]} {
      set launch [get_property [lindex $points 0] arrival]
      set skew nan
    } else {
      set launch [get_property [clock_pin [get_cells -of_objects $start]] arrival_min_rise]
      set skew [expr {([$worst target_clk_arrival] + [$worst check_crpr]) * 1e12 - $launch}]
    }
    set required [expr {[$worst data_required_time] * 1e12 - $launch}]
    set added 0.0
    set cells_here 0
    set previous $launch
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[is_hold_cell $inst] && [get_property $pin direction] eq "output"} {
        set added [expr {$added + $arrival - $previous}]
        if {![dict exists $counted $inst]} {
          dict set counted $inst 1
          incr cells_here
        }
      }
      set previous $arrival
    }
    set own [expr {[get_property [lindex $points end] arrival] - $added - $launch}]
    dict lappend rows $class [list $cells_here $added $required $own $skew [get_property $worst slack]]
    if {$::hold_rows ne ""} {
      puts $::hold_rows [format "%-20s %-50s %-50s %7.1f %7.1f %7.1f %7s %7.1f %d" $class $name \
        [get_full_name $start] $required $own $added $skew [get_property $worst slack] $cells_here]
    }
  }

  set lines [list [format "%-20s %6s %7s %10s %10s %10s %10s %10s" class ends cells \
    required own added skew "worst"]]
  set total_cells 0
  foreach class {"scan, one leaf" "scan, two leaves" "scan, across a gate" "SRAM input"
                 "port input" "port output" "functional"} {
    if {![dict exists $rows $class]} {
      lappend lines [format "%-20s %6d %7d" $class 0 0]
      continue
    }
    set list [dict get $rows $class]
    set count [llength $list]
    set class_cells 0
    set added 0.0
    set required 0.0
    set own 0.0
    set skew 0.0
    set skews 0
    set slack ""
    foreach row $list {
      lassign $row cells_here add req ow sk sl
      incr class_cells $cells_here
      set added [expr {$added + $add}]
      set required [expr {$required + $req}]
      set own [expr {$own + $ow}]
      if {$sk ne "nan"} {
        set skew [expr {$skew + $sk}]
        incr skews
      }
      if {$slack eq "" || $sl < $slack} {
        set slack $sl
      }
    }
    incr total_cells $class_cells
    lappend lines [format "%-20s %6d %7d %10.1f %10.1f %10.1f %10s %10.1f" $class $count $class_cells \
      [expr {$required / $count}] [expr {$own / $count}] [expr {$added / $count}] \
      [expr {$skews ? [format %.1f [expr {$skew / $skews}]] : "-"}] $slack]
  }
  lappend lines [format "%-20s %6d %7d" "all" [dict size $ends] $total_cells]
  if {$::hold_rows ne ""} {
    close $::hold_rows
  }
  lappend lines [format "hold cells %d, on no worst path %d" [llength $cells] \
    [expr {[llength $cells] - $total_cells}]]
  return [join $lines \n]
}

# Hold cells by library cell, with their area
proc hold_cell_masters {} {
  set by {}
  set area 0.0
  foreach cell [get_cells -quiet hold*] {
    set master [get_property $cell ref_name]
    dict incr by $master
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  }
  set lines {}
  foreach master [lsort [dict keys $by]] {
    lappend lines [format "%-24s %6d" $master [dict get $by $master]]
  }
  lappend lines [format "area %.1f um2" $area]
  return [join $lines \n]
}

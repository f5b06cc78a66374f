# ==============================================================
# sram_window.tcl
# Hold window of each SRAM clock
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(WINDOW_DB)
set ::clock_tree_built 1
read_modes
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
  foreach scene [scene_names] {
    read_spef -corner $scene $::env(WINDOW_SPEF)
  }
} else {
  estimate_parasitics -placement
}
read_budgets

set margin $::env(HOLD_SLACK_MARGIN)
lassign $::env(WINDOW_DRIFT) drift_read drift_input
if {$drift_input eq ""} {
  set drift_input $drift_read
}

# --------------------------------------------------------------
# Terms of one hold path
# --------------------------------------------------------------

# The full report of the worst hold path, split into the launch side
# (up to the data arrival) and the capture side. The launch clock pin
# is the line ahead of the startpoint's output, the capture clock pin
# the last line ahead of the uncertainty.
proc path_terms {args} {
  sta::redirect_string_begin
  report_checks -path_delay min -format full_clock_expanded -digits 2 {*}$args
  set text [sta::redirect_string_end]
  set lines {}
  set side launch
  set terms [dict create uncertainty 0.0 crpr 0.0]
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "*data arrival time*" $line]} {
      if {$side eq "launch"} {
        dict set terms arrival [lindex $fields 0]
        set side capture
      }
      continue
    }
    if {[string match "*clock uncertainty*" $line]} {
      dict set terms uncertainty [lindex $fields 0]
    } elseif {[string match "*clock reconvergence pessimism*" $line]} {
      dict set terms crpr [lindex $fields 0]
    } elseif {[string match "*library hold time*" $line]} {
      dict set terms hold [lindex $fields 0]
    } elseif {[regexp {slack \((MET|VIOLATED)\)} $line]} {
      dict set terms slack [lindex $fields 0]
    } elseif {[llength $fields] >= 4 && [string is double -strict [lindex $fields 0]]
              && [lindex $fields 2] in {^ v}} {
      lappend lines [list $side [lindex $fields 1] [lindex $fields 3]]
    }
  }
  foreach key {arrival hold slack} {
    if {![dict exists $terms $key]} {
      error "sram window: no $key in the report of $args"
    }
  }

  # Launch clock pin and the first output after it
  set launch [lsearch -all -inline -index 0 $lines launch]
  set index -1
  for {set i 1} {$i < [llength $launch]} {incr i} {
    if {[regexp {/(clk|CLK)$} [lindex $launch [expr {$i - 1}] 2]]} {
      set index $i
      break
    }
  }
  if {$index < 0} {
    error "sram window: no launch clock pin in the report of $args"
  }
  set launch_clock [lindex $launch [expr {$index - 1}] 1]
  set output       [lindex $launch $index 1]
  dict set terms launch_pin   [lindex $launch [expr {$index - 1}] 2]
  dict set terms launch_clock $launch_clock
  dict set terms clock_to_out [expr {$output - $launch_clock}]
  dict set terms data         [expr {[dict get $terms arrival] - $output}]

  set capture [lsearch -all -inline -index 0 $lines capture]
  if {[llength $capture] == 0} {
    error "sram window: no capture clock in the report of $args"
  }
  dict set terms capture_pin   [lindex $capture end 2]
  dict set terms capture_clock [lindex $capture end 1]
  return $terms
}

# --------------------------------------------------------------
# Windows
# --------------------------------------------------------------

# Moving an SRAM clock later by d adds d to its read paths' hold slack
# and takes d from its inputs'. Each side keeps the repair's margin and
# the drift from this estimate to the final extraction, so d may lie
# between the read side's need and the input side's room.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] == 0} {
  error "sram window: no SRAM in $::env(WINDOW_DB)"
}
puts [format "SRAM-WINDOW %-34s %-5s %-5s %7s %7s %7s %7s %7s %6s %6s %6s %7s %7s" \
  sram corner side clock other lead cq data hold unc crpr slack bound]
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  foreach corner {slow fast} {
    set low  -1e9
    set high 1e9
    foreach side {read input} {
      if {$side eq "read"} {
        set terms [path_terms -from [get_pins $name/rd_out*] -corner $corner]
        set clock [dict get $terms launch_clock]
        set other [dict get $terms capture_clock]
        set lead  [expr {$other - $clock}]
        set bound [expr {[dict get $terms clock_to_out] + [dict get $terms data] - [dict get $terms hold] \
          - [dict get $terms uncertainty] - [dict get $terms crpr] - $margin - $drift_read}]
        set need [expr {$lead - $bound}]
        set low [expr {max($low, $need)}]
      } else {
        set terms [path_terms -to $inputs -corner $corner]
        set clock [dict get $terms capture_clock]
        set other [dict get $terms launch_clock]
        set lead  [expr {$other - $clock}]
        set bound [expr {[dict get $terms hold] + [dict get $terms uncertainty] + [dict get $terms crpr] \
          - [dict get $terms clock_to_out] - [dict get $terms data] + $margin + $drift_input}]
        set room [expr {$lead - $bound}]
        set high [expr {min($high, $room)}]
      }
      puts [format "SRAM-WINDOW %-34s %-5s %-5s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %7.1f %7.1f" \
        $name $corner $side $clock $other $lead [dict get $terms clock_to_out] [dict get $terms data] \
        [dict get $terms hold] [dict get $terms uncertainty] [dict get $terms crpr] \
        [dict get $terms slack] $bound]
      puts "SRAM-WINDOW-PATH $name $corner $side [dict get $terms launch_pin] -> [dict get $terms capture_pin]"
    }
    set verdict [expr {$low <= $high ? "fits" : "empty"}]
    puts [format "SRAM-WINDOW %s %s move later by %.1f to %.1f ps, %s" $name $corner $low $high $verdict]
  }
}

# --------------------------------------------------------------
# Feed points
# --------------------------------------------------------------

# Early arrival of the clock's rising edge at a pin
proc early_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> value]} {
    error "sram window: no rising arrival at [get_full_name $pin] in '$text'"
  }
  return $value
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The tree nets from the leaf buffer of the free tree nearest to the
# SRAM up to the root, as the tree stage counts its levels, with the
# shift of the SRAM clock if its feed buffer hung on each
set block [ord::get_db_block]
set root [[[$block findBTerm [get_name [get_property [get_clocks clk] sources]]] getNet] getName]
set leaves {}
set nets [list [$block findNet $root]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] < 0} continue
    set out [[$inst getFirstOutput] getNet]
    foreach load [$out getITerms] {
      set sink [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$sink isSequential] && ![$sink isBlock]
          && ![string match ICG* [$sink getName]]} {
        lappend leaves $inst
        break
      }
    }
    lappend nets $out
  }
}
if {[llength $leaves] == 0} {
  error "sram window: no leaf buffer below $root"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set inst [$block findInst $name]
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set feed_buffer ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_buffer [$iterm getInst]
    }
  }
  # Past a delay cell, the SRAM's own buffer and the feed buffer
  set feed_net [input_net $feed_buffer]
  while {![string match macro_clock_feed_* [$feed_net getName]]} {
    set driver ""
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "sram window: no feed buffer ahead of $name"
    }
    set feed_net [input_net $driver]
  }
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set current [input_net [$iterm getInst]]
    }
  }
  set reference {}
  foreach corner {slow fast} {
    lappend reference [early_arrival [driver_pin $current] $corner]
  }

  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach driver $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set net [input_net $best]
  set level 1
  while {1} {
    set arrivals {}
    foreach corner {slow fast} offset $reference {
      set arrival [early_arrival [driver_pin $net] $corner]
      lappend arrivals $arrival [expr {$arrival - $offset}]
    }
    set mark [expr {[$net getName] eq [$current getName] ? "feed now" : ""}]
    puts [format "SRAM-FEED %-34s level %d %-28s SS %6.1f shift %+6.1f  FF %6.1f shift %+6.1f  %s" \
      $name $level [$net getName] {*}$arrivals $mark]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set net [input_net $driver]
    incr level
  }
}

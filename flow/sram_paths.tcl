# ==============================================================
# sram_paths.tcl
# SRAM read and input paths, and SRAM clock arrivals
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_modes
foreach scene [scene_names] {
  read_spef -corner $scene $::env(SRAM_SPEF)
}
read_budgets

# --------------------------------------------------------------
# SRAM pins
# --------------------------------------------------------------

set macros [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)" *]
if {[llength $macros] == 0} {
  error "sram paths: no $::env(MACRO_MASTER) in $::env(SRAM_DB)"
}
set rd [get_pins -of_objects $macros -filter "direction == output"]
set ins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin name] ne $::env(MACRO_CLOCK_PIN)} {
    lappend ins $pin
  }
}
if {[llength $rd] == 0 || [llength $ins] == 0} {
  error "sram paths: [llength $rd] read pins and [llength $ins] input pins"
}

proc pins_of {macro pins} {
  set prefix [get_full_name $macro]/
  set kept {}
  foreach pin $pins {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      lappend kept $pin
    }
  }
  return $kept
}

proc worst_paths {dir pins delay corner} {
  set paths [find_timing_paths -$dir $pins -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "sram paths: no $delay path $dir [llength $pins] SRAM pins at $corner"
  }
  return $paths
}

proc least_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# --------------------------------------------------------------
# Worst paths over all SRAMs
# --------------------------------------------------------------

# Setup at SS and hold at FF come first in each group, in the order
# that the run records quote
puts "SRAM-PATH read pins [llength $rd] input pins [llength $ins]"
foreach {what pins dir} [list read $rd from inputs $ins to] {
  foreach {delay corner} {max slow min fast min slow max fast} {
    foreach path [worst_paths $dir $pins $delay $corner] {
      puts "SRAM-PATH $what $delay $corner slack [format %.1f [get_property $path slack]]\
        [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}

# --------------------------------------------------------------
# Worst slack of each SRAM
# --------------------------------------------------------------

foreach corner {slow fast} {
  foreach macro $macros {
    set figures {}
    foreach {pins dir} [list [pins_of $macro $rd] from [pins_of $macro $ins] to] {
      foreach delay {max min} {
        lappend figures [least_slack [worst_paths $dir $pins $delay $corner]]
      }
    }
    puts [format "SRAM-SLACK %-4s %s read setup %.1f hold %.1f inputs setup %.1f hold %.1f" \
      $corner [get_full_name $macro] {*}$figures]
  }
}

# --------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------

# Early rise arrival at a clock pin in one scene. The pin properties
# give only the earliest over all scenes, so the scene's arrival is
# read from report_arrival, whose every line must parse.
proc early_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  set arrival ""
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
          -> clock edge rise_early rise_late fall_early fall_late]} {
      error "sram paths: unparsed arrival of [get_full_name $pin] at $scene: $line"
    }
    if {$edge eq "^" && [string is double -strict $rise_early]
        && ($arrival eq "" || $rise_early < $arrival)} {
      set arrival $rise_early
    }
  }
  if {$arrival eq ""} {
    error "sram paths: no rise arrival at [get_full_name $pin] at $scene"
  }
  return $arrival
}

# Mean early arrival over the pins in the named scene, or else the
# earliest over all scenes from the pin property, which is the FF one
proc mean_clock_arrival {pins {scene ""}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {$scene eq ""} {
      set arrival [get_property $pin arrival_min_rise]
    } else {
      set arrival [early_arrival $pin $scene]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}]]
}

# Registers that launch into each SRAM's inputs and that capture its
# read data
set launch_of {}
set capture_of {}
foreach macro $macros {
  set name [get_full_name $macro]
  set launch {}
  foreach pin [get_fanin -to [pins_of $macro $ins] -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend launch $pin
    }
  }
  set capture {}
  foreach pin [get_fanout -from [pins_of $macro $rd] -endpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
      lappend capture $clock_pin
    }
  }
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "sram paths: $name has [llength $launch] launch and [llength $capture] capture registers"
  }
  dict set launch_of $name $launch
  dict set capture_of $name $capture
}

# Early rise arrival at each SRAM's clock pin against the mean of its
# launch and capture registers, first at FF as the notes quote it
foreach macro $macros {
  set name [get_full_name $macro]
  set clock [get_property [get_pins $name/$::env(MACRO_CLOCK_PIN)] arrival_min_rise]
  lassign [mean_clock_arrival [dict get $launch_of $name]] launch_count launch_mean
  lassign [mean_clock_arrival [dict get $capture_of $name]] capture_count capture_mean
  puts [format "SRAM-CLOCK %s clk %.1f launch %d at %.1f capture %d at %.1f" \
    $name $clock $launch_count $launch_mean $capture_count $capture_mean]
}

# The same in each functional scene, with the offsets of the means
# from the SRAM clock
foreach corner {fast slow} {
  foreach macro $macros {
    set name [get_full_name $macro]
    set clock [early_arrival [get_pins $name/$::env(MACRO_CLOCK_PIN)] $corner]
    lassign [mean_clock_arrival [dict get $launch_of $name] $corner] launch_count launch_mean
    lassign [mean_clock_arrival [dict get $capture_of $name] $corner] capture_count capture_mean
    puts [format "SRAM-ARRIVAL %-4s %s clk %.1f launch %d at %.1f (%+.1f) capture %d at %.1f (%+.1f)" \
      $corner $name $clock $launch_count $launch_mean [expr {$launch_mean - $clock}] \
      $capture_count $capture_mean [expr {$capture_mean - $clock}]]
  }
}

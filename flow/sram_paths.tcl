# ==============================================================
# sram_paths.tcl
# Worst SRAM read and input paths, setup and hold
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
# Paths from the read data and into the other pins
# --------------------------------------------------------------

set macros [get_cells -filter "ref_name =~ fakeram*" *]
set rd [get_pins -of_objects $macros -filter "direction == output"]
set ins [get_pins -of_objects $macros -filter "direction == input"]
set kept {}
foreach pin $ins {
  if {![string match */clk [get_full_name $pin]]} {
    lappend kept $pin
  }
}
set ins $kept

puts "SRAM-PATH read pins [llength $rd] input pins [llength $ins]"
foreach {what pins dir} [list read $rd from inputs $ins to] {
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -$dir $pins -path_delay $delay -corner $corner -group_path_count 1]
    foreach p $paths {
      puts "SRAM-PATH $what $delay $corner slack [format %.1f [get_property $p slack]] [get_full_name [get_property $p startpoint]] -> [get_full_name [get_property $p endpoint]]"
    }
  }
}

# --------------------------------------------------------------
# Clock arrivals at FF
# --------------------------------------------------------------

# Early rise arrival at each SRAM's clock pin, and the mean over the
# registers that launch into its inputs and that capture its read data
proc mean_clock_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}]]
}

foreach macro $macros {
  set name [get_full_name $macro]
  set clock [get_property [get_pins $name/clk] arrival_min_rise]
  set inputs {}
  foreach pin $ins {
    if {[string first $name/ [get_full_name $pin]] == 0} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend launch $pin
    }
  }
  set capture {}
  foreach pin [get_fanout -from [get_pins $name/rd_out*] -endpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
      lappend capture $clock_pin
    }
  }
  lassign [mean_clock_arrival $launch] launch_count launch_mean
  lassign [mean_clock_arrival $capture] capture_count capture_mean
  puts [format "SRAM-CLOCK %s clk %.1f launch %d at %.1f capture %d at %.1f" \
    $name $clock $launch_count $launch_mean $capture_count $capture_mean]
}

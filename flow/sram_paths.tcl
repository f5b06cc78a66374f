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

# ==============================================================
# finish.tcl
# ECO layout checks, extraction and timing of changed paths
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
read_def $::env(ECO_DIR)/7_eco.def
set ::clock_tree_built 1
read_modes

set block   [ord::get_db_block]
set reports $::env(ECO_DIR)/reports
set result  $::env(ECO_DIR)/7_eco

write_db $result.odb

# --------------------------------------------------------------
# Checks on the whole layout
# --------------------------------------------------------------

set antennas [check_antennas -report_file $reports/7_antennas.rpt]
drt::check_drc -output_file $reports/7_drc.rpt
set markers [drc_markers $reports/7_drc.rpt]

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

extract_def $result.def $result.spef $reports/7_extract.log
read_budgets

set channel [open $::env(ECO_DIR)/7_edit.nets]
set touched [split [string trim [read $channel]] \n]
close $channel

sta::redirect_file_begin $reports/7_eco.rpt
puts "area           [area_figures]"
puts "antennas       $antennas"
puts "drc markers    $markers"
puts "wire           [wire_figures]"
puts ""
puts "extracted"
puts -nonewline [timing_summary]
puts ""

# Wire of each touched net after the ECO
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "touched %-36s %3d pins %8.2f um" $name [llength [$net getITerms]] \
    [ord::dbu_to_microns $length]]
}
puts ""

# Paths through the spare gates, at the slow corner for setup and at
# both corners for hold, in the functional mode
set refused [$block findInst {u_ring.refused_q$_SDFFE_PP0P_}]
set target [get_pins -of_objects [get_cells [$refused getName]] -filter "name == D"]
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    if {$delay eq "max" && $corner ne [lindex $::env(CORNERS) 0]} continue
    foreach net {eco_commit_write eco_commit_write_n eco_refuse_data} {
      puts "changed path through $net, $corner, $delay"
      report_checks -scene $corner -path_delay $delay -through [get_nets $net] \
        -to $target -fields {capacitance slew} -digits 1
    }
  }
}
sta::redirect_file_end

puts "eco: drc markers $markers, antennas $antennas"
puts -nonewline [timing_summary]

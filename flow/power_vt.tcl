# ==============================================================
# power_vt.tcl
# Leakage and setup slack of every cell by Vt
# ==============================================================

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Functional mode with the clock tree as built. The sign-off helper that
# the constraints source refers the interface delays to the mean clock
# arrival only when it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out $::env(POWER_OUT)

report_worst_slack -max -digits 1
report_checks -path_delay max -format end -digits 1 > $out.worst.rpt

# --------------------------------------------------------------
# Leakage and worst slack of every cell
# --------------------------------------------------------------

report_power -instances [get_cells *] -format json -digits 9 > $out.cells.json

# A cell's slack is the worst setup slack of the paths through it, so
# the worst over its pins. Pins on no constrained path give INF.
set table [open $out.slack.tsv w]
puts $table "cell\tmaster\tslack_ps"
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match {FILLER*} $master] || [string match {TAPCELL*} $master] || [string match {DECAP*} $master]} continue
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string match -nocase "*inf*" $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $table [join [list [get_full_name $cell] $master [expr {$worst eq "" ? "inf" : $worst}]] "\t"]
}
close $table

puts "POWER-VT [llength [get_cells *]] cells at $::env(POWER_CORNER)"

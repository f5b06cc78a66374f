# ==============================================================
# power_analysis.tcl
# Power and activity of every cell and pin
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
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out $::env(POWER_OUT)

# --------------------------------------------------------------
# Power of every cell
# --------------------------------------------------------------

report_power -format json -digits 6 > $out.json
report_power -instances [get_cells *] -format json -digits 6 > $out.cells.json

# --------------------------------------------------------------
# Activity of every pin
# --------------------------------------------------------------

# Density is in transitions a second and duty is the share of time
# at 1, both as the simulation gave them
set table [open $out.pins.tsv w]
puts $table "pin\tdirection\tnet\tdensity\tduty"
foreach pin [get_pins *] {
  set net [get_nets -quiet -of_objects $pin]
  set net_name "-"
  if {$net ni {"" NULL}} {
    set net_name [get_full_name $net]
  }
  lassign [get_property $pin activity] density duty
  puts $table [join [list [get_full_name $pin] [get_property $pin direction] \
    $net_name $density $duty] "\t"]
}
close $table

puts "POWER-ANALYSIS [file tail $::env(POWER_SAIF)] at $::env(POWER_CORNER):\
  [llength [get_cells *]] cells"

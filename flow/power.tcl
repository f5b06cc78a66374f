# ==============================================================
# power.tcl
# Power of the final layout at one corner on one activity
# ==============================================================

set_thread_count $::env(NUM_CORES)

# One corner a session
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# The clocks only sort the clock network's cells into their group. Every
# pin takes its activity from the simulation, so gated clocks count as
# they ran.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out $::env(POWER_OUT)

# --------------------------------------------------------------
# Inputs that do not fit
# --------------------------------------------------------------

proc report_text {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

set failures {}

set activity [report_text report_activity_annotation]
if {![regexp {unannotated\s+(\d+)} $activity -> unannotated] || $unannotated != 0} {
  lappend failures "[expr {[info exists unannotated] ? $unannotated : {all}}] pins without simulated activity"
}

# Drivers whose net has no load, such as the spare outputs of adders,
# need no parasitics
set loaded {}
set parasitics [report_text {report_parasitic_annotation -report_unannotated}]
foreach name [lrange [split $parasitics "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
if {[regexp {(\d+) partially unannotated} $parasitics -> partial] && $partial != 0} {
  lappend failures "$partial drivers with part of their parasitics"
}
if {[llength $loaded] > 0} {
  lappend failures "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 4]"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "POWER-FAIL $failure"
  }
  exit 1
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

report_power -format json -digits 5 > $out.json

set registers [all_registers -cells]
set macros [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)"]
report_power -instances $registers -format json -digits 5 > $out.registers.json
report_power -instances $macros -format json -digits 5 > $out.macros.json

# Clock and output activity of each clock gate
set gates [open $::env(POWER_GATES)]
set table [open $out.gates.tsv w]
puts $table "gate\tclock_density\toutput_density"
foreach line [lrange [split [string trim [read $gates]] "\n"] 1 end] {
  lassign [split $line "\t"] gate cell clock_pin output_pin
  set densities {}
  foreach pin [list $clock_pin $output_pin] {
    lappend densities [lindex [get_property [get_pins "$gate/$pin"] activity] 0]
  }
  puts $table [join [concat [list $gate] $densities] "\t"]
}
close $table
close $gates

puts "POWER-PASS [file tail $::env(POWER_SAIF)] at $::env(POWER_CORNER):\
  [llength $registers] registers, [llength $macros] macros"

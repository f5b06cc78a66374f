# ==============================================================
# hold_report.tcl
# Hold cells of a layout stage by class
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
source flow/hold_classes.tcl
source flow/hold_gates.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_modes

# A database without its own extraction, such as the tree stage's,
# takes the placement estimate
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach scene [scene_names] {
    read_spef -corner $scene $::env(HOLD_SPEF)
  }
  set parasitics $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_budgets

sta::redirect_file_begin $::env(HOLD_REPORT)
puts "database       $::env(HOLD_DB)"
puts "parasitics     $parasitics"
puts "area           [area_figures]"
puts ""
puts -nonewline [timing_summary]
puts ""
puts "hold ends at FF in both modes"
puts [hold_class_table {fast shift_fast} $::env(HOLD_REPORT).ends]
puts ""
puts "hold cells"
puts [hold_cell_masters]

# --------------------------------------------------------------
# Port inputs by port group
# --------------------------------------------------------------

# Read back from the rows of the class table, whose class name takes
# the first 20 columns
set groups {smp_* thru_in_* ring_* others}
set by_group {}
set rows [open $::env(HOLD_REPORT).ends]
while {[gets $rows line] >= 0} {
  if {[string trim [string range $line 0 19]] ne "port input"} continue
  lassign [string range $line 20 end] end start required own added skew slack cells
  set group others
  foreach pattern [lrange $groups 0 end-1] {
    if {[string match $pattern $start]} {
      set group $pattern
      break
    }
  }
  dict lappend by_group $group [list $cells $required $own $added $slack]
}
close $rows

puts ""
puts "port input ends by port group"
puts [format "%-20s %6s %7s %10s %10s %10s %10s" group ends cells required own added worst]
foreach group $groups {
  if {![dict exists $by_group $group]} {
    puts [format "%-20s %6d %7d" $group 0 0]
    continue
  }
  set list [dict get $by_group $group]
  set count [llength $list]
  set group_cells 0
  set required 0.0
  set own 0.0
  set added 0.0
  set worst ""
  foreach row $list {
    lassign $row cells req ow add sl
    incr group_cells $cells
    set required [expr {$required + $req}]
    set own [expr {$own + $ow}]
    set added [expr {$added + $add}]
    if {$worst eq "" || $sl < $worst} {
      set worst $sl
    }
  }
  puts [format "%-20s %6d %7d %10.1f %10.1f %10.1f %10.1f" $group $count $group_cells \
    [expr {$required / $count}] [expr {$own / $count}] [expr {$added / $count}] $worst]
}

# --------------------------------------------------------------
# Register and SRAM ends by clock gate
# --------------------------------------------------------------

puts ""
puts "hold ends by launch and capture clock gate, ports left out"
puts [hold_gate_table $::env(HOLD_REPORT).ends \
  {"scan, one leaf" "scan, two leaves" "scan, across a gate" "SRAM input" functional}]
sta::redirect_file_end

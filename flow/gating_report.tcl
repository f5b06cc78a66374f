# ==============================================================
# gating_report.tcl
# Enable and test-enable slack of every clock gate
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(GATING_DB)
set ::clock_tree_built 1
read_modes
foreach scene [scene_names] {
  read_spef -corner $scene $::env(GATING_SPEF)
}
read_budgets
set_mode func

# The fault run takes this much setup uncertainty, which no enable meets
if {[info exists ::env(GATING_FAULT_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(GATING_FAULT_UNCERTAINTY) [all_clocks]
}

# Slack of the worst check at a pin in one scene, empty if no path
# reaches it
proc pin_slack {pin delay scene} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -scenes $scene -format end
  set text [sta::redirect_string_end]
  if {[regexp -line {^\S+\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $text -> slack]} {
    return $slack
  }
  return ""
}

# --------------------------------------------------------------
# Gates and pins
# --------------------------------------------------------------

set checks {setup slow max  hold slow min  setup fast max  hold fast min}
set rows {}
set worst ""
set negative 0
set untimed_enables 0
set untimed_tests 0
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [[ord::get_db_block] getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  foreach pin_name {ENA SE} {
    set pin [get_pins [$inst getName]/$pin_name]
    set row [list [$inst getName] $pin_name]
    foreach {check scene delay} $checks {
      set slack [pin_slack $pin $delay $scene]
      lappend row $slack
      if {$slack eq ""} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [$inst getName]/$pin_name "$check [dict get {slow SS fast FF} $scene]"]
      }
      if {$slack < 0} {
        incr negative
      }
    }
    if {[lsearch -not -exact [lrange $row 2 end] ""] < 0} {
      if {$pin_name eq "ENA"} {
        incr untimed_enables
      } else {
        incr untimed_tests
      }
    }
    lappend rows $row
  }
}

# --------------------------------------------------------------
# Table
# --------------------------------------------------------------

set width [tcl::mathfunc::max 4 {*}[lmap row $rows {string length [lindex $row 0]}]]
set channel [open $::env(GATING_REPORT) w]
puts $channel "Clock gates in the func mode, slack in ps on the flow's extraction"
puts $channel ""
puts $channel [format "%-${width}s  %-3s  %9s  %9s  %9s  %9s" gate pin "setup SS" "hold SS" "setup FF" "hold FF"]
foreach row $rows {
  set values [lmap slack [lrange $row 2 end] {expr {$slack eq "" ? "untimed" : [format %.1f $slack]}}]
  puts $channel [format "%-${width}s  %-3s  %9s  %9s  %9s  %9s" [lindex $row 0] [lindex $row 1] {*}$values]
}
puts $channel ""
puts $channel "gates          $gates"
if {$worst ne ""} {
  puts $channel [format "worst          %.1f ps, %s at %s" {*}$worst]
}
puts $channel "negative       $negative"
puts $channel "untimed ENA    $untimed_enables"
puts $channel "untimed SE     $untimed_tests (scan_en is held at 0 in the func mode)"
close $channel

# Every gate's enable must be timed and met. SE is held by the func
# constraints and is judged by sign-off's own modes.
if {$gates == 0 || $worst eq "" || $negative > 0 || $untimed_enables > 0} {
  puts "GATING-FAIL $gates gates, $negative negative checks, $untimed_enables enables untimed"
  exit 1
}
puts "GATING-PASS $gates gates, worst [format %.1f [lindex $worst 0]] ps"

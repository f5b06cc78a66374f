# ==============================================================
# spare_report.tcl
# Spare cells and revision ties by type, area and leakage
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Cells by type
# --------------------------------------------------------------

set cells {}
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE" && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr placed
  }
  if {[regexp {^spare_\d+_} $name] || [string match $::env(REVISION_TIES) $name]} {
    lappend cells $name
  }
}

# Leakage is the Liberty figure at this corner; spare inputs are tied,
# so only the flops' clock pins switch
sta::redirect_string_begin
report_power -instances [get_cells $cells] -digits 12
set table [sta::redirect_string_end]
set leakage {}
foreach line [split $table \n] {
  if {[llength $line] == 5 && [string is double [lindex $line 2]]} {
    dict set leakage [lindex $line 4] [lindex $line 2]
  }
}

foreach name $cells {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set group [expr {[regexp {^spare_} $name] ? "spare" : "revision"}]
  regexp {^spare_\d+_(.+?)(_\d+)?$} $name -> kind
  if {$group eq "revision"} {
    set kind tie_pair
  } elseif {$kind eq "tie"} {
    set group support
  }
  set key [list $group $kind [$master getName]]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  foreach index [list $key $group] {
    if {![info exists count($index)]} {
      set count($index) 0
      set area_of($index) 0.0
      set leak_of($index) 0.0
    }
    incr count($index)
    set area_of($index) [expr {$area_of($index) + $area}]
    set leak_of($index) [expr {$leak_of($index) + 1e9 * [dict get $leakage $name]}]
  }
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

set report [open $::env(SPARE_REPORT) w]
puts $report "spare cells and revision ties on $::env(SPARE_DEF), leakage at $::env(CORNER)"
puts $report [format "%-9s %-10s %-22s %6s %9s %12s" group kind cell count "area um2" "leakage nW"]
foreach key [lsort [array names count "* * *"]] {
  lassign $key group kind master
  puts $report [format "%-9s %-10s %-22s %6d %9.2f %12.3f" $group $kind $master \
    $count($key) $area_of($key) $leak_of($key)]
}
foreach group {spare support revision} {
  if {![info exists count($group)]} continue
  puts $report [format "%-9s %-10s %-22s %6d %9.2f %12.3f" $group total "" \
    $count($group) $area_of($group) $leak_of($group)]
}
puts $report [format "placed cells %d without fill, of them %.2f%% spare cells" \
  $placed [expr {100.0 * $count(spare) / $placed}]]
close $report

# ==============================================================
# checks.tcl
# Placed design: constraints, macros and supply pins
# ==============================================================

source flow/views.tcl
read_db $::env(RESULTS_DIR)/2_place.odb

set failures {}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# The make rule fails on any warning printed between these markers,
# which is how a constraint that matches nothing shows up.
puts "CHECK-SDC-BEGIN"
source flow/constraints.tcl
puts "CHECK-SDC-END"

if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  lappend failures "constraints: unconstrained endpoints, missing clocks or loops"
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]

  if {![$inst isFixed]} {
    lappend failures "macro $name: not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  if {[$inst getOrient] ne $::env(MACRO_ORIENTATION)} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps $other"
    }
  }
  lappend boxes $name $box
}

set expected [expr {$::env(MACRO_COLUMNS) * $::env(MACRO_STACK)}]
if {[llength $boxes] != 2 * $expected} {
  lappend failures "macros: [expr {[llength $boxes] / 2}] found, $expected expected"
}

# --------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 0} {
  lappend failures "supply: $open_supply pins not on a supply net"
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

foreach failure $failures {
  puts "CHECK-FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CHECK-PASS placed design: constraints, [expr {[llength $boxes] / 2}] macros, supply pins"

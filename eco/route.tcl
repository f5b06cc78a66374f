# ==============================================================
# route.tcl
# Routes the touched nets with every other wire held
# ==============================================================

# This session reads the edited DEF, so that held nets can be made
# special. Only the touched nets are left as signal nets to route.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/7_edit.def

set block   [ord::get_db_block]
set result  $::env(ECO_DIR)/7_route
set reports $::env(ECO_DIR)/reports
file mkdir $reports

set channel [open $::env(ECO_DIR)/7_edit.nets]
set touched [split [string trim [read $channel]] \n]
close $channel

# --------------------------------------------------------------
# Held nets
# --------------------------------------------------------------

# Each routed net that the edit did not touch becomes special, its
# segments and vias copied one for one as special shapes, so that the
# router takes them as fixed and cannot move them
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[lsearch -exact $touched [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [llength $touched] to route"

# --------------------------------------------------------------
# Touched nets
# --------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $reports/7_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

write_def $result.def

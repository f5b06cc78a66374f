# ==============================================================
# floorplan.tcl
# Die, macros, taps, pins, scan swap and power grid
# ==============================================================

source flow/views.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

source flow/spares.tcl
keep_revision_ties

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# --------------------------------------------------------------
# Area after the scan swap
# --------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] eq $::env(MACRO_MASTER)} {
      lappend macros $inst
    }
    continue
  }
  set from "^$::env(SCAN_FLOP_FROM)(\\d+)_(.+)$"
  if {[regexp $from [$master getName] -> drive flavor]} {
    set master [$db findMaster $::env(SCAN_FLOP_TO)${drive}_$flavor]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap        [$db findMaster $::env(TAP_CELL_NAME)]

# --------------------------------------------------------------
# Core outline
# --------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macro_master [$db findMaster $::env(MACRO_MASTER)]
set macro_width  [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set columns      $::env(MACRO_COLUMNS)
set stack        $::env(MACRO_STACK)
set pin_side     $::env(MACRO_PIN_SIDE)
set channel      $::env(MACRO_CHANNEL)

# With the pins north or south the macros lie on their side, one buffer
# a row, each row with its channel on the pin side
set lying [expr {$pin_side in {north south}}]
if {$lying} {
  lassign [list $macro_height $macro_width] macro_width macro_height
  if {$stack != 1} {
    error "floorplan: macros with pins $pin_side stand one a row, not $stack"
  }
  set row_pitch    [snap [expr {$macro_height + 2 * $halo_y + $channel}] $::env(MACRO_GRID_Y)]
  set band_width   [expr {max($macro_width + 2 * $halo_x, $::env(MACRO_BAND_MIN))}]
  set column_height [expr {$columns * $row_pitch}]
} else {
  set column_pitch [expr {$macro_width + 2 * $halo_x + $channel}]
  set column_pitch [snap $column_pitch $::env(MACRO_GRID_X)]
  set band_width   [expr {max($columns * $column_pitch, $::env(MACRO_BAND_MIN))}]
  set column_height [expr {$stack * $macro_height + 2 * $stack * $halo_y}]
}

# Through-bus bands on their share of the horizontal tracks
set thru_ports 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(THRU_BUS_PORTS) [$bterm getName]]} {
    incr thru_ports
  }
}
set tracks_per_um 0.0
foreach name $::env(THRU_BUS_LAYERS) {
  set layer [[$db getTech] findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [$layer getPitch]]}]
}
set thru_band [expr {$thru_ports / 2.0 / ($::env(THRU_TRACK_SHARE) * $tracks_per_um)}]
set thru_band [snap [expr {max($thru_band, $::env(THRU_BAND_MIN))}] $row_height]

# Taps follow the outline, so the area is settled in a few rounds
set tap_area 0.0
for {set round 0} {$round < 4} {incr round} {
  set need        [expr {$cell_area + $tap_area + $macro_area}]
  set core_area   [expr {$need * 100.0 / $::env(CORE_UTILIZATION)}]
  set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {max($core_height, $column_height + 2 * $thru_band)}]
  set core_height [snap $core_height [expr {2 * $row_height}]]
  set core_width  [snap [expr {$core_area / $core_height}] $site_width]
  set rows        [expr {round($core_height / $row_height)}]
  set taps_row    [expr {2 + 2 * $columns + ceil($core_width / (2.0 * $::env(TAP_DISTANCE)))}]
  set tap_area    [expr {$rows * $taps_row * [master_area $tap]}]
}

puts [format "floorplan: derived core %.3f x %.3f um" $core_width $core_height]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}

set margin $::env(CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" \
  $cell_area $macro_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, through-bus bands %.2f um" \
  $core_width $core_height $die_width $die_height $thru_band]

# --------------------------------------------------------------
# Macro columns
# --------------------------------------------------------------

# Standing macros: one buffer a column, bank 0 south of bank 1. Lying
# macros: one buffer a row, buffer 0 south.
set core_ymid [expr {$margin + $core_height / 2.0}]
set band_x0 [expr {$margin + $::env(MACRO_BAND_CENTER) * $core_width - $band_width / 2.0}]
set band_x0 [snap $band_x0 $::env(MACRO_GRID_X)]
set band_x1 [expr {$band_x0 + $band_width}]
if {$lying} {
  set below [expr {$halo_y + ($pin_side eq "south" ? $channel : 0)}]
  set row_y0 [snap [expr {$core_ymid - $column_height / 2.0 + $below}] $::env(MACRO_GRID_Y)]
  set column_y0 [expr {$row_y0 - $below}]
  set column_y1 [expr {$column_y0 + $column_height}]
} else {
  set bank_y(0) [snap [expr {$core_ymid - $column_height / 2.0 + $halo_y}] $::env(MACRO_GRID_Y)]
  for {set bank 1} {$bank < $stack} {incr bank} {
    set bank_y($bank) [expr {$bank_y([expr {$bank - 1}]) + $macro_height + 2 * $halo_y}]
    set bank_y($bank) [snap $bank_y($bank) $::env(MACRO_GRID_Y)]
  }
  set column_y0 [expr {$bank_y(0) - $halo_y}]
  set column_y1 [expr {$bank_y([expr {$stack - 1}]) + $macro_height + $halo_y}]
}

# The placer leaves a turned macro off the tracks. It is moved by less
# than a pitch, so that its M4 pins lie on an M4 track and under M5
# tracks, or the router finds no access point.
proc onto_tracks {inst} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} break
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set rows    [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set columns [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set pitch_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set pitch_x [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set dy [expr {([lindex $rows 0] - $pin_y) % $pitch_y}]
  set dx [expr {([lindex $columns 0] - $pin_x) % $pitch_x}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

if {[llength $macros] != $stack * $columns} {
  error "floorplan: [llength $macros] $::env(MACRO_MASTER) instances, [expr {$stack * $columns}] expected"
}
foreach inst $macros {
  if {![regexp {(\d+)\\?\].*bank(\d*)} [$inst getName] -> column bank]} {
    error "floorplan: no buffer in [$inst getName]"
  }
  if {$bank eq ""} {
    set bank 0
  }
  if {$lying} {
    set x [snap [expr {$band_x0 + $halo_x}] $::env(MACRO_GRID_X)]
    set y [expr {$row_y0 + $column * $row_pitch}]
  } else {
    set west [expr {$pin_side eq "west" ? $channel : 0}]
    set x [expr {[snap [expr {$band_x0 + $halo_x + $west}] $::env(MACRO_GRID_X)] + $column * $column_pitch}]
    set y $bank_y($bank)
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $::env(MACRO_ORIENTATION)
  if {$lying} {
    onto_tracks $inst
  }
  if {$pin_side ne "east"} {
    # Snapping can move the last halo past the band, which then ends there
    set band_x1 [expr {max($band_x1, [um [[$inst getBBox] xMax]] + $halo_x)}]
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

# --------------------------------------------------------------
# Through-bus bands
# --------------------------------------------------------------

# Cells stay out of the bands, so the through bus crosses the middle on M4 and M6
set core_y1 [expr {$margin + $core_height}]
set south_y0 [expr {$margin + floor(($column_y0 - $thru_band - $margin) / $row_height) * $row_height}]
set north_y1 [expr {$margin + ceil(($column_y1 + $thru_band - $margin) / $row_height) * $row_height}]
set south_band [list $band_x0 [expr {max($south_y0, $margin)}] $band_x1 $column_y0]
set north_band [list $band_x0 $column_y1 $band_x1 [expr {min($north_y1, $core_y1)}]]
foreach band [list $south_band $north_band] {
  create_blockage -region $band
}

# Rows under the bands are cut as under the macros, so that no tap lands there
foreach band [list $south_band $north_band] {
  lassign $band cut_x0 cut_y0 cut_x1 cut_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $cut_y1 || [um [$box yMax]] <= $cut_y0
        || [um [$box xMin]] >= $cut_x1 || [um [$box xMax]] <= $cut_x0} continue
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $cut_x0] - $x0) / $step}]
    set east_x [expr {$x0 + int(ceil(([dbu $cut_x1] - $x0) / double($step))) * $step}]
    set east_sites [expr {($x1 - $east_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Rows that tapcell leaves bare, as short ones in the channels can be,
# get taps here, and every row is held to the reach.
set tap_width [um [$tap getWidth]]
set reach $::env(TAP_REACH)
set tap_centers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend tap_centers $y [expr {[um $x] + $tap_width / 2.0}]
  }
}
set added 0
set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [um [$box xMin]]
  set row_x1 [um [$box xMax]]
  set row_y [$box yMin]
  set centers {}
  if {[dict exists $tap_centers $row_y]} {
    foreach center [dict get $tap_centers $row_y] {
      if {$center > $row_x0 && $center < $row_x1} {
        lappend centers $center
      }
    }
  }
  if {[llength $centers] == 0} {
    set places [list $row_x0]
    if {$row_x1 - $row_x0 > $reach} {
      lappend places [expr {$row_x1 - $tap_width}]
    }
    foreach x $places {
      set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $x] $row_y
      $inst setPlacementStatus FIRM
      lappend centers [expr {$x + $tap_width / 2.0}]
      incr added
    }
  }
  set centers [lsort -real $centers]
  set gaps [list [expr {[lindex $centers 0] - $row_x0}] [expr {$row_x1 - [lindex $centers end]}]]
  for {set i 1} {$i < [llength $centers]} {incr i} {
    lappend gaps [expr {([lindex $centers $i] - [lindex $centers [expr {$i - 1}]]) / 2.0}]
  }
  foreach gap $gaps {
    set worst [expr {max($worst, $gap)}]
  }
}
puts [format "taps: %d added in short rows, farthest site %.2f um from a tap (limit %s)" \
  $added $worst $reach]
if {$worst > $reach} {
  error "taps: a site lies [format %.2f $worst] um from its tap"
}

# --------------------------------------------------------------
# Scan flop swap
# --------------------------------------------------------------

source flow/scan.tcl
swap_scan_flops

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

source flow/constraints.tcl

proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Through bus split over the bands, each input facing its output
set thru_in  [port_names $::env(THRU_BUS_PORTS)]
set half     [expr {[llength $thru_in] / 2}]
set south_pins [lrange $thru_in 0 [expr {$half - 1}]]
set north_pins [lrange $thru_in $half end]
set south_span "[lindex $south_band 1]-[lindex $south_band 3]"
set north_span "[lindex $north_band 1]-[lindex $north_band 3]"
set_io_pin_constraint -pin_names $south_pins -region left:$south_span
set_io_pin_constraint -pin_names $north_pins -region left:$north_span

set pairs {}
foreach name $thru_in {
  lappend pairs $name [string map {thru_in_ thru_out_} $name]
}
set_io_pin_constraint -mirrored_pins $pairs

set thru_out [string map {thru_in_ thru_out_} $::env(THRU_BUS_PORTS)]
set west_other [port_names [lsearch -all -inline -not -exact $::env(PINS_WEST) $::env(THRU_BUS_PORTS)]]
set_io_pin_constraint -pin_names $west_other -region left:*
set east_other [port_names [lsearch -all -inline -not -exact $::env(PINS_EAST) $thru_out]]
set_io_pin_constraint -pin_names $east_other -region right:*

set clock_x [expr {$die_width / 2.0}]
set clock_span [expr {$clock_x - $::env(PIN_CLOCK_SPAN) / 2}]-[expr {$clock_x + $::env(PIN_CLOCK_SPAN) / 2}]
set_io_pin_constraint -pin_names [port_names $::env(PINS_CLOCK)] -region top:$clock_span
set north_other {}
foreach name [port_names $::env(PINS_NORTH)] {
  if {$name ni $::env(PINS_CLOCK)} {
    lappend north_other $name
  }
}
set_io_pin_constraint -pin_names $north_other -region top:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 1 \
  -min_distance_in_tracks

# A pin plan puts every pin where a released view has it, so that a new
# release takes the same place on the chip
if {$::env(PIN_PLAN) ne ""} {
  set plan [open $::env(PIN_PLAN)]
  set placed 0
  foreach line [split [read $plan] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    # Shapes are set in database units, since the pin tool rounds a
    # center of an odd width outward past the die edge
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $plan
  if {$placed != [llength [port_names *]]} {
    error "floorplan: the pin plan places $placed of [llength [port_names *]] pins"
  }
  puts "floorplan: $placed pins from $::env(PIN_PLAN)"
}

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/1_floorplan.rpt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "die_um          %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $report [format "core_um         %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
puts $report [format "through_band_um %.2f" $thru_band]
puts $report [format "channel_taps    %d" $added]
puts $report [format "tap_reach_um    %.2f" $worst]
close $report
report_design_area

write_db  $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def

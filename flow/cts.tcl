# ==============================================================
# cts.tcl
# Clock trees, SRAM clock pins, setup and hold repair
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
source flow/scan.tcl
source flow/hold_classes.tcl
source flow/clock_gates.tcl
read_db $::env(PLACED_DB)
set_mode func
source flow/constraints.tcl

set block [ord::get_db_block]

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Buffers of the tree below a net that drive registers, not through a
# clock gate
proc free_leaf_drivers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[lsearch -exact $::env(CTS_BUF_LIST) [$master getName]] >= 0} {
        set out [[output_pin $inst] getNet]
        foreach load [$out getITerms] {
          set sink [[$load getInst] getMaster]
          if {[$load isInputSignal] && [$sink isSequential] && ![$sink isBlock]
              && ![string match ICG* [$sink getName]]} {
            lappend leaves $inst
            break
          }
        }
        lappend nets $out
      }
    }
  }
  return $leaves
}

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

# A port that switches meets registers, buffers or inverters, never
# other logic, and repairs must keep its buffers. Setup repair at
# placement can take a buffer out and leave the port on logic.
proc port_cell {master} {
  return [expr {[regexp {^(BUF|INV)} [$master getName]] || [$master isSequential]}]
}

set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set port_cells {}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set cells {}
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
      if {![port_cell [[$iterm getInst] getMaster]]} {
        set logic 1
      }
    }
  }
  if {$logic} {
    puts "cts: [$bterm getName] meets [lmap inst $cells {[$inst getMaster] getName}]"
    set cells [list [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buf -net_name port_net]]
    incr port_buffers
  }
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      lappend port_cells $inst
    }
  }
}
foreach inst $port_cells {
  $inst setDoNotTouch 1
}
puts "cts: $port_buffers ports buffered, [llength $port_cells] port cells kept"

# --------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------

# The builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their pins come off before the tree and are
# hung on the flop tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# --------------------------------------------------------------
# Clock gate copies
# --------------------------------------------------------------

set gates [clone_clock_gates]
puts [join $gates \n]

# --------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Without CTS_CLUSTER_SIZE and CTS_CLUSTER_DIAMETER the builder picks
# the leaf clusters itself, and its pick can flip between leaves of about
# 16 and of about 23 registers when the placement changes a little. A
# level that sets them fills its leaves up to that many registers within
# that span in um.
set cluster_args {}
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cluster_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend cluster_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
puts "cts: leaf clusters [expr {[llength $cluster_args] ? $cluster_args : {picked by the builder}}]"

clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) {*}$cluster_args

# A clock whose port still drives registers got no tree
foreach clock [all_clocks] {
  set net [$block findNet [get_name [get_ports [get_property $clock sources]]]]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0} {
    puts "cts: [get_name $clock] drives $registers registers from its port, buffered"
    insert_buffer -net [$net getName] -buffer_cell $::env(SMALL_TREE_BUFFER) \
      -buffer_name [get_name $clock]_root -net_name [get_name $clock]_tree
  }
}

# --------------------------------------------------------------
# SRAM clock pins on the flop tree
# --------------------------------------------------------------

# Each pin gets a buffer of its own beside it, so that its 25 fF load
# slows no leaf. The buffer is fed from the tree net MACRO_CLOCK_LEVELS
# levels above the registers of the nearest leaf buffer of the free
# branch, which clocks the SRAM ahead of the registers that drive its
# inputs. Their 50 ps hold requirement is then met by the registers' own
# delay, and the write paths have over 500 ps of setup slack to give.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] >= 0} {
        return $inst
      }
    }
  }
  return ""
}

# Feed buffer beside the driver of a tree net, or beside its port
proc feed_buffer {net index} {
  set block [ord::get_db_block]
  set feed [odb::dbInst_create $block \
    [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] macro_clock_feed_buf_$index]
  set feed_net [odb::dbNet_create $block macro_clock_feed_$index]
  $feed_net setSigType CLOCK
  [input_pin $feed] connect $net
  [output_pin $feed] connect $feed_net
  set x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  if {$x eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  return $feed_net
}

# MACRO_CLOCK_FEEDS gives single SRAMs, by an instance pattern, a level
# of their own or a named tree net, and MACRO_CLOCK_DELAY a cell between
# an SRAM's own buffer and its pin. SRAMs that neither names take
# MACRO_CLOCK_LEVELS and no delay cell. Patterns match the name without
# its escapes (g_buffer[0].u_buffer.u_bank), and one that matches no
# SRAM stops the stage.
set ::macro_patterns_used {}
proc macro_setting {name inst_name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  set plain [string map {\\ ""} $inst_name]
  foreach {pattern value} $::env($name) {
    if {[string match $pattern $plain]} {
      lappend ::macro_patterns_used $name:$pattern
      return $value
    }
  }
  return ""
}

# Each tree net gets one feed buffer for all the SRAMs hung on it. Hung
# there directly, the SRAM buffers and their wire out to the columns
# loaded a net above only part of the registers, and those came 10 to
# 20 ps later than the rest.
set feeds [dict create]
set added 0
foreach {pin root} $macro_pins {
  set macro_name [[$pin getInst] getName]
  set feed [macro_setting MACRO_CLOCK_FEEDS $macro_name]
  set levels $::env(MACRO_CLOCK_LEVELS)
  if {[string is integer -strict $feed]} {
    set levels $feed
  }
  set leaves [free_leaf_drivers [$block findNet $root]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach driver $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[input_pin $best] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [tree_driver $parent]
    if {$driver eq ""} break
    set parent [[input_pin $driver] getNet]
  }
  if {$feed ne "" && ![string is integer -strict $feed]} {
    set parent [$block findNet $feed]
    if {$parent eq "NULL"} {
      error "cts: no tree net $feed to feed $macro_name"
    }
  }
  if {![dict exists $feeds [$parent getName]]} {
    dict set feeds [$parent getName] \
      [feed_buffer $parent [dict size $feeds]]
  }
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] macro_clock_buf_$added]
  set net [odb::dbNet_create $block macro_clock_$added]
  $net setSigType CLOCK
  [input_pin $buffer] connect [dict get $feeds [$parent getName]]
  [output_pin $buffer] connect $net
  set delay_cell [macro_setting MACRO_CLOCK_DELAY $macro_name]
  if {$delay_cell ne ""} {
    set master [[ord::get_db] findMaster $delay_cell]
    if {$master eq "NULL"} {
      error "cts: no cell $delay_cell for the clock of $macro_name"
    }
    set delay [odb::dbInst_create $block $master macro_clock_delay_$added]
    [input_pin $delay] connect $net
    set net [odb::dbNet_create $block macro_clock_delayed_$added]
    $net setSigType CLOCK
    [output_pin $delay] connect $net
    $delay setLocation $pin_x $pin_y
    $delay setPlacementStatus PLACED
    puts "cts: $delay_cell ahead of the clock of $macro_name"
  }
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away, level %s" $macro_name \
    [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance] $levels]
  incr added
}
foreach name {MACRO_CLOCK_FEEDS MACRO_CLOCK_DELAY} {
  foreach {pattern value} [expr {[info exists ::env($name)] ? $::env($name) : ""}] {
    if {"$name:$pattern" ni $::macro_patterns_used} {
      error "cts: $name pattern $pattern matches no SRAM"
    }
  }
}
global_connect

# --------------------------------------------------------------
# Late leaves
# --------------------------------------------------------------

# The builder balances each gate's branch against the free tree by its
# mean, but leaves of one branch can differ by a buffer level, and a
# direct transfer into a late leaf takes a hold cell. A leaf buffer,
# gated or free, whose registers' mean early clock arrival lies more than
# TREE_LATE_LIMIT ps after the mean over every register is hung one level
# higher, on the net ahead of the buffer that drives it, and stays behind
# its gate. With no limit set, no leaf moves.
proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[lsearch -exact $::env(CTS_BUF_LIST) [$master getName]] >= 0} {
        lappend nets [[output_pin $inst] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]
                && ![string match $::env(ICG_CELL_PATTERN) [$master getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc leaf_registers {buffer} {
  set pins {}
  foreach iterm [[[output_pin $buffer] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match $::env(ICG_CELL_PATTERN) [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc early_arrivals {iterms} {
  return [lmap iterm $iterms {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise
  }]
}

set leaf_moves {}
if {[info exists ::env(TREE_LATE_LIMIT)] && $::env(TREE_LATE_LIMIT) ne ""} {
  estimate_parasitics -placement

  # Buffers of the SRAMs' clock tree, through its gates
  set buffers {}
  set nets [list [$block findNet [lindex $macro_pins 1]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $::env(CTS_BUF_LIST) $master] >= 0} {
        lappend buffers $inst
        lappend nets [[output_pin $inst] getNet]
      } elseif {[string match $::env(ICG_CELL_PATTERN) $master]} {
        lappend nets [[$inst findITerm $::env(ICG_OUTPUT_PIN)] getNet]
      }
    }
  }

  set leaves [dict create]
  set all {}
  foreach inst $buffers {
    set registers [leaf_registers $inst]
    if {[llength $registers] == 0} continue
    set arrivals [early_arrivals $registers]
    foreach arrival $arrivals {
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "cts: no clock arrival at a register of [$inst getName]"
      }
    }
    dict set leaves [$inst getName] [list $inst [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    lappend all {*}$arrivals
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set late {}
  dict for {name entry} $leaves {
    lassign $entry inst count arrival
    if {$arrival - $mean > $::env(TREE_LATE_LIMIT)} {
      lappend late $entry
    }
  }
  foreach entry $late {
    lassign $entry leaf count arrival
    set input [input_pin $leaf]
    set net [$input getNet]
    set driver [tree_driver $net]
    if {$driver eq ""} continue
    set parent [[input_pin $driver] getNet]
    $input disconnect
    $input connect $parent
    lappend leaf_moves [format "late leaf %s: %d registers %.1f ps after the mean %.1f, from %s onto %s" \
      [$leaf getName] $count [expr {$arrival - $mean}] $mean [$net getName] [$parent getName]]
    puts "cts: [lindex $leaf_moves end]"
  }
  puts "cts: [llength $leaf_moves] of [dict size $leaves] leaves more than $::env(TREE_LATE_LIMIT) ps late moved"
}

# --------------------------------------------------------------
# Shared feeds of gates
# --------------------------------------------------------------

# Hold between two branches loses the early and late derates on every
# clock cell below the node where the branches part. GATE_SHARED_FEEDS
# names pairs of a capture gate pattern and a launch register pattern.
# Each matching gate copy is hung on the ancestor of the launch
# registers' most common leaf whose arrival best puts its registers at
# theirs, so the two share the clock path down to that node.
proc early_arrival_of {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

set shared_moves {}
set shared_feeds [expr {[info exists ::env(GATE_SHARED_FEEDS)] ? $::env(GATE_SHARED_FEEDS) : ""}]
if {[llength $shared_feeds] > 0} {
  estimate_parasitics -placement
  foreach {gate_pattern launch_pattern} $shared_feeds {
    set launch {}
    set leaf_count [dict create]
    foreach inst [$block getInsts] {
      if {![string match $launch_pattern [string map {\\ ""} [$inst getName]]]} continue
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      lappend launch [$inst getName]/CLK
      set driver [tree_driver [$clock getNet]]
      if {$driver ne ""} {
        dict incr leaf_count [$driver getName]
      }
    }
    if {[dict size $leaf_count] == 0} {
      error "cts: GATE_SHARED_FEEDS launch pattern $launch_pattern matches no register on the tree"
    }
    set leaf ""
    dict for {name count} $leaf_count {
      if {$leaf eq "" || $count > [dict get $leaf_count $leaf]} {
        set leaf $name
      }
    }
    set launch_arrival [expr {[tcl::mathop::+ {*}[lmap pin $launch {early_arrival_of $pin}]] / [llength $launch]}]
    set gates [lmap gate [clock_gates] {
      if {![string match $gate_pattern [string map {\\ ""} [$gate getName]]]} continue
      set gate
    }]
    if {[llength $gates] == 0} {
      error "cts: GATE_SHARED_FEEDS gate pattern $gate_pattern matches no gate"
    }
    foreach gate $gates {
      set registers [branch_registers [[$gate findITerm $::env(ICG_OUTPUT_PIN)] getNet]]
      set clock [$gate findITerm CLK]
      set gate_arrival [early_arrival_of [$gate getName]/CLK]
      set branch [expr {[tcl::mathop::+ {*}[early_arrivals $registers]] / [llength $registers] - $gate_arrival}]
      set target [expr {$launch_arrival - $branch}]
      # The tree nets from the leaf up to the root, through gates. Only
      # those above the launch registers' last gate qualify, so that no
      # gate comes behind another.
      set chain {}
      set net [[input_pin [$block findInst $leaf]] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match $::env(ICG_CELL_PATTERN) $master]} {
          set chain {}
          set net [[$driver findITerm CLK] getNet]
          continue
        }
        if {[lsearch -exact $::env(CTS_BUF_LIST) $master] < 0} break
        lappend chain [list $net $driver]
        set net [[input_pin $driver] getNet]
      }
      set best ""
      foreach link $chain {
        lassign $link net driver
        set arrival [early_arrival_of [$driver getName]/[[[output_pin $driver] getMTerm] getName]]
        if {$best eq "" || abs($arrival - $target) < $best_error} {
          set best $net
          set best_error [expr {abs($arrival - $target)}]
          set best_arrival $arrival
        }
      }
      if {$best eq ""} continue
      set old [$clock getNet]
      $clock disconnect
      $clock connect $best
      lappend shared_moves [format "shared feed %s: branch %.1f ps, launch %s at %.1f, from %s onto %s at %.1f" \
        [$gate getName] $branch $launch_pattern $launch_arrival [$old getName] [$best getName] $best_arrival]
      puts "cts: [lindex $shared_moves end]"
    }
  }
}

# --------------------------------------------------------------
# Loop leaves
# --------------------------------------------------------------

# Each group of LOOP_LEAF_GROUPS (a register pattern) gets one leaf
# buffer of its own, a sibling of the leaf that held most of its
# registers, so that a loop launches and captures on one leaf net. Spread
# over the builder's leaves, a loop's registers launched up to 50 ps after
# their capture.
proc share_loop_leaf {pattern index} {
  set block [ord::get_db_block]
  set pins {}
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend pins $iterm
    dict incr leaves [[$iterm getNet] getName]
  }
  if {[llength $pins] == 0} {
    error "loop leaf: no register matches $pattern"
  }
  set most ""
  dict for {net count} $leaves {
    if {$most eq "" || $count > [dict get $leaves $most]} {
      set most $net
    }
  }
  set sibling [tree_driver [$block findNet $most]]
  set parent [[input_pin $sibling] getNet]
  set buffer [odb::dbInst_create $block [$sibling getMaster] loop_leaf_buf_$index]
  set net [odb::dbNet_create $block loop_leaf_$index]
  $net setSigType CLOCK
  [input_pin $buffer] connect $parent
  [output_pin $buffer] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return [format "loop leaf %s: %d registers from %d leaves onto %s beside %s" $pattern \
    [llength $pins] [dict size $leaves] [$buffer getName] [$sibling getName]]
}

set loop_leaves {}
foreach pattern [expr {[info exists ::env(LOOP_LEAF_GROUPS)] ? $::env(LOOP_LEAF_GROUPS) : ""}] {
  lappend loop_leaves [share_loop_leaf $pattern [llength $loop_leaves]]
  puts "cts: [lindex $loop_leaves end]"
}
if {[llength $loop_leaves] > 0} {
  global_connect
}

# --------------------------------------------------------------
# Port budgets on the tree
# --------------------------------------------------------------

# The budgets count from the mean clock arrival, which the SDC finds
# once the tree is marked built.
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
read_budgets
set tree_timing [timing_summary]

# --------------------------------------------------------------
# Scan chains by leaf cluster
# --------------------------------------------------------------

set chains [restitch_scan_chains]

# The tree before any repair, for the SRAM clock windows
write_db $::env(PNR_DIR)/3_cts_tree.odb

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Setup at the slow corner, hold at both corners in both modes. Scan
# links run straight from QN to SI, and shift mode times them with
# scan_en at 1.
repair_design
repair_timing -setup -setup_margin $::env(TREE_SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Both modes hold scan_en, so no repair sees the slew of its tree,
# which sign-off judges. Each inverter or buffer of the tree that drives
# more than one pin is made at least INVx3 or BUFx4. The port cells keep
# their dont_touch and their size.
proc strengthen_test_enable {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set nets  [list [$block findNet $::env(SCAN_ENABLE)]]
  set seen  {}
  set swaps 0
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)x} $master] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set out [[$inst getFirstOutput] getNet]
      if {$out eq "NULL"} continue
      set loads 0
      foreach load [$out getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
      set stronger ""
      if {$loads > 1 && [regexp {^INVx[12]_(.*)$} $master -> flavour]} {
        set stronger INVx3_$flavour
      } elseif {$loads > 1 && [regexp {^BUFx[23]_(.*)$} $master -> flavour]} {
        set stronger BUFx4_$flavour
      }
      if {$stronger ne "" && [$db findMaster $stronger] ne "NULL" && ![$inst isDoNotTouch]} {
        $inst swapMaster [$db findMaster $stronger]
        incr swaps
      }
      lappend nets $out
    }
  }
  puts "test enable: [dict size $seen] tree cells, $swaps made stronger"
}

strengthen_test_enable

detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
global_connect

write_db  $::env(PNR_DIR)/3_cts.odb
write_def $::env(PNR_DIR)/3_cts.def

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -placement
sta::redirect_file_begin $::env(PNR_DIR)/reports/3_cts.rpt
puts "area           [area_figures]"
puts "macro pins     $added on the flop tree, [dict size $feeds] feed buffers"
foreach line [concat $loop_leaves $leaf_moves $shared_moves] {
  puts $line
}
puts [join $gates \n]
puts ""
puts "after the tree"
puts -nonewline $tree_timing
puts "after repair"
puts -nonewline [timing_summary]
puts ""
report_clock_figures
puts ""
puts [join $chains \n]
puts ""
puts "hold ends at FF in both modes"
puts [hold_class_table {fast shift_fast}]
puts ""
puts [hold_cell_masters]
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count $::env(REPORT_PATH_COUNT)
report_checks -path_delay min -format end -group_path_count $::env(REPORT_PATH_COUNT)
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# ==============================================================
# edit.tcl
# Release 1.2 netlist edit on the 1.1 routed database
# ==============================================================

read_db $::env(ECO_BASE_DB)

set block  [ord::get_db_block]
set result $::env(ECO_DIR)/7_edit
set touched {}
set edited_cells {}

proc fail {message} {
  error "eco: $message"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# An input port drives a net with no driving cell
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "net [$net getName] has no driver"
  }
  return ""
}

# Follow inverters and buffers back to a gate, counting inversions
proc source_of {net} {
  set inversions 0
  while 1 {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return [list "" $net [expr {$inversions % 2}]]
    }
    set master [master_of $inst]
    if {[string match INVx* $master]} {
      incr inversions
    } elseif {![string match BUFx* $master]} {
      return [list $inst $net [expr {$inversions % 2}]]
    }
    set net [pin_net $inst A]
  }
}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# --------------------------------------------------------------
# Changed register and its AO33
# --------------------------------------------------------------

set refused [$block findInst {u_ring.refused_q$_SDFFE_PP0P_}]
set pending [$block findInst {u_ring.pending_q$_SDFFE_PP0P_}]
if {$refused eq "NULL" || $pending eq "NULL"} {
  fail "refused_q or pending_q register not found"
}

set ao33 [driver_of [pin_net $refused D]]
if {![string match AO33x* [master_of $ao33]]} {
  fail "D of refused_q is driven by [master_of $ao33], not an AO33"
}

# B3 is the register's own output, A1 and B1 the inverted reset
lassign [source_of [pin_net $ao33 B3]] b3_source b3_net b3_inverted
if {$b3_source ne $refused || $b3_inverted != 1} {
  fail "B3 of the AO33 is not the register's output"
}

# B2 is the complement of the 1.1 enable: an OR3 of the two inverted
# decode terms and pending_q
lassign [source_of [pin_net $ao33 B2]] or3 or3_net or3_inverted
if {![string match OR3x* [master_of $or3]] || $or3_inverted != 0} {
  fail "B2 of the AO33 does not come from an OR3"
}
set decode {}
foreach pin {A B C} {
  set net [pin_net $or3 $pin]
  lassign [source_of $net] source - inverted
  if {$source eq $pending} {
    if {$inverted != 1} {
      fail "pending_q enters the OR3 inverted"
    }
    continue
  }
  lappend decode $net
}
if {[llength $decode] != 2} {
  fail "the OR3 has [llength $decode] decode terms, 2 expected"
}

# A3 is the inverse of set_valid; the set_valid net is its input
set a3_driver [driver_of [pin_net $ao33 A3]]
if {$a3_driver eq "" || ![string match INVx* [master_of $a3_driver]]} {
  fail "A3 of the AO33 is not an inverter's output"
}
set set_valid   [pin_net $a3_driver A]
set pending_bar [pin_net $pending QN]

puts "eco: AO33 [$ao33 getName], OR3 [$or3 getName], decode [lmap net $decode {$net getName}]"
puts "eco: set_valid [$set_valid getName], pending QN [$pending_bar getName]"

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

# A spare gate is free while its output is open. The group nearest to
# the register that still has a free cell of the type gives it.
lassign [$refused getLocation] ref_x ref_y

proc take_spare {type} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\[0-9\]+)_${type}_\[0-9\]+\$" $name - group]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    set tie [$::block findInst "spare_${group}_tie"]
    lassign [$tie getLocation] x y
    set distance [expr {abs($x - $::ref_x) + abs($y - $::ref_y)}]
    if {$best eq "" || $distance < $best_distance
        || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare of type $type"
  }
  puts [format "eco: spare %s, %.2f um from refused_q" [$best getName] \
    [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

set nor2 [take_spare nor2]
set nand2 [take_spare nand2]
set inv [take_spare inv]

# --------------------------------------------------------------
# dont_touch cleared on the edited cells and nets
# --------------------------------------------------------------

set revision {}
foreach bit {0 1} {
  foreach side {hi lo} {
    set inst [$block findInst "u_ring.u_revision.bit${bit}_${side}"]
    if {$inst eq "NULL"} {
      fail "revision tie bit${bit}_${side} not found"
    }
    lappend revision $inst
  }
}

# The nets that gain or lose a pin: the decode terms, pending_q's QN
# and set_valid gain a spare input, the AO33's A2, A3 and B2 nets lose
# it, the groups' tie nets lose the spares' inputs, and the revision
# nets change driver
set edited_cells [concat [list $nor2 $nand2 $inv $ao33] $revision]
set edited_nets [concat $decode [list $pending_bar $set_valid]]
foreach pin {A2 A3 B2} {
  lappend edited_nets [pin_net $ao33 $pin]
}
foreach spare [list $nor2 $nand2 $inv] {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend edited_nets [$iterm getNet]
    }
  }
}
foreach {high low} $revision {
  lappend edited_nets [pin_net $high H] [pin_net $low L]
}
set edited_nets [lsort -unique $edited_nets]

foreach object [concat $edited_cells $edited_nets] {
  set was_kept([$object getName]) [$object isDoNotTouch]
  if {$was_kept([$object getName])} {
    puts "eco: dont_touch cleared on [$object getName]"
  }
  $object setDoNotTouch 0
}

# --------------------------------------------------------------
# REFUSED update
# --------------------------------------------------------------

set commit_write   [odb::dbNet_create $block eco_commit_write]
set commit_write_n [odb::dbNet_create $block eco_commit_write_n]
set refuse_data    [odb::dbNet_create $block eco_refuse_data]

# commit_write = NOR2 of the two inverted decode terms
reconnect $nor2 A [lindex $decode 0]
reconnect $nor2 B [lindex $decode 1]
reconnect $nor2 Y $commit_write
reconnect $inv A $commit_write
reconnect $inv Y $commit_write_n

# pending_q | ~set_valid = NAND2 of pending_q's QN and set_valid
reconnect $nand2 A $pending_bar
reconnect $nand2 B $set_valid
reconnect $nand2 Y $refuse_data

reconnect $ao33 A2 $commit_write
reconnect $ao33 A3 $refuse_data
reconnect $ao33 B2 $commit_write_n

# --------------------------------------------------------------
# REVISION 0x12: bits 0 and 1 to the other cell of their pairs
# --------------------------------------------------------------

foreach {high low} $revision {
  set high_net [pin_net $high H]
  set low_net  [pin_net $low L]
  reconnect $high H $low_net
  reconnect $low L $high_net
}

# --------------------------------------------------------------
# dont_touch set again
# --------------------------------------------------------------

foreach object [concat $edited_cells $edited_nets] {
  $object setDoNotTouch $was_kept([$object getName])
}

# --------------------------------------------------------------
# Wires of the touched nets removed
# --------------------------------------------------------------

foreach net $edited_nets {
  if {[lsearch -exact $touched $net] < 0} {
    fail "[$net getName] was cleared but not edited"
  }
}

set names {}
foreach net $touched {
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    odb::dbWire_destroy $wire
  }
  puts [format "eco: removed %-36s %8.2f um" [$net getName] [ord::dbu_to_microns $length]]
  lappend names [$net getName]
}
set names [lsort $names]
puts "eco: [llength $names] touched nets: $names"

set channel [open $result.spares w]
puts $channel [join [lsort [lmap spare [list $nor2 $nand2 $inv] {$spare getName}]] \n]
close $channel

set channel [open $result.nets w]
puts $channel [join $names \n]
close $channel

write_def $result.def
write_db $result.odb

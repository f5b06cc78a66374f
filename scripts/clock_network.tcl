# ==============================================================
# clock_network.tcl
# Clock network walk and clock tree detection
# ==============================================================

# One input and one output: a buffer or an inverter of the tree
proc is_repeater {inst} {
  set cell [get_property $inst ref_name]
  if {![info exists ::repeaters($cell)]} {
    set inputs 0
    set outputs 0
    foreach pin [get_pins -of_objects $inst] {
      switch [get_property $pin direction] {
        input  { incr inputs }
        output { incr outputs }
      }
    }
    set ::repeaters($cell) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::repeaters($cell)
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc port_net {pin} {
  return [[$pin term] net]
}

# A tree is built once no clock port drives a sink directly. The
# constraints read this flag when they place the port budgets.
set ::clock_tree_built 1
foreach name $::env(PINS_CLOCK) {
  foreach pin [net_loads [port_net [sta::get_port_pin [get_ports $name]]]] {
    if {![is_repeater [$pin instance]]} {
      set ::clock_tree_built 0
    }
  }
}

# ==============================================================
# power_netlist.tcl
# Netlist of the final layout for the power runs
# ==============================================================

source flow/views.tcl
read_def $::env(POWER_DEF)

# Taps and fill have no function and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)

# ==============================================================
# synth.tcl
# gatesyn synthesis of the burst synchronizer
# ==============================================================

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# LVT first: it sets the units and gives the flops and tie cells.
# SLVT adds logic only, so that every flop keeps an LVT scan twin.
set libs $env(SYNTH_LIBS)
read_liberty {*}[lrange $libs 0 end-1]

# RVT buffers serve only the port drivers of the constraints
read_liberty $env(PORT_LIB)

read_liberty [lindex $libs end]

# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------

# Flops map to DFFHQN only, which the floorplan swaps for SDFH
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

set_thread_count 4
read_rtl -top zonda_bsy -blackbox zbsy_revision {*}$rtl_files
set_reset_inputs {rst_n ring_rst_n}

# Registers keep their names and count for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The ICG cell of every clock-gate wrapper stays, also where its
# enable is constant
set_dont_touch [get_cells *.u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

file delete -force $out_dir/eq/in/stages
synthesize -stages $out_dir/eq/in/stages

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

# The revision module is linked in after synthesis
write_netlist $out_dir/zonda_bsy_boxed.v
write_reference $out_dir/eq/in/reference.v -findings $out_dir/eq/reference_findings.txt

report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate              > $out_dir/estimate.txt

# --------------------------------------------------------------
# Threshold mix
# --------------------------------------------------------------

# SLVT may hold at most a quarter of the standard cells
set standard 0
set slvt     0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref]} continue
  incr standard
  if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
}
set share [expr {double($slvt) / $standard}]
set mix [open $out_dir/vt_share.txt w]
puts $mix [format "standard cells %d\nslvt cells %d\nslvt share %.3f" $standard $slvt $share]
close $mix
if {$share > 0.25} {
  error [format "SLVT share %.1f%% is over 25%%" [expr {100 * $share}]]
}

# --------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------

# The netlist is flat. Registers, macros and clock gates keep their
# unit's path, and each gate goes to the unit whose registers it
# feeds, else to the unit of the registers that feed it.
set units {u_front u_drain g_buffer u_config u_ring u_thru u_reset_clk u_reset_ring}
set owner [dict create]
foreach unit $units {
  set count($unit) [llength [get_cells -quiet $unit*]]
  set loads [get_pins -quiet -of_objects [get_cells -quiet $unit*] -filter "direction == input"]
  foreach cell [get_fanin -to $loads -only_cells] {
    set name [get_full_name $cell]
    if {![string match _*_ $name]} continue
    dict lappend owner $name $unit
  }
}
set count(shared) 0
set count(ports)  0
foreach cell [get_cells _*_] {
  set name [get_full_name $cell]
  if {[dict exists $owner $name]} {
    set found [lsort -unique [dict get $owner $name]]
  } else {
    set found {}
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
                     -startpoints_only -only_cells] {
      foreach unit $units {
        if {[string match $unit* [get_full_name $start]]} { lappend found $unit }
      }
    }
    set found [lsort -unique $found]
  }
  switch [llength $found] {
    0       { incr count(ports) }
    1       { incr count($found) }
    default { incr count(shared) }
  }
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-14s %8s" unit cells]
foreach unit [concat $units shared ports] {
  puts $report [format "%-14s %8d" $unit $count($unit)]
}
puts $report [format "%-14s %8d" total [llength [get_cells *]]]
close $report

# --------------------------------------------------------------
# Equivalence job
# --------------------------------------------------------------

# Inputs lie one folder below the job, as the checker requires
set job [open $out_dir/eq/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/zonda_bsy.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'zonda_bsy'"
puts $job "verilog_design2_top: 'zonda_bsy'"
puts $job "liberty_files: \['[join $libs {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ==============================================================
# speed_classes.tcl
# Setup and hold by path class at one stage
# ==============================================================

source flow/corners.tcl
source flow/reports.tcl
if {[string match *.def $::env(SPEED_DB)]} {
  read_def $::env(SPEED_DB)
} else {
  read_db $::env(SPEED_DB)
}

# Ideal clocks and the functional mode alone before the tree, as the
# placement stage times them
# Hold ends are listed below SPEED_HOLD_LIMIT, 0 unless given
set hold_limit 0
if {[info exists ::env(SPEED_HOLD_LIMIT)] && $::env(SPEED_HOLD_LIMIT) ne ""} {
  set hold_limit $::env(SPEED_HOLD_LIMIT)
}
set placed [expr {$::env(SPEED_STAGE) eq "place"}]
if {$placed} {
  source flow/constraints.tcl
  set checks [list max slow $::env(SPEED_LIMIT) min fast $hold_limit]
} else {
  set ::clock_tree_built 1
  read_modes
  set checks [list max slow $::env(SPEED_LIMIT) min fast $hold_limit max shift_slow 0 min shift_fast $hold_limit]
}

# --------------------------------------------------------------
# Parasitics of the stage
# --------------------------------------------------------------

switch $::env(SPEED_STAGE) {
  cts {
    estimate_parasitics -placement
  }
  grt {
    foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layers $share
    }
    global_route -congestion_report_file $::env(SPEED_OUT)/congestion_markers.rpt
    estimate_parasitics -global_routing
  }
  routed {
    foreach scene [scene_names] {
      read_spef -corner $scene $::env(SPEED_SPEF)
    }
  }
}
if {$placed} {
  estimate_parasitics -placement
} else {
  read_budgets
}

# --------------------------------------------------------------
# Classes
# --------------------------------------------------------------

# First match wins. A pattern names the end register or port, or with
# from: the start. Ends on a clock gate are the gate enables.
set classes {
  loop_timing   end  u_drain.u_timing_acc.pos_q*
  loop_phase    end  u_drain.u_phase_acc.phase_q*
  gate_enable   end  */u_icg/*
  sram_read     from g_buffer*.u_buffer.u_bank*
  sram_inputs   end  g_buffer*.u_buffer.u_bank*
  port_samples  from smp_*
  port_thru_in  from thru_in_*
  port_controls from slot_start
  port_scan_in  from scan_*
  port_reset    from rst_n
  port_thru_out end  thru_out_*
  port_symbols  end  sym_*
  port_scan_out end  scan_out*
  port_ring     end  ring_*
  correlator    end  u_front.u_correlator.*
  peak_search   end  u_front.u_search.*
  arctangent    end  u_front.u_estimator.u_cordic.*
  estimator     end  u_front.u_estimator.*
  ingest        end  u_front.u_ingest.*
  front_other   end  u_front.*
  window_select from u_drain.u_window.*
  farrow        end  u_drain.g_lane*.u_farrow.*
  derotator     end  u_drain.g_lane*.u_derotator.*
  drain_window  end  u_drain.u_window.*
  drain_other   end  u_drain.*
  buffer        end  g_buffer*
  config        end  u_config.*
  ring          end  u_ring.*
  through_bus   end  u_thru.*
}

proc object_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

proc class_of {start end} {
  foreach {name side pattern} $::classes {
    set text [expr {$side eq "from" ? $start : $end}]
    if {[string match $pattern $text]} {
      return $name
    }
  }
  return other
}

# --------------------------------------------------------------
# Failing ends
# --------------------------------------------------------------

set out [open $::env(SPEED_OUT)/$::env(SPEED_NAME).rpt w]
set vt_counts [dict create]

proc vt_of {master} {
  foreach {suffix vt} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $master]} {
      return $vt
    }
  }
  return macro
}

foreach {check scene limit} $checks {
  set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 200000 \
              -endpoint_path_count 1 -slack_max $limit]
  set stats [dict create]
  set worst [dict create]
  set on_paths [dict create]
  foreach end $ends {
    set path_slack [get_property $end slack]
    set start [object_name [get_property $end startpoint]]
    set finish [object_name [get_property $end endpoint]]
    set class [class_of $start $finish]
    dict incr stats $class,count
    if {![dict exists $stats $class,tns]} {
      dict set stats $class,tns 0.0
      dict set stats $class,wns $path_slack
      dict set stats $class,failing 0
    }
    if {$path_slack < 0} {
      dict incr stats $class,failing
      dict set stats $class,tns [expr {[dict get $stats $class,tns] + $path_slack}]
    }
    if {$path_slack < [dict get $stats $class,wns]} {
      dict set stats $class,wns $path_slack
    }
    if {![dict exists $worst $class] || $path_slack < [get_property [dict get $worst $class] slack]} {
      dict set worst $class $end
    }
    if {$check eq "max" && $scene eq "slow"} {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set on_paths [get_full_name [get_property $pin instance]] 1
      }
    }
  }
  puts $out "== $check $scene: [llength $ends] ends at or below $limit ps"
  puts $out [format "%-14s %7s %7s %10s %12s" class ends failing worst tns]
  foreach {name side pattern} [concat $::classes {other end *}] {
    if {[dict exists $stats $name,count]} {
      puts $out [format "%-14s %7d %7d %10.1f %12.1f" $name [dict get $stats $name,count] \
        [dict get $stats $name,failing] [dict get $stats $name,wns] [dict get $stats $name,tns]]
    }
  }

  # Worst path of each class, with the Vt and size of its cells
  if {$check eq "max" && $scene eq "slow"} {
    set block [ord::get_db_block]
    set vt_count [dict create]
    foreach name [dict keys $on_paths] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      dict incr vt_count [vt_of [[$inst getMaster] getName]]
    }
    puts $out "cells on failing setup paths by Vt: $vt_count"
    set standard 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL_NAME)} continue
      incr standard
      if {[vt_of [$master getName]] eq "SLVT"} {
        incr slvt
      }
    }
    puts $out "standard cells $standard, SLVT $slvt, SLVT limit [expr {$standard / 4}]"
    foreach class [dict keys $worst] {
      set end [dict get $worst $class]
      puts $out "-- worst $class, slack [format %.1f [get_property $end slack]]"
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set cell ""
        if {![get_property $pin is_port]} {
          set cell [get_property [get_property $pin instance] ref_name]
        }
        puts $out [format "   %9.1f  %-28s %s" [get_property $point arrival] $cell $name]
      }
    }
  }
  puts $out ""
}

# --------------------------------------------------------------
# Loop clock delays
# --------------------------------------------------------------

# The launch and capture clock network delays of the worst path of each
# loop, as report_checks prints them. They differ by the derates on the
# shared part of the tree too, which the pessimism credit gives back, so
# the skew is what remains.
foreach {name pattern} {timing u_drain.u_timing_acc.pos_q* phase u_drain.u_phase_acc.phase_q*} {
  set registers [get_cells $pattern]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -from $registers -to $registers -digits 1
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  set credit 0.0
  regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
  regexp {\n\s*(-?[\d.]+)\s+slack} $text -> loop_slack
  regexp {Startpoint: (\S+)} $text -> loop_start
  regexp {Endpoint: (\S+)} $text -> loop_end
  set launch [lindex $delays 1]
  set capture [lindex $delays 3]
  puts $out [format "loop %-6s slack %7.1f  launch clock %7.1f  capture clock %7.1f  pessimism credit %5.1f  skew %5.1f  %s to %s" \
    $name $loop_slack $launch $capture $credit [expr {$launch - $capture - $credit}] $loop_start $loop_end]
}

if {!$placed} {
  puts $out ""
  puts $out [timing_summary]
}
close $out

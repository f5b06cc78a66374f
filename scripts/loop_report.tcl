# ==============================================================
# loop_report.tcl
# Worst path of each accumulator loop at SS
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LOOP_DEF)
read_sdc $::env(LOOP_SDC)
read_spef $::env(LOOP_SPEF)
set_propagated_clock [all_clocks]

# Each loop: registers that feed themselves through one adder
foreach {name pattern} {
  timing u_drain.u_timing_acc.pos_q*
  phase  u_drain.u_phase_acc.phase_q*
} {
  set registers [get_cells $pattern]
  puts "loop $name: [llength $registers] registers match $pattern"
  report_checks -path_delay max -from $registers -to $registers \
    -fields {slew cap fanout} -digits 1
}

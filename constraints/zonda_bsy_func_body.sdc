# ==============================================================
# zonda_bsy_func_body.sdc
# Functional-mode constraints from a grade's clock and budgets
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name clk      -period $grade_clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Scan shifting is held off in functional operation
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# Environment, resets and crossings
# --------------------------------------------------------------

source [file join [file dirname [info script]] zonda_bsy_common.sdc]

# --------------------------------------------------------------
# clk interfaces
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream
set_input_delay {*}$outside -max $grade_sample_input [get_ports {smp_tdata[*] smp_tvalid}]
set_input_delay {*}$outside -min 0   [get_ports {smp_tdata[*] smp_tvalid}]

# Slot control, reset and scan
set clk_controls [get_ports {slot_start rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -max $grade_port_delay $clk_controls
set_input_delay {*}$outside -min 0   $clk_controls

# Through bus
set_input_delay  {*}$outside -max $grade_thru_delay [get_ports {thru_in_tdata[*] thru_in_tvalid}]
set_input_delay  {*}$outside -min 0   [get_ports {thru_in_tdata[*] thru_in_tvalid}]
set_output_delay {*}$outside -max $grade_thru_delay [get_ports {thru_out_tdata[*] thru_out_tvalid}]
set_output_delay {*}$outside -min 0   [get_ports {thru_out_tdata[*] thru_out_tvalid}]

# Symbol stream
set_output_delay {*}$outside -max $grade_symbol_output [get_ports {sym_tdata[*] sym_tvalid sym_tlast sym_tuser[*]}]
set_output_delay {*}$outside -min 0   [get_ports {sym_tdata[*] sym_tvalid sym_tlast sym_tuser[*]}]

# Scan outputs of chains 0 to 14
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -max $grade_port_delay $clk_scan_out
set_output_delay {*}$outside -min 0   $clk_scan_out

# --------------------------------------------------------------
# ring_clk interfaces
# --------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Ring node, reset and scan chain 15
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_rst_n scan_in[15]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]

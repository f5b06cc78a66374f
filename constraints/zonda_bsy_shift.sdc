# ==============================================================
# zonda_bsy_shift.sdc
# Scan-shift constraints of the burst synchronizer
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Every flop shifts its chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------
# Environment, resets and crossings
# --------------------------------------------------------------

source [file join [file dirname [info script]] zonda_bsy_common.sdc]

# --------------------------------------------------------------
# clk interfaces
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Streams, slot control, reset and scan chains 0 to 14
set clk_inputs [get_ports {smp_tdata[*] smp_tvalid slot_start thru_in_tdata[*] thru_in_tvalid
                           rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                           scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                           scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0    $clk_inputs

set clk_outputs [get_ports {thru_out_tdata[*] thru_out_tvalid sym_tdata[*] sym_tvalid sym_tlast
                            sym_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                            scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                            scan_out[14]}]
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0    $clk_outputs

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

# ==============================================================
# zonda_bsy_common.sdc
# Environment, resets and crossings shared by both modes
# ==============================================================

set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# --------------------------------------------------------------
# Uncertainty
# --------------------------------------------------------------

set setup_uncertainty 28
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {ring_out_data[*] ring_out_valid}]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_*]

# --------------------------------------------------------------
# Reset pins
# --------------------------------------------------------------

# rst_n is asynchronous and only feeds the first stage of its
# synchronizer. Bound it to one clk period and leave hold unchecked.
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_pins u_reset_clk.u_sync.meta_q*/D]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise, into the first stage of its ring_clk synchronizer
set_max_delay $ring_period -ignore_clock_latency \
  -from [get_ports ring_rst_n] -to [get_pins u_reset_ring.u_sync.meta_q*/D]
set_false_path -hold -from [get_ports ring_rst_n]

# --------------------------------------------------------------
# ring_clk to clk
# --------------------------------------------------------------

# Configuration request into the first stage of its clk synchronizer
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells u_ring.cfg_req_q*] -to [get_pins u_config.u_cfg_req_sync.meta_q*/D]
set_false_path -hold \
  -from [get_cells u_ring.cfg_req_q*] -to [get_pins u_config.u_cfg_req_sync.meta_q*/D]

# Status acknowledge into the first stage of its clk synchronizer
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells u_ring.sts_ack_q*] -to [get_pins u_config.u_sts_ack_sync.meta_q*/D]
set_false_path -hold \
  -from [get_cells u_ring.sts_ack_q*] -to [get_pins u_config.u_sts_ack_sync.meta_q*/D]

# The ring domain's reset into the first stage of its clk synchronizer,
# which resets the clk half of the status handshake
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells u_reset_ring.u_sync.sync_q*] -to [get_pins u_config.u_ring_rst_sync.meta_q*/D]
set_false_path -hold \
  -from [get_cells u_reset_ring.u_sync.sync_q*] -to [get_pins u_config.u_ring_rst_sync.meta_q*/D]

# The committed set is held while the request is high and is taken
# only after the synchronized request, so one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells u_ring.comm_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_ring.comm_*] -to [get_clocks clk]

# --------------------------------------------------------------
# clk to ring_clk
# --------------------------------------------------------------

# Configuration acknowledge into the first stage of its ring_clk synchronizer
set_max_delay $ring_period -ignore_clock_latency \
  -from [get_cells u_config.cfg_ack_q*] -to [get_pins u_ring.u_cfg_ack_sync.meta_q*/D]
set_false_path -hold \
  -from [get_cells u_config.cfg_ack_q*] -to [get_pins u_ring.u_cfg_ack_sync.meta_q*/D]

# Status request into the first stage of its ring_clk synchronizer
set_max_delay $ring_period -ignore_clock_latency \
  -from [get_cells u_config.sts_req_q*] -to [get_pins u_ring.u_sts_req_sync.meta_q*/D]
set_false_path -hold \
  -from [get_cells u_config.sts_req_q*] -to [get_pins u_ring.u_sts_req_sync.meta_q*/D]

# The status snapshot changes only in the clk edge that raises the
# request, once the ring has dropped its acknowledge of the last one,
# and it is taken only after the synchronized request, so one ring_clk
# period bounds it.
set_max_delay $ring_period -ignore_clock_latency \
  -from [get_cells u_config.snapshot_q*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_config.snapshot_q*] -to [get_clocks ring_clk]

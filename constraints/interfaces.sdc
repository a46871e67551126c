# ------------------------------------------------------------------
# interfaces.sdc
# Port budgets, drivers and crossings of santee_rx
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports afe*]

set_load 0.050 [get_ports {s_axis_tready m_axis_*}]
set_load 0.020 [get_ports {tdo tdo_en scan_out[*]}]
set_load 0.010 [get_ports afe*]
set_load 0.050 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_load 0.020 [get_ports {tms tdi}]

# ------------------------------------------------------------------
# Budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set tck_edge [at_mean_arrival tck]

# AFE
set afe_inputs [get_ports {afe0_* afe1_* afe2_*}]
set_input_delay {*}$clk_edge -max 3.3 $afe_inputs
set_input_delay {*}$clk_edge -min 0.0 $afe_inputs

# Configuration stream
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$clk_edge -max 4.2 $s_axis_inputs
set_input_delay  {*}$clk_edge -min 0.0 $s_axis_inputs
set_output_delay {*}$clk_edge -max 4.2 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports s_axis_tready]

# Output stream
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser}]
set_output_delay {*}$clk_edge -max 4.2 $m_axis_outputs
set_output_delay {*}$clk_edge -min 0.0 $m_axis_outputs
set_input_delay  {*}$clk_edge -max 4.2 [get_ports m_axis_tready]
set_input_delay  {*}$clk_edge -min 0.0 [get_ports m_axis_tready]

# TAP
set_input_delay  {*}$tck_edge -max 20.0 [get_ports {tms tdi}]
set_input_delay  {*}$tck_edge -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 20.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_edge -min 0.0  [get_ports {tdo tdo_en}]

# Scan chains, timed by the tester at the shift clock
set_input_delay  {*}$clk_edge -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$clk_edge -min 0.0          [get_ports scan_in[*]]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$clk_edge -min 0.0          [get_ports scan_out[*]]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_n is asserted at any time and released through rx_reset_sync, so its
# paths get a bound of one core period in place of a clocked budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check. In func and bist mode its release reaches the
# registers only through rx_reset_sync. In shift mode test_mode bypasses the
# synchronizer, and the tester releases rst_n once, after the first load of
# zeros, and then holds it high (specification 8.1).
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP registers directly while TMS is held high, so it
# gets the same bound as rst_n and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports trst_n]
# No tck edge samples the release against trst_n, since TMS is held high.
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------
# Crossings between clk and tck
# ------------------------------------------------------------------

# TDR bits enter clk through rx_sync with a level handshake; one core period
# bounds the skew between the bits of a handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The synchronizer's first stage has no hold relation to tck.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status returns to tck through rx_sync under the same handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The synchronizer's first stage has no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

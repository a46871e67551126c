# ------------------------------------------------------------------
# shift.sdc
# Scan test constraints of santee_rx
# ------------------------------------------------------------------

set clk_period  50.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan test: reset synchronizer bypassed, scan_en left free so that the
# shift and capture cycles are both timed
set_case_analysis 1 [get_ports test_mode]

# Scan ports keep half a shift period for the tester
set scan_budget [expr {$clk_period / 2}]
source [file join $constraints interfaces.sdc]

# scan_en gates scan_out, so the tester drives it 5 ns ahead of scan_in
set scan_enable_budget [expr {$scan_budget - 5.0}]
set_input_delay {*}$clk_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0.0                 [get_ports scan_en]

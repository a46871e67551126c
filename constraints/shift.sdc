# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of santee_rx
# ------------------------------------------------------------------

set clk_period  50.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Shift mode: clock gates open, reset synchronizer bypassed, chains selected
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan ports keep half a shift period for the tester
set scan_budget [expr {$clk_period / 2}]
source [file join $constraints interfaces.sdc]

# ------------------------------------------------------------------
# bist.sdc
# Memory BIST mode constraints of santee_rx
# ------------------------------------------------------------------

set clk_period  8.333
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# BIST runs under TAP control with scan and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan ports keep half a core period, so the chain ends sit at their pins
set scan_budget [expr {$clk_period / 2}]
source [file join $constraints interfaces.sdc]

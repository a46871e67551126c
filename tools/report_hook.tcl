# ------------------------------------------------------------------
# report_hook.tcl
# Router run that ends on placement and constraint checks
# ------------------------------------------------------------------

# Slack and pulse limits are judged after the clock tree, not here
check_run {placement power_grid clocked timed}
source flow/report_timing.tcl

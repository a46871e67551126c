# ------------------------------------------------------------------
# backend_hooks.tcl
# Router steps of its own for the back-end stages
# ------------------------------------------------------------------

# Checks that end each stage's run
proc hook_start {stage} {
    switch $stage {
        cts         { check_run {placement power_grid clocked} }
        global_route { check_run {placement power_grid clocked} }
        fill        { check_run {placement power_grid routed} }
        default     { check_run {placement power_grid clocked routed} }
    }
}

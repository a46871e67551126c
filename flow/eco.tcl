# ------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
load_stage 5_2_route
load_corners
tree_constraints
layout_estimates
flow_hook start eco
extracted_timing "eco before repair"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only ends that miss on extracted wires are repaired; the cells that this
# adds take the place of fill and decap, and only their nets are rerouted.
set misses 0
foreach scene {slow fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        incr misses
    }
}

if {$misses} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    detailed_placement
    filler_placement -prefix FILLER_ [concat $decap_cells $filler_cells]
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1 \
        -output_drc $results/reports/5_3_eco_drc.rpt
    check_antennas -report_file $results/reports/5_3_antennas.rpt
}

check_supply_pins
save_stage 5_3_eco
if {$misses} {
    extracted_timing "eco after repair"
}

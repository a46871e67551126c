# ------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and antenna check
# ------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
load_stage 5_1_grt
load_corners
tree_constraints
layout_estimates
flow_hook start detail_route

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1 \
    -output_drc $results/reports/5_2_route_drc.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Diodes went in at global route, where rows had room; a violation left
# after detailed routing has no place for a diode among the decap and fill
# cells, so it stops the stage
set violations [check_antennas -report_file $results/reports/5_2_antennas.rpt]
if {$violations} {
    stage_failed "$violations nets break the antenna rules after detailed routing"
}

check_supply_pins
save_stage 5_2_route
extracted_timing "detailed route" 5_2_route

# ------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and antenna cure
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

set route_options [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1]

detailed_route {*}$route_options -output_drc $results/reports/5_2_route_drc.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Rerouted nets can break the ratio again, so diodes and routing repeat
# until the check is clean or the rounds run out
for {set round 0} {$round < $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $results/reports/5_2_antennas.rpt]
    puts "detailed route: antenna round $round, $violations nets"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_supply_pins
    detailed_route {*}$route_options -output_drc $results/reports/5_2_route_drc.rpt
}

check_supply_pins
save_stage 5_2_route
extracted_timing "detailed route" 5_2_route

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
extracted_timing "eco before repair" 5_2_route

# ------------------------------------------------------------------
# Failing ends
# ------------------------------------------------------------------

proc failing_pins {delay floor} {
    set pins {}
    foreach scene {slow fast} {
        foreach path [find_timing_paths -scene $scene -path_delay $delay -slack_max $floor \
                          -group_path_count 10000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $pins]
}

set setup_pins [failing_pins max $eco_setup_margin]
set hold_pins  [failing_pins min 0]
puts "eco: [llength $setup_pins] setup ends under $eco_setup_margin ns and [llength $hold_pins] failing hold ends"

# ------------------------------------------------------------------
# Room for new cells
# ------------------------------------------------------------------

# Only fill and decap near a failing end and its driver make way. Decap
# placed among routed wires can break M1.b, so the cleared rows get fill
# cells alone afterwards.
proc is_filler {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[lsearch -exact [concat $::decap_cells $::filler_cells] $name] >= 0}]
}

proc clear_around {pins reach} {
    set boxes {}
    foreach name $pins {
        set pin [get_pins $name]
        set insts [list [get_cells -of_objects $pin]]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend insts [get_cells -of_objects $driver]
        }
        foreach cell $insts {
            set box [[[block] findInst [get_full_name $cell]] getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set removed 0
    foreach inst [[block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fill and decap cells make way"
}

# ------------------------------------------------------------------
# Hold buffers on late paths
# ------------------------------------------------------------------

# Hold repair on estimated wires can pad a path that extraction shows has
# hold slack to spare, and then setup fails on it. The hold buffers on each
# failing setup path go, and hold repair on extracted wires puts back only
# what the path needs.
proc hold_buffers_on {pins} {
    set buffers {}
    foreach name $pins {
        foreach path [find_timing_paths -scene slow -path_delay max -to [get_pins $name]] {
            foreach point [get_property $path points] {
                set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {[string match hold* $cell]} {
                    lappend buffers $cell
                }
            }
        }
    }
    return [lsort -unique $buffers]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

if {[llength $setup_pins] || [llength $hold_pins]} {
    clear_around [concat $setup_pins $hold_pins] [database_units $eco_reach]

    # Cells that stand keep their places, so only new and resized cells move
    set standing {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend standing [$inst getName]
        }
    }

    global_route -start_incremental
    set padding [hold_buffers_on $setup_pins]
    puts "eco: [llength $padding] hold buffers on failing setup paths"
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
    if {[llength $setup_pins]} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    foreach name $standing {
        set inst [[block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement -prefix ECO_FILLER_ $filler_cells
    check_placement
    global_route -end_incremental

    detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1 \
        -output_drc $results/reports/5_3_eco_drc.rpt
    check_antennas -report_file $results/reports/5_3_antennas.rpt
}

check_supply_pins
save_stage 5_3_eco
extracted_timing "eco after repair" 5_3_eco

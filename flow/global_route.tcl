# ------------------------------------------------------------------
# global_route.tcl
# Global routing, antenna repair, decap and fill cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pins.tcl]
load_stage 4_cts
file mkdir $results/reports
load_corners
tree_constraints
layout_estimates
flow_hook start global_route

# ------------------------------------------------------------------
# SRAM input diodes
# ------------------------------------------------------------------

# The SRAM abstracts carry no gate area, so the antenna check cannot see
# the gates behind their inputs. Each input on a driven signal net gets a
# diode of its own beside the pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [driver_inst $net]
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create [block] $diode_master macro_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "global route: $diodes diodes at SRAM inputs"
check_supply_pins
detailed_placement

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The channels between the macros of a row hold no cells, so Metal2 there
# needs no room for pin access. Without this the vertical channel between
# the deinterleaver macros overflowed, and the router took nets from the
# north of the middle rows round the east end of the die.
foreach {row orientation members} $macro_rows {
    set wrappers [dict keys $members]
    foreach west [lrange $wrappers 0 end-1] east [lrange $wrappers 1 end] {
        if {[list $west $east] eq $pin_gap} {
            continue
        }
        lassign [macro_box $west] west_x0 west_y0 west_x1 west_y1
        lassign [macro_box $east] east_x0 east_y0 east_x1 east_y1
        set channel [list $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]]
        set_global_routing_region_adjustment $channel -layer Metal2 -adjustment $channel_adjustment
    }
}
set_routing_layers -signal $min_route_layer-$max_route_layer

global_route -congestion_report_file $results/reports/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners "global route before repair"

# Rebuffered nets from placement can span a few hundred microns by now, so
# slew and capacitance are repaired on the global routes before timing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners "global route after repair"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $results/reports/5_1_antennas.rpt

# ------------------------------------------------------------------
# Decap and fill cells
# ------------------------------------------------------------------

# Decap goes into every gap of four sites or more before detailed routing,
# where its Metal1 stays clear of M1.b; narrower gaps take fill cells
filler_placement -prefix FILLER_ [concat $decap_cells $filler_cells]
check_placement

check_supply_pins
save_stage 5_1_grt

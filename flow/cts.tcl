# ------------------------------------------------------------------
# cts.tcl
# Clock trees, early SRAM clock branch and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] pins.tcl]
load_stage 3_3_detail
load_corners
flow_constraints
layout_estimates
flow_hook start cts

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder balances every sink it sees and ignores latency set on
# pins, so the SRAM clock pins leave the net before the tree is built and
# get a shorter branch of their own afterwards.
set sram_iterms {}
foreach {group wrappers} $sram_clock_groups {
    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        foreach pin $sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                stage_failed "[$inst getName]/$pin is not on a clock net"
            }
            $iterm disconnect
            dict lappend sram_iterms $group $iterm
        }
    }
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $tree_cluster_size \
    -buf_list $tree_buffers -root_buf $tree_root_buffer

# ------------------------------------------------------------------
# Early SRAM branch
# ------------------------------------------------------------------

proc add_buffer {master name input x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    return $net
}

proc centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

# The branch starts behind the tree's root buffer, with one buffer a group
# of macros that drives the macros' clock pins itself. Fed straight from the
# port, the branch puts a long wire on the port net, and the timing models
# then promised 16 ps more than the layout.
set port_net  [[[block] findBTerm $scan_clock] getNet]
set tree_root ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set tree_root [$iterm getInst]
    }
}
if {$tree_root eq ""} {
    stage_failed "no root buffer of the $scan_clock tree"
}
set root_net [[$tree_root findITerm X] getNet]

set group_places {}
dict for {group iterms} $sram_iterms {
    dict set group_places $group [centre [lmap iterm $iterms {iterm_place $iterm}]]
}
set sram_root [add_buffer [lindex $sram_root_buffers 0] sram_clock_root $root_net {*}[centre [dict values $group_places]]]

dict for {group iterms} $sram_iterms {
    set group_net [add_buffer [dict get $sram_group_buffers $group] sram_clock_$group $sram_root {*}[dict get $group_places $group]]
    set macros {}
    foreach iterm $iterms {
        dict lappend macros [$iterm getInst] $iterm
    }
    dict for {inst pins} $macros {
        foreach iterm $pins {
            $iterm connect $group_net
        }
    }
}
check_supply_pins
detailed_placement

# ------------------------------------------------------------------
# Advance of the SRAM clock
# ------------------------------------------------------------------

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stage_failed "no clk arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc sram_advance {scene} {
    set registers [mean_clock_arrival clk $scene]
    set arrivals {}
    dict for {group iterms} $::sram_iterms {
        foreach iterm $iterms {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set arrival [clock_arrival $pin $scene]
            lappend arrivals $arrival
            puts [format "cts: %s %s advance %.3f ns" $scene $pin [expr {$registers - $arrival}]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "cts: %s registers at %.3f ns, SRAM clock pins at %.3f to %.3f ns, mean advance %.3f ns" $scene \
        $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$registers - $mean}]]
    return [expr {$registers - $mean}]
}

tree_constraints
layout_estimates
estimate_parasitics -placement

# The register tree's depth follows the placement and the gates, so the
# branch's root takes the size whose mean advance at the slow corner comes
# nearest the lead
set root_inst [[block] findInst sram_clock_root]
set best_root {}
foreach master $sram_root_buffers {
    $root_inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set advance [sram_advance slow]
    set miss [expr {abs($advance - $sram_clock_lead)}]
    if {$best_root eq "" || $miss < [lindex $best_root 1]} {
        set best_root [list $master $miss]
    }
}
$root_inst swapMaster [[ord::get_db] findMaster [lindex $best_root 0]]
detailed_placement
estimate_parasitics -placement
puts "cts: SRAM branch root [lindex $best_root 0]"
sram_advance slow
sram_advance fast

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

report_corners "cts before repair"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement

estimate_parasitics -placement
report_corners "cts after repair"
sram_advance slow

check_supply_pins
save_stage 4_cts

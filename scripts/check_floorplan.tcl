# ------------------------------------------------------------------
# check_floorplan.tcl
# Holds a placed DEF to the floorplan and scan targets
# ------------------------------------------------------------------

source flow/settings.tcl
set def   $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_def $def

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {name passed detail} {
    puts [format "%-14s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::unit}]
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

# The die and core must equal the outline fixed at RTL freeze
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_left  [um [$core xMin]]
set core_low   [um [$core yMin]]
set outline_ok [expr {abs($die_width / $die_height - $aspect_ratio) < 0.01}]
foreach {measured fixed} [list $die_width [lindex $die_size 0] $die_height [lindex $die_size 1] \
        $core_left [lindex $core_origin 0] $core_low [lindex $core_origin 1] \
        [um [$core dx]] [lindex $core_size 0] [um [$core dy]] [lindex $core_size 1]] {
    if {abs($measured - $fixed) > 0.005} {
        set outline_ok 0
    }
}
result outline $outline_ok [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height [um [$core dx]] [um [$core dy]] $core_left $core_low]

# Standard cells without fill and decap, and macros, over the core
set cell_area  0.0
set macro_area 0.0
set sinks      0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        lappend macros $inst
        incr sinks
    } elseif {![string match *fill* $name] && ![string match *decap* $name]} {
        set cell_area [expr {$cell_area + [area $master]}]
        if {[string match sg13g2_*df* $name]} {
            incr sinks
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Before the tree, the tree and timing repair still to come are added as
# the floorplan counted them
set expected $cell_area
if {$stage eq "placed"} {
    set buffer_area [area [[ord::get_db] findMaster $tree_buffer]]
    set expected [expr {$cell_area * (1 + $timing_growth) + ceil($sinks / ($tree_fanout - 1.0)) * $buffer_area}]
}
set measured [expr {100 * ($expected + $macro_area) / $core_area}]
result utilization [expr {abs($measured - 100 * $utilization) <= 1.0}] \
    [format "%.1f%% (%s; now %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $measured $stage [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc macro_of {wrapper} {
    foreach inst $::macros {
        if {[regexp "^${wrapper}\[./\]$::macro_leaf\$" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set placed_macros 0
set good_macros 0
foreach {row orientation members} $macro_rows {
    foreach {wrapper trial_x} $members {
        set inst [macro_of $wrapper]
        if {$inst eq ""} {
            result macro 0 "$wrapper has no macro"
            continue
        }
        incr placed_macros
        set box [$inst getBBox]
        switch $row {
            north { set edge_ok [expr {[$box yMax] == [$core yMax]}] }
            south { set edge_ok [expr {[$box yMin] == [$core yMin]}] }
            default {
                set offset [um [expr {([$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]) / 2}]]
                set edge_ok [expr {abs($offset) < [um [$core dy]] / 4}]
            }
        }
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                          [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        set orient [$inst getOrient]
        set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        if {$orient ne $orientation || !$edge_ok || !$inside || !$fixed} {
            result macro 0 "$wrapper: $orient in row $row (wants $orientation), at its edge $edge_ok, inside $inside, fixed $fixed"
        } else {
            incr good_macros
        }
    }
}
result macros [expr {$good_macros == [llength $macros] && $placed_macros == [llength $macros]}] \
    "$good_macros of [llength $macros] macros in their rows and orientations"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set halo [expr {round($macro_halo * $unit)}]
set short_halos 0
foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        incr short_halos
    }
}
result halos [expr {$short_halos == 0}] "$short_halos macros without a $macro_halo um halo"

# No cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells inside a macro halo"

set channels 0
foreach {row orientation members} $macro_rows {
    set channels [expr {$channels + [llength $members] / 2 - 1}]
}
set channels [expr {$channels - 1}]
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result channels [expr {$soft >= $channels}] "$soft soft blockages for $channels channels"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_place {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc edge_of {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set sides {
    afe*        west
    s_axis_*    east
    m_axis_*    east
    tck         south
    tms         south
    tdi         south
    trst_n      south
    tdo*        south
    scan_*      south
    test_mode   south
    clk         south
    rst_n       south
}
set misplaced {}
set afe_heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [pin_place $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$name on $layer"
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted ne [edge_of $box]} {
        lappend misplaced "$name on [edge_of $box], not $wanted"
    }
    if {[regexp {^afe(\d)_} $name -> phase]} {
        dict lappend afe_heights $phase [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$name in $centre_pins} {
        set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_width / 2)}]
        if {$offset > 0.1 * $die_width} {
            lappend misplaced [format "%s %.0f um from the middle" $name $offset]
        }
    }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {, }] : "every interface on its edge"}]

# Phase 0 to the north, then phases 1 and 2
set ordered 1
for {set phase 0} {$phase < 2} {incr phase} {
    set upper [dict get $afe_heights $phase]
    set lower [dict get $afe_heights [expr {$phase + 1}]]
    if {[tcl::mathfunc::min {*}$upper] <= [tcl::mathfunc::max {*}$lower]} {
        set ordered 0
    }
}
result afe-order $ordered "afe0 north of afe1, afe1 north of afe2"

# Supply taps: three on the north edge and three on the south per rail
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set north 0
    set south 0
    set other 0
    if {$bterm ne "NULL"} {
        foreach box [pin_place $bterm] {
            set edge [edge_of $box]
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                incr other
            } elseif {$edge eq "north"} {
                incr north
            } elseif {$edge eq "south"} {
                incr south
            } else {
                incr other
            }
        }
    }
    result taps-$name [expr {$north == $tap_count && $south == $tap_count && $other == 0}] \
        "$north north and $south south on TopMetal1, $other elsewhere"
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
            incr high_wires
        }
    }
}
result layers [expr {$min_route_layer in {Metal1 Metal2} && $max_route_layer eq "Metal5" && $high_wires == 0}] \
    "signals on $min_route_layer to $max_route_layer, $high_wires signal shapes above Metal5"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks from a scan output back through buffers and SCD pins to its input
proc trace_chain {port} {
    set flops {}
    set net [[$::block findBTerm $port] getNet]
    for {set steps 0} {$steps < 100000} {incr steps} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] ne $port} {
            return [list [[lindex [$net getBTerms] 0] getName] $flops]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $flops]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # scan_out is gated with scan_en through an AND2 on input A
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_and2_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_sdf* $master]} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } else {
            return [list "" $flops]
        }
        if {$net eq "NULL"} {
            return [list "" $flops]
        }
    }
    return [list "" $flops]
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [expr {[string match *gcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
set wrong_clock 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain "scan_out\[$chain\]"] start flops
    if {$start ne "scan_in\[$chain\]"} {
        result chain-$chain 0 "scan_out\[$chain\] does not trace back to scan_in\[$chain\] ([llength $flops] flops)"
    }
    foreach flop $flops {
        if {[clock_root $flop] ne $scan_clock} {
            incr wrong_clock
        }
    }
    set chained [expr {$chained + [llength $flops]}]
    lappend lengths [llength $flops]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result chains [expr {$chained == $scan_flops && $wrong_clock == 0 && $longest - $shortest <= 1}] \
    "$scan_chains chains of [join $lengths {, }] hold $chained of $scan_flops scan flops, $wrong_clock off the $scan_clock clock"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: pass"

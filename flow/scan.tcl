# ------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching by location
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it; empty where the clock comes from logic.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            sg13g2_buf_*    -
            sg13g2_inv_*    { set through A }
            sg13g2_slgcp_*  -
            sg13g2_lgcp_*   { set through CLK }
            default         { return "" }
        }
        set net [[[$driver getInst] findITerm $through] getNet]
    }
    return ""
}

proc is_flop {inst} {
    return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc driven_by_port {net} {
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# First stages of synchronizers: a flop fed straight from a flop of
# another clock, or a reset synchronizer's flop that loads a tie-high while
# a port resets it. They stay plain flops, so no chain passes them.
proc first_stage {inst domain domains} {
    set source [driver_inst [[$inst findITerm D] getNet]]
    if {$source ne "" && [is_flop $source]} {
        return [expr {[dict get $domains [$source getName]] ne $domain}]
    }
    if {$source ne "" && [[$source getMaster] getName] eq "sg13g2_tiehi"} {
        set reset [$inst findITerm RESET_B]
        return [expr {$reset ne "NULL" && [driven_by_port [$reset getNet]]}]
    }
    return 0
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc flop_domains {} {
    set domains {}
    foreach inst [[block] getInsts] {
        if {[is_flop $inst]} {
            dict set domains [$inst getName] [clock_port [$inst findITerm CLK]]
        }
    }
    return $domains
}

# ------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------

# Swaps every plain flop of the scan clock for its scan twin, SCE on
# scan_en and SCD open until stitching. Returns the added area in um2.
proc replace_scan_flops {} {
    set db [ord::get_db]
    set domains [flop_domains]
    set scan_enable [[[block] findBTerm scan_en] getNet]
    set added 0.0
    set replaced 0
    set skipped {}

    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $domains $name]} {
            continue
        }
        set domain [dict get $domains $name]
        if {$domain eq ""} {
            stage_failed "no clock port found for flop $name"
        }
        if {$domain ne $::scan_clock} {
            continue
        }
        if {[first_stage $inst $domain $domains]} {
            lappend skipped $name
            continue
        }
        set master [$inst getMaster]
        if {![dict exists $::scan_masters [$master getName]]} {
            continue
        }

        set twin [$db findMaster [dict get $::scan_masters [$master getName]]]
        set scan_flop [odb::dbInst_create [block] $twin ${name}.scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        set added [expr {$added + [master_area $twin] - [master_area $master]}]
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr replaced
    }

    puts "scan: $replaced flops replaced, [llength $skipped] synchronizer first stages kept plain"
    foreach name $skipped {
        puts "scan:   kept $name"
    }
    return $added
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orders the scan flops along a serpentine over columns of tiles and cuts
# the order into equal chains, each from scan_in[i] to scan_out[i].
proc stitch_scan_chains {tile} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lassign [inst_centre $inst] x y
            set column [expr {int($x / $tile)}]
            set key_y [expr {$column % 2 ? -$y : $y}]
            lappend flops [list $column $key_y $x $inst]
        }
    }
    set flops [lsort -real -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $::scan_chains} {
        stage_failed "only $total scan flops for $::scan_chains chains"
    }

    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {$chain * $total / $::scan_chains}]
        set last  [expr {($chain + 1) * $total / $::scan_chains - 1}]
        set scan_in [[block] findBTerm "scan_in\[$chain\]"]
        set scan_out [[block] findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            stage_failed "scan ports of chain $chain are missing"
        }

        set previous [$scan_in getNet]
        foreach entry [lrange $flops $first $last] {
            set inst [lindex $entry 3]
            [$inst findITerm SCD] connect $previous
            set previous [flop_output $inst]
        }
        drive_scan_out $scan_out $previous $chain
        lappend lengths [expr {$last - $first + 1}]
    }
    puts "scan: $total flops in $::scan_chains chains of [join $lengths {, }]"
}

proc flop_output {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName].scan_q]
        $q connect $net
    }
    return [$q getNet]
}

# The port was tied low by synthesis: the tie cell gives way to a buffer
# from the chain's last flop.
# Each scan output is the chain's last flop gated by scan_en, so that it
# holds 0 in functional mode as the RTL's tied output does
proc drive_scan_out {port net chain} {
    set port_net [$port getNet]
    set tie [driver_inst $port_net]
    if {$tie ne ""} {
        if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
            stage_failed "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set gate [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[[block] findBTerm scan_en] getNet]
    [$gate findITerm X] connect $port_net
    set box [[driver_inst $net] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
}

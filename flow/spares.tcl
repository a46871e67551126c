# ------------------------------------------------------------------
# spares.tcl
# Spare cell clusters within reach of every cell
# ------------------------------------------------------------------

proc placed_cells {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match *fill* [$master getName]] && [$inst isPlaced]} {
            lappend cells [concat [inst_centre $inst] [list $inst]]
        }
    }
    return $cells
}

proc nearest {x y points} {
    set best 1e12
    set found {}
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $point
        }
    }
    return [list $best $found]
}

proc under_macro {x y} {
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x >= [microns [$box xMin]] - $::macro_halo && $x <= [microns [$box xMax]] + $::macro_halo
            && $y >= [microns [$box yMin]] - $::macro_halo && $y <= [microns [$box yMax]] + $::macro_halo} {
            return 1
        }
    }
    return 0
}

# Anchors on a grid of spare_pitch, each moved onto the nearest placed cell
# so that it lies in rows, then more anchors for any cell still out of reach.
# A grid point with no placed cell in reach keeps its anchor where it is
# unless a macro covers it, because the clock tree can later put buffers in
# rows that placement left empty.
proc spare_anchors {cells} {
    set core [[block] getCoreArea]
    set reach [expr {$::spare_reach - $::spare_margin}]
    set anchors {}
    for {set x [expr {[microns [$core xMin]] + $::spare_pitch / 2}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $::spare_pitch}]} {
        for {set y [expr {[microns [$core yMin]] + $::spare_pitch / 2}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $::spare_pitch}]} {
            lassign [nearest $x $y $cells] distance cell
            if {$cell ne "" && $distance < $reach} {
                lappend anchors [lrange $cell 0 1]
            } elseif {![under_macro $x $y]} {
                lappend anchors [list $x $y]
            }
        }
    }
    foreach cell $cells {
        lassign $cell x y
        if {[lindex [nearest $x $y $anchors] 0] > $reach} {
            lappend anchors [list $x $y]
        }
    }
    return $anchors
}

proc tie_net {cluster kind index} {
    set name spare_${cluster}_${kind}_$index
    set cell [expr {$kind eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin  [expr {$kind eq "high" ? "L_HI" : "L_LO"}]
    set tie  [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
    set net  [odb::dbNet_create [block] ${name}_net]
    [$tie findITerm $pin] connect $net
    return [list $tie $net]
}

proc place_spares {} {
    set db [ord::get_db]
    set cells [placed_cells]
    set anchors [spare_anchors $cells]
    set cluster 0
    foreach anchor $anchors {
        lassign $anchor x y
        set members {}
        foreach {cell count} $::spare_cluster {
            for {set i 0} {$i < $count} {incr i} {
                lappend members [odb::dbInst_create [block] [$db findMaster $cell] spare_${cluster}_${cell}_$i]
            }
        }

        # Inputs tied: resets inactive, everything else low. Spare flops take
        # the core clock, so that the tree reaches them before any change.
        set loads 0
        set ties {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [[[block] findBTerm $::scan_clock] getNet]
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    if {![info exists high]} {
                        lassign [tie_net $cluster high 0] tie high
                        lappend ties $tie
                    }
                    $iterm connect $high
                    continue
                }
                if {$loads % $::tie_fanout == 0} {
                    lassign [tie_net $cluster low [expr {$loads / $::tie_fanout}]] tie low
                    lappend ties $tie
                }
                $iterm connect $low
                incr loads
            }
        }
        unset -nocomplain high

        foreach inst [concat $members $ties] {
            $inst setLocation [database_units $x] [database_units $y]
            $inst setPlacementStatus PLACED
            if {![string match *df* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr cluster
    }
    puts "spares: $cluster clusters"
}

# Every placed cell must lie within spare_reach of a cluster's centre
proc check_spares {} {
    set centres {}
    set sums {}
    foreach inst [[block] getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            lassign [inst_centre $inst] x y
            dict lappend sums $cluster [list $x $y]
        }
    }
    dict for {cluster points} $sums {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    set worst 0.0
    set farthest ""
    foreach cell [placed_cells] {
        lassign $cell x y
        set distance [lindex [nearest $x $y $centres] 0]
        if {$distance > $worst} {
            set worst $distance
            set farthest [[lindex $cell 2] getName]
        }
    }
    puts [format "spares: %d clusters, farthest cell %s %.1f um from a cluster" [llength $centres] $farthest $worst]
    if {$worst > $::spare_reach} {
        stage_failed "a cell lies [format %.1f $worst] um from the nearest spare cluster"
    }
}

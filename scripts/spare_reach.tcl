# ------------------------------------------------------------------
# spare_reach.tcl
# Distance from every standard cell to a spare cluster
# ------------------------------------------------------------------

source flow/settings.tcl
set def $::env(SPARE_DEF)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_def $def

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

# ------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        lappend members($cluster) [centre $inst]
    }
}
if {[array size members] == 0} {
    puts "spare_reach: FAIL, no spare cluster in $def"
    exit 1
}

set centres {}
foreach cluster [array names members] {
    set x 0.0
    set y 0.0
    foreach point $members($cluster) {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $members($cluster)]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ------------------------------------------------------------------
# Farthest cell
# ------------------------------------------------------------------

# Fill, decap, taps and antenna diodes hold no logic that a change could need
set worst 0.0
set worst_cell ""
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {fill|decap|tap|antenna} [$master getName]]} {
        continue
    }
    incr cells
    lassign [centre $inst] x y
    set best 1e9
    foreach point $centres {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell [$inst getName]
    }
}

set verdict [expr {$worst <= $spare_reach ? "pass" : "FAIL"}]
puts [format "spare_reach: %s, %d clusters, %d cells, farthest %.1f um (%s), limit %.1f um" \
    $verdict [llength $centres] $cells $worst $worst_cell $spare_reach]
exit [expr {$verdict eq "pass" ? 0 : 1}]

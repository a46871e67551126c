# ------------------------------------------------------------------
# floorplan.tcl
# Scan flops, outline, macro rows and pins of santee_rx
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pins.tcl]

read_verilog $netlist
link_design $design

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Done first, so that the predicted utilization counts the scan flops
set scan_area [replace_scan_flops]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The outline is fixed; the expected area only predicts the utilization
lassign $die_size die_width die_height
lassign $core_origin left bottom
lassign $core_size core_width core_height

set cell_area  0.0
set macro_area 0.0
set sinks      0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr sinks
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[is_flop $inst]} {
            incr sinks
        }
    }
}

# Clock tree: leaves of tree_fanout sinks and the levels above them
set db           [ord::get_db]
set tree_area    [expr {ceil($sinks / ($tree_fanout - 1.0)) * [master_area [$db findMaster $tree_buffer]]}]

set cluster_area 0.0
foreach {cell count} $spare_cluster {
    set cluster_area [expr {$cluster_area + $count * [master_area [$db findMaster $cell]]}]
}
set cluster_area [expr {$cluster_area + 4 * [master_area [$db findMaster sg13g2_tielo]]}]
set clusters     [expr {int(ceil($core_width / $spare_pitch) * ceil($core_height / $spare_pitch))}]
set spare_area   [expr {$clusters * $cluster_area}]
set final_area   [expr {($cell_area + $spare_area) * (1 + $placement_growth) * (1 + $timing_growth) + $tree_area}]

puts [format "floorplan: cells %.0f um2 (scan %.0f), spares %.0f, tree %.0f, final %.0f, macros %.0f" \
    $cell_area $scan_area $spare_area $tree_area $final_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, predicted utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * ($final_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]] \
    -site      $site

# Tracks on the cells' grid, 0.48 um in x and 0.42 um in y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

set core_left   $left
set core_bottom $bottom
set core_top    [expr {$bottom + $core_height}]
set scale       [expr {$core_width / [lindex $trial_core 0]}]
set island_mid  [expr {$core_bottom + round($core_height / 2 / $row_height) * $row_height}]

foreach {row orientation members} $macro_rows {
    set east_end 0.0
    foreach {wrapper trial_x} $members {
        set inst   [find_macro $wrapper]
        set master [$inst getMaster]
        set prefix [lindex [split $wrapper _] 0]_[lindex [split $wrapper _] 1]
        if {[$master getName] ne [dict get $macro_masters $prefix]} {
            stage_failed "$wrapper holds [$master getName], not [dict get $macro_masters $prefix]"
        }
        set width  [microns [$master getWidth]]
        set height [microns [$master getHeight]]

        # Plan position scaled to this core, at least a channel from the last
        set x [expr {$trial_x * $scale}]
        if {$east_end > 0 && $x < $east_end + $macro_channel} {
            set x [expr {$east_end + $macro_channel}]
        }
        set x [expr {$core_left + round($x / $site_width) * $site_width}]
        set east_end [expr {$x + $width - $core_left}]

        switch $row {
            north { set y [expr {$core_top - $height}] }
            south { set y $core_bottom }
            upper { set y [expr {$island_mid + $island_gap / 2}] }
            lower { set y [expr {$island_mid - $island_gap / 2 - $height}] }
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        # Halo as a keep-out record on the instance
        set halo [database_units $macro_halo]
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# ------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------

set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [[block] getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_failed "macro [$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        stage_failed "macro [$inst getName] is not placed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    foreach other_inst [lrange $macros [expr {$i + 1}] end] {
        set other [$other_inst getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            stage_failed "macros [[lindex $macros $i] getName] and [$other_inst getName] overlap"
        }
    }
}

# ------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------

# Row pieces in the channels between macros are dropped: they would hold no
# logic behind the soft blockages, and their rails could miss the straps.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $macro_channel}]

# Soft blockages over the channels of each row and their mouths, except
# the south pin gap
foreach {row orientation members} $macro_rows {
    set wrappers [dict keys $members]
    foreach west [lrange $wrappers 0 end-1] east [lrange $wrappers 1 end] {
        lassign [macro_box $west] west_x0 west_y0 west_x1 west_y1
        lassign [macro_box $east] east_x0 east_y0 east_x1 east_y1
        if {[list $west $east] eq $pin_gap} {
            continue
        }
        if {$row in {north lower}} {
            set y0 [expr {max($west_y0, $east_y0) - $channel_mouth}]
            set y1 [expr {min($west_y1, $east_y1)}]
        } else {
            set y0 [expr {max($west_y0, $east_y0)}]
            set y1 [expr {min($west_y1, $east_y1) + $channel_mouth}]
        }
        set blockage [odb::dbBlockage_create [block] \
            [database_units $west_x1] [database_units $y0] [database_units $east_x0] [database_units $y1]]
        $blockage setSoft
    }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

constrain_pins
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns

save_stage 1_floorplan

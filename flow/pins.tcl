# ------------------------------------------------------------------
# pins.tcl
# Pin regions by interface and edge
# ------------------------------------------------------------------

proc macro_box {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc find_macro {wrapper} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]$::macro_leaf\$" [$inst getName]]} {
            return $inst
        }
    }
    stage_failed "no macro $::macro_leaf found in $wrapper"
}

proc constrain_pins {} {
    set core [[block] getCoreArea]
    set die  [[block] getDieArea]
    set core_bottom [microns [$core yMin]]
    set core_top    [microns [$core yMax]]
    set die_width   [microns [$die xMax]]

    # AFE on the west edge between the corner macros, phase 0 to the north
    set west_low  [expr {[lindex [macro_box u_sb_p1_b] 3] + $::macro_halo}]
    set west_high [expr {[lindex [macro_box u_sb_p0_a] 1] - $::macro_halo}]
    set share [expr {($west_high - $west_low) / [llength $::afe_order]}]
    set top $west_high
    foreach phase $::afe_order {
        set bottom [expr {$top - $share}]
        set_io_pin_constraint -pin_names [get_ports ${phase}_*] \
            -region [format "left:%.2f-%.2f" $bottom $top]
        set top $bottom
    }

    # Streams on the east edge, configuration above output
    set middle [expr {($core_bottom + $core_top) / 2}]
    set reach  [expr {($core_top - $core_bottom) / 4}]
    set_io_pin_constraint -pin_names [get_ports s_axis_*] \
        -region [format "right:%.2f-%.2f" $middle [expr {$middle + $reach}]]
    set_io_pin_constraint -pin_names [get_ports m_axis_*] \
        -region [format "right:%.2f-%.2f" [expr {$middle - $reach}] $middle]

    # Core clock and reset at the end of the south pin gap nearest the
    # middle, TAP and scan in the rest of the gap
    set gap_west [expr {[lindex [macro_box [lindex $::pin_gap 0]] 2] + $::macro_halo}]
    set gap_east [expr {[lindex [macro_box [lindex $::pin_gap 1]] 0] - $::macro_halo}]
    if {abs($gap_west - $die_width / 2) < abs($gap_east - $die_width / 2)} {
        set centre_low  $gap_west
        set centre_high [expr {$gap_west + $::centre_span}]
        set test_low    $centre_high
        set test_high   $gap_east
    } else {
        set centre_low  [expr {$gap_east - $::centre_span}]
        set centre_high $gap_east
        set test_low    $gap_west
        set test_high   $centre_low
    }
    set_io_pin_constraint -pin_names [get_ports $::centre_pins] \
        -region [format "bottom:%.2f-%.2f" $centre_low $centre_high]
    set_io_pin_constraint -pin_names [get_ports $::south_pins] \
        -region [format "bottom:%.2f-%.2f" $test_low $test_high]
}

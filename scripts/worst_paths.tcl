# ------------------------------------------------------------------
# worst_paths.tcl
# Worst setup and hold endpoints of the final layout
# ------------------------------------------------------------------

source flow/settings.tcl
set final   [expr {[info exists ::env(PATHS_FINAL)] ? $::env(PATHS_FINAL) : "build/flow/final"}]
set corner  $::env(PATHS_CORNER)
set mode    $::env(PATHS_MODE)
set check   $::env(PATHS_CHECK)
set spef    $::env(PATHS_SPEF)
set count   10

# One corner a session, with that corner's libraries only
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_corner sram_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach shape $sram_shapes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_$sram_corner.lib
}
read_def $final/$design.def
read_spef $spef

set clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc path_class {start end start_clock end_clock} {
    set start_cell [pin_owner $start]
    set end_cell   [pin_owner $end]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {$start_clock ne $end_clock} {
        return "clock crossing"
    }
    if {[string match *RESET_B $end_name]} {
        return "reset recovery"
    }
    if {[string match *slgcp* $end_cell]} {
        return "clock gating"
    }
    if {[string match */SCD $end_name]} {
        return "scan stitch"
    }
    if {$start_cell eq "port" || $end_cell eq "port"} {
        return port
    }
    if {[string match RM_IHPSG13* $start_cell]} {
        return "SRAM read"
    }
    if {[string match RM_IHPSG13* $end_cell]} {
        return "SRAM input"
    }
    if {[string match *u_sync* $end_name] || [string match *sync_stage* $end_name]} {
        return "synchronizer"
    }
    if {[string match u_viterbi.* $start_name] && [regexp {^u_viterbi\.(u_best\.|metric|staging)} $end_name]} {
        return "ACS recursion"
    }
    if {[string match *u_tap* $end_name] || [string match *u_ijtag* $end_name]} {
        return "TAP and IJTAG"
    }
    return "[lindex [split $end_name .] 0] logic"
}

# A path from an unclocked start has no start clock
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_property $clock name]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends  [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "worst %s endpoints, %s mode, %s corner" $check $mode $corner]
puts [format "%-3s %9s  %-18s %-60s %s" No. Slack Class Start End]
set number 0
foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    incr number
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set start_clock [get_property [get_property $path_end startpoint_clock] name]
    set end_clock   [get_property [get_property $path_end endpoint_clock] name]
    puts [format "%-3d %9.3f  %-18s %-60s %s" $number [get_property $path_end slack] \
        [path_class $start $end $start_clock $end_clock] [get_full_name $start] [get_full_name $end]]
}

# Worst endpoint of each class among the worst thousands
set class_count 5000
set class_ends [find_timing_paths -path_delay $delay -group_path_count $class_count -endpoint_path_count 1 -sort_by_slack]
set class_worst [dict create]
foreach path_end $class_ends {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock   [clock_name [get_property $path_end endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    if {![dict exists $class_worst $class]} {
        dict set class_worst $class [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end]]
    }
}
puts [format "worst %s by class, %s mode, %s corner, %d endpoints read" $check $mode $corner [llength $class_ends]]
foreach class [dict keys $class_worst] {
    lassign [dict get $class_worst $class] slack start end
    puts [format "%-22s %9.3f  %-60s %s" $class $slack $start $end]
}

# Clock-gate enables apart, since the gate's clock pin is ahead of its
# registers and no other endpoint class shows them
set gate_pins [get_pins -hierarchical */GATE]
if {[llength $gate_pins] == 0} {
    puts "worst_paths: FAIL: no clock-gate enable pin"
    exit 1
}
set gate_ends [find_timing_paths -path_delay $delay -to $gate_pins -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
if {[llength $gate_ends] == 0} {
    puts "worst_paths: FAIL: no timed path to a clock-gate enable"
    exit 1
}
puts [format "worst %s clock-gating checks, %s mode, %s corner, %d gate enables" $check $mode $corner [llength $gate_pins]]
set number 0
foreach path_end $gate_ends {
    incr number
    puts [format "%-3d %9.3f  %-18s %-60s %s" $number [get_property $path_end slack] "clock gating" \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# scan_en apart in the shift mode, to the scan enables of the chain flops,
# the test enables of the clock gates and the gated scan outputs
if {$mode eq "shift"} {
    set scan_enable [get_ports scan_en]
    set flop_pins   [list]
    set gate_pins   [list]
    foreach pin [get_pins -hierarchical */SCE] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_slgcp* $cell]} {
            lappend gate_pins $pin
        } elseif {[string match sg13g2_sdf* $cell]} {
            lappend flop_pins $pin
        }
    }
    set targets [list "scan flop SE" $flop_pins "clock gate TE" $gate_pins "scan output" [get_ports scan_out*]]
    foreach {target pins} $targets {
        if {[llength $pins] == 0} {
            puts "worst_paths: FAIL: no $target pin"
            exit 1
        }
        set scan_ends [find_timing_paths -path_delay $delay -from $scan_enable -to $pins -group_path_count 3 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $scan_ends] == 0} {
            puts "worst_paths: FAIL: no timed path from scan_en to a $target pin"
            exit 1
        }
        puts [format "worst %s from scan_en to %s, %s mode, %s corner, %d pins" $check $target $mode $corner \
            [llength $pins]]
        set number 0
        foreach path_end $scan_ends {
            incr number
            puts [format "%-3d %9.3f  %-18s %-60s %s" $number [get_property $path_end slack] "scan enable" \
                scan_en [get_full_name [get_property $path_end endpoint]]]
        }
    }
}

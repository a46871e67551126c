# ------------------------------------------------------------------
# check_models.tcl
# Timing models against flat timing at the ports
# ------------------------------------------------------------------

set design santee_rx
set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work   $::env(CHECK_DIR)

# Port groups: name, budget in ns, inputs, outputs. Scan ports keep half
# the core period in functional mode.
set groups {
    afe     3.3    {afe0_* afe1_* afe2_*}                          {}
    s_axis  4.2    {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}    {s_axis_tready}
    m_axis  4.2    {m_axis_tready}                                 {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser}
    tap     20.0   {tms tdi}                                       {tdo tdo_en}
    scan    4.1665 {scan_in[*]}                                    {scan_out[*]}
}
set checks {setup max inputs hold min inputs output_max max outputs output_min min outputs}

# A difference beyond this share of the budget fails, and so does a slow
# model that promises more slack than its tables' interpolation explains.
# With the driving cells, the clock and data slews fall between the
# model's table points and the clock port's wire is lumped, which moved
# port paths by up to 6 ps against flat timing (under 2 ps without them).
set budget_share 0.05
set optimism_ns  0.010

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

# {group,check {port slack}} of one side; a port without a path has none
proc read_figures {path} {
    set channel [open $path]
    set figures {}
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line group check port slack
        dict set figures $group,$check $port $slack
    }
    close $channel
    return $figures
}

proc worst {slacks} {
    set found [lsearch -all -inline -not -exact $slacks none]
    if {![llength $found]} { return - }
    format %.4f [tcl::mathfunc::min {*}$found]
}

if {$side eq "compare"} {
    set row "%-6s %-7s %-11s %9s %9s %9s %8s  %s"
    set failures 0
    puts [format $row corner group check model_ns flat_ns diff_ns budget% verdict]
    foreach corner $::env(CHECK_CORNER) {
        set model [read_figures $work/$corner.model.tsv]
        set flat  [read_figures $work/$corner.flat.tsv]
        foreach {group budget inputs outputs} $groups {
            foreach {check delay ports} $checks {
                if {![llength [set $ports]]} continue
                set model_ports [dict get $model $group,$check]
                set flat_ports  [dict get $flat $group,$check]

                # Each port is compared, and the row shows the largest
                # difference; a positive one means the model promises more
                set verdict ok
                set largest 0.0
                set untimed 0
                dict for {port flat_slack} $flat_ports {
                    set model_slack [expr {[dict exists $model_ports $port] ? [dict get $model_ports $port] : "missing"}]
                    if {$model_slack eq "none" && $flat_slack eq "none"} {
                        incr untimed
                        continue
                    }
                    if {"none" in [list $model_slack $flat_slack] || $model_slack eq "missing"} {
                        set verdict "FAIL: $port is timed on one side only"
                        continue
                    }
                    set difference [expr {$model_slack - $flat_slack}]
                    if {abs($difference) > abs($largest)} { set largest $difference }
                    if {abs($difference) > $budget_share * $budget} {
                        set verdict "FAIL: $port over [expr {round($budget_share * 100)}]% of the budget"
                    } elseif {$corner eq "slow" && $difference > $optimism_ns && $verdict eq "ok"} {
                        set verdict "FAIL: $port optimistic at the slow corner"
                    }
                }

                set difference [format %+.4f $largest]
                set share [format %.2f [expr {abs($largest) / $budget * 100}]]

                # Scan outputs are gated off in functional mode, so neither
                # side times them there
                if {$untimed == [dict size $flat_ports]} {
                    lassign {- - "untimed on both sides"} difference share verdict
                }
                if {[string match FAIL* $verdict]} { incr failures }
                puts [format $row $corner $group $check [worst [dict values $model_ports]] [worst [dict values $flat_ports]] \
                    $difference $share $verdict]
            }
        }
    }
    if {$failures} {
        puts "check_models: FAIL: $failures rows"
        exit 1
    }
    puts "check_models: pass"
    exit 0
}

# ------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow  {slow_1p08V_125C slow_1p08V_125C max}
    typ   {typ_1p20V_25C   typ_1p20V_25C   nom}
    fast  {fast_1p32V_m40C fast_1p32V_m55C min}
}
lassign [dict get $corners $corner] cell_corner sram_corner rc_corner
set views $::env(CHECK_VIEWS)

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

# ------------------------------------------------------------------
# Design: the model alone, or the flat netlist with its parasitics
# ------------------------------------------------------------------

if {$side eq "model"} {
    read_liberty $::env(CHECK_MODELS)/${design}_$corner.lib

    # The model stands in a top of its own, with the block's ports
    set declarations {}
    set channel [open $views/$design.v]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $channel
    set wrapper [open $work/$corner.wrapper.v w]
    puts $wrapper "module ${design}_model ([join $names {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper " $design u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/$corner.wrapper.v
    link_design ${design}_model
} else {
    foreach shape {256x32 512x64 512x32 256x16 64x64} {
        read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_$sram_corner.lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$rc_corner.spef
}

# Functional constraints, tck included. Without clock_tree_built the
# port delays count from the clock ports on both sides, since a model
# holds no registers whose mean arrival they could take.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Worst slack of each port and check
# ------------------------------------------------------------------

set channel [open $work/$corner.$side.tsv w]
foreach {group budget inputs outputs} $groups {
    foreach {check delay ports} $checks {
        set patterns [set $ports]
        if {![llength $patterns]} continue
        set direction [expr {$ports eq "inputs" ? "-from" : "-to"}]
        foreach port [get_ports $patterns] {
            set worst none
            foreach path [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            puts $channel "$group $check [get_full_name $port] $worst"
        }
    }
}
close $channel
puts "check_models: $side figures of the $corner corner in $work/$corner.$side.tsv"

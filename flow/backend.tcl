# ------------------------------------------------------------------
# backend.tcl
# Corners, settings and hooks of the back-end stages
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set backend_threads   8
set_thread_count $backend_threads

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets as well
set tree_cluster_size 8
set tree_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer  sg13g2_buf_16

# SRAM clock pins hang on a branch of their own, so that they are fed
# about 0.7 ns ahead of the register leaves. Each group holds at most 8
# clock pins, the kit's fanout limit, and the symbol buffers of the north
# and south rows form a group each (runs/rebuild_1_2.rst gives the branches
# tried).
set sram_clock_pins   {A_CLK A_BIST_CLK}
set sram_clock_lead   0.7
set sram_root_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

# Branch groups by place, so that no group wire crosses the die, each with
# the weakest buffer that keeps its macros near the lead
set sram_clock_groups {
    northwest {u_sb_p0_a u_sb_p0_b u_sb_p1_a}
    southwest {u_sb_p1_b u_sb_p2_a u_sb_p2_b}
    middle    {u_nm_p0 u_nm_p1 u_nm_p2 u_sv}
    northeast {u_rs_0}
    southeast {u_rs_1}
    east      {u_di_p0 u_di_p1 u_di_p2}
}
set sram_group_buffers {
    northwest sg13g2_buf_8
    southwest sg13g2_buf_8
    middle    sg13g2_buf_8
    northeast sg13g2_buf_2
    southeast sg13g2_buf_2
    east      sg13g2_buf_4
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set setup_margin      0.05

# Global-route repair aims past the floor, because extracted wires on long
# nets read up to 0.7 ns worse than the router's estimate
set route_setup_margin 0.6

# Hold into the SRAMs needs 0.1 ns at the fast corner to survive extraction
set hold_margin       0.10
set hold_buffer_limit 30

# Routed repair clears fill this far around a failing end and its driver
set eco_reach         20.0
set eco_hold_margin   0.03

# Routed repair takes every setup end under this slack, which is the
# specification's floor of 0.4 ns at the slow corner with a little to spare
set eco_setup_margin  0.45

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Less capacity on Metal2 and Metal3 keeps pin access free and shortens
# detailed routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set channel_adjustment 0.15
set antenna_diode     sg13g2_antennanp
set antenna_margin    10
set route_iterations  64
set route_seed        1

# Decap in the free row space; fill cells take the gaps under four sites
set decap_cells       {sg13g2_decap_8 sg13g2_decap_4}
set filler_cells      {sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Setup is closed at the slow corner and hold at both, each as a scene of
# its own on the libraries read by common.tcl and the fast ones read here
proc load_corners {} {
    foreach shape $::sram_shapes {
        read_liberty $::kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_fast_1p32V_m55C.lib
    }
    read_liberty $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

    set slow {}
    set fast {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match *_slow_* $name]} {
            lappend slow $name
        } elseif {[string match *_fast_* $name]} {
            lappend fast $name
        }
    }
    define_scene slow -liberty $slow
    define_scene fast -liberty $fast
}

proc report_corners {label} {
    foreach scene {slow fast} {
        puts [format "%s: %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Mode constraints after the tree: port budgets then count from the mean
# arrival at the registers, and clocks stay propagated
proc tree_constraints {} {
    set ::clock_tree_built 1
    flow_constraints
    set_propagated_clock [all_clocks]
}

# Extracted parasitics of a routed stage, handed to the timer through a
# SPEF file. The database is saved first, because extraction drops the
# router's metal patches.
#
# Each corner reads its own copy with the capacitance scaled as in the
# views and sign-off (RC_MAX and RC_MIN of backend.mk). On nominal wires the
# routed repair passed paths that sign-off then read 0.4 ns worse, because
# long nets carry most of their delay in the wire.
set rc_scales {slow 1.12 fast 0.88}

proc extracted_timing {label stage} {
    set nominal $::results/reports/$stage.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $nominal
    foreach {scene scale} $::rc_scales {
        set in [open $nominal]
        set text [read $in]
        close $in
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            stage_failed "no capacitance unit in $nominal"
        }
        set scaled $::results/reports/$stage.$scene.spef
        set out [open $scaled w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $scene $scaled
    }
    report_corners $label
}

# ------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------

# Steps that only one router offers stand in the file named by FLOW_HOOKS;
# a stage runs hook_NAME from it where that exists
proc flow_hook {name args} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    if {![info exists ::hooks_loaded]} {
        source $::env(FLOW_HOOKS)
        set ::hooks_loaded 1
    }
    if {[info procs hook_$name] ne ""} {
        hook_$name {*}$args
    }
}

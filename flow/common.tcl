# ------------------------------------------------------------------
# common.tcl
# Libraries, stage files and checks shared by the stages
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Cell views of the kit's flow platform, which sign-off reads too
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach shape $sram_shapes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_slow_1p08V_125C.lib
}

# ------------------------------------------------------------------
# Stage files
# ------------------------------------------------------------------

proc load_stage {name} {
    read_db $::results/$name.odb
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}

proc stage_failed {message} {
    puts stderr "stage failed: $message"
    exit 1
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# Cells added after the grid take their supplies here; one left without
# a supply stops the stage.
proc check_supply_pins {} {
    global_connect
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                stage_failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}

# ------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------

# Ports that take a set_max_delay bound in place of an input delay
set asynchronous_inputs {rst_n trst_n}

# Reads a mode's SDC and stops on an unconstrained endpoint, an unclocked
# register, a loop or an input without a budget.
proc check_constraints {sdc} {
    read_sdc $sdc
    set report $::results/check_setup.[file rootname [file tail $sdc]].rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks -no_output_delay > $report
    set findings [string trim [read_text $report]]
    if {$findings ne ""} {
        stage_failed "$sdc leaves gaps, see $report"
    }

    check_setup -verbose -no_input_delay > $report
    set open_inputs {}
    foreach line [split [read_text $report] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::asynchronous_inputs} {
            lappend open_inputs $port
        }
    }
    if {[llength $open_inputs]} {
        stage_failed "$sdc gives no input delay to $open_inputs"
    }
    file delete $report
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Parasitics and cells for repair
# ------------------------------------------------------------------

proc layout_estimates {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal $::min_route_layer-$::max_route_layer
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp}
}

# Mode constraints with scan_en and test_mode left free, so that placement
# and repair see functional and shift paths at once
proc flow_constraints {} {
    read_sdc $::constraints_dir/func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]

    # scan_en reaches scan_out through the output gates, which the shift
    # mode allows 5 ns. Timed here from the mean clock arrival at the
    # functional period, that path keeps about 4 ns.
    set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
}

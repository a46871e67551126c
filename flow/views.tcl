# ------------------------------------------------------------------
# views.tcl
# Abstract, netlists, parasitics, timing models and constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set view     $::env(VIEW)
set database $::env(VIEW_DATABASE)
set out      $::env(VIEW_DIR)

# ------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $database

    # The database holds no TopMetal2, so the abstract leaves that layer
    # to the chip; its fill exists in the GDS alone
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_pg.v
    exit
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The sign-off's extractor runs this part, and reads the layout as DEF
if {$view eq "parasitics"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach shape $sram_shapes {
        read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
    }
    read_def [file rootname $database].def

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${design}_nom.spef
    exit
}

# ------------------------------------------------------------------
# Corner libraries
# ------------------------------------------------------------------

# One corner a session: a model written with several corners loaded
# takes the slow clock-to-output at every corner
set corners {
    slow  {slow_1p08V_125C slow_1p08V_125C max}
    typ   {typ_1p20V_25C   typ_1p20V_25C   nom}
    fast  {fast_1p32V_m40C fast_1p32V_m55C min}
}
set mode [expr {$view in {func shift bist} ? $view : "func"}]
set corner [expr {[dict exists $corners $view] ? $view : "slow"}]
lassign [dict get $corners $corner] cell_corner sram_corner rc_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach shape $sram_shapes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_$sram_corner.lib
}
read_db $database

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# The parasitics come first, so that the port budgets take the routed
# clock arrival as sign-off does
if {$view eq $mode} {
    read_spef $out/${design}_$rc_corner.spef
    set clock_tree_built 1
    read_sdc $constraints_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/${design}_$mode.sdc
    exit
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# The constraints come without driving cells, which the model would
# otherwise count into every arc from the clock port. The parasitics
# follow them, since a load set later is timed wrongly until they are
# read again.
set clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/${design}_$rc_corner.spef

write_timing_model -library_name ${design}_$view $out/${design}_$view.lib

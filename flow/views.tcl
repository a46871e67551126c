# ------------------------------------------------------------------
# views.tcl
# Abstract, timing model, netlist, parasitics and constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set view  $::env(VIEW)
set final $results/final
set mode  [expr {$view in {func shift bist} ? $view : "func"}]
set_thread_count 8

# Only one corner's libraries are loaded, since a model written with
# several loaded takes the slow clock-to-output at every corner
set corner_names {
    slow     {slow_1p08V_125C slow_1p08V_125C}
    typ      {typ_1p20V_25C   typ_1p20V_25C}
    fast     {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names [expr {[dict exists $corner_names $view] ? $view : "slow"}]] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach shape $sram_shapes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_$sram_corner.lib
}
read_db $final/$design.odb

# Constraints after the tree, with clocks propagated; each mode's are
# written in a session of their own
set clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
if {$view eq $mode} {
    write_sdc $final/${design}_$mode.sdc
    exit
}

# Parasitics of the routed and filled layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ------------------------------------------------------------------

if {$view eq "abstract"} {
    # The database holds no TopMetal2, so the abstract leaves that layer
    # to the chip; its fill exists in the GDS alone
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
    write_verilog $final/$design.v
    write_spef $final/$design.spef
    exit
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

write_timing_model -library_name ${design}_$view $final/${design}_$view.lib

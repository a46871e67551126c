# ------------------------------------------------------------------
# synth.tcl
# gatesyn script for santee_rx at the slow corner
# ------------------------------------------------------------------

# Arguments: top, netlist, stages folder, SDC, then the RTL files
lassign $argv top netlist stages sdc
set rtl   [lrange $argv 4 end]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {256x32 512x64 512x32 256x16 64x64}

set_thread_count 4

# ------------------------------------------------------------------
# Libraries, cells first and macros last
# ------------------------------------------------------------------

# Cells as the kit's flow platform gives them, which sign-off reads too

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach shape $srams {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_slow_1p08V_125C.lib
}

# Scan flops are swapped in by the floorplan stage, clock gates come only
# from rx_clock_gate, and tri-state, latch, delay and probe cells stay out.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_dfrbp_2
}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach shape $srams {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}

# ------------------------------------------------------------------
# Registers as written
# ------------------------------------------------------------------

set_register_policy keep
set_reset_inputs {rst_n trst_n}
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Every module kept, for the area report by unit
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
    set_keep_hierarchy -all
}

read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $stages

report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 20 > [file rootname $netlist].timing.rpt
write_netlist $netlist

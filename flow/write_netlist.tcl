# ------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a saved stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set stage $::env(FLOW_STAGE)
load_stage $stage
write_verilog $results/$stage.v

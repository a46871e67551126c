# ------------------------------------------------------------------
# scan_spares.tcl
# Scan chains, spare clusters and electrical repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 3_1_global

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

stitch_scan_chains $scan_tile

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

# scan_en reaches every scan flop, so repair gives it a buffer tree here
flow_constraints
layout_estimates
buffer_ports
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

place_spares

check_supply_pins
save_stage 3_2_scan

# ------------------------------------------------------------------
# detail_place.tcl
# Legal placement and placement checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 3_2_scan
layout_estimates

detailed_placement
check_placement -verbose
check_spares

check_supply_pins
save_stage 3_3_detail

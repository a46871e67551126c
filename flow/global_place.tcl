# ------------------------------------------------------------------
# global_place.tcl
# Global placement and final pin places
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pins.tcl]
load_stage 2_pdn
flow_constraints
layout_estimates

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Pins move to their cells within the edge regions of each interface
constrain_pins
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns

check_supply_pins
save_stage 3_1_global

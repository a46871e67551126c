# ------------------------------------------------------------------
# eco.tcl
# Metal-only ZC_INVERT change built from spare cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend.tcl]
set_thread_count $threads

read_db $results/start.odb
load_corners
tree_constraints
layout_estimates
flow_hook start zc_invert

# ------------------------------------------------------------------
# Spares and the nets they join
# ------------------------------------------------------------------

# Cluster 36 lies beside the CONTROL register bits, clusters 17, 15 and 8
# beside the AFE zero-crossing flops of phases 0, 1 and 2.
set register_cluster 36
set phase_clusters   {0 17 1 15 2 8}

set flop      spare_${register_cluster}_sg13g2_sdfrbpq_1_0
set next_mux  spare_${register_cluster}_sg13g2_mux2_1_0
set read_gate spare_${register_cluster}_sg13g2_nand2_1_0
set read_mask spare_${register_cluster}_sg13g2_nand2_1_1
set read_inv  spare_${register_cluster}_sg13g2_inv_1_0

# Nets of the frozen netlist: the CONTROL write enable (it loads
# cfg_phase_enable), data bit 3 of the stream, the read decode of address
# 0x01, the inverted read value of bit 3 and a core reset branch
set control_write  _02781_
set write_data     {u_config.port_data[3]}
set control_read   _02304_
set read_value_n   net4143
set reset_branch   net6245
set response_gate  _34169_
set zc_flop        {g_phase[%d].u_front_end.afe_zc_q$_DFF_PP0_}

proc inst {name} {
    set found [[block] findInst $name]
    if {$found eq "NULL"} {
        stage_failed "no instance $name"
    }
    return $found
}

proc net {name} {
    set found [[block] findNet $name]
    if {$found eq "NULL"} {
        stage_failed "no net $name"
    }
    return $found
}

proc pin {inst_name pin_name} {
    set iterm [[inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stage_failed "no pin $inst_name/$pin_name"
    }
    return $iterm
}

# Synthesis appends the flop type to a register's name, and the database
# escapes its brackets
proc register {name} {
    foreach candidate [[block] getInsts] {
        if {[string first "$name\$" [string map {\\ ""} [$candidate getName]]] == 0} {
            return $candidate
        }
    }
    stage_failed "no register $name"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Roles of the frozen nets
# ------------------------------------------------------------------

# The names hold only for the frozen database, so each net's role is
# checked before anything is rewired
foreach bit {0 1 2} {
    set next [driver [[[register "u_config.cfg_phase_enable\[$bit\]"] findITerm D] getNet]]
    if {$control_write ni [input_nets $next]} {
        stage_failed "$control_write does not load cfg_phase_enable\[$bit\]"
    }
}

set bit_zero [[[register "u_config.cfg_phase_enable\[0\]"] findITerm Q] getNet]
set readers {}
foreach iterm [$bit_zero getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lappend readers [[$iterm getInst] getName]
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
                lappend readers [[$next getInst] getName]
            }
        }
    }
}
set decoded 0
foreach iterm [[net $control_read] getITerms] {
    if {[[$iterm getInst] getName] in $readers} {
        set decoded 1
    }
}
if {!$decoded} {
    stage_failed "$control_read does not select cfg_phase_enable\[0\] for a read"
}

set response [register "u_config.response_value\[3\]"]
if {[[driver [[$response findITerm D] getNet]] getName] ne $response_gate} {
    stage_failed "$response_gate does not drive response_value\[3\]"
}
if {[[[pin $response_gate A2] getNet] getName] ne $read_value_n} {
    stage_failed "$read_value_n is not the read value of bit 3"
}

set reset_loads 0
foreach iterm [[net $reset_branch] getITerms] {
    if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] ne "RESET_B" || ![string match u_config.* [[$iterm getInst] getName]]} {
            stage_failed "$reset_branch is not a reset branch of the configuration registers"
        }
        incr reset_loads
    }
}
if {$reset_loads >= 8} {
    stage_failed "$reset_branch has no room under the fanout limit of 8"
}

# Every net whose pins change loses its wires and is routed again
set touched {}

proc rewire {inst_name pin_name net_name} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    set new [[block] findNet $net_name]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create [block] $net_name]
    }
    $iterm connect $new
    lappend ::touched $net_name
}

# The flow keeps spare gates dont_touch, so the ones used are released
foreach name [list $flop $next_mux $read_gate $read_mask $read_inv] {
    [inst $name] setDoNotTouch 0
}
foreach {phase cluster} $phase_clusters {
    [inst spare_${cluster}_sg13g2_xor2_1_0] setDoNotTouch 0
}

# ------------------------------------------------------------------
# Fill on the signal layers
# ------------------------------------------------------------------

# Metal fill of the frozen layout would block or short the new wires, so
# it leaves the layers that the rules file of the change names, and is
# drawn again on them after routing
set rules_file $results/fill_rules.json
set fill_layers [lsort -unique [regexp -all -inline {Metal[0-9]} [read_text $rules_file]]]
set removed 0
foreach fill [[block] getFills] {
    if {[[$fill getTechLayer] getName] in $fill_layers} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "eco: $removed fill shapes removed on $fill_layers"

global_route -start_incremental

# ------------------------------------------------------------------
# ZC_INVERT register bit
# ------------------------------------------------------------------

rewire $flop     D       eco_zc_invert_next
rewire $flop     RESET_B $reset_branch
rewire $flop     Q       eco_zc_invert
rewire $next_mux A0      eco_zc_invert
rewire $next_mux A1      $write_data
rewire $next_mux S       $control_write
rewire $next_mux X       eco_zc_invert_next

# ------------------------------------------------------------------
# Read-back of CONTROL bit 3
# ------------------------------------------------------------------

# The response register takes the inverted read value of bit 3, so the
# new term pulls it low while address 0x01 is read with ZC_INVERT set
rewire $read_gate     A  $control_read
rewire $read_gate     B  eco_zc_invert
rewire $read_gate     Y  eco_zc_read_n
rewire $read_mask     A  $read_value_n
rewire $read_mask     B  eco_zc_read_n
rewire $read_mask     Y  eco_read_value_3
rewire $read_inv      A  eco_read_value_3
rewire $read_inv      Y  eco_read_value_3_n
rewire $response_gate A2 eco_read_value_3_n

# ------------------------------------------------------------------
# Zero-crossing polarity
# ------------------------------------------------------------------

foreach {phase cluster} $phase_clusters {
    set xor  spare_${cluster}_sg13g2_xor2_1_0
    set port [[pin [format $zc_flop $phase] D] getNet]
    rewire $xor A [$port getName]
    rewire $xor B eco_zc_invert
    rewire $xor X eco_afe${phase}_zc
    rewire [format $zc_flop $phase] D eco_afe${phase}_zc
}

foreach {phase cluster} $phase_clusters {
    [inst spare_${cluster}_sg13g2_xor2_1_0] setDoNotTouch 1
}
foreach name [list $next_mux $read_gate $read_mask $read_inv] {
    [inst $name] setDoNotTouch 1
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets rerouted: $touched"

global_route -end_incremental

detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1 \
    -output_drc $results/reports/zc_invert_drc.rpt

# Diodes would add cells to the base layers, so a violation here stops
# the change rather than being repaired
set violations [check_antennas -report_file $results/reports/zc_invert_antennas.rpt]
if {$violations} {
    stage_failed "$violations nets break the antenna rules"
}

# ------------------------------------------------------------------
# Fill again
# ------------------------------------------------------------------

set die [[block] getDieArea]
density_fill -rules $rules_file \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

check_supply_pins
save_stage $design
extracted_timing "zc_invert" $design

# ------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay min_max -through [get_nets eco_zc_invert] -format full_clock_expanded
    foreach phase {0 1 2} {
        report_checks -scenes $scene -path_delay min_max -through [get_nets eco_afe${phase}_zc]
    }
    report_checks -scenes $scene -path_delay min_max -through [get_nets eco_read_value_3_n]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

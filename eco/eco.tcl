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
# Frozen nets
# ------------------------------------------------------------------

# Registers by name; the CONTROL write enable and read select are found
# below from the registers around them
set write_data     {u_config.port_data[3]}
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc distance {first second} {
    return [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
}

# ------------------------------------------------------------------
# CONTROL write enable and read select
# ------------------------------------------------------------------

proc combinational {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_* $master] && ![string match *df* $master] && ![string match *lgcp* $master]}]
}

proc signal_inputs {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# The write enable is the input that the next-state gates of the three
# phase-enable bits share, leaving out its own inverted copy
set shared {}
foreach bit {0 1 2} {
    set next [driver [[[register "u_config.cfg_phase_enable\[$bit\]"] findITerm D] getNet]]
    set nets [input_nets $next]
    set shared [expr {$bit == 0 ? $nets : [lmap name $shared {expr {$name in $nets ? $name : [continue]}}]}]
}
set enables {}
foreach name $shared {
    set source [driver [net $name]]
    if {[string match sg13g2_inv_* [[$source getMaster] getName]] && [lindex [input_nets $source] 0] in $shared} {
        continue
    }
    lappend enables $name
}
if {[llength $enables] != 1} {
    stage_failed "the phase-enable bits share [llength $enables] write enables ($enables), not one"
}
set control_write [lindex $enables 0]

# Synthesis may keep the enable active low and pair its inverted copy with
# the write data. The next-state gate pairs one enable with the register's
# own output, directly or inverted: that is the hold enable, and the write
# enable is its inverted copy, where synthesis made one.
proc through_buffers {net} {
    for {set step 0} {$step < 6} {incr step} {
        set source [driver $net]
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    return [$net getName]
}

proc inverse_of {name other} {
    set source [driver [net $name]]
    return [expr {$source ne "NULL" && [string match sg13g2_inv_* [[$source getMaster] getName]]
                  && [through_buffers [[$source findITerm A] getNet]] eq $other}]
}

set next     [driver [[[register "u_config.cfg_phase_enable\[0\]"] findITerm D] getNet]]
set own_net  [[[[register "u_config.cfg_phase_enable\[0\]"] findITerm Q] getNet] getName]
set hold     ""
foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[$next findITerm $first] eq "NULL" || [$next findITerm $second] eq "NULL"} {
        continue
    }
    set mine [through_buffers [[$next findITerm $first] getNet]]
    if {$mine eq $own_net || [inverse_of $mine $own_net]} {
        set hold [through_buffers [[$next findITerm $second] getNet]]
    }
}
if {$hold eq $control_write} {
    foreach name $shared {
        if {$name ne $hold && ([inverse_of $name $hold] || [inverse_of $hold $name])} {
            set control_write $name
        }
    }
}
if {$control_write eq $hold} {
    stage_failed "CONTROL's write enable $control_write holds cfg_phase_enable\[0\], and no inverted copy was found"
}

# Combinational cells within depth steps after a net, and before a net,
# each with its distance
proc cone {net depth direction} {
    set found [dict create]
    set front [list $net]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach wire $front {
            if {$direction eq "forward"} {
                set cells {}
                foreach iterm [$wire getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend cells [$iterm getInst]
                    }
                }
            } else {
                set cells [list [driver $wire]]
            }
            foreach cell $cells {
                if {$cell eq "NULL" || ![combinational $cell] || [dict exists $found [$cell getName]]} {
                    continue
                }
                dict set found [$cell getName] $step
                foreach iterm [$cell getITerms] {
                    set wanted [expr {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
                    if {$wanted && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# The read select of address 0x01 meets each phase-enable bit in the first
# gate with several inputs on the way to the response register, as the
# other input of the bit's AND term
set partners {A1 A2 A2 A1 B1 B2 B2 B1 A B B A}
set selects {}
foreach bit {0 1 2} {
    set bit_net  [[[register "u_config.cfg_phase_enable\[$bit\]"] findITerm Q] getNet]
    set ahead    [cone $bit_net 10 forward]
    set behind   [cone [[[register "u_config.response_value\[$bit\]"] findITerm D] getNet] 10 backward]
    set steps    {}
    dict for {name step} $ahead {
        if {[dict exists $behind $name]} {
            lappend steps [list $step $name]
        }
    }
    set path     [lmap entry [lsort -integer -index 0 $steps] {lindex $entry 1}]
    set select   ""
    foreach name $path {
        set gate [inst $name]
        if {[llength [signal_inputs $gate]] < 2} {
            continue
        }
        set path_nets [list [$bit_net getName]]
        foreach earlier $path {
            foreach iterm [[inst $earlier] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend path_nets [[$iterm getNet] getName]
                }
            }
        }
        foreach iterm [signal_inputs $gate] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getNet] getName] in $path_nets && [dict exists $partners $pin]} {
                set select [[[$gate findITerm [dict get $partners $pin]] getNet] getName]
            }
        }
        break
    }
    if {$select eq ""} {
        stage_failed "no read select found for cfg_phase_enable\[$bit\]"
    }
    lappend selects $select
}
if {[llength [lsort -unique $selects]] != 1} {
    stage_failed "the phase-enable bits have different read selects ($selects)"
}
set control_read [lindex $selects 0]
puts "eco: CONTROL write enable $control_write, read select $control_read"

# The response register of bit 3 loads through one of two gate forms that
# synthesis gives the hold-or-load choice: an o21ai whose B1 holds the
# register and whose A2 is the inverted read value, or an inverter behind
# an a22oi whose one AND pair holds the register and whose other pair takes
# the true read value and the load enable, the inverse of the hold enable
set response   [register "u_config.response_value\[3\]"]
set response_q [[[$response findITerm Q] getNet] getName]
set load_gate  [driver [[$response findITerm D] getNet]]
set load_cell  [[$load_gate getMaster] getName]
if {[string match sg13g2_o21ai_* $load_cell]} {
    set response_gate [$load_gate getName]
    set hold_gate     [driver [[pin $response_gate B1] getNet]]
    if {$response_q ni [input_nets $hold_gate]} {
        stage_failed "$response_gate is not the load gate of response_value\[3\]"
    }
    set read_form  inverted
    set read_pin   A2
    set read_value [[[pin $response_gate A2] getNet] getName]
} elseif {[string match sg13g2_inv_* $load_cell]} {
    set response_gate [[driver [[pin [$load_gate getName] A] getNet]] getName]
    if {![string match sg13g2_a22oi_* [[[inst $response_gate] getMaster] getName]]} {
        stage_failed "$response_gate is not the load gate of response_value\[3\]"
    }
    set pairs {}
    foreach {first second} {A1 A2 B1 B2} {
        lappend pairs [list $first [[[pin $response_gate $first] getNet] getName] \
                            $second [[[pin $response_gate $second] getNet] getName]]
    }
    set hold {}
    set load {}
    foreach pair $pairs {
        if {$response_q in [list [lindex $pair 1] [lindex $pair 3]]} {
            set hold $pair
        } else {
            set load $pair
        }
    }
    if {$hold eq "" || $load eq ""} {
        stage_failed "$response_gate has no pair that holds response_value\[3\]"
    }
    set hold_enable [expr {[lindex $hold 1] eq $response_q ? [lindex $hold 3] : [lindex $hold 1]}]
    # Timing repair may put a buffer on either enable, so both are compared
    # at their sources
    set read_pin ""
    set hold_root [through_buffers [net $hold_enable]]
    foreach {enable_pin other_pin} [list [lindex $load 0] [lindex $load 2] [lindex $load 2] [lindex $load 0]] {
        set enable_root [through_buffers [[pin $response_gate $enable_pin] getNet]]
        set source [driver [net $enable_root]]
        set other [driver [net $hold_root]]
        if {($source ne "NULL" && [string match sg13g2_inv_* [[$source getMaster] getName]]
             && [through_buffers [net [lindex [input_nets $source] 0]]] eq $hold_root)
            || ($other ne "NULL" && [string match sg13g2_inv_* [[$other getMaster] getName]]
             && [through_buffers [net [lindex [input_nets $other] 0]]] eq $enable_root)} {
            set read_pin $other_pin
        }
    }
    if {$read_pin eq ""} {
        stage_failed "no load enable on $response_gate is the inverse of its hold enable $hold_enable"
    }
    set read_form  true
    set read_value [[[pin $response_gate $read_pin] getNet] getName]
} else {
    stage_failed "response_value\[3\] loads through $load_cell, a form this change does not know"
}
puts "eco: response_value\[3\] loads through $response_gate/$read_pin, read value $read_value ($read_form)"

# ------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------

set centres {}
foreach candidate [[block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$candidate getName] -> cluster]} {
        dict lappend centres $cluster [centre $candidate]
    }
}
dict for {cluster points} $centres {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    dict set centres $cluster [list $x $y]
}

proc nearest_cluster {point {taken {}}} {
    set best {}
    dict for {cluster centre} $::centres {
        if {$cluster in $taken} {
            continue
        }
        set reach [distance $point $centre]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $cluster $reach]
        }
    }
    return $best
}

# The register takes the cluster nearest the write enable and the read
# decode, each zero-crossing XOR the nearest cluster to its front end's
# flop whose XOR is still free
set config_point [list \
    [expr {([lindex [centre [driver [net $control_write]]] 0] + [lindex [centre [driver [net $control_read]]] 0]) / 2}] \
    [expr {([lindex [centre [driver [net $control_write]]] 1] + [lindex [centre [driver [net $control_read]]] 1]) / 2}]]
lassign [nearest_cluster $config_point] register_cluster reach
puts [format "eco: register bit in cluster %s, %.0f um from the CONTROL logic" $register_cluster $reach]

set phase_clusters {}
foreach phase {0 1 2} {
    lassign [nearest_cluster [centre [inst [format $zc_flop $phase]]] [dict values $phase_clusters]] cluster reach
    lappend phase_clusters $phase $cluster
    puts [format "eco: phase %d XOR in cluster %s, %.0f um from its flop" $phase $cluster $reach]
}

set flop      spare_${register_cluster}_sg13g2_sdfrbpq_1_0
set next_mux  spare_${register_cluster}_sg13g2_mux2_1_0
set read_gate spare_${register_cluster}_sg13g2_nand2_1_0
set read_mask spare_${register_cluster}_sg13g2_nand2_1_1
set read_inv  spare_${register_cluster}_sg13g2_inv_1_0

# A branch of the core reset tree that feeds configuration registers
# alone, with room under the fanout limit of 8, nearest the register's
# cluster
set reset_branch {}
set flop_point [centre [inst $flop]]
foreach candidate [[block] getInsts] {
    if {![string match u_config.* [$candidate getName]] || [$candidate findITerm RESET_B] eq "NULL"} {
        continue
    }
    set branch [[$candidate findITerm RESET_B] getNet]
    set loads [expr {[llength [$branch getITerms]] - 1}]
    set reach [distance $flop_point [centre $candidate]]
    set config_only 1
    foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "RESET_B" || ![string match u_config.* [[$iterm getInst] getName]])} {
            set config_only 0
        }
    }
    if {$config_only && $loads < 8 && ($reset_branch eq "" || $reach < [lindex $reset_branch 1])} {
        set reset_branch [list [$branch getName] $reach]
    }
}
if {$reset_branch eq ""} {
    stage_failed "no reset branch of the configuration registers alone has room for one more register"
}
set reset_branch [lindex $reset_branch 0]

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

# The new term sets the read value of bit 3 while address 0x01 is read
# with ZC_INVERT set: a NAND of the old inverted value and the inverted
# term, inverted again where the load gate takes the inverted value
rewire $read_gate A $control_read
rewire $read_gate B eco_zc_invert
rewire $read_gate Y eco_zc_read_n
if {$read_form eq "inverted"} {
    rewire $read_mask     A         $read_value
    rewire $read_mask     B         eco_zc_read_n
    rewire $read_mask     Y         eco_read_value_3
    rewire $read_inv      A         eco_read_value_3
    rewire $read_inv      Y         eco_read_value_3_n
    rewire $response_gate $read_pin eco_read_value_3_n
    set read_through eco_read_value_3_n
} else {
    rewire $read_inv      A         $read_value
    rewire $read_inv      Y         eco_read_value_3_n
    rewire $read_mask     A         eco_read_value_3_n
    rewire $read_mask     B         eco_zc_read_n
    rewire $read_mask     Y         eco_read_value_3
    rewire $response_gate $read_pin eco_read_value_3
    set read_through eco_read_value_3
}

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
    report_checks -scenes $scene -path_delay min_max -through [get_nets $read_through]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# instance_power.tcl
# Per-instance typical power of a final layout
# ------------------------------------------------------------------

source flow/settings.tcl
set run      $::env(POWER_RUN)
set activity $::env(POWER_ACTIVITY)
set table    $::env(POWER_TABLE)

proc fail {message} {
    puts "instance power: FAIL: $message"
    exit 1
}

foreach input [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef $activity] {
    if {![file readable $input]} {
        fail "missing input $input"
    }
}

# ------------------------------------------------------------------
# Libraries, layout and parasitics
# ------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach shape $sram_shapes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef

# The outputs of the spare cells drive nets without wires, which the
# parasitics leave out. Any other driver without parasitics fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set spares 0
foreach line [split $annotation "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    if {![string match "spare_*" $driver]} {
        fail "driver $driver has no parasitics"
    }
    incr spares
}
puts "instance power: $spares spare outputs without parasitics"

# Port loads only: the rest of the file needs the clocks and the mode.
# No clock is defined, so every pin, the clock tree's included, takes
# the slew of its driver and the activity of the table below.
set sdc [open constraints/interfaces.sdc]
set loads 0
foreach line [split [read $sdc] "\n"] {
    if {[string match "set_load *" $line]} {
        eval $line
        incr loads
    }
}
close $sdc
if {$loads == 0} {
    fail "no set_load line in constraints/interfaces.sdc"
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# Table of pin (instance/pin), port or net, toggles per second and
# duty. A pin takes its own row where there is one, else that of its net.
set handle [open $activity]
if {[gets $handle] ne "pin\ttoggles_per_s\tduty"} {
    fail "$activity has no header line"
}
set rows 0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
        fail "$activity: cannot parse '$line'"
    }
    set rate([lindex $fields 0]) [lrange $fields 1 2]
    incr rows
}
close $handle

# Densities go in as transitions per ns, the command's time unit
set_cmd_units -time ns
set ports 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] ne "input" || ![info exists rate($name)]} {
        continue
    }
    lassign $rate($name) toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles * 1e-9}] -duty $duty
    incr ports
}

set annotated 0
set missing {}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
            continue
        }
        set name [string map {\\ {}} [get_full_name $pin]]
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        if {[info exists rate($name)]} {
            lassign $rate($name) toggles duty
        } elseif {[info exists rate($net)]} {
            lassign $rate($net) toggles duty
        } else {
            lappend missing $name
            continue
        }
        set_power_activity -pins $pin -density [expr {$toggles * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "instance power: $rows activity rows, $ports input ports and $annotated pins annotated"
if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 9] "\n"]
    fail "[llength $missing] connected pins have no activity, the first listed above"
}

# ------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------

set output [open $table w]
puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] != 4} {
        fail "no power for [get_full_name $inst]"
    }
    puts $output [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
    incr count
}
close $output
puts [format "instance power: %d instances, total %.4f mW" $count [expr {$total * 1e3}]]

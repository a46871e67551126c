# ------------------------------------------------------------------
# pdn.tcl
# Power grid and supply taps of santee_rx
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

set core        [[block] getCoreArea]
set core_width  [microns [expr {[$core xMax] - [$core xMin]}]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Metal5 buses along the north and south edges, TopMetal1 on the others
add_pdn_ring -grid core -layers {Metal5 TopMetal1} \
    -widths [list $bus_width $tap_width] -spacings $bus_spacing -core_offsets $bus_offset

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_pitch / 2}] -extend_to_core_ring
# Metal5 straps run mid-row: wider ones or ones over a rail leave no room
# for the rails' via stacks up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset [expr {($row_height - $strap_m5_width) / 2}] -extend_to_core_ring

# Taps: wide TopMetal1 straps to the north and south die edges near each
# sixth of the core, midway between regular straps so that neither is dropped
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set target [expr {$core_width * (2 * $tap + 1) / (2.0 * $tap_count)}]
    set power_offset [expr {$strap_tm1_pitch * (round($target / $strap_tm1_pitch - 0.75) + 0.75)}]
    foreach net {VDD VSS} offset [list $power_offset [expr {$power_offset + $strap_tm1_pitch / 2}]] {
        add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $tap_width -pitch $core_width \
            -offset $offset -number_of_straps 1 -extend_to_boundary
    }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The SRAMs' supplies are upright Metal4 bars, crossed here by Metal5. The
# grid's halo stays under the bus offset, or the buses beside the edge rows
# are cut away.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -halo $sram_halo -grid_over_boundary \
    -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------
# Tap pins
# ------------------------------------------------------------------

# Only the ends of the tap straps become pins, so the grid is fed at six
# points a rail as the chip grid will feed it.
set die        [[block] getDieArea]
set pin_length [database_units $tap_pin_length]
set tech_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach {name type} {VDD POWER VSS GROUND} {
    set net   [[block] findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set taps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $tech_layer} {
                continue
            }
            foreach {edge y0 y1} [list south [$die yMin] [expr {[$die yMin] + $pin_length}] \
                                       north [expr {[$die yMax] - $pin_length}] [$die yMax]] {
                if {($edge eq "south" && [$wire yMin] == [$die yMin]) ||
                    ($edge eq "north" && [$wire yMax] == [$die yMax])} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $tech_layer [$wire xMin] $y0 [$wire xMax] $y1
                    $pin setPlacementStatus FIRM
                    incr taps
                }
            }
        }
    }
    if {$taps != 2 * $tap_count} {
        stage_failed "$name has $taps taps, not [expr {2 * $tap_count}]"
    }
    puts "pdn: $name fed at $taps taps on TopMetal1"
}

# ------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------

check_supply_pins
foreach name {VDD VSS} {
    check_power_grid -net $name -floorplanning
}

save_stage 2_pdn

# ------------------------------------------------------------------
# fill.tcl
# Metal fill of the routed design
# ------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
load_stage 5_3_eco
flow_hook start fill

# Metal1 to TopMetal1 get fill in the database over the whole die, so the
# global density counts the margins too. TopMetal2 belongs to the chip
# and gets floating fill in the GDS alone.
set die [[block] getDieArea]
density_fill -rules [file join [file dirname [info script]] fill_rules.json] \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

set shapes {}
foreach fill [[block] getFills] {
    dict incr shapes [[$fill getTechLayer] getName]
}
dict for {layer count} $shapes {
    puts "fill: $layer $count shapes"
}

check_supply_pins
save_stage 6_1_fill

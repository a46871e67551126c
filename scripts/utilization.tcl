# ------------------------------------------------------------------
# utilization.tcl
# Core utilization of a placed or final DEF
# ------------------------------------------------------------------

source flow/settings.tcl
set def $::env(UTILIZATION_DEF)

# Target and tolerance in points of percent
set target    [expr {100 * $utilization}]
set tolerance 1.0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_def $def

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

proc area {box} {
    return [expr {[$box dx] / $::unit * [$box dy] / $::unit}]
}

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

# Fill, decap, tap and antenna cells count as free row space
set excluded {*fill* *decap* *tap* *antenna*}
set cell_area     0.0
set macro_area    0.0
set excluded_area 0.0
set cells         0
set macros        0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        incr macros
        continue
    }
    set free 0
    foreach pattern $excluded {
        if {[string match $pattern [$master getName]]} {
            set free 1
        }
    }
    if {$free} {
        set excluded_area [expr {$excluded_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
        incr cells
    }
}
set core_area [area [$block getCoreArea]]
if {$core_area <= 0 || $cells == 0} {
    puts "utilization: FAIL: no core or no cells in $def"
    exit 1
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set measured [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s" $def]
puts [format "utilization: %6d cells   %10.0f um2" $cells $cell_area]
puts [format "utilization: %6d macros  %10.0f um2" $macros $macro_area]
puts [format "utilization: core            %10.0f um2 (fill, decap, tap and antenna cells %.0f um2 left out)" \
    $core_area $excluded_area]
puts [format "utilization: %.2f%% (target %.1f%% +/- %.1f)" $measured $target $tolerance]
if {$measured > $target + $tolerance} {
    puts [format "utilization: FAIL: %.2f%% is above %.1f%%" $measured [expr {$target + $tolerance}]]
    exit 1
}
if {$measured < $target - $tolerance} {
    puts [format "utilization: FAIL: %.2f%% is below %.1f%%" $measured [expr {$target - $tolerance}]]
    exit 1
}
puts "utilization: pass"

# ------------------------------------------------------------------
# clock_tree_report.tcl
# Skew, insertion and SRAM clock advance of clk
# ------------------------------------------------------------------

source flow/settings.tcl
set def    $::env(CLOCK_DEF)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# The SRAM clock pins are fed early so that each registered DOUT meets
# setup. The target holds at the slow corner; the fast corner's delays give
# about a third of it.
set advance_target    0.70
set advance_tolerance 0.15

proc fail {message} {
    puts "clock report: FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

switch $corner {
    slow    { set stdcell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    fast    { set stdcell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
    default { fail "unknown corner $corner" }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_liberty $platform/lib/sg13g2_stdcell_${stdcell_corner}.lib
foreach shape $sram_shapes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_${sram_corner}.lib
}
read_def $def
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Before the tree the port's net reaches flops, clock gates and SRAMs
# directly; after it, only buffers and inverters
set port_net [[$block findBTerm $scan_clock] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
    if {![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {sg13g2_inv_*} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
set tree_built [expr {$direct == 0}]

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $constraints_dir/func.sdc

# Arrivals are nominal: the OCV derates of the constraints are taken off
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "clock report: $def, $corner corner, propagated clock"
} else {
    unset_propagated_clock [all_clocks]
    puts "clock report: $def, $corner corner, ideal clock: $direct cells other than buffers on the port net, no tree"
}

# ------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------

set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock $scan_clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
        lappend register_pins $pin
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {A_CLK A_BIST_CLK} {
            lappend sram_pins {*}[get_pins -quiet [$inst getName]/$name]
        }
    }
}
if {[llength $register_pins] == 0 || [llength $sram_pins] == 0} {
    fail "[llength $register_pins] register and [llength $sram_pins] SRAM clock pins found"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($::scan_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no $::scan_clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc summary {label pins} {
    set arrivals [lmap pin $pins {arrival $pin}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock report: %-16s %5d pins  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $label [llength $pins] $low $high $mean [expr {$high - $low}]]
    return $mean
}

set register_mean [summary "register leaves" $register_pins]
set sram_mean     [summary "SRAM clock pins" $sram_pins]
set advances {}
foreach name [lsort -dictionary [lmap pin $sram_pins {get_full_name $pin}]] {
    set pin_arrival [arrival [get_pins $name]]
    lappend advances [expr {$register_mean - $pin_arrival}]
    puts [format "clock report:   %-32s %.3f ns, advance %.3f ns" $name $pin_arrival [lindex $advances end]]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set advance [expr {$register_mean - $sram_mean}]
puts [format "clock report: SRAM advance %.3f ns on the mean, %.3f to %.3f ns by pin (target %.2f +/- %.2f ns)" \
    $advance [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $advance_target $advance_tolerance]

set failures {}
if {!$tree_built} {
    lappend failures "no clock tree in $def"
}
if {abs($advance - $advance_target) > $advance_tolerance} {
    lappend failures [format "SRAM advance %.3f ns is off the target" $advance]
}
foreach failure $failures {
    puts "clock report: FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock report: pass"

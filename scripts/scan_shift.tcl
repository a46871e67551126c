# ------------------------------------------------------------------
# scan_shift.tcl
# Traces the scan chains of a layout netlist
# ------------------------------------------------------------------

source flow/settings.tcl
set netlist $::env(SCAN_NETLIST)
set output  $::env(SCAN_CHAINS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape $sram_shapes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]

proc fail {message} {
    puts "scan chains: FAIL: $message"
    exit 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

# Walks from a scan output back to its input through buffers, inverters
# and the scan data pins of the flops. Returns the input port, the flop
# count and the number of inversions on the way.
proc trace_chain {port} {
    set flops 0
    set inversions 0
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set net [$bterm getNet]
    for {set steps 0} {$steps < 100000} {incr steps} {
        if {$net eq "NULL"} {
            fail "$port: the path ends on an open pin after $flops flops"
        }
        foreach other [$net getBTerms] {
            if {[$other getName] ne $port} {
                return [list [$other getName] $flops $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "$port: net [$net getName] has no driver after $flops flops"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        switch -glob $master {
            sg13g2_buf_*     -
            sg13g2_and2_*    -
            sg13g2_dlygate*  { set input A }
            sg13g2_inv_*     { set input A ; incr inversions }
            sg13g2_sdf*      {
                set input SCD
                incr flops
                if {$pin eq "Q_N"} {
                    incr inversions
                }
            }
            default {
                fail "$port: [$inst getName] ($master) breaks the chain after $flops flops"
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    fail "$port: no end after $steps steps"
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set arguments {}
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain "scan_out\[$chain\]"] start flops inversions
    if {$start ne "scan_in\[$chain\]"} {
        fail "scan_out\[$chain\] traces back to $start"
    }
    if {$flops == 0} {
        fail "chain $chain holds no flop"
    }
    puts [format "scan chains: chain %d  %5d flops  %s" $chain $flops \
        [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
    lappend arguments +length$chain=$flops +invert$chain=[expr {$inversions % 2}]
    incr total $flops
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    fail "the chains hold $total of $scan_flops scan flops"
}
puts "scan chains: $total flops in $scan_chains chains"

set channel [open $output w]
puts $channel [join $arguments " "]
close $channel

#!/bin/sh
# ------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of a layout netlist
# ------------------------------------------------------------------

set -u
work=$1
netlist=$2
time_limit=${CHECK_TIME_LIMIT:-900}
log=$work/scan_shift.log
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
    echo "scan shift: FAIL: $*"
    exit 1
}

# The caller gives the simulator command, which reads the file list below
# and takes the chain lengths as plusargs
[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$work" || fail "cannot make $work"

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

rm -f "$work/chains.args"
SCAN_NETLIST=$netlist SCAN_CHAINS=$work/chains.args \
    timeout 300 openroad -no_splash -no_init -exit scripts/scan_shift.tcl > "$work/chains.log" 2>&1
status=$?
grep "^scan chains:" "$work/chains.log"
[ $status -eq 0 ] && [ -s "$work/chains.args" ] || fail "chain tracing ended with status $status, see $work/chains.log"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The copy gives every flop 100 ps from clock to output. With none, a flop
# clocked through more buffers or a clock gate than its neighbour can take
# the neighbour's new value in an event-driven simulator, and the chain
# would seem to lose bits.
cells=$work/sg13g2_stdcell_delayed.v
sed 's/^\([[:space:]]*\)\(ihp_dff[a-z0-9_]*\)[[:space:]]*(/\1\2 #(0.1) (/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells" || fail "cannot copy the cell models"
grep -q "ihp_dff_r #(0.1)" "$cells" || fail "no flop model took the delay"

{
    for shape in 256x32 512x64 512x32 256x16 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$cells"
    echo "$netlist"
    echo tb/scan_shift_tb.sv
} > "$work/files.f"

while read -r file; do
    [ -f "$file" ] || fail "missing source $file"
done < "$work/files.f"

# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------

timeout "$time_limit" sh -c "$SIMULATE $(cat "$work/chains.args")" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no result within $time_limit s, see $log"
grep -E "^scan shift:|chain [0-9]+ (returns|never)|rror" "$log" | head -30
[ $status -eq 0 ] || fail "simulator exit status $status, see $log"
grep -qx "SCAN SHIFT FAIL" "$log" && fail "see $log"
grep -qx "SCAN SHIFT PASS" "$log" || fail "no verdict in $log"
echo "scan shift: pass"

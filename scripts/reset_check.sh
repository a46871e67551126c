#!/bin/sh
# ------------------------------------------------------------------
# reset_check.sh
# Four-state reset simulation of santee_rx
# ------------------------------------------------------------------

set -u
work=$1
shift
time_limit=${CHECK_TIME_LIMIT:-600}
log=$work/reset_check.log
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
    echo "reset check: FAIL: $*"
    exit 1
}

# The caller gives the simulator command, which reads the file list below
[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
mkdir -p "$work" || fail "cannot make $work"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

{
    for shape in 256x32 512x64 512x32 256x16 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for file in "$@"; do
        echo "$file"
    done
    echo tb/reset_check_tb.sv
} > "$work/files.f"

while read -r file; do
    [ -f "$file" ] || fail "missing source $file"
done < "$work/files.f"

# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------

timeout "$time_limit" sh -c "$SIMULATE" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no result within $time_limit s, see $log"
grep -iE "error|is [01xz]+ at" "$log" | head -20
[ $status -eq 0 ] || fail "simulator exit status $status, see $log"
grep -qx "RESET CHECK FAIL" "$log" && fail "see $log"
grep -qx "RESET CHECK PASS" "$log" || fail "no verdict in $log"
grep "^reset check:" "$log"
echo "reset check: pass"

#!/bin/sh
# ------------------------------------------------------------------
# idle_power.sh
# Idle power of a sign-off run's final layout
# ------------------------------------------------------------------

set -u
run=${1:-}
work=${2:-}
activity_tcl=${3:-}
time_limit=${IDLE_TIME_LIMIT:-5400}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
    echo "idle power: FAIL: $*"
    exit 1
}

[ -n "$run" ] && [ -n "$work" ] || fail "usage: idle_power.sh RUN_FOLDER WORK_FOLDER [ACTIVITY_TCL]"
for input in "$run/layout/final.v" "$run/layout/final.odb" "$run/parasitics/typ_1p20V_25C.spef" \
             "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
    [ -f "$input" ] || fail "missing input $input"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/activity.tsv" "$work/instances.tsv" "$work/classes.txt"

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# A given activity file (the workload's, say) stands in for the bench
if [ -n "$activity_tcl" ]; then
    [ -f "$activity_tcl" ] || fail "missing input $activity_tcl"
    python3 scripts/idle/activity_from_tcl.py "$activity_tcl" "$work/activity.tsv" \
        || fail "activity file $activity_tcl not read"
else
    # The caller gives the simulator's build command, which reads the
    # file list below and leaves the bench program in $work/build/bench
    [ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"

    # Cell models from the Liberty; the clock gates, which it gives as a
    # state table, come from their own file
    yosys -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
                 write_verilog -noattr $work/cells.v" > "$work/models.log" 2>&1 \
        || fail "cell models not written, see $work/models.log"
    skipped=$(grep -o "Ignoring cell [a-z0-9_]*" "$work/models.log" | awk '{print $3}' | sort | tr '\n' ' ')
    [ "$skipped" = "sg13g2_lgcp_1 sg13g2_slgcp_1 " ] || fail "cells without a model: $skipped"

    python3 scripts/idle/net_words.py "$run/layout/final.v" "$work/net_words.sv" "$work/net_names.txt" \
        || fail "nets of $run/layout/final.v not listed"
    {
        for shape in 256x32 512x64 512x32 256x16 64x64; do
            echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
        done
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$work/cells.v"
        echo "$PWD/scripts/idle/clock_gates.v"
        echo "$run/layout/final.v"
        echo "$work/net_words.sv"
        echo "$PWD/scripts/idle/idle_tb.sv"
    } > "$work/files.f"
    while read -r file; do
        [ -f "$file" ] || fail "missing source $file"
    done < "$work/files.f"

    rm -rf "$work/build" "$work/counts.txt"
    timeout "$time_limit" sh -c "$SIMULATE" > "$work/build.log" 2>&1
    status=$?
    [ $status -eq 0 ] && [ -x "$work/build/bench" ] || fail "bench build ended with status $status, see $work/build.log"

    (cd "$work" && timeout "$time_limit" ./build/bench +counts=counts.txt +half_cycles=1) > "$work/bench.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "no result within $time_limit s, see $work/bench.log"
    grep "^idle bench:" "$work/bench.log"
    [ $status -eq 0 ] || fail "bench exit status $status, see $work/bench.log"
    grep -qx "IDLE BENCH PASS" "$work/bench.log" || fail "no pass line in $work/bench.log"
    window=$(sed -n 's/^idle bench: window of \([0-9]*\) cycles from \([0-9.]*\) ns to \([0-9.]*\) ns, [0-9]* reads$/\2 \3 \1/p' \
        "$work/bench.log")
    [ -n "$window" ] || fail "no window line in $work/bench.log"
    set -- $window
    python3 scripts/idle/count_activity.py "$work/net_names.txt" "$work/counts.txt" "$1" "$2" "$3" \
        "$work/activity.tsv" || fail "no activity from $work/counts.txt"
fi

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

POWER_RUN=$run POWER_ACTIVITY=$work/activity.tsv POWER_TABLE=$work/instances.tsv \
    timeout "$time_limit" openroad -no_splash -no_init -threads 4 -exit scripts/idle/instance_power.tcl \
    > "$work/power.log" 2>&1
status=$?
grep "^instance power:" "$work/power.log"
[ $status -eq 0 ] || fail "power ended with status $status, see $work/power.log"
grep -q "^instance power: [0-9]* instances, total [0-9.]* mW$" "$work/power.log" \
    || fail "no total in $work/power.log"

python3 scripts/power_classes.py "$work/instances.tsv" > "$work/classes.txt" \
    || fail "instance table $work/instances.tsv not read"
cat "$work/classes.txt"
echo "idle power: pass"

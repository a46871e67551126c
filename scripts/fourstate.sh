#!/bin/bash
# ------------------------------------------------------------------
# fourstate.sh
# Four-state bench runs on the RTL and netlist
# ------------------------------------------------------------------

set -u
work=$1
netlist=$2
bench=${3:-}
jobs=${FOURSTATE_JOBS:-2}
time_limit=${CHECK_TIME_LIMIT:-1800}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
snap=$work/snap
summary=$work/summary.txt

fail() {
    echo "fourstate: FAIL: $*"
    exit 1
}

# The caller gives one simulator command a view, each reading the file
# list of its view in the snapshot and taking +test= at the end
[ -n "${SIMULATE_RTL:-}" ] || fail "no simulator command given (SIMULATE_RTL)"
[ -n "${SIMULATE_NETLIST:-}" ] || fail "no simulator command given (SIMULATE_NETLIST)"
[ -f "$netlist" ] || fail "missing netlist $netlist"

# ------------------------------------------------------------------
# Design and runs
# ------------------------------------------------------------------

read_design() {
    python3 -c '
import json, sys
design = json.load(open("design.json"))
field = sys.argv[1]
if field == "tests":
    for plusarg in design["bench"]["plusargs"]:
        if plusarg.startswith("+test="):
            print(plusarg[len("+test="):])
elif field == "bench":
    print("\n".join(design["bench"]["files"]))
else:
    print("\n".join(design[field]))
' "$1"
}

rtl_files=$(read_design files) || fail "cannot read the files of design.json"
bench_files=$(read_design bench) || fail "cannot read the bench of design.json"
tests=${FOURSTATE_TESTS:-$(read_design tests)} || fail "cannot read the runs of design.json"
[ -n "$tests" ] || fail "no +test= run in design.json"
[ -z "$bench" ] || [ -f "$bench" ] || fail "missing bench $bench"

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

# Other work goes on in the tree during a run, so every source that is
# simulated is copied first and the runs read only the copies
rm -rf "$snap" "$work/logs" "$work/results" "$work/lines.txt" "$summary"
mkdir -p "$snap/netlist" "$work/logs" "$work/results" || fail "cannot make $work"
{
    echo "commit $(git rev-parse HEAD)"
    echo "start  $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
    echo
    git diff --stat HEAD
} > "$snap/git_state.txt" 2>&1 || fail "cannot record the git state"

for file in $rtl_files $bench_files; do
    [ -f "$file" ] || fail "missing source $file"
    mkdir -p "$snap/$(dirname "$file")"
    cp "$file" "$snap/$file"
done
if [ -n "$bench" ]; then
    cp "$bench" "$snap/$(echo "$bench_files" | head -1)"
fi
cp design.json "$snap/"
mkdir -p "$snap/tests"
cp -r tests/cases "$snap/tests/" || fail "cannot copy tests/cases"
cp "$netlist" "$snap/netlist/" || fail "cannot copy $netlist"
(cd "$snap" && sha256sum $rtl_files $bench_files netlist/*.v) > "$snap/sha256.txt"

# ------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------

snap_path=$(cd "$snap" && pwd -P)
kit_models() {
    for shape in 256x32 512x64 512x32 256x16 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
}
{
    kit_models
    for file in $rtl_files $bench_files; do
        echo "$snap_path/$file"
    done
} > "$snap/rtl.f"
{
    kit_models
    echo "$snap_path/netlist/$(basename "$netlist")"
    for file in $bench_files; do
        echo "$snap_path/$file"
    done
} > "$snap/netlist.f"

for list in "$snap/rtl.f" "$snap/netlist.f"; do
    while read -r file; do
        [ -f "$file" ] || fail "missing source $file"
    done < "$list"
done

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# One run: verdict in results/TEST.VIEW as "VERDICT SECONDS REASON"
run_one() {
    local test=$1 view=$2 command=$3
    local log=$work/logs/$test.$view.log
    local result=$work/results/$test.$view
    local start end seconds status verdict reason

    start=$(date +%s.%N)
    (cd "$snap" && timeout "$time_limit" sh -c "$command +test=$test") > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)

    verdict=FAIL
    if [ $status -eq 124 ]; then
        reason="no result within $time_limit s"
    elif grep -q "^BENCH FAIL" "$log"; then
        reason=$(grep "^BENCH FAIL" "$log" | head -1)
    elif [ $status -ne 0 ]; then
        reason="simulator exit status $status"
    elif ! grep -qx "BENCH PASS" "$log"; then
        reason="no verdict"
    else
        verdict=PASS
        reason=$(grep -E "^$test: [0-9]+ cycles" "$log" | head -1)
    fi
    printf "%s %.1f %s\n" "$verdict" "$seconds" "$reason" > "$result"
    echo "fourstate: $test $view $verdict $(printf %.1f "$seconds") s"
}

total_start=$(date +%s)
running=0
for test in $tests; do
    for view in rtl netlist; do
        if [ $view = rtl ]; then
            command=$SIMULATE_RTL
        else
            command=$SIMULATE_NETLIST
        fi
        run_one "$test" "$view" "$command" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait
total_seconds=$(( $(date +%s) - total_start ))

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

failures=0
{
    sed -n 1,2p "$snap/git_state.txt"
    echo "netlist $netlist ($(cut -c1-12 "$snap/sha256.txt" | tail -1))"
    echo "wall   $total_seconds s with $jobs runs side by side"
    echo
    printf "%-12s %-8s %-7s %9s  %s\n" test view verdict seconds note
    for test in $tests; do
        for view in rtl netlist; do
            result=$work/results/$test.$view
            if [ -f "$result" ]; then
                read -r verdict seconds reason < "$result"
            else
                verdict=FAIL seconds=- reason="no result"
            fi
            [ "$verdict" = PASS ] || failures=$((failures + 1))
            printf "%-12s %-8s %-7s %9s  %s\n" "$test" "$view" "$verdict" "$seconds" "$reason"
        done
    done
    for test in $tests; do
        for view in rtl netlist; do
            result=$work/results/$test.$view
            [ -f "$result" ] && grep -q "^PASS" "$result" && continue
            echo
            echo "$test $view: $work/logs/$test.$view.log"
            grep -E "^ERROR|^BENCH FAIL|rror" "$work/logs/$test.$view.log" 2>/dev/null | head -12 > "$work/lines.txt"
            if [ -s "$work/lines.txt" ]; then
                cat "$work/lines.txt"
            else
                tail -n 5 "$work/logs/$test.$view.log" 2>/dev/null
            fi
        done
    done
} > "$summary"

cat "$summary"
[ $failures -eq 0 ] || fail "$failures runs failed, see $summary"
echo "fourstate: pass"

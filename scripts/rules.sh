#!/bin/bash
# ------------------------------------------------------------------
# rules.sh
# Specification rules checked through every bench run
# ------------------------------------------------------------------

# Arguments: work folder, then any number of sed expressions applied in
# order to the copy of the RTL (FILE:EXPRESSION), which the failing targets
# use. The checkers of scripts/rules/ are bound into a copy of the RTL and
# compiled once with the bench. Every run must end in BENCH PASS with no
# rule failure, and every assertion must have checked at least one event
# over all the runs.
set -u
work=$1
shift
jobs=${RULES_JOBS:-4}
time_limit=${CHECK_TIME_LIMIT:-1800}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
snap=$work/snap
summary=$work/summary.txt

# Assertions and the checker instances that report each
assertions="1:suspend:1 1:arrival:1 2:update:3 3:access:15 3:enable:15 3:gate:15"

fail() {
    echo "rules: FAIL: $*"
    exit 1
}

[ -n "${SIMULATE_BUILD:-}" ] || fail "no simulator command given (SIMULATE_BUILD)"

tests=$(python3 -c '
import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    if plusarg.startswith("+test="):
        print(plusarg[len("+test="):])
') || fail "cannot read the runs of design.json"
[ -n "$tests" ] || fail "no +test= run in design.json"
tests=${RULES_TESTS:-$tests}

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

rm -rf "$snap" "$work/logs" "$summary"
mkdir -p "$snap/tb" "$snap/tests" "$snap/rules" "$work/logs" || fail "cannot make $work"
cp -r rtl design.json "$snap/" || fail "cannot copy the RTL"
cp tb/santee_rx_tb.sv "$snap/tb/" || fail "missing tb/santee_rx_tb.sv"
cp -r tests/cases "$snap/tests/" || fail "cannot copy tests/cases"
cp scripts/rules/*.sv "$snap/rules/" || fail "missing scripts/rules"
cp scripts/idle/clock_gates.v "$snap/" || fail "missing scripts/idle/clock_gates.v"

for change in "$@"; do
    file=${change%%:*}
    expression=${change#*:}
    [ -f "$snap/$file" ] || fail "no file $file to change"
    cp "$snap/$file" "$snap/$file.orig"
    sed -i "$expression" "$snap/$file"
    ! cmp -s "$snap/$file" "$snap/$file.orig" || fail "the change left $file as it was: $expression"
    rm "$snap/$file.orig"
    echo "changed $file: $expression" >> "$snap/changes.txt"
done

path=$(cd "$snap" && pwd -P)
files=$(cd "$snap" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the files of design.json"
{
    for shape in 256x32 512x64 512x32 256x16 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$path/clock_gates.v"
    for file in $files; do
        echo "$path/$file"
    done
    for file in rules_fft rules_profile rules_sram rules_bind; do
        echo "$path/rules/$file.sv"
    done
    echo "$path/tb/santee_rx_tb.sv"
} > "$snap/files.f"
while read -r file; do
    [ -f "$file" ] || fail "missing source $file"
done < "$snap/files.f"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

start=$SECONDS
(cd "$snap" && timeout "$time_limit" sh -c "$SIMULATE_BUILD") > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$snap/build/bench" ] || { tail -5 "$work/build.log"; fail "build ended with status $status"; }
build_seconds=$((SECONDS - start))

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

run_one() {
    local test=$1
    local start=$SECONDS
    (cd "$snap" && timeout "$time_limit" ./build/bench +test="$test") > "$work/logs/$test.log" 2>&1
    echo $? > "$work/logs/$test.status"
    echo $((SECONDS - start)) > "$work/logs/$test.seconds"
}

running=0
for test in $tests; do
    run_one "$test" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# Sum of one assertion's counts in one log: checked, failed, instances
count() {
    awk -v rule="$2" -v name="$3" '
        $1 == "RULE" && $2 == rule && $3 == name && $5 == "checked" && $7 == "failed" {
            checked += $6; failed += $8; instances++
        }
        END { printf "%d %d %d\n", checked, failed, instances }' "$1"
}

failures=0
declare -A total_checked total_failed
{
    [ -s "$snap/changes.txt" ] && { cat "$snap/changes.txt"; echo; }
    echo "Events checked by each assertion, with failures after a slash"
    echo
    printf "%-12s %-6s %7s" test bench seconds
    for entry in $assertions; do
        IFS=: read -r rule name instances <<< "$entry"
        printf " %12s" "$rule $name"
    done
    printf "  %s\n" note
    for test in $tests; do
        log=$work/logs/$test.log
        status=$(cat "$work/logs/$test.status" 2>/dev/null || echo none)
        seconds=$(cat "$work/logs/$test.seconds" 2>/dev/null || echo -)
        bench=FAIL
        if [ "$status" = 0 ] && grep -qx "BENCH PASS" "$log"; then
            bench=PASS
        fi
        note=""
        [ $bench = PASS ] || note="bench run failed (exit status $status);"
        failed_rules=""
        printf "%-12s %-6s %7s" "$test" "$bench" "$seconds"
        for entry in $assertions; do
            IFS=: read -r rule name instances <<< "$entry"
            read -r checked failed seen <<< "$(count "$log" "$rule" "$name")"
            if [ "$seen" != "$instances" ]; then
                note="$note rule $rule $name reported by $seen of $instances checkers;"
                failed=$((failed + 1))
            fi
            total_checked[$rule:$name]=$(( ${total_checked[$rule:$name]:-0} + checked ))
            total_failed[$rule:$name]=$(( ${total_failed[$rule:$name]:-0} + failed ))
            if [ "$failed" = 0 ]; then
                printf " %12s" "$checked"
            else
                printf " %12s" "$checked/$failed"
                [[ " $failed_rules " == *" $rule "* ]] || failed_rules="$failed_rules $rule"
            fi
        done
        for rule in $failed_rules; do
            note="$note rule $rule failed;"
        done
        if [ $bench != PASS ] || [ -n "$failed_rules" ]; then
            failures=$((failures + 1))
        fi
        printf "  %s\n" "${note:--}"
    done

    echo
    printf "%-6s %-9s %12s %8s\n" rule assertion checked failed
    for entry in $assertions; do
        IFS=: read -r rule name instances <<< "$entry"
        printf "%-6s %-9s %12s %8s\n" "$rule" "$name" "${total_checked[$rule:$name]}" "${total_failed[$rule:$name]}"
        if [ "${total_checked[$rule:$name]}" = 0 ]; then
            echo "rule $rule $name checked no event in any run"
            failures=$((failures + 1))
        fi
    done

    for test in $tests; do
        log=$work/logs/$test.log
        if grep -q "^RULE [0-9] FAIL\|^BENCH FAIL\|^%Error" "$log" 2>/dev/null; then
            echo
            echo "$test:"
            grep -m 12 "^RULE [0-9] FAIL\|^BENCH FAIL\|^%Error" "$log" | sed 's/^/  /'
        fi
    done

    echo
    echo "build $build_seconds s"
    if [ $failures -eq 0 ]; then
        echo "rules: PASS, every run passes every rule"
    else
        echo "rules: FAIL, $failures runs or assertions failed"
    fi
} > "$summary"
cat "$summary"
[ $failures -eq 0 ]

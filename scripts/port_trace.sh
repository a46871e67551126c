#!/bin/bash
# ------------------------------------------------------------------
# port_trace.sh
# Output digests of every bench run against a reference revision
# ------------------------------------------------------------------

# Arguments: work folder, reference revision (a tag or commit), and an
# optional sed expression applied to the work tree's copy of one RTL file
# (FILE:EXPRESSION), which the failing target uses. Each bench run is made
# on the reference RTL and on the work tree's RTL with the same bench and
# cases, and the block's outputs must give the same digest, sample count
# and byte count in every run.
set -u
work=$1
reference=$2
change=${3:-}
jobs=${PORT_TRACE_JOBS:-4}
time_limit=${CHECK_TIME_LIMIT:-1800}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
snap=$work/snap
summary=$work/summary.txt

fail() {
    echo "port_trace: FAIL: $*"
    exit 1
}

[ -n "${SIMULATE_RTL:-}" ] || fail "no simulator command given (SIMULATE_RTL)"
git rev-parse --verify -q "$reference^{commit}" > /dev/null || fail "no revision $reference"

tests=$(python3 -c '
import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    if plusarg.startswith("+test="):
        print(plusarg[len("+test="):])
') || fail "cannot read the runs of design.json"
[ -n "$tests" ] || fail "no +test= run in design.json"

# ------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------

rm -rf "$snap" "$work/logs" "$summary"
mkdir -p "$snap/reference" "$snap/work" "$work/logs" || fail "cannot make $work"
git archive "$reference" rtl design.json | tar -x -C "$snap/reference" || fail "cannot read $reference"
cp -r rtl design.json "$snap/work/" || fail "cannot copy the work tree's RTL"
for view in reference work; do
    mkdir -p "$snap/$view/tb" "$snap/$view/tests"
    cp tb/santee_rx_tb.sv "$snap/$view/tb/" || fail "missing tb/santee_rx_tb.sv"
    cp -r tests/cases "$snap/$view/tests/" || fail "cannot copy tests/cases"
    cp scripts/port_trace.sv "$snap/$view/" || fail "missing scripts/port_trace.sv"
done
if [ -n "$change" ]; then
    file=${change%%:*}
    expression=${change#*:}
    [ -f "$snap/work/$file" ] || fail "no file $file to change"
    cp "$snap/work/$file" "$snap/work/$file.orig"
    sed -i "$expression" "$snap/work/$file"
    ! cmp -s "$snap/work/$file" "$snap/work/$file.orig" || fail "the change left $file as it was"
    rm "$snap/work/$file.orig"
fi
echo "reference $(git rev-parse "$reference^{commit}")" > "$snap/revisions.txt"
echo "work      $(git rev-parse HEAD) $(git status --porcelain rtl | wc -l) changed RTL files" >> "$snap/revisions.txt"

for view in reference work; do
    path=$(cd "$snap/$view" && pwd -P)
    files=$(cd "$snap/$view" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the files of the $view design.json"
    {
        for shape in 256x32 512x64 512x32 256x16 64x64; do
            echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
        done
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        for file in $files; do
            echo "$path/$file"
        done
        echo "$path/tb/santee_rx_tb.sv"
        echo "$path/port_trace.sv"
    } > "$snap/$view/sources.f"
    while read -r file; do
        [ -f "$file" ] || fail "missing source $file"
    done < "$snap/$view/sources.f"
done

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

run_one() {
    local test=$1 view=$2
    (cd "$snap/$view" && timeout "$time_limit" sh -c \
        "$SIMULATE_RTL --top santee_rx_port_trace +test=$test") \
        > "$work/logs/$test.$view.log" 2>&1
    echo $? > "$work/logs/$test.$view.status"
}

running=0
for test in $tests; do
    for view in reference work; do
        run_one "$test" "$view" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

failures=0
{
    cat "$snap/revisions.txt"
    echo
    printf "%-12s %-9s %-9s %s\n" test reference work "outputs (work)"
    for test in $tests; do
        verdict=()
        line=()
        for view in reference work; do
            log=$work/logs/$test.$view.log
            status=$(cat "$work/logs/$test.$view.status" 2>/dev/null || echo none)
            trace=$(grep "^PORT TRACE " "$log" | tail -1)
            if [ "$status" != 0 ] || ! grep -qx "BENCH PASS" "$log" || [ -z "$trace" ]; then
                verdict+=("FAIL")
            else
                verdict+=("PASS")
            fi
            line+=("$trace")
        done
        note=${line[1]#PORT TRACE }
        if [ "${verdict[0]}" != PASS ] || [ "${verdict[1]}" != PASS ]; then
            failures=$((failures + 1))
            note="bench run failed or gave no trace: $note"
        elif [ "${line[0]}" != "${line[1]}" ]; then
            failures=$((failures + 1))
            note="outputs differ: reference ${line[0]#PORT TRACE }, work $note"
        else
            note="same: $note"
        fi
        printf "%-12s %-9s %-9s %s\n" "$test" "${verdict[0]}" "${verdict[1]}" "$note"
    done
    echo
    if [ $failures -eq 0 ]; then
        echo "port_trace: PASS, every run gives the same outputs"
    else
        echo "port_trace: FAIL, $failures runs differ or failed"
    fi
} > "$summary"
cat "$summary"
[ $failures -eq 0 ]

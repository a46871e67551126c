#!/bin/bash
# ------------------------------------------------------------------
# side_by_side.sh
# Registers of every bench run against a reference revision
# ------------------------------------------------------------------

# Arguments: work folder, reference revision (a tag or commit), and an
# optional sed expression applied to the work tree's copy of one RTL file
# (FILE:EXPRESSION), which the failing target uses. The reference RTL is
# compiled with its modules and package renamed and runs beside the bench's
# block on the same inputs. Every register that both designs have under one
# name, and every output, must agree before each rising edge of clk and tck.
set -u
work=$1
reference=$2
change=${3:-}
jobs=${SIDE_BY_SIDE_JOBS:-4}
minimum=${SIDE_BY_SIDE_MINIMUM:-5000}
allowed=${SIDE_BY_SIDE_ALLOWED:-scripts/side_by_side_allowed.txt}
time_limit=${CHECK_TIME_LIMIT:-1800}
prefix=ref_
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
snap=$work/snap
summary=$work/summary.txt

fail() {
    echo "side_by_side: FAIL: $*"
    exit 1
}

[ -n "${SIMULATE_RTL:-}" ] || fail "no simulator command given (SIMULATE_RTL)"
[ -n "${LIST_REGISTERS:-}" ] || fail "no register list command given (LIST_REGISTERS)"
[ -f "$allowed" ] || fail "no list of allowed differences $allowed"
git rev-parse --verify -q "$reference^{commit}" > /dev/null || fail "no revision $reference"

tests=$(python3 -c '
import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    if plusarg.startswith("+test="):
        print(plusarg[len("+test="):])
') || fail "cannot read the runs of design.json"
[ -n "$tests" ] || fail "no +test= run in design.json"
tests=${SIDE_BY_SIDE_TESTS:-$tests}

# ------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------

rm -rf "$snap" "$work/logs" "$summary"
mkdir -p "$snap/reference" "$snap/work" "$snap/run/tb" "$snap/run/tests" "$work/logs" || fail "cannot make $work"
git archive "$reference" rtl design.json | tar -x -C "$snap/reference" || fail "cannot read $reference"
cp -r rtl design.json "$snap/work/" || fail "cannot copy the work tree's RTL"
cp tb/santee_rx_tb.sv "$snap/run/tb/" || fail "missing tb/santee_rx_tb.sv"
cp -r tests/cases "$snap/run/tests/" || fail "cannot copy tests/cases"
cp scripts/side_by_side.sv "$snap/run/" || fail "missing scripts/side_by_side.sv"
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
    (cd "$snap/$view" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        > "$snap/$view/files.txt" || fail "cannot read the files of the $view design.json"
    while read -r file; do
        [ -f "$snap/$view/$file" ] || fail "missing source $file of the $view design"
    done < "$snap/$view/files.txt"
done

# ------------------------------------------------------------------
# Registers of both designs
# ------------------------------------------------------------------

# Both lists are taken with the original names, so that they pair
declare -A listing
for view in reference work; do
    $LIST_REGISTERS "$snap/$view/registers" santee_rx $(sed "s|^|$snap/$view/|" "$snap/$view/files.txt") \
        > "$snap/$view/registers.log" 2>&1 &
    listing[$view]=$!
done
for view in reference work; do
    wait "${listing[$view]}" && [ -s "$snap/$view/registers/registers.txt" ] \
        || { tail -5 "$snap/$view/registers.log"; fail "no register list of the $view design"; }
done

python3 scripts/side_by_side.py rename --prefix "$prefix" --output "$snap/run/reference" \
    $(sed "s|^|$snap/reference/|" "$snap/reference/files.txt") > "$snap/rename.txt" \
    || { cat "$snap/rename.txt"; fail "cannot rename the reference design"; }
python3 scripts/side_by_side.py compare --work "$snap/work/registers/registers.txt" \
    --reference "$snap/reference/registers/registers.txt" --allowed "$allowed" --minimum "$minimum" \
    --output "$snap/run/side_by_side_registers.svh" > "$snap/registers.txt"
status=$?
[ $status -eq 0 ] || { cat "$snap/registers.txt"; exit 1; }

run=$(cd "$snap/run" && pwd -P)
{
    for shape in 256x32 512x64 512x32 256x16 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${shape}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    sed "s|^|$(cd "$snap/work" && pwd -P)/|" "$snap/work/files.txt"
    sed "s|^.*/|$run/reference/|" "$snap/reference/files.txt"
    echo "$run/tb/santee_rx_tb.sv"
    echo "+incdir+$run"
    echo "$run/side_by_side.sv"
} > "$run/sources.f"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

run_one() {
    local test=$1
    local start=$SECONDS
    (cd "$run" && timeout "$time_limit" sh -c "$SIMULATE_RTL --top santee_rx_side_by_side +test=$test") \
        > "$work/logs/$test.log" 2>&1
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

failures=0
{
    cat "$snap/revisions.txt"
    echo
    cat "$snap/registers.txt"
    echo
    printf "%-12s %-6s %9s %6s %10s %11s %8s %7s  %s\n" \
        test bench "clk" "tck" registers differences outputs seconds "first difference"
    for test in $tests; do
        log=$work/logs/$test.log
        status=$(cat "$work/logs/$test.status" 2>/dev/null || echo none)
        seconds=$(cat "$work/logs/$test.seconds" 2>/dev/null || echo -)
        line=$(grep "^SIDE BY SIDE clk " "$log" | tail -1)
        bench=FAIL
        if [ "$status" = 0 ] && grep -qx "BENCH PASS" "$log"; then
            bench=PASS
        fi
        if [ -z "$line" ]; then
            failures=$((failures + 1))
            printf "%-12s %-6s %9s %6s %10s %11s %8s %7s  %s\n" "$test" "$bench" - - - - - "$seconds" \
                "no comparison (exit status $status)"
            continue
        fi
        read -r -a fields <<< "$line"
        clk=${fields[4]} tck=${fields[6]} registers=${fields[8]} differences=${fields[12]} outputs=${fields[14]}
        first="${fields[*]:16}"
        if ! [[ "$clk $tck $registers $differences $outputs" =~ ^[0-9]+( [0-9]+){4}$ ]]; then
            failures=$((failures + 1))
            printf "%-12s %-6s %9s %6s %10s %11s %8s %7s  %s\n" "$test" "$bench" - - - - - "$seconds" \
                "unparsed line: $line"
            continue
        fi
        if [ "$bench" != PASS ] || [ "$differences" != 0 ] || [ "$outputs" != 0 ]; then
            failures=$((failures + 1))
        fi
        [ "$differences" = 0 ] && [ "$outputs" = 0 ] && first=-
        printf "%-12s %-6s %9s %6s %10s %11s %8s %7s  %s\n" \
            "$test" "$bench" "$clk" "$tck" "$registers" "$differences" "$outputs" "$seconds" "$first"
    done
    for test in $tests; do
        log=$work/logs/$test.log
        if grep -q "^SIDE BY SIDE DIFFERENCE\|^ERROR\|^BENCH FAIL" "$log" 2>/dev/null; then
            echo
            echo "$test:"
            grep -m 12 "^SIDE BY SIDE DIFFERENCE\|^ERROR\|^BENCH FAIL" "$log" | sed 's/^/  /'
        fi
    done
    echo
    if [ $failures -eq 0 ]; then
        echo "side_by_side: PASS, every register agrees in every run"
    else
        echo "side_by_side: FAIL, $failures runs differ or failed"
    fi
} > "$summary"
cat "$summary"
[ $failures -eq 0 ]

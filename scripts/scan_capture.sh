#!/bin/sh
# ------------------------------------------------------------------
# scan_capture.sh
# Scan capture fault simulation of the clock gate enables
# ------------------------------------------------------------------

set -u
work=$1
netlist=$2
patterns=${CAPTURE_PATTERNS:-160}
gates_expected=${CAPTURE_GATES:-74}
jobs=${CAPTURE_JOBS:-8}
time_limit=${CHECK_TIME_LIMIT:-1800}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
    echo "scan capture: FAIL: $*"
    exit 1
}

# The caller gives the simulator command, which reads the file list
# below and takes the run's plusargs appended
[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

rm -f "$work/chains.args"
SCAN_NETLIST=$netlist SCAN_CHAINS=$work/chains.args \
    timeout 300 openroad -no_splash -no_init -exit scripts/scan_shift.tcl > "$work/chains.log" 2>&1
status=$?
grep "^scan chains: [0-9]* flops" "$work/chains.log"
[ $status -eq 0 ] && [ -s "$work/chains.args" ] || fail "chain tracing ended with status $status, see $work/chains.log"
chains=$(cat "$work/chains.args")

# Directed patterns take the last places of the pattern count
directed=$work/directed.txt
rm -f "$directed"
python3 scripts/scan_capture_directed.py "$netlist" scripts/scan_capture_directed.txt "$patterns" "$directed" \
    || fail "no directed patterns"
chains="$chains +directed=$directed"

# ------------------------------------------------------------------
# Netlist with fault sites
# ------------------------------------------------------------------

# Every clock gate but the spares becomes a wrapper with its own index,
# so that one netlist copy serves every fault, chosen by plusargs
faulty_netlist=$work/santee_rx_faults.v
rm -f "$work/gates.txt"
awk -v list="$work/gates.txt" '
    /^ sg13g2_slgcp_1 / && $2 !~ /^\\?spare_/ {
        name = $2
        sub(/^\\/, "", name)
        print (gates + 0), name > list
        sub(/sg13g2_slgcp_1/, "scan_capture_gate #(.INDEX(" (gates + 0) "))")
        gates++
    }
    { print }' "$netlist" > "$faulty_netlist" || fail "cannot copy the netlist"
gates=$(wc -l < "$work/gates.txt")
[ "$gates" -eq "$gates_expected" ] || fail "the netlist holds $gates clock gates, not $gates_expected"
echo "scan capture: $gates clock gates, $((2 * gates)) faults, $patterns patterns"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Each flop gets 100 ps from clock to output, as in the shift check,
# because a flop behind a clock gate would otherwise take its neighbour's
# captured value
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
    echo "$faulty_netlist"
    echo "$PWD/tb/scan_capture_tb.sv"
} > "$work/files.f"

while read -r file; do
    [ -f "$file" ] || fail "missing source $file"
done < "$work/files.f"

# ------------------------------------------------------------------
# Fault-free run
# ------------------------------------------------------------------

reference=$work/reference.txt
good=$work/good.result
rm -f "$reference" "$good"
timeout "$time_limit" sh -c "$SIMULATE +patterns=$patterns +response=$reference +result=$good $chains" \
    > "$work/good.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no fault-free result within $time_limit s, see $work/good.log"
[ $status -eq 0 ] || { grep -iE "error|fatal" "$work/good.log" | head -10; fail "fault-free run exit status $status, see $work/good.log"; }
[ -s "$good" ] || fail "the fault-free run wrote no result, see $work/good.log"

# Fields of a result line: gate value injected patterns unloaded changed
# unknown masked faulty_unknown detecting first
set -- $(awk 'NR == 1 { print $6, $8, $10, $12, $14, $16 }' "$good")
[ $# -eq 6 ] || fail "unparsed result line in $good"
good_injected=$1
good_patterns=$2
good_unloaded=$3
good_changed=$4
good_unknown=$5
good_masked=$6
[ "$good_injected" -eq 0 ] || fail "the fault-free run forced $good_injected clock gates"
[ "$good_patterns" -eq "$patterns" ] || fail "the fault-free run took $good_patterns patterns"
echo "scan capture: fault-free run unloads $good_unloaded bits, $good_changed differ from the loaded patterns," \
    "$good_unknown unknown, $good_masked masked"
[ "$good_unloaded" -gt 0 ] || fail "the fault-free run unloaded nothing"
[ "$good_changed" -gt 0 ] || fail "no unloaded bit differs from its loaded value, so no capture happened"
[ "$good_unknown" -eq 0 ] || fail "$good_unknown unloaded bits of the fault-free run are unknown"
[ "$(grep -c "^enable " "$good")" -eq "$gates" ] || fail "the fault-free run saw not all $gates clock gates"

# ------------------------------------------------------------------
# Faulty runs
# ------------------------------------------------------------------

# Runs side by side, each compiling the same sources, because every run
# writes its own result file
rm -rf "$work/results" "$work/logs"
mkdir -p "$work/results" "$work/logs"
awk '{ print $1, 0; print $1, 1 }' "$work/gates.txt" > "$work/faults.list"
export SIMULATE work patterns reference chains
timeout "$time_limit" xargs -P "$jobs" -n 2 sh -c '
    sh -c "$SIMULATE +fault_gate=$1 +fault_value=$2 +patterns=$patterns +reference=$reference \
        +result=$work/results/$1_$2.result $chains" > "$work/logs/$1_$2.log" 2>&1 || echo "fault run $1 $2 failed"
' sh < "$work/faults.list" > "$work/faults.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no fault results within $time_limit s, see $work/logs"
[ $status -eq 0 ] || fail "fault runs ended with status $status, see $work/faults.log"
[ -s "$work/faults.log" ] && { head -5 "$work/faults.log"; fail "$(wc -l < "$work/faults.log") fault runs failed, see $work/logs"; }

# ------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------

# The fault-free run gives, for every gate, the captures that reached it
# with its enable at 0 and at 1; a fault is excited only in those with
# the other value
# Faults listed in scripts/scan_capture_hold.txt change no register by
# design, so each must be excited and show nothing instead
hold_list=${CAPTURE_HOLD_LIST:-scripts/scan_capture_hold.txt}
[ -f "$hold_list" ] || fail "missing list of hold-only faults $hold_list"
grep -v '^#' "$hold_list" | awk 'NF > 0' > "$work/hold.txt"
awk 'NF != 2 || ($2 != 0 && $2 != 1) { exit 1 }' "$work/hold.txt" || fail "unparsed line in $hold_list"

table=$work/faults.txt
awk -v results="$work/results" -v patterns="$patterns" -v table="$table" -v hold="$work/hold.txt" '
    function median(list, count,    sorted, i, j, swap) {
        for (i = 1; i <= count; i++) sorted[i] = list[i]
        for (i = 2; i <= count; i++)
            for (j = i; j > 1 && sorted[j - 1] > sorted[j]; j--) {
                swap = sorted[j]; sorted[j] = sorted[j - 1]; sorted[j - 1] = swap
            }
        return count % 2 ? sorted[(count + 1) / 2] : (sorted[count / 2] + sorted[count / 2 + 1]) / 2
    }
    BEGIN {
        printf "%-50s %5s %12s %6s %8s %8s\n", "clock gate", "stuck", "detected by", "first", "excited",
            "unknown" > table
        while ((getline line < hold) > 0) {
            split(line, entry, " ")
            listed[entry[1], entry[2]] = 1
            listed_name[++listed_count] = entry[1] " " entry[2]
        }
        close(hold)
    }
    FNR == NR {
        if ($1 == "enable") {
            excited[$2, 1] = $4
            excited[$2, 0] = $6
        }
        next
    }
    {
        gate = $1
        name[gate] = $2
        gates++
        for (value = 0; value < 2; value++) {
            file = results "/" gate "_" value ".result"
            line = ""
            if ((getline line < file) <= 0 || split(line, field, " ") != 22) {
                problems[++problem_count] = "no result for " $2 " stuck at " value
                continue
            }
            close(file)
            if (field[2] != gate || field[4] != value || field[6] != 1 || field[8] != patterns) {
                problems[++problem_count] = "the run of " $2 " stuck at " value " did not force its gate"
                continue
            }
            detecting = field[20]
            first = field[22]
            printf "%-50s %5d %5d of %-4d %6s %8d %8d\n", $2, value, detecting, patterns,
                first < 0 ? "-" : first, excited[gate, value], field[18] > table
            if (field[18] > 0)
                problems[++problem_count] = $2 " stuck at " value " unloads " field[18] " unknown bits"
            if (field[16] > 0)
                problems[++problem_count] = $2 " stuck at " value " had " field[16] " masked bits"
            seen_listed[$2, value] = 1
            if (($2, value) in listed) {
                if (detecting > 0)
                    problems[++problem_count] = $2 " stuck at " value " is listed as hold-only and detected by " \
                        detecting " patterns"
                else if (excited[gate, value] == 0)
                    problems[++problem_count] = $2 " stuck at " value " is listed as hold-only and never excited"
                else
                    held[++held_count] = sprintf("%s stuck at %d, excited in %d of %d captures, no bit changed",
                        $2, value, excited[gate, value], patterns)
            } else if (detecting > 0) {
                found[value]++
                counts[value, found[value]] = detecting
            } else {
                missed[++missed_count] = sprintf("%s stuck at %d, excited in %d of %d captures",
                    $2, value, excited[gate, value], patterns)
            }
            total[value]++
        }
    }
    END {
        for (value = 0; value < 2; value++) {
            count = found[value] + 0
            least = ""
            for (i = 1; i <= count; i++) {
                list[i] = counts[value, i]
                if (least == "" || list[i] < least) least = list[i]
            }
            if (count > 0)
                printf "scan capture: stuck-at-%d %d of %d detected, patterns per fault min %d median %g\n",
                    value, count, total[value], least, median(list, count)
            else
                printf "scan capture: stuck-at-%d 0 of %d detected\n", value, total[value]
        }
        for (i = 1; i <= listed_count; i++) {
            split(listed_name[i], entry, " ")
            if (!((entry[1], entry[2]) in seen_listed))
                problems[++problem_count] = "hold-only entry " listed_name[i] " names no clock gate of the netlist"
        }
        for (i = 1; i <= held_count; i++)
            printf "scan capture: hold-only %s\n", held[i]
        printf "scan capture: %d of %d faults detected, %d hold-only, %d undetected\n",
            found[0] + found[1], 2 * gates, held_count, missed_count
        for (i = 1; i <= missed_count; i++)
            printf "scan capture: undetected %s\n", missed[i]
        for (i = 1; i <= problem_count; i++)
            printf "scan capture: FAIL: %s\n", problems[i]
        if (missed_count > 0)
            printf "scan capture: FAIL: %d of %d faults undetected, see %s\n", missed_count, 2 * gates, table
        exit (missed_count > 0 || problem_count > 0)
    }' "$good" "$work/gates.txt"
status=$?
echo "scan capture: $(($(date +%s) - started)) s"
[ $status -eq 0 ] || exit 1
echo "scan capture: pass"

#!/bin/sh
# ------------------------------------------------------------------
# equivalence.sh
# eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------

# Arguments: netlist, work folder, synthesis stages folder, then the RTL.
# The exit status is eqcheck's own (0 equal, 1 different, 2 no answer), and
# a step before it that fails gives 5, so that no other failure reads as 1.
netlist=$1
work=$2
stages=$3
shift 3

fail() {
    echo "equivalence.sh: $*" >&2
    exit 5
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for shape in 256x32 512x64 512x32 256x16 64x64; do
    libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_slow_1p08V_125C.lib"
done

# Work folder
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
mkdir -p "$work/in" || fail "cannot make $work/in"
work=$(realpath "$work") || fail "no real path for $work"
rm -rf "$work/in/"* "$work/report.json" "$work/eqcheck.log"
cp -r "$stages" "$work/in/stages" || fail "no synthesis stages in $stages"

# Reference without the scan outputs, which the RTL ties low
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top santee_rx $lib_flags --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" \
    || fail "no reference written"

# Netlist copy with the scan outputs turned into inner wires
perl -0pe 's/,\s*scan_out(\s*\))/$1/; s/\bscan_out,\s*//; s/\n *output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/net.v" || fail "cannot copy $netlist"

# Job
# The RTL leaves a few values open (reads past the end of an array), which
# the reference keeps as x and synthesis fills with any value, so an x of
# the reference may stand for any value (golden_x: dont_care). That needs
# free registers, which are related after the common reset (mode: reset).
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'santee_rx'
verilog_design2_top: 'santee_rx'
liberty_files: [$lib_list]
mode: reset
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'tck']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, trst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 8
budget_wall_s: ${EQUIVALENCE_BUDGET:-300}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work" || fail "cannot enter $work"
eqcheck --config job.yaml

#!/bin/bash
# ------------------------------------------------------------------
# registers.sh
# Register list of an RTL design from gatesyn
# ------------------------------------------------------------------

# Arguments: work folder, top, then the RTL files. Writes registers.txt in
# the work folder, one line a register below the top (a vector, an array
# element or a single bit) with its bit count. Bits come from gatesyn's
# register record, and the flat reference of gatesyn ref tells which of
# them form one vector.
set -u
work=$1
top=$2
shift 2

fail() {
    echo "registers.sh: $*" >&2
    exit 1
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for shape in 256x32 512x64 512x32 256x16 64x64; do
    libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_slow_1p08V_125C.lib"
done
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
tools=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/record.tsv" "$work/design.json" "$work/registers.txt"

gatesyn ref --top "$top" $lib_flags --threads 4 --json "$work/design.json" -o "$work/design.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log" >&2; fail "no flat reference of $top"; }
gatesyn "$tools/registers.tcl" "$top" "$work/record.tsv" "$@" \
    > "$work/record.log" 2>&1 || { tail -5 "$work/record.log" >&2; fail "no register record of $top"; }

# Record bits grouped by the nets of the flat reference
python3 - "$work/record.tsv" "$work/design.json" "$top" > "$work/registers.txt" <<'PYTHON' || fail "cannot read the record"
import collections
import json
import re
import sys

record, design, top = sys.argv[1:4]
nets = {name: len(net["bits"]) for name, net in json.load(open(design))["modules"][top]["netnames"].items()}

bits = []
for line in open(record):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 2:
        sys.exit(f"unparsed record line: {line.rstrip()}")
    bits.append(fields[0])
if not bits:
    sys.exit("the record names no register")

units = {}
vectors = collections.defaultdict(set)
for name in bits:
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if nets.get(name) == 1:
        units[name] = 1
    elif match and nets.get(match.group(1), 0) > 1:
        vectors[match.group(1)].add(name)
    else:
        units[name] = 1

# A vector whose bits are not all registers is listed bit by bit
for vector, names in vectors.items():
    if len(names) == nets[vector]:
        units[vector] = nets[vector]
    else:
        units.update((name, 1) for name in names)

for name in sorted(units):
    print(name, units[name])
PYTHON

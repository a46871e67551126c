#!/usr/bin/env python3
# ------------------------------------------------------------------
# side_by_side.py
# Renamed reference copy and register comparison code
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

WORK = "santee_rx_tb.dut"
REFERENCE = "reference"


def fail(message):
    print(f"side_by_side: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Reference copy
# ------------------------------------------------------------------

def rename(arguments):
    sources = [Path(name) for name in arguments.files]
    texts = {source: source.read_text() for source in sources}
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M))
    if not declared:
        fail("no module in the reference files")

    # Whole identifiers only, so that rx_sync never touches rx_sync_stage
    pattern = re.compile(r"(?<![\w$])(" + "|".join(sorted(declared, key=len, reverse=True)) + r")(?![\w$])")
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for source, text in texts.items():
        (output / source.name).write_text(pattern.sub(lambda match: arguments.prefix + match.group(1), text))
    print(f"renamed {len(declared)} modules and packages of {len(sources)} files with prefix {arguments.prefix}")


# ------------------------------------------------------------------
# Comparison code
# ------------------------------------------------------------------

def read_list(path):
    registers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"unparsed line in {path}: {line}")
        registers[fields[0]] = int(fields[1])
    if not registers:
        fail(f"{path} names no register")
    return registers


def read_allowed(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append((line, re.compile(re.escape(line).replace(r"\*", ".*"))))
    return patterns


def compare(arguments):
    work = read_list(arguments.work)
    reference = read_list(arguments.reference)
    allowed = read_allowed(arguments.allowed)

    common = sorted(set(work) & set(reference))
    shapes = [name for name in common if work[name] != reference[name]]
    for name in shapes[:10]:
        print(f"side_by_side: {name} has {work[name]} bits in the work tree and {reference[name]} in the reference")

    excused = [name for name in common if any(regex.fullmatch(name) for _, regex in allowed)]
    for text, regex in allowed:
        if not any(regex.fullmatch(name) for name in common):
            print(f"side_by_side: allowed difference {text} matches no register of both designs")
    compared = [name for name in common if name not in excused and name not in shapes]
    bits = sum(work[name] for name in compared)

    print(f"work tree  {len(work):5d} registers {sum(work.values()):6d} bits")
    print(f"reference  {len(reference):5d} registers {sum(reference.values()):6d} bits")
    print(f"compared   {len(compared):5d} registers {bits:6d} bits")
    print(f"allowed    {len(excused):5d} registers {sum(work[name] for name in excused):6d} bits")
    print(f"only work  {len(set(work) - set(reference)):5d} registers, only reference "
          f"{len(set(reference) - set(work))} registers")
    for name in sorted(set(work) ^ set(reference))[:10]:
        print(f"  not in both: {name}")

    if shapes:
        fail(f"{len(shapes)} registers change their width")
    if bits < arguments.minimum:
        fail(f"only {bits} register bits to compare, fewer than {arguments.minimum}")

    # Both sides as one vector each, compared once a sample; the names are
    # searched only where the vectors differ
    lines = [
        "// ------------------------------------------------------------------",
        "// side_by_side_registers.svh",
        "// Registers of both designs, written by side_by_side.py",
        "// ------------------------------------------------------------------",
        "",
        f"localparam int REGISTERS     = {len(compared)};",
        f"localparam int REGISTER_BITS = {bits};",
        "",
        "function automatic logic registers_differ();",
        "  return {",
    ]
    lines += [f"    {WORK}.{name}," for name in compared[:-1]] + [f"    {WORK}.{compared[-1]}"]
    lines += ["  } !== {"]
    lines += [f"    {REFERENCE}.{name}," for name in compared[:-1]] + [f"    {REFERENCE}.{compared[-1]}"]
    lines += ["  };", "endfunction", "", "task automatic name_differences(input string clock_name);"]
    for name in compared:
        lines.append(f"  if ({WORK}.{name} !== {REFERENCE}.{name})")
        lines.append(f"    note_difference(clock_name, \"{name}\", $sformatf(\"%h\", {WORK}.{name}), "
                     f"$sformatf(\"%h\", {REFERENCE}.{name}));")
    lines += ["endtask", ""]
    Path(arguments.output).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    renamer = commands.add_parser("rename")
    renamer.add_argument("--prefix", required=True)
    renamer.add_argument("--output", required=True)
    renamer.add_argument("files", nargs="+")
    renamer.set_defaults(run=rename)

    comparer = commands.add_parser("compare")
    comparer.add_argument("--work", required=True)
    comparer.add_argument("--reference", required=True)
    comparer.add_argument("--allowed", required=True)
    comparer.add_argument("--minimum", type=int, required=True)
    comparer.add_argument("--output", required=True)
    comparer.set_defaults(run=compare)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

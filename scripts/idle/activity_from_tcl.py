#!/usr/bin/env python3
# ------------------------------------------------------------------
# activity_from_tcl.py
# Pin activity table from a Tcl activity array
# ------------------------------------------------------------------

import re
import sys

# One entry a line: set "ARRAY(NAME)" {TOGGLES_PER_S DUTY}, with the pins
# named instance.pin and the ports by their own name
ENTRY = re.compile(r'^set "?::[\w:]+\((?P<name>.+)\)"? \{(?P<toggles>\S+) (?P<duty>\S+)\}$')


def fail(message):
    print(f"activity from tcl: FAIL: {message}")
    sys.exit(1)


def pin_name(name):
    name = re.sub(r"\\(.)", r"\1", name)
    if "." not in name:
        return name
    instance, pin = name.rsplit(".", 1)
    return f"{instance}/{pin}"


def main():
    if len(sys.argv) != 3:
        fail("usage: activity_from_tcl.py ACTIVITY_TCL TABLE")
    source, output = sys.argv[1:]
    try:
        lines = open(source).read().splitlines()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")

    # The file may end in a loop that applies the array, which is not used
    rows = []
    trailer = None
    for number, line in enumerate(lines, start=1):
        match = ENTRY.match(line)
        if match and trailer is None:
            try:
                toggles = float(match.group("toggles"))
                duty = float(match.group("duty"))
            except ValueError:
                fail(f"{source}:{number}: cannot parse: {line!r}")
            if toggles < 0 or not 0.0 <= duty <= 1.0:
                fail(f"{source}:{number}: activity out of range: {line!r}")
            rows.append((pin_name(match.group("name")), toggles, duty))
        elif match:
            fail(f"{source}:{number}: entry after line {trailer}: {line!r}")
        elif line.strip() and trailer is None:
            if not rows:
                fail(f"{source}:{number}: cannot parse: {line!r}")
            trailer = number
    if not rows:
        fail(f"{source}: no activity entries")

    with open(output, "w") as table:
        table.write("pin\ttoggles_per_s\tduty\n")
        for name, toggles, duty in rows:
            table.write(f"{name}\t{toggles:.6g}\t{duty:.6g}\n")
    print(f"activity from tcl: {len(rows)} entries" + (f", lines from {trailer} on left out" if trailer else ""))


if __name__ == "__main__":
    main()

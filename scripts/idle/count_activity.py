#!/usr/bin/env python3
# ------------------------------------------------------------------
# count_activity.py
# Net activity table from the idle bench's counts
# ------------------------------------------------------------------

import sys

# The clock port must toggle between every two reads and be high in
# exactly half of them, which ties the counts to the reported window
CLOCK_PORT = "clk"


def fail(message):
    print(f"count activity: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def main():
    if len(sys.argv) != 7:
        fail("usage: count_activity.py NAMES COUNTS WINDOW_START_NS WINDOW_END_NS CYCLES TABLE")
    names_file, counts_file, start_text, end_text, cycles_text, output = sys.argv[1:]
    try:
        window = (float(end_text) - float(start_text)) * 1e-9
        cycles = int(cycles_text)
    except ValueError:
        fail(f"window {start_text} to {end_text} ns of {cycles_text} cycles not understood")
    if window <= 0 or cycles <= 0:
        fail("empty window")

    names = read_lines(names_file)
    counts = read_lines(counts_file)
    if not counts or not counts[0].startswith("reads "):
        fail(f"{counts_file} does not start with the read count")
    reads = int(counts[0].split()[1])
    if reads != 2 * cycles:
        fail(f"{reads} reads for a window of {cycles} cycles")
    if len(counts) - 1 != len(names):
        fail(f"{len(counts) - 1} counts for {len(names)} nets")

    rows = []
    for number, (name, line) in enumerate(zip(names, counts[1:]), start=2):
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            fail(f"{counts_file}:{number}: cannot parse: {line!r}")
        toggles, high = int(fields[0]), int(fields[1])
        if toggles >= reads or high > reads:
            fail(f"{counts_file}:{number}: {name} counts more than {reads} reads")
        rows.append((name, toggles, high))

    clock = [row for row in rows if row[0] == CLOCK_PORT]
    if len(clock) != 1:
        fail(f"no single net {CLOCK_PORT} among the names")
    if clock[0][1] != reads - 1 or 2 * clock[0][2] != reads:
        fail(f"{CLOCK_PORT} toggles {clock[0][1]} times and is high in {clock[0][2]} of {reads} reads")

    with open(output, "w") as table:
        table.write("pin\ttoggles_per_s\tduty\n")
        for name, toggles, high in rows:
            table.write(f"{name}\t{toggles / window:.6g}\t{high / reads:.6g}\n")
    print(f"count activity: {len(rows)} nets, window {window * 1e3:.4f} ms, {reads} reads")


if __name__ == "__main__":
    main()

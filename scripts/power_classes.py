#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_classes.py
# Power by cell class and unit from an instance table
# ------------------------------------------------------------------

import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage"]

# The engine's total of a macro can differ from its parts by 5e-8
LINE_TOLERANCE = 1e-6
SUM_TOLERANCE = 1e-6

CLASSES = [
    "registers",
    "clock-tree buffers",
    "clock gates",
    "combinational",
    "other buffers",
    "macros",
    "physical",
]

MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|antenna|tie)")
REGISTER = re.compile(r"^sg13g2_\w*dfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
STANDARD_CELL = re.compile(r"^sg13g2_")
TREE_INSTANCE = re.compile(r"^(clkbuf_|clkload|sram_clock_)")
FRONT_END = re.compile(r"^(g_phase\[\d+\]\.u_front_end)\.")


def fail(message):
    print(f"power_classes: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def cell_class(instance, cell):
    if MACRO.match(cell):
        return "macros"
    if PHYSICAL.match(cell):
        return "physical"
    if not STANDARD_CELL.match(cell):
        return None
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if TREE_INSTANCE.match(instance):
        return "clock-tree buffers"
    if BUFFER.match(cell):
        return "other buffers"
    return "combinational"


def unit_of(instance):
    if instance.startswith("spare_"):
        return "spares"
    front_end = FRONT_END.match(instance)
    if front_end:
        return front_end.group(1)
    if "." not in instance:
        return "(top)"
    return instance.split(".", 1)[0]


def empty():
    return {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(entry, parts):
    entry["count"] += 1
    for key, value in parts.items():
        entry[key] += value


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    classes = {name: empty() for name in CLASSES}
    units = {"registers": {}, "clock gates": {}}
    grand = empty()
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: cannot parse: {line.strip()!r}")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse: {line.strip()!r}")
            internal, switching, leakage, total = values
            # Liberty tables can give a small negative internal power (antenna diodes)
            if any(value != value for value in values) or min(switching, leakage) < 0:
                fail(f"{path}:{number}: negative or undefined power: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > LINE_TOLERANCE * max(abs(total), 1e-15):
                fail(f"{path}:{number}: {instance} has a total of {total:.6e} W "
                     f"for parts adding up to {internal + switching + leakage:.6e} W")
            kind = cell_class(instance, cell)
            if kind is None:
                fail(f"{path}:{number}: cell {cell} of {instance} belongs to no class")
            parts = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
            add(classes[kind], parts)
            add(grand, parts)
            if kind in units:
                add(units[kind].setdefault(unit_of(instance), empty()), parts)
    if grand["count"] == 0:
        fail(f"{path}: no instance lines")
    return classes, units, grand


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_sums(classes, units, grand):
    for key in COMPONENTS + ["total"]:
        by_class = sum(entry[key] for entry in classes.values())
        if abs(by_class - grand[key]) > SUM_TOLERANCE * grand["total"]:
            fail(f"{key} by class adds up to {by_class:.6e} W against {grand[key]:.6e} W")
    parts = sum(grand[name] for name in COMPONENTS)
    if abs(parts - grand["total"]) > SUM_TOLERANCE * grand["total"]:
        fail(f"the parts add up to {parts:.6e} W against a total of {grand['total']:.6e} W")
    for kind, table in units.items():
        by_unit = sum(entry["total"] for entry in table.values())
        if abs(by_unit - classes[kind]["total"]) > SUM_TOLERANCE * grand["total"]:
            fail(f"{kind} by unit add up to {by_unit:.6e} W against {classes[kind]['total']:.6e} W")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def milliwatts(value):
    # Rounded first, so that a tiny negative figure prints as 0.0000
    return round(value * 1e3, 4) + 0.0


def print_table(title, rows, grand_total):
    name_width = max(len(title), max(len(name) for name, _ in rows))
    print(f"{title:<{name_width}}  {'cells':>7}  {'internal':>9}  {'switching':>9}  "
          f"{'leakage':>9}  {'total':>9}  {'share':>6}")
    print(f"{'':<{name_width}}  {'':>7}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'%':>6}")
    for name, entry in rows:
        share = 100.0 * entry["total"] / grand_total
        print(f"{name:<{name_width}}  {entry['count']:>7}  {milliwatts(entry['internal']):>9.4f}  "
              f"{milliwatts(entry['switching']):>9.4f}  {milliwatts(entry['leakage']):>9.4f}  "
              f"{milliwatts(entry['total']):>9.4f}  {share:>6.2f}")


def unit_order(name):
    return (name == "spares", name == "(top)", name)


def main():
    if len(sys.argv) != 2:
        fail("usage: power_classes.py INSTANCES_TSV")
    path = sys.argv[1]
    classes, units, grand = read_table(path)
    check_sums(classes, units, grand)

    print(f"Power by class of {path}")
    print()
    print_table("class", [(name, classes[name]) for name in CLASSES] + [("total", grand)], grand["total"])
    for kind in ("registers", "clock gates"):
        print()
        rows = [(name, units[kind][name]) for name in sorted(units[kind], key=unit_order)]
        print_table(f"{kind} by unit", rows + [("total", classes[kind])], grand["total"])


if __name__ == "__main__":
    main()

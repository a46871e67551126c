#!/usr/bin/env python3
"""Area by unit from a cell report of a synthesis that kept every module.

Reads the per-module sections of the report (cells, area, submodules), adds
each module's submodules into it, and prints for each module instantiated by
the top: standard cells, registers, standard-cell area, register area and
macro area. Macros are the cells whose names start with RM_. A section that
cannot be parsed ends the script with status 1.

Usage: area_by_unit.py CELLS_REPORT [TOP]
"""
import re
import sys

MACRO = re.compile(r"^RM_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")


def parse(path):
    modules = {}
    name = None
    in_sub = False
    for line in open(path):
        head = re.match(r"^=== (.+) ===$", line)
        if head:
            name = head.group(1)
            in_sub = False
            if name != "design hierarchy":
                modules[name] = {"cells": {}, "subs": {}, "area": None}
            else:
                name = None
            continue
        if name is None:
            continue
        text = line.strip()
        if not text:
            continue
        m = re.match(r"^(\d+)\s+-\s+submodules$", text)
        if m:
            in_sub = True
            continue
        m = re.match(r"^(\d+)\s+-\s+(\S+)$", text)
        if m and in_sub:
            modules[name]["subs"][m.group(2)] = int(m.group(1))
            continue
        if re.match(r"^\d+\s+-\s+port", text):
            continue
        m = re.match(r"^(\d+)\s+([\d.]+)\s+cells$", text)
        if m:
            continue
        m = re.match(r"^(\d+)\s+([\d.]+)\s+(\S+)$", text)
        if m:
            in_sub = False
            modules[name]["cells"][m.group(3)] = (int(m.group(1)), float(m.group(2)))
            continue
        m = re.match(r"^Chip area for (top )?module '\\?(.+)': ([\d.]+)$", text)
        if m:
            modules[name]["area"] = float(m.group(3))
            continue
        if text.startswith("of which used for sequential"):
            continue
        sys.exit(f"area_by_unit: unparsed line in {name}: {text}")
    for mod, data in modules.items():
        if data["area"] is None:
            sys.exit(f"area_by_unit: no area line for module {mod}")
    return modules


def total(modules, name, memo):
    if name in memo:
        return memo[name]
    if name not in modules:
        sys.exit(f"area_by_unit: submodule {name} has no section")
    t = {"cells": 0, "regs": 0, "area": 0.0, "reg_area": 0.0, "macros": 0, "macro_area": 0.0}
    for cell, (count, area) in modules[name]["cells"].items():
        if MACRO.match(cell):
            t["macros"] += count
            t["macro_area"] += area
            continue
        t["cells"] += count
        t["area"] += area
        if REGISTER.match(cell):
            t["regs"] += count
            t["reg_area"] += area
    for sub, count in modules[name]["subs"].items():
        s = total(modules, sub, memo)
        for k in t:
            t[k] += count * s[k]
    memo[name] = t
    return t


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    modules = parse(sys.argv[1])
    top = sys.argv[2] if len(sys.argv) == 3 else "santee_rx"
    if top not in modules:
        sys.exit(f"area_by_unit: no section for top {top}")
    memo = {}
    rows = []
    for sub, count in sorted(modules[top]["subs"].items()):
        t = total(modules, sub, memo)
        rows.append((sub, count, t))
    units = {}
    for sub, count, t in rows:
        unit = re.sub(r"(__[0-9a-f]{8})?(\$\d+)*$", "", sub)
        u = units.setdefault(unit, {"n": 0, "cells": 0, "regs": 0, "area": 0.0, "reg_area": 0.0, "macro_area": 0.0})
        u["n"] += count
        for k in ("cells", "regs", "area", "reg_area", "macro_area"):
            u[k] += count * t[k]
    print(f"{'unit':32} {'n':>3} {'cells':>7} {'regs':>6} {'area_um2':>11} {'reg_um2':>10} {'macro_um2':>11}")
    for unit, u in sorted(units.items(), key=lambda r: -r[1]["area"]):
        print(f"{unit:32} {u['n']:3d} {u['cells']:7d} {u['regs']:6d} {u['area']:11.0f} "
              f"{u['reg_area']:10.0f} {u['macro_area']:11.0f}")
    print()
    print(f"{'module':32} {'n':>3} {'cells':>7} {'regs':>6} {'area_um2':>11} {'reg_um2':>10} {'macro_um2':>11}")
    for sub, count, t in sorted(rows, key=lambda r: -r[1] * r[2]["area"]):
        print(f"{sub:32} {count:3d} {count*t['cells']:7d} {count*t['regs']:6d} {count*t['area']:11.0f} "
              f"{count*t['reg_area']:10.0f} {count*t['macro_area']:11.0f}")
    t = total(modules, top, memo)
    print(f"{'total':32} {'':3} {t['cells']:7d} {t['regs']:6d} {t['area']:11.0f} {t['reg_area']:10.0f} "
          f"{t['macro_area']:11.0f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Outline of santee_rx at 53% utilization from the standard-cell area.

Writes the die and core that flow/settings.tcl takes as fixed figures. The die
is a whole number of rows tall and twice as wide as tall. The core keeps the
grid's margins (52.92 um north and south, at least 30.24 um east and west) and
a whole number of sites. Of the row counts, the one whose utilization comes
nearest 53% is taken. The script stops with status 1 when the core is
narrower than the widest macro row of the floorplan.

Usage: outline.py CELL_AREA_UM2
"""
import math
import sys

ROW = 3.78
SITE = 0.48
MARGIN_X = 30.24
MARGIN_Y = 52.92
UTILIZATION = 0.53
CHANNEL = 40.0

# Macro sizes and counts (specification 9.2)
MACROS = {
    "256x32": (416.64, 118.78, 6),
    "512x64": (784.48, 191.34, 3),
    "512x32": (416.64, 191.34, 3),
    "256x16": (236.80, 118.78, 2),
    "64x64": (784.48, 64.36, 1),
}

# Macro rows west to east; the south row keeps a gap for the TAP and scan pins
ROWS = {
    "north": ["256x32", "256x32", "256x32", "512x64", "256x16"],
    "south": ["256x32", "256x32", "256x32", "512x64", "256x16"],
    "upper": ["512x64", "512x32", "512x32"],
    "lower": ["64x64", "512x32"],
}
PIN_GAP = 120.0


def outline(rows_high):
    die_height = rows_high * ROW
    die_width = 2 * die_height
    core_height = die_height - 2 * MARGIN_Y
    core_width = math.floor((die_width - 2 * MARGIN_X) / SITE + 1e-9) * SITE
    return die_width, die_height, core_width, core_height


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        cell_area = float(sys.argv[1])
    except ValueError:
        sys.exit(f"outline: not an area: {sys.argv[1]}")
    if cell_area <= 0:
        sys.exit(f"outline: not an area: {sys.argv[1]}")
    macro_area = sum(w * h * n for w, h, n in MACROS.values())
    core_goal = (macro_area + cell_area) / UTILIZATION
    first = int(math.sqrt(core_goal / 2) / ROW)
    best = None
    for rows_high in range(first - 5, first + 40):
        die_width, die_height, core_width, core_height = outline(rows_high)
        share = (macro_area + cell_area) / (core_width * core_height)
        if best is None or abs(share - UTILIZATION) < abs(best[1] - UTILIZATION):
            best = (rows_high, share)
    rows_high, share = best
    die_width, die_height, core_width, core_height = outline(rows_high)
    widest = 0.0
    for name, shapes in ROWS.items():
        width = sum(MACROS[s][0] for s in shapes) + CHANNEL * (len(shapes) - 1)
        if name == "south":
            width += PIN_GAP - CHANNEL
        widest = max(widest, width)
    print(f"cells       {cell_area:12.0f} um2")
    print(f"macros      {macro_area:12.0f} um2")
    print(f"die         {die_width:.2f} x {die_height:.2f} um ({rows_high} rows)")
    print(f"core        {core_width:.2f} x {core_height:.2f} um at ({MARGIN_X:.2f}, {MARGIN_Y:.2f})")
    print(f"utilization {100 * share:.2f}%")
    print(f"widest row  {widest:.2f} um")
    if core_width < widest:
        sys.exit(f"outline: core {core_width:.2f} um is narrower than the widest macro row ({widest:.2f} um)")


if __name__ == "__main__":
    main()

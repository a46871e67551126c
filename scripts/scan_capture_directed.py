#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_capture_directed.py
# Chain positions of the directed capture patterns
# ------------------------------------------------------------------

import re
import sys

# ------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------

if len(sys.argv) != 5:
    print("scan capture directed: FAIL: usage: netlist patterns_file pattern_count output")
    sys.exit(1)
netlist_name, patterns_name, count_text, output_name = sys.argv[1:]


def fail(message):
    print(f"scan capture directed: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

instance_re = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

try:
    text = open(netlist_name).read()
except OSError as error:
    fail(f"cannot read {netlist_name}: {error}")

driver = {}
inputs = {}
for cell, name, pins in instance_re.findall(text):
    name = name.lstrip("\\")
    connections = dict(pin_re.findall(pins))
    for output in ("X", "Y", "Q", "Q_N"):
        if output in connections:
            driver[connections[output]] = (cell, name, output)
    inputs[name] = connections

# The top ports keep their names as nets
position = {}
for chain in range(8):
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    found = []
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            break
        if net not in driver:
            fail(f"chain {chain}: net {net} has no driver after {flops} flops")
        cell, name, pin = driver[net]
        if cell.startswith("sg13g2_sdf"):
            if pin != "Q":
                fail(f"chain {chain}: {name} drives the chain from {pin}")
            found.append((name, flops, inversions))
            flops += 1
            net = inputs[name].get("SCD")
        elif re.match(r"sg13g2_(buf|and2|dlygate|inv)", cell):
            if cell.startswith("sg13g2_inv"):
                inversions += 1
            net = inputs[name].get("A")
        else:
            fail(f"chain {chain}: {name} ({cell}) breaks the chain")
        if net is None:
            fail(f"chain {chain}: open pin after {flops} flops")
    else:
        fail(f"chain {chain}: no end")

    # A flop holds the scan_in bit inverted once for each inverter between
    # scan_in and its D pin
    for name, place, after in found:
        position[name] = (chain, place, (inversions - after) % 2)
if not position:
    fail("no chain flop found")

# ------------------------------------------------------------------
# Directed patterns
# ------------------------------------------------------------------

patterns = []
for number, line in enumerate(open(patterns_name), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "pattern" and len(words) >= 2:
        patterns.append((" ".join(words[1:]), []))
        continue
    if len(words) != 2 or words[1] not in ("0", "1") or not patterns:
        fail(f"{patterns_name}:{number}: unparsed line")
    matches = [name for name in position if name.split("$")[0] == words[0]]
    if len(matches) != 1:
        fail(f"{patterns_name}:{number}: {words[0]} names {len(matches)} chain flops")
    patterns[-1][1].append((position[matches[0]], words[1]))
if not patterns:
    fail(f"{patterns_name} holds no pattern")

count = int(count_text)
if count <= len(patterns):
    fail(f"{count} patterns leave no room for {len(patterns)} directed ones")
with open(output_name, "w") as output:
    for index, (title, bits) in enumerate(patterns):
        pattern = count - len(patterns) + index
        for (chain, place, inverted), value in bits:
            output.write(f"{pattern} {chain} {place} {int(value) ^ inverted}\n")
        print(f"scan capture directed: pattern {pattern} ({title}) sets {len(bits)} flops")

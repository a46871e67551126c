#!/usr/bin/env python3
# ------------------------------------------------------------------
# integration_tables.py
# Layout tables of the integration notes from the DEF
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import textwrap

TARGET = "make integration-tables"
EDGES = ("west", "east", "south", "north")
SCAN_CHAINS = 8

# Sections that hold counted entries, each opened with "- "
COUNTED = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
           "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
UNCOUNTED = {"PROPERTYDEFINITIONS": "END PROPERTYDEFINITIONS", "BEGINEXT": "ENDEXT"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}

# Output pins of the kit's cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


class DefError(Exception):
    pass


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------

def read_def(path):
    design = {"rows": [], "pins": {}, "masters": {}, "nets": {}, "port_nets": {}, "sections": set()}
    errors = []
    section = None
    declared = 0
    entries = 0
    inside = False
    entry = []
    closing = None

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue

            # Entries of a section, each from "- " to ";"
            if section is not None:
                if tokens[0] == "END" and not inside:
                    if tokens[1:2] != [section]:
                        raise DefError(f"line {number}: '{line.strip()}' inside {section}")
                    if section in COUNTED and entries != declared:
                        errors.append(f"{section} declares {declared} entries, {entries} found")
                    design["sections"].add(section)
                    section = None
                    continue
                if tokens[0] == "-":
                    if inside:
                        raise DefError(f"line {number}: new {section} entry before the ';' of the last one")
                    inside = True
                    entries += 1
                    entry = []
                elif not inside:
                    raise DefError(f"line {number}: '{line.strip()[:40]}' outside an entry of {section}")

                # Net routing follows the first '+' and is not kept
                if section in ("PINS", "COMPONENTS") or (section == "NETS" and "+" not in entry):
                    entry.extend(tokens)
                if tokens[-1] == ";":
                    inside = False
                    if section == "PINS":
                        read_pin(entry, design)
                    elif section == "COMPONENTS":
                        read_component(entry, design)
                    elif section == "NETS":
                        read_net(entry, design)
                continue

            # Uncounted blocks end on their own line
            if closing is not None:
                if line.strip() == closing:
                    closing = None
                continue

            keyword = tokens[0]
            if keyword in COUNTED:
                if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                    raise DefError(f"line {number}: cannot read '{line.strip()}'")
                section, declared, entries = keyword, int(tokens[1]), 0
            elif keyword in UNCOUNTED:
                closing = UNCOUNTED[keyword]
            elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
                design["ended"] = True
                break
            elif keyword in STATEMENTS:
                read_statement(keyword, tokens, number, design)
            else:
                raise DefError(f"line {number}: unknown statement '{keyword}'")

    if section is not None:
        errors.append(f"the file ends inside {section}")
    if closing is not None:
        errors.append(f"the file ends before '{closing}'")
    if not design.get("ended"):
        errors.append("no END DESIGN")
    for needed, statement in (("units", "UNITS"), ("die", "DIEAREA"), ("name", "DESIGN")):
        if needed not in design:
            errors.append(f"no {statement} statement")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in design["sections"]:
            errors.append(f"no {needed} section")
    if not design["rows"]:
        errors.append("no ROW statement")
    return design, errors


def read_statement(keyword, tokens, number, design):
    if tokens[-1] != ";":
        raise DefError(f"line {number}: {keyword} statement without ';' on its line")
    if keyword == "DESIGN":
        design["name"] = tokens[1]
    elif keyword == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"]:
            raise DefError(f"line {number}: cannot read the units")
        design["units"] = int(tokens[3])
    elif keyword == "DIEAREA":
        points = coordinates(tokens[1:-1], f"line {number}")
        if len(points) != 2:
            raise DefError(f"line {number}: the die is not a rectangle")
        design["die"] = box(points)
    elif keyword == "ROW":
        # ROW name site x y orient DO columns BY rows STEP dx dy ;
        if len(tokens) < 13 or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
            raise DefError(f"line {number}: cannot read the row")
        x, y, columns, rows, dx, dy = (int(tokens[index]) for index in (3, 4, 7, 9, 11, 12))
        design["rows"].append((x, y, columns, rows, dx, dy))


def coordinates(tokens, where):
    points = []
    last = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"{where}: cannot read the point list")
        values = []
        for position, text in enumerate(tokens[index + 1:index + 3]):
            if text == "*" and last is not None:
                values.append(last[position])
            elif re.fullmatch(r"-?\d+", text):
                values.append(int(text))
            else:
                raise DefError(f"{where}: '{text}' is not a coordinate")
        last = tuple(values)
        points.append(last)
        index += 4
    return points


def box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_component(tokens, design):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"cannot read the component entry '{' '.join(tokens[:6])}'")
    design["masters"][tokens[1]] = tokens[2]


def read_net(tokens, design):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot read the net entry '{' '.join(tokens[:6])}'")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"net {name}: cannot read its connections")
        owner, pin = tokens[index + 1], tokens[index + 2]
        if owner == "PIN":
            design["port_nets"][pin] = name
        connections.append((owner, pin))
        index += 4
    if index < len(tokens) and tokens[index] not in ("+", ";"):
        raise DefError(f"net {name}: unexpected '{tokens[index]}'")
    design["nets"][name] = connections


# Pin entry: name, net, direction, use and one or more ports, each with
# layer shapes and one placement
def read_pin(tokens, design):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"cannot read the pin entry '{' '.join(tokens[:6])}'")
    name = tokens[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    body = tokens[:-1]
    while index < len(body):
        if body[index] != "+":
            raise DefError(f"pin {name}: unexpected '{body[index]}'")
        keyword = body[index + 1] if index + 1 < len(body) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if index >= len(body):
                raise DefError(f"pin {name}: {keyword} without a value")
            if keyword == "DIRECTION":
                pin["direction"] = body[index]
            elif keyword == "USE":
                pin["use"] = body[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = body[index]
            index += 1
            while index < len(body) and body[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = coordinates(body[index:index + 8], f"pin {name}")
            port["shapes"].append((layer, box(points)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if index + 4 >= len(body):
                raise DefError(f"pin {name}: {keyword} without a place and orientation")
            (x, y), = coordinates(body[index:index + 4], f"pin {name}")
            port["place"] = (x, y, body[index + 4])
            index += 5
        elif keyword in ("POLYGON", "VIA"):
            raise DefError(f"pin {name}: {keyword} shapes are not read")
        else:
            raise DefError(f"pin {name}: unknown keyword '{keyword}'")
    if name in design["pins"]:
        raise DefError(f"pin {name} is listed twice")
    design["pins"][name] = pin


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def orient(point, orientation):
    x, y = point
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orientation]


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orientation = port["place"]
        if orientation not in ("N", "W", "S", "E", "FN", "FW", "FS", "FE"):
            raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [orient(corner, orientation) for corner in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return shapes


def edge_of(shape_box, die, name):
    x0, y0, x1, y1 = shape_box
    touching = [edge for edge, hit in zip(EDGES, (x0 == die[0], x1 == die[2], y0 == die[1], y1 == die[3])) if hit]
    if len(touching) != 1:
        raise DefError(f"pin {name} touches {len(touching)} die edges")
    return touching[0]


def core_of(rows):
    heights = sorted({row[1] for row in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        raise DefError("one row height only, so the row height is unknown")
    height = min(pitches)
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] + (row[3] - 1) * row[5] + height for row in rows)
    return (x0, y0, x1, y1)


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def trace_chain(design, connections, port):
    flops = 0
    inversions = 0
    net = design["port_nets"].get(port)
    for _ in range(100000):
        if net is None:
            raise DefError(f"{port}: the chain ends on an open pin after {flops} flops")
        members = design["nets"][net]
        for owner, pin in members:
            if owner == "PIN" and pin != port:
                return pin, flops, inversions
        drivers = [(owner, pin) for owner, pin in members if owner != "PIN" and pin in OUTPUT_PINS]
        if len(drivers) != 1:
            raise DefError(f"{port}: net {net} has {len(drivers)} drivers after {flops} flops")
        owner, pin = drivers[0]
        master = design["masters"].get(owner, "")
        if re.match(r"sg13g2_(buf_|and2_|dlygate)", master):
            entry = "A"
        elif master.startswith("sg13g2_inv_"):
            entry = "A"
            inversions += 1
        elif master.startswith("sg13g2_sdf"):
            entry = "SCD"
            flops += 1
            inversions += pin == "Q_N"
        else:
            raise DefError(f"{port}: {owner} ({master or 'no component'}) breaks the chain after {flops} flops")
        net = connections.get((owner, entry))
    raise DefError(f"{port}: no chain end found")


def scan_chains(design):
    connections = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            connections[(owner, pin)] = net
    chains = []
    for chain in range(SCAN_CHAINS):
        start, flops, inversions = trace_chain(design, connections, f"scan_out[{chain}]")
        if start != f"scan_in[{chain}]":
            raise DefError(f"scan_out[{chain}] traces back to {start}")
        chains.append((chain, flops, inversions % 2 == 1))
    scan_flops = sum(1 for name, master in design["masters"].items()
                     if master.startswith("sg13g2_sdf") and not name.startswith("spare_"))
    spare_flops = sum(1 for name, master in design["masters"].items()
                      if master.startswith("sg13g2_sdf") and name.startswith("spare_"))
    if sum(chain[1] for chain in chains) != scan_flops:
        raise DefError(f"the chains hold {sum(chain[1] for chain in chains)} of {scan_flops} scan flops")
    return chains, scan_flops, spare_flops


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def microns(value, units):
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


def list_table(caption, header, rows, widths):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines + [""]


BUS = re.compile(r"^(.*)\[(\d+)\]$")


# Bits of a bus in index order whose places follow one pitch, with no
# other pin between them, share one row
def group_edge(pins, along, units):
    order = sorted(pins, key=lambda pin: pin[along])
    rank = {pin["name"]: index for index, pin in enumerate(order)}
    buses = {}
    for pin in order:
        match = BUS.match(pin["name"])
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin))
    grouped = set()
    runs = []
    for base, bits in buses.items():
        bits.sort(key=lambda bit: bit[0])
        start = 0
        while start < len(bits):
            end = start + 1
            while end < len(bits):
                index, pin = bits[end]
                previous_index, previous = bits[end - 1]
                step = pin[along] - previous[along]
                first_step = bits[start + 1][1][along] - bits[start][1][along] if end > start + 1 else step
                if (index != previous_index + 1 or step != first_step or step == 0
                        or abs(rank[pin["name"]] - rank[previous["name"]]) != 1
                        or pin["layer"] != previous["layer"] or pin["size"] != previous["size"]):
                    break
                end += 1
            if end - start >= 3:
                members = [pin for _, pin in bits[start:end]]
                runs.append((base, bits[start][0], bits[end - 1][0], members))
                grouped.update(pin["name"] for pin in members)
            start = end
    rows = []
    for base, first, last, members in runs:
        pitch = abs(members[1][along] - members[0][along])
        rows.append((min(pin[along] for pin in members), members[0], members[-1],
                     f"``{base}[{first}]`` to ``[{last}]``", microns(pitch, units)))
    for pin in order:
        if pin["name"] not in grouped:
            rows.append((pin[along], pin, pin, f"``{pin['name']}``", ""))
    rows.sort(key=lambda row: row[0])
    return rows


def pin_tables(pins, units):
    lines = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        along = "y" if edge in ("west", "east") else "x"
        direction = "south to north" if along == "y" else "west to east"
        if not on_edge:
            lines += [f"The {edge} edge carries no signal pin.", ""]
            continue

        # The size goes in the sentence when every pin of the edge shares it
        sizes = {pin["size"] for pin in on_edge}
        shared = len(sizes) == 1
        sentence = f"The {len(on_edge)} pins of the {edge} edge are listed below from {direction}."
        if shared:
            sentence += f" Each is a {sizes.pop()} um rectangle (x by y)."
        lines += paragraph(sentence + " A range gives the centres of the first and last bit of a run at one pitch.")

        rows = []
        for _, first, last, label, pitch in group_edge(on_edge, along, units):
            places = {}
            for axis in ("x", "y"):
                low, high = microns(first[axis], units), microns(last[axis], units)
                places[axis] = low if low == high else f"{low} to {high}"
            size = [] if shared else [first["size"]]
            rows.append([label, first["direction"].lower(), first["layer"]] + size +
                        [places["x"], places["y"], pitch])
        header = ["Pin", "Direction", "Layer"] + ([] if shared else ["Size (um)"]) + \
            ["Centre x (um)", "Centre y (um)", "Pitch (um)"]
        widths = (28, 12, 12) + (() if shared else (14,)) + (20, 20, 12)
        lines += list_table(f"{edge.capitalize()} edge pins", header, rows, widths)
    return lines


# Every port needs a placed shape, and a signal port exactly one
def port_problems(design):
    problems = []
    for name in sorted(set(design["pins"]) | set(design["port_nets"])):
        pin = design["pins"].get(name)
        shapes = placed_shapes(pin) if pin else []
        if not shapes:
            problems.append(f"port {name} has no pin shape")
        elif pin["use"] not in ("POWER", "GROUND") and len(shapes) != 1:
            problems.append(f"signal port {name} has {len(shapes)} shapes")
    return problems


def paragraph(text):
    return textwrap.fill(text, width=118).split("\n") + [""]


def write_tables(design, def_path, digest):
    units = design["units"]
    die = design["die"]
    core = core_of(design["rows"])

    signal_pins = []
    taps = []
    for name, pin in sorted(design["pins"].items()):
        shapes = placed_shapes(pin)
        if pin["use"] in ("POWER", "GROUND"):
            for layer, shape in shapes:
                taps.append((name, edge_of(shape, die, name), layer, shape))
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        signal_pins.append({"name": name, "direction": pin["direction"], "layer": layer,
                            "edge": edge_of((x0, y0, x1, y1), die, name),
                            "size": f"{microns(x1 - x0, units)} x {microns(y1 - y0, units)}",
                            "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
    chains, scan_flops, spare_flops = scan_chains(design)

    title = f"{design['name']} layout tables"
    lines = [f".. Generated by {TARGET} from {def_path}, do not edit",
             f".. sha256 of the DEF: {digest}", "", "=" * len(title), title, "=" * len(title), ""]

    # Outline
    def area(rect):
        return f"{(rect[2] - rect[0]) * (rect[3] - rect[1]) / units ** 2:,.0f}"

    def corner(x, y):
        return f"{microns(x, units)}, {microns(y, units)}"

    rows = [[name, corner(rect[0], rect[1]), corner(rect[2], rect[3]),
             f"{microns(rect[2] - rect[0], units)} x {microns(rect[3] - rect[1], units)}", area(rect)]
            for name, rect in (("Die", die), ("Core", core))]
    margins = [microns(margin, units) for margin in
               (core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3])]
    lines += [".. outline-start", ""]
    lines += paragraph("The die and the core, which is the bounding box of the placement rows, are listed below in um "
                       "from the lower left corner of the die.")
    lines += list_table("Outline", ["Figure", "Lower left", "Upper right", "Width x height", "Area (um2)"],
                        rows, (16, 20, 20, 26, 18))
    lines += paragraph(f"The core lies {margins[0]} um inside the die on the west, {margins[1]} um on the east, "
                       f"{margins[2]} um on the south and {margins[3]} um on the north.")
    lines += [".. outline-end", ""]

    # Pins
    lines += [".. pins-start", ""] + pin_tables(signal_pins, units) + [".. pins-end", ""]

    # Supply taps
    rows = []
    for name, edge, layer, (x0, y0, x1, y1) in sorted(taps, key=lambda tap: (tap[0], EDGES.index(tap[1]),
                                                                              tap[3][0], tap[3][1])):
        width, length = (x1 - x0, y1 - y0) if edge in ("south", "north") else (y1 - y0, x1 - x0)
        rows.append([name, edge, layer, microns((x0 + x1) / 2, units), microns((y0 + y1) / 2, units),
                     microns(width, units), microns(length, units)])
    lines += [".. taps-start", ""]
    lines += paragraph(f"The {len(taps)} supply taps are listed below by rail and edge, each edge from west to east "
                       f"or from south to north. The width is measured along the edge and the length into the die.")
    lines += list_table("Supply taps", ["Rail", "Edge", "Layer", "Centre x (um)", "Centre y (um)", "Width (um)",
                                        "Length (um)"], rows, (10, 10, 14, 16, 16, 14, 14))
    lines += [".. taps-end", ""]

    # Scan chains
    rows = [[str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", str(flops),
             "inverting" if inverting else "non-inverting"] for chain, flops, inverting in chains]
    lines += [".. chains-start", ""]
    lines += paragraph(f"The scan chains, traced in the layout from ``scan_out`` back to ``scan_in``, are listed "
                       f"below. They hold all {scan_flops:,} scan flops of the design. The {spare_flops} scan flops "
                       f"of the spare clusters are in no chain.")
    lines += list_table("Scan chains", ["Chain", "Input", "Output", "Flops", "Polarity"], rows, (10, 22, 22, 16, 30))
    lines += [".. chains-end"]
    return "\n".join(lines) + "\n", signal_pins, taps, chains


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        digest = hashlib.sha256()
        with open(arguments.def_file, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        design, errors = read_def(arguments.def_file)
        errors += port_problems(design)
        if errors:
            raise DefError("; ".join(errors))
        text, pins, taps, chains = write_tables(design, arguments.def_file, digest.hexdigest())
    except (DefError, OSError) as error:
        for message in str(error).split("; "):
            print(f"integration tables: FAIL: {message}", file=sys.stderr)
        return 1

    partial = arguments.output + ".part"
    with open(partial, "w") as stream:
        stream.write(text)
    os.replace(partial, arguments.output)
    edges = ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} {edge}" for edge in EDGES)
    print(f"integration tables: {len(pins)} signal pins ({edges}), {len(taps)} supply taps, "
          f"{len(chains)} scan chains of {min(c[1] for c in chains)} to {max(c[1] for c in chains)} flops")
    print(f"integration tables: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

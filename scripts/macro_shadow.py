#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_shadow.py
# Logic around the SRAM macros that scan capture misses
# ------------------------------------------------------------------

import re
import sys

# ------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------

# Flags of a net's forward endpoints (sinks) or backward start points
# (sources); macro instance m takes bit FIRST_MACRO + m
CLOCK_PIN = 1 << 0
REGISTER_DATA = 1 << 1
REGISTER_ASYNC = 1 << 2
GATE_PIN = 1 << 3
OUTPUT_PORT = 1 << 4
OPEN = 1 << 5
MACRO_DATA = 1 << 6
MACRO_BIST = 1 << 7

REGISTER_OUT = 1 << 0
GATE_OUT = 1 << 1
INPUT_PORT = 1 << 2
CONSTANT = 1 << 3
UNDRIVEN = 1 << 4

FIRST_MACRO = 8
FLAGS = (1 << FIRST_MACRO) - 1

MACRO_PINS = MACRO_DATA | MACRO_BIST
BIST_PIN = re.compile(r"BIST")

EXCLUDED = ["clock tree", "clock gates", "tie", "fill", "tap", "decap", "antenna"]


def fail(message):
    print(f"macro_shadow: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tree(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)

    root = {"type": None, "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        name = tokens[index]
        if name == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced closing brace")
            stack.pop()
            index += 1
            continue
        if name in "(){}:;," or index + 1 >= count:
            fail(f"{path}: cannot parse near token {index}: {name!r}")
        mark = tokens[index + 1]
        # A simple attribute holds one token, and its semicolon can be missing
        if mark == ":":
            if index + 2 >= count or tokens[index + 2] in "(){}:;,":
                fail(f"{path}: attribute {name} has no value")
            stack[-1]["attrs"][name] = tokens[index + 2].strip('"')
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if mark != "(":
            fail(f"{path}: cannot parse near {name!r} {mark!r}")
        end = index + 2
        while end < count and tokens[end] != ")":
            end += 1
        if end >= count:
            fail(f"{path}: unclosed argument list of {name!r}")
        args = [arg.strip().strip('"') for arg in "".join(tokens[index + 2:end]).split(",")]
        args = [arg for arg in args if arg]
        index = end + 1
        if index < count and tokens[index] == "{":
            group = {"type": name, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index += 1
        elif index < count and tokens[index] == ";":
            index += 1
    if len(stack) != 1:
        fail(f"{path}: unclosed group {stack[-1]['type']}")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


def read_cells(paths):
    cells = {}
    for path in paths:
        library = liberty_tree(path)
        bus_types = {}
        for group in library["groups"]:
            if group["type"] == "type" and group["args"]:
                attrs = group["attrs"]
                try:
                    bus_types[group["args"][0]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))
                except (KeyError, ValueError):
                    fail(f"{path}: bus type {group['args'][0]} has no bit range")
        for group in library["groups"]:
            if group["type"] != "cell" or not group["args"]:
                continue
            name = group["args"][0]
            if name in cells:
                fail(f"cell {name} is defined twice ({cells[name]['file']} and {path})")
            cells[name] = cell_model(path, name, group, bus_types)
    return cells


def cell_model(path, name, group, bus_types):
    attrs = group["attrs"]
    try:
        area = float(attrs["area"])
    except (KeyError, ValueError):
        fail(f"{path}: cell {name} has no area")
    kinds = {child["type"] for child in group["groups"]}
    pins = {}
    async_pins = set()
    for child in group["groups"]:
        if child["type"] in ("ff", "latch"):
            for key in ("clear", "preset"):
                async_pins |= expression_pins(child["attrs"].get(key, ""))
        if child["type"] == "pin":
            for pin in child["args"]:
                pins[pin] = {"direction": child["attrs"].get("direction"),
                             "clock": child["attrs"].get("clock") == "true",
                             "bits": None,
                             "function": child["attrs"].get("function")}
        elif child["type"] == "bus":
            bus = child["args"][0]
            bus_type = child["attrs"].get("bus_type")
            if bus_type not in bus_types:
                fail(f"{path}: bus {bus} of cell {name} has an unknown bus type {bus_type}")
            direction = child["attrs"].get("direction")
            if direction is None:
                directions = {inner["attrs"].get("direction") for inner in child["groups"]
                              if inner["type"] == "pin"} - {None}
                if len(directions) == 1:
                    direction = directions.pop()
            first, last = bus_types[bus_type]
            step = -1 if first > last else 1
            pins[bus] = {"direction": direction, "clock": child["attrs"].get("clock") == "true",
                         "bits": list(range(first, last + step, step)), "function": None}
        elif child["type"] == "bundle":
            fail(f"{path}: cell {name} has a bundle, which is not supported")

    if "memory" in kinds:
        kind = "macro"
    elif attrs.get("is_filler_cell") == "true":
        kind = "fill"
    elif attrs.get("is_decap_cell") == "true":
        kind = "decap"
    elif attrs.get("is_tap_cell") == "true" or re.search(r"(^|_)tap", name):
        kind = "tap"
    elif re.search(r"antenna", name):
        kind = "antenna"
    elif "clock_gating_integrated_cell" in attrs:
        kind = "clock gates"
    elif kinds & {"ff", "ff_bank", "latch", "latch_bank", "statetable"}:
        kind = "register"
    else:
        inputs = [pin for pin, model in pins.items() if model["direction"] == "input"]
        outputs = [model for model in pins.values() if model["direction"] == "output"]
        if outputs and not inputs and all(model["function"] in ("0", "1") for model in outputs):
            kind = "tie"
        elif outputs:
            kind = "combinational"
        else:
            kind = "no output"
    return {"file": path, "area": area, "kind": kind, "pins": pins, "async": async_pins}


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHoOdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def statements(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = []
    first = None
    with handle:
        for number, line in enumerate(handle, start=1):
            if line.lstrip().startswith("//"):
                continue
            for match in NETLIST_TOKEN.finditer(line):
                escaped, name, constant, digits, mark = match.groups()
                if first is None:
                    first = number
                if escaped is not None:
                    tokens.append(("name", escaped))
                elif name is not None:
                    tokens.append(("name", name))
                elif constant is not None:
                    tokens.append(("constant", constant))
                elif digits is not None:
                    tokens.append(("number", int(digits)))
                else:
                    tokens.append(("mark", mark))
                if tokens == [("name", "endmodule")] or tokens[-1] == ("mark", ";"):
                    yield first, tokens
                    tokens = []
                    first = None
    if tokens:
        fail(f"{path}:{first}: statement without an end")


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return None
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class NetlistError(Exception):
    pass


class Cursor:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def skip(self, value):
        if self.peek() == ("mark", value):
            self.index += 1
            return True
        return False


def read_netlist(path):
    module = None
    vectors = {}
    directions = {}
    declared = set()
    instances = []
    ended = False
    for number, tokens in statements(path):
        cursor = Cursor(tokens)
        try:
            keyword = cursor.take("name")
            if ended:
                raise NetlistError("text after endmodule")
            if keyword == "module":
                if module is not None:
                    raise NetlistError("a second module (only flat netlists are read)")
                module = cursor.take("name")
                if cursor.skip("("):
                    while not cursor.skip(")"):
                        cursor.take("name")
                        cursor.skip(",")
                cursor.take("mark", ";")
            elif keyword == "endmodule":
                ended = True
            elif module is None:
                raise NetlistError("statement outside a module")
            elif keyword in ("input", "output", "wire"):
                bits = None
                if cursor.skip("["):
                    first = cursor.take("number")
                    cursor.take("mark", ":")
                    last = cursor.take("number")
                    cursor.take("mark", "]")
                    step = -1 if first > last else 1
                    bits = list(range(first, last + step, step))
                while True:
                    name = cursor.take("name")
                    if bits is not None:
                        vectors[name] = bits
                        declared.update(f"{name}[{bit}]" for bit in bits)
                    else:
                        declared.add(name)
                    if keyword != "wire":
                        directions[name] = keyword
                    if not cursor.skip(","):
                        break
                cursor.take("mark", ";")
            elif keyword in ("assign", "inout", "reg", "parameter", "supply0", "supply1", "tri"):
                raise NetlistError(f"'{keyword}' statements are not supported")
            else:
                instance = cursor.take("name")
                cursor.take("mark", "(")
                connections = {}
                while not cursor.skip(")"):
                    cursor.take("mark", ".")
                    pin = cursor.take("name")
                    cursor.take("mark", "(")
                    if pin in connections:
                        raise NetlistError(f"pin {pin} of {instance} is connected twice")
                    connections[pin] = [] if cursor.skip(")") else expression(cursor, vectors)
                    if connections[pin]:
                        cursor.take("mark", ")")
                    if cursor.peek() != ("mark", ")"):
                        cursor.take("mark", ",")
                cursor.take("mark", ";")
                instances.append((number, instance, keyword, connections))
            if cursor.peek()[0] is not None:
                raise NetlistError(f"unexpected {cursor.peek()[1]!r}")
        except NetlistError as error:
            fail(f"{path}:{number}: cannot parse: {error}")
    if module is None or not ended:
        fail(f"{path}: no complete module")

    ports = {}
    for name, direction in directions.items():
        for bit in ([f"{name}[{index}]" for index in vectors[name]] if name in vectors else [name]):
            ports[bit] = direction
    for number, instance, _, connections in instances:
        for pin, nets in connections.items():
            for net in nets:
                if not net.startswith("1'b") and net not in declared:
                    fail(f"{path}:{number}: net {net} at {instance}.{pin} is not declared")
    return module, ports, instances


def expression(cursor, vectors):
    if cursor.skip("{"):
        nets = []
        while True:
            nets += expression(cursor, vectors)
            if cursor.skip("}"):
                return nets
            cursor.take("mark", ",")
    kind, value = cursor.peek()
    if kind == "constant":
        cursor.take()
        bits = constant_bits(value)
        if bits is None:
            raise NetlistError(f"constant {value} has unknown bits")
        return bits
    name = cursor.take("name")
    if cursor.skip("["):
        first = cursor.take("number")
        if cursor.skip(":"):
            last = cursor.take("number")
            cursor.take("mark", "]")
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        cursor.take("mark", "]")
        return [f"{name}[{first}]"]
    if name in vectors:
        return [f"{name}[{bit}]" for bit in vectors[name]]
    return [name]


# ------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------

def build_graph(path, cells, ports, instances):
    graph = {
        "instances": [],        # (name, cell, kind)
        "driver": {},           # net -> instance index, or a source flag
        "sink": {},             # net -> sink bits of non-combinational loads
        "loads": {},            # net -> combinational instance indices
        "inputs": {},           # combinational instance -> input nets
        "outputs": {},          # combinational instance -> output nets
        "d_nets": {},           # register instance -> net at its D pin
        "macros": [],           # macro instance indices, in bit order
        "macro_pins": {},       # macro instance -> list of (pin, net, direction, clock)
        "source": {},           # net -> source bits of non-combinational drivers
    }
    for name, direction in ports.items():
        if direction == "input":
            set_driver(graph, name, ("port", INPUT_PORT), name)
        else:
            graph["sink"][name] = graph["sink"].get(name, 0) | OUTPUT_PORT
    graph["source"]["1'b0"] = CONSTANT
    graph["source"]["1'b1"] = CONSTANT

    for number, instance, cell_name, connections in instances:
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"{path}:{number}: {instance} has an unknown cell type {cell_name}")
        kind = cell["kind"]
        index = len(graph["instances"])
        graph["instances"].append((instance, cell_name, kind))
        if kind == "macro":
            graph["macro_pins"][index] = []
            graph["macros"].append(index)
        if kind == "no output":
            fail(f"cell {cell_name} of {instance} has no output and no physical class")
        if kind == "combinational":
            graph["inputs"][index] = []
            graph["outputs"][index] = []

        for pin, nets in connections.items():
            model = cell["pins"].get(pin)
            if model is None:
                fail(f"{path}:{number}: cell {cell_name} of {instance} has no pin {pin}")
            direction = model["direction"]
            if direction not in ("input", "output"):
                fail(f"{path}:{number}: pin {pin} of cell {cell_name} has "
                     f"{'no direction' if direction is None else 'direction ' + direction}")
            width = 1 if model["bits"] is None else len(model["bits"])
            if nets and len(nets) != width:
                fail(f"{path}:{number}: {instance}.{pin} takes {width} bits, {len(nets)} connected")
            for net in nets:
                connect(graph, cell, kind, index, pin, model, net)
            if kind == "macro":
                bit_names = [pin] if model["bits"] is None else [f"{pin}[{bit}]" for bit in model["bits"]]
                for position, bit_name in enumerate(bit_names):
                    net = nets[position] if nets else None
                    graph["macro_pins"][index].append((bit_name, net, direction, model["clock"]))
        if kind == "macro":
            connected = set(connections)
            for pin, model in cell["pins"].items():
                if pin not in connected and model["direction"] in ("input", "output"):
                    bit_names = [pin] if model["bits"] is None else [f"{pin}[{bit}]" for bit in model["bits"]]
                    for bit_name in bit_names:
                        graph["macro_pins"][index].append((bit_name, None, model["direction"], model["clock"]))
    if not graph["macros"]:
        fail(f"{path}: no SRAM macro found")
    return graph


def set_driver(graph, net, driver, where):
    if net in graph["driver"]:
        fail(f"net {net} has two drivers ({where} and {describe_driver(graph, graph['driver'][net])})")
    graph["driver"][net] = driver


def describe_driver(graph, driver):
    if driver[0] == "cell":
        return graph["instances"][driver[1]][0]
    return driver[0]


def connect(graph, cell, kind, index, pin, model, net):
    instance = graph["instances"][index][0]
    if net.startswith("1'b"):
        if model["direction"] == "output":
            fail(f"output {instance}.{pin} is tied to a constant")
        if kind == "combinational":
            graph["inputs"][index].append(net)
        return
    if model["direction"] == "output":
        if kind == "combinational":
            set_driver(graph, net, ("cell", index), f"{instance}.{pin}")
            graph["outputs"][index].append(net)
        elif kind == "macro":
            set_driver(graph, net, ("macro", index), f"{instance}.{pin}")
        else:
            flag = {"register": REGISTER_OUT, "clock gates": GATE_OUT, "tie": CONSTANT}[kind]
            set_driver(graph, net, ("fixed", flag), f"{instance}.{pin}")
        return

    if kind == "combinational":
        graph["inputs"][index].append(net)
        graph["loads"].setdefault(net, []).append(index)
        return
    if kind in ("antenna", "tap"):
        return
    if model["clock"]:
        bits = CLOCK_PIN
    elif kind == "register":
        bits = REGISTER_ASYNC if pin in cell["async"] else REGISTER_DATA
        if pin == "D":
            graph["d_nets"][index] = net
    elif kind == "clock gates":
        bits = GATE_PIN
    elif kind == "macro":
        bits = MACRO_BIST if BIST_PIN.search(pin) else MACRO_DATA
    else:
        fail(f"input {instance}.{pin} of a {kind} cell")
    if kind == "macro":
        bits |= 1 << (FIRST_MACRO + len(graph["macros"]) - 1)
    graph["sink"][net] = graph["sink"].get(net, 0) | bits


# ------------------------------------------------------------------
# Propagation
# ------------------------------------------------------------------

def propagate(start_nets, own_bits, next_nets):
    # Depth first, so every net is done once and a loop is seen
    value = {}
    active = set()
    for start in start_nets:
        if start in value:
            continue
        stack = [(start, iter(next_nets(start)))]
        active.add(start)
        while stack:
            net, pending = stack[-1]
            advanced = False
            for following in pending:
                if following in value:
                    continue
                if following in active:
                    fail(f"combinational loop through net {following}")
                active.add(following)
                stack.append((following, iter(next_nets(following))))
                advanced = True
                break
            if advanced:
                continue
            bits = own_bits(net)
            for following in next_nets(net):
                bits |= value[following]
            value[net] = bits
            active.discard(net)
            stack.pop()
    return value


def forward_bits(graph):
    outputs = graph["outputs"]
    loads = graph["loads"]
    sink = graph["sink"]

    def next_nets(net):
        return [out for index in loads.get(net, ()) for out in outputs[index]]

    def own_bits(net):
        bits = sink.get(net, 0)
        if not bits and net not in loads:
            bits = OPEN
        return bits

    nets = set(sink) | set(loads) | {net for nets in outputs.values() for net in nets}
    return propagate(sorted(nets), own_bits, next_nets)


def backward_bits(graph):
    inputs = graph["inputs"]
    driver = graph["driver"]
    source = graph["source"]
    macro_bit = {index: 1 << (FIRST_MACRO + order) for order, index in enumerate(graph["macros"])}

    def next_nets(net):
        origin = driver.get(net)
        if origin is not None and origin[0] == "cell":
            return inputs[origin[1]]
        return ()

    def own_bits(net):
        if net in source:
            return source[net]
        origin = driver.get(net)
        if origin is None:
            return UNDRIVEN
        if origin[0] == "macro":
            return macro_bit[origin[1]]
        if origin[0] in ("port", "fixed"):
            return origin[1]
        return 0

    nets = set(driver) | {net for nets in inputs.values() for net in nets} | set(graph["sink"])
    return propagate(sorted(nets), own_bits, next_nets)


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------

def classify(graph, cells):
    forward = forward_bits(graph)
    backward = backward_bits(graph)
    instances = graph["instances"]

    classes = {}
    shadows = {"input": {}, "output": {}}
    notes = {}
    ports = {}
    for index, (name, cell_name, kind) in enumerate(instances):
        area = cells[cell_name]["area"]
        if kind != "combinational":
            add(classes, kind, area)
            continue
        sinks = OPEN if not graph["outputs"][index] else 0
        for net in graph["outputs"][index]:
            sinks |= forward[net]
        sources = 0
        for net in graph["inputs"][index]:
            sources |= backward[net]
        flags = sinks & FLAGS

        if flags & CLOCK_PIN:
            add(classes, "clock tree" if not flags & ~(CLOCK_PIN | OPEN) else "clock and data", area)
            continue
        if sinks == OPEN:
            add(classes, "no load", area)
            continue
        in_shadow = bool(sinks >> FIRST_MACRO) and not flags & ~(MACRO_PINS | OPEN)
        out_shadow = bool(sources >> FIRST_MACRO) and not sources & FLAGS & ~CONSTANT
        if in_shadow:
            add(shadows["input"], sinks >> FIRST_MACRO, area)
            add(ports, flags & MACRO_PINS, area)
            if flags & OPEN:
                add(notes, "input shadow with an unloaded branch", area)
        if out_shadow:
            add(shadows["output"], sources >> FIRST_MACRO, area)
            if sources & CONSTANT:
                add(notes, "output shadow with a tie cell in the cone", area)
        if in_shadow and out_shadow:
            add(classes, "both shadows", area)
        elif in_shadow:
            add(classes, "input shadow", area)
        elif out_shadow:
            add(classes, "output shadow", area)
        else:
            add(classes, "other combinational", area)
        if not in_shadow and sinks >> FIRST_MACRO and not flags & ~(MACRO_PINS | OPEN | REGISTER_ASYNC):
            add(notes, "macro inputs and register resets only", area)
        if not out_shadow and sources >> FIRST_MACRO:
            add(notes, "macro output mixed with scan-controlled logic", area)

    capture = {}
    for index, net in graph["d_nets"].items():
        bits = backward.get(net, 0) >> FIRST_MACRO
        if bits:
            entry = add(capture, bits, cells[instances[index][1]]["area"])
            if graph["driver"].get(net, (None,))[0] == "macro":
                entry["direct"] = entry.get("direct", 0) + 1

    pins = []
    for index in graph["macros"]:
        entry = {"inputs": 0, "clock": 0, "constant": 0, "outputs": 0, "loaded": 0, "open": 0}
        for _, net, direction, clock in graph["macro_pins"][index]:
            if net is None:
                entry["open"] += 1
            elif direction == "input":
                entry["inputs"] += 1
                if clock:
                    entry["clock"] += 1
                elif net in graph["source"] or backward.get(net, 0) == CONSTANT:
                    entry["constant"] += 1
            else:
                entry["outputs"] += 1
                if forward.get(net, OPEN) != OPEN:
                    entry["loaded"] += 1
        pins.append(entry)
    return classes, shadows, ports, capture, pins, notes


def add(table, key, area):
    entry = table.setdefault(key, {"cells": 0, "area": 0.0})
    entry["cells"] += 1
    entry["area"] += area
    return entry


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def macro_names(graph, bits):
    return [graph["instances"][index][0] for order, index in enumerate(graph["macros"]) if bits >> order & 1]


def split_by_macro(graph, table):
    single = {order: {"cells": 0, "area": 0.0, "direct": 0} for order in range(len(graph["macros"]))}
    shared = {"cells": 0, "area": 0.0, "direct": 0}
    for bits, entry in table.items():
        target = single[bits.bit_length() - 1] if bits & (bits - 1) == 0 else shared
        for key in ("cells", "area", "direct"):
            target[key] += entry.get(key, 0)
    total = {key: shared[key] + sum(entry[key] for entry in single.values()) for key in shared}
    return single, shared, total


def report(path, library_paths, module, graph, classes, shadows, ports, capture, pins, notes):
    names = [graph["instances"][index][0] for index in graph["macros"]]
    cell_names = [graph["instances"][index][1] for index in graph["macros"]]
    width = max(len("macro"), max(len(name) for name in names))
    cell_width = max(len(name) for name in cell_names)
    inputs = split_by_macro(graph, shadows["input"])
    outputs = split_by_macro(graph, shadows["output"])
    flops = split_by_macro(graph, capture)

    print(f"Macro shadow of {module} ({path})")
    print("Liberty: " + " ".join(library_paths))
    print()
    print("Input shadow: combinational cells whose every forward path through combinational cells ends at")
    print("  SRAM macro input pins, so scan capture never observes them.")
    print("Output shadow: combinational cells whose every backward path through combinational cells starts at")
    print("  a macro output pin or a tie cell, at least one a macro output, so no flop or input port controls them.")
    print("Paths end at register, clock gate and macro pins and at ports. An unloaded net ends a path but does")
    print("  not keep a cell out of the input shadow. A cell that reaches several macros is counted once, as shared.")
    print("Clock tree: combinational cells whose every forward path ends at a clock pin. The clock tree, clock")
    print("  gates, tie, fill, tap, decap and antenna cells take no part and are counted apart. No load: cells")
    print("  whose outputs drive nothing, such as spare cells.")
    print("Capture flops: registers whose D pin has a macro output in its cone (direct: wired to the pin).")

    print()
    print("Shadows by macro")
    print(f"{'macro':<{width}}  {'input shadow':>20}  {'output shadow':>20}  {'capture flops':>14}")
    print(f"{'':<{width}}  {'cells':>8}  {'area um2':>10}  {'cells':>8}  {'area um2':>10}  {'flops':>6}  {'direct':>6}")
    rows = [(names[order], inputs[0][order], outputs[0][order], flops[0][order]) for order in range(len(names))]
    rows.append(("shared", inputs[1], outputs[1], flops[1]))
    rows.append(("total", inputs[2], outputs[2], flops[2]))
    for label, entry_in, entry_out, entry_flops in rows:
        print(f"{label:<{width}}  {entry_in['cells']:>8}  {entry_in['area']:>10.1f}  "
              f"{entry_out['cells']:>8}  {entry_out['area']:>10.1f}  "
              f"{entry_flops['cells']:>6}  {entry_flops['direct']:>6}")

    groups = [(kind, bits, entry) for kind, table in (("input", shadows["input"]), ("output", shadows["output"]),
                                                      ("capture", capture))
              for bits, entry in table.items() if bits & (bits - 1)]
    if groups:
        print()
        print("Shared cells by group of macros")
        for kind, bits, entry in sorted(groups, key=lambda item: (item[0], -item[2]["cells"])):
            print(f"{kind:<8}  {entry['cells']:>6}  {entry['area']:>10.1f}  {' '.join(macro_names(graph, bits))}")

    print()
    print("Input shadow by macro port (BIST pins have BIST in their name)")
    for label, bits in (("functional port", MACRO_DATA), ("BIST port", MACRO_BIST), ("both ports", MACRO_PINS)):
        entry = ports.get(bits, {"cells": 0, "area": 0.0})
        print(f"{label:<16}  {entry['cells']:>8}  {entry['area']:>10.1f}")

    print()
    print("Macro pins (clock and constant inputs are part of the inputs)")
    print(f"{'macro':<{width}}  {'cell':<{cell_width}}  {'inputs':>6}  {'clock':>5}  {'constant':>8}  "
          f"{'outputs':>7}  {'loaded':>6}  {'open':>4}")
    for order, entry in enumerate(pins):
        print(f"{names[order]:<{width}}  {cell_names[order]:<{cell_width}}  {entry['inputs']:>6}  "
              f"{entry['clock']:>5}  {entry['constant']:>8}  {entry['outputs']:>7}  {entry['loaded']:>6}  "
              f"{entry['open']:>4}")
    sums = {key: sum(entry[key] for entry in pins) for key in pins[0]}
    print(f"{'total':<{width}}  {'':<{cell_width}}  {sums['inputs']:>6}  {sums['clock']:>5}  {sums['constant']:>8}  "
          f"{sums['outputs']:>7}  {sums['loaded']:>6}  {sums['open']:>4}")

    print()
    print("Instances by class")
    order = ["input shadow", "output shadow", "both shadows", "other combinational", "no load",
             "clock and data"] + EXCLUDED + ["register", "macro"]
    unknown = set(classes) - set(order)
    if unknown:
        fail(f"classes without a row: {sorted(unknown)}")
    class_width = max(len(name) for name in order + ["all instances"])
    print(f"{'class':<{class_width}}  {'cells':>8}  {'area um2':>11}")
    for name in order:
        entry = classes.get(name, {"cells": 0, "area": 0.0})
        print(f"{name:<{class_width}}  {entry['cells']:>8}  {entry['area']:>11.1f}")
    print(f"{'all instances':<{class_width}}  {sum(entry['cells'] for entry in classes.values()):>8}  "
          f"{sum(entry['area'] for entry in classes.values()):>11.1f}")

    print()
    print("Borderline cells, already counted above")
    for name in ("input shadow with an unloaded branch", "output shadow with a tie cell in the cone",
                 "macro inputs and register resets only", "macro output mixed with scan-controlled logic"):
        entry = notes.get(name, {"cells": 0, "area": 0.0})
        print(f"{name:<46}  {entry['cells']:>8}  {entry['area']:>11.1f}")

    excluded = {key: sum(classes.get(name, {}).get(key, 0) for name in EXCLUDED) for key in ("cells", "area")}
    print()
    print("Totals")
    print(f"{'input shadow':<16}  {inputs[2]['cells']:>8} cells  {inputs[2]['area']:>10.1f} um2")
    print(f"{'output shadow':<16}  {outputs[2]['cells']:>8} cells  {outputs[2]['area']:>10.1f} um2")
    print(f"{'capture flops':<16}  {flops[2]['cells']:>8} flops  {flops[2]['area']:>10.1f} um2")
    print(f"{'macro pins':<16}  {sums['inputs']:>8} in     {sums['outputs']:>10} out")
    print(f"{'counted apart':<16}  {excluded['cells']:>8} cells  {excluded['area']:>10.1f} um2")


def main():
    if len(sys.argv) < 3:
        fail("usage: macro_shadow.py NETLIST LIBERTY...")
    path = sys.argv[1]
    library_paths = sys.argv[2:]
    cells = read_cells(library_paths)
    module, ports, instances = read_netlist(path)
    graph = build_graph(path, cells, ports, instances)
    classes, shadows, ports, capture, pins, notes = classify(graph, cells)
    report(path, library_paths, module, graph, classes, shadows, ports, capture, pins, notes)


if __name__ == "__main__":
    main()

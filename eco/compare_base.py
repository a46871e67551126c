# ------------------------------------------------------------------
# compare_base.py
# XOR of the base layers of two GDS files
# ------------------------------------------------------------------

import os
import sys
import pya


def fail(message):
    sys.stdout.write(f"base layers: FAIL, {message}\n")
    sys.stdout.flush()
    os._exit(1)


# Set by the caller with -rd
frozen_file = globals()["frozen"]
changed_file = globals()["changed"]
top_name = globals()["top_name"]

# Interconnect of the kit, which a metal-only change may alter: metals,
# vias, the top metals and their text. Every other layer found in either
# file is a base layer and compared, all datatypes included.
interconnect = {
    8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
    19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4",
    125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    63: "TEXT",
}
names = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 16: "DigiBnd",
    25: "SRAM", 28: "SalBlock", 31: "NWell", 32: "nBuLay", 40: "Substrate", 44: "ThickGateOx", 46: "PWell",
    99: "Recog", 189: "prBoundary",
}

# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

def load(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


frozen_layout, frozen_top = load(frozen_file)
changed_layout, changed_top = load(changed_file)


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in interconnect:
            found[(info.layer, info.datatype)] = index
    return found


frozen_layers = base_layers(frozen_layout)
changed_layers = base_layers(changed_layout)
compared = sorted(set(frozen_layers) | set(changed_layers))
if not any(layer == 1 for layer, _ in compared):
    fail("no Activ in either file")

# ------------------------------------------------------------------
# XOR in tiles
# ------------------------------------------------------------------

processor = pya.TilingProcessor()
processor.tile_size(500.0, 500.0)
processor.threads = 4
processor.dbu = frozen_layout.dbu

differences = {}
for number, key in enumerate(compared):
    if key in frozen_layers:
        processor.input(f"a{number}", frozen_top.begin_shapes_rec(frozen_layers[key]))
    else:
        processor.input(f"a{number}", pya.Region())
    if key in changed_layers:
        processor.input(f"b{number}", changed_top.begin_shapes_rec(changed_layers[key]))
    else:
        processor.input(f"b{number}", pya.Region())
    differences[key] = pya.Region()
    processor.output(f"x{number}", differences[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")

processor.execute("base layer XOR")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

failed = 0
for key in compared:
    layer, datatype = key
    name = names.get(layer, "layer")
    difference = differences[key].merged()
    area = difference.area() * frozen_layout.dbu ** 2
    state = "equal" if difference.is_empty() else "DIFFERENT"
    print(f"{name:12s} {layer:3d}/{datatype:<3d} {difference.count():8d} polygons {area:12.3f} um2  {state}")
    if not difference.is_empty():
        failed += 1
        extent = difference.bbox().to_dtype(frozen_layout.dbu)
        print(f"{'':12s} differences within {extent}")

if failed:
    fail(f"{failed} of {len(compared)} base layers differ")
print(f"base layers: PASS, {len(compared)} layers equal")
sys.stdout.flush()
os._exit(0)

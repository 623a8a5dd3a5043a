import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def fail(line):
    print(f"abstract against GDS FAIL: {line}")
    sys.exit(1)


# LEF
# Any other line in a pin fails the check rather than pass unread.
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "END", "LAYER", "RECT"}


# The macro's size and origin, each pin's use and its rectangles by layer,
# and the layers its obstructions close.
def read_lef(path, macro_name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(macro_name)}\n(.*?)^END {re.escape(macro_name)}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {macro_name}")
    body = match.group(1)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s+ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\S+) ;", pin_body)
        if re.search(r"^\s+VIA ", pin_body, re.M):
            fail(f"pin {name} has vias in its ports, which this check does not read")
        shapes = defaultdict(list)
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6 or words[5] != ";":
                    fail(f"pin {name}: a rectangle not understood, '{line.strip()}'")
                shapes[layer].append(tuple(float(value) for value in words[1:5]))
            elif not words or words[0] not in PIN_WORDS and not words[0].startswith("ANTENNA"):
                fail(f"pin {name}: a line not understood, '{line.strip()}'")
        if not shapes:
            fail(f"pin {name} has no shapes")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    closed = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))) if obstruction else []
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "closed": closed,
    }


# LAYER MAP
# From the platform's layer properties: NAME, NAME.PIN and NAME.LABEL.
def read_layer_map(path):
    text = open(path).read()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        fail(f"no layer map in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--layer-map", required=True, help="the platform's .lyt")
parser.add_argument("--report", required=True)
args = parser.parse_args()

lef = read_lef(args.lef, args.cell)
layer_map = read_layer_map(args.layer_map)

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
cell = layout.cell(args.cell)
if cell is None:
    fail(f"{args.gds} has no cell {args.cell}")
dbu = layout.dbu
problems = []


def to_box(rect):
    return db.Box(*(int(round(value / dbu)) for value in rect))


def layer_index(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


# OUTLINE
# The die area of the GDS against the macro's size at its origin.
die_layer = layer_index("DIEAREA")
die_boxes = [shape.box for shape in cell.shapes(die_layer).each()] if die_layer is not None else []
if len(die_boxes) != 1:
    fail(f"{len(die_boxes)} die area boxes in the GDS, one expected")
width, height = lef["size"]
outline = to_box((-lef["origin"][0], -lef["origin"][1], width - lef["origin"][0], height - lef["origin"][1]))
if die_boxes[0] != outline:
    problems.append(f"outline: LEF {outline} against GDS {die_boxes[0]}")

# GDS PINS
# Each pin shape carries its net's name as property 1; the labels stand
# beside them as texts.
gds_pins = defaultdict(lambda: defaultdict(db.Region))
labels = defaultdict(list)
for name, (number, datatype) in layer_map.items():
    if name.endswith(".PIN"):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            pin_name = shape.property(1)
            if pin_name is None:
                problems.append(f"unnamed pin shape on {name} at {shape.bbox()}")
                continue
            gds_pins[pin_name][name[:-4]].insert(shape.bbox())
    elif name.endswith(".LABEL"):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels[shape.text_string].append((name[:-6], shape.text_pos))

# PINS
# Names first. A supply pin that the GDS does not mark (the top's, whose
# supply comes from the bumps above) must lie on drawn metal of its layer.
drawn_only = sorted(name for name, pin in lef["pins"].items()
                    if pin["use"] in ("POWER", "GROUND") and name not in gds_pins)
lef_names = set(lef["pins"]) - set(drawn_only)
for name in sorted(lef_names - set(gds_pins)):
    problems.append(f"pin {name}: in the LEF only")
for name in sorted(set(gds_pins) - lef_names):
    problems.append(f"pin {name}: in the GDS only")

shape_count = 0
layers_used = set()
for name in sorted(lef_names & set(gds_pins)):
    pin = lef["pins"][name]
    for layer, rects in pin["shapes"].items():
        layers_used.add(layer)
        lef_region = db.Region([to_box(rect) for rect in rects])
        gds_region = gds_pins[name].get(layer, db.Region())
        shape_count += len(rects)
        if gds_region.is_empty():
            problems.append(f"pin {name}: no GDS pin shape on {layer}")
            continue
        outside = lef_region - gds_region
        if not outside.is_empty():
            problems.append(f"pin {name}: LEF shapes on {layer} off its GDS pin, {outside.bbox()}")
        uncovered = gds_region - lef_region
        if not uncovered.is_empty():
            problems.append(f"pin {name}: GDS pin shape on {layer} missing from the LEF, {uncovered.bbox()}")
    for layer in set(gds_pins[name]) - set(pin["shapes"]):
        problems.append(f"pin {name}: GDS pin shape on {layer}, not in the LEF")
    if pin["use"] not in ("POWER", "GROUND"):
        placed = [layer for layer, position in labels.get(name, [])
                  if gds_pins[name][layer].interacting(db.Region(db.Box(position, position).enlarged(1))).count()]
        if not placed:
            problems.append(f"pin {name}: no label on its pin shape")

for name in drawn_only:
    for layer, rects in lef["pins"][name]["shapes"].items():
        layers_used.add(layer)
        index = layer_index(layer)
        for rect in rects:
            box = to_box(rect)
            metal = db.Region(cell.begin_shapes_rec_touching(index, box)) if index is not None else db.Region()
            shape_count += 1
            if not (db.Region(box) - metal).is_empty():
                problems.append(f"supply pin {name}: {rect} on {layer} is not all drawn metal")

with open(args.report, "w") as report:
    report.write(f"outline {width} x {height} um, origin {lef['origin']}\n")
    report.write(f"pins {len(lef['pins'])}, shapes {shape_count}, layers {' '.join(sorted(layers_used))}\n")
    report.write(f"supply pins on drawn metal only: {' '.join(drawn_only) or 'none'}\n")
    report.write(f"closed layers: {' '.join(lef['closed'])}\n")
    report.write("".join(f"{problem}\n" for problem in problems))

figure = (f"{args.cell}, {len(lef['pins'])} pins, {shape_count} shapes on {' '.join(sorted(layers_used))}, "
          f"outline {width} x {height} um")
if drawn_only:
    figure += f", {' '.join(drawn_only)} against drawn metal"
if problems:
    fail(f"{figure}, {len(problems)} mismatches: {'; '.join(problems[:3])}")
print(f"abstract against GDS PASS: {figure}")

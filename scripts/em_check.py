#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

# LIMITS

# From the SG13G2 Process Specification (Rev. 1.2), section 2.15, Maximum
# Current Densities, and its note A.v. The figures are for 11 years at 105 C.
# The document gives no rule for other temperatures, so the slow corner's
# 125 C is held to them unchanged, and the report says so.
REFERENCE = "SG13G2 Process Specification Rev. 1.2, section 2.15 (11 years at 105 C)"

# Layer: mA per um of width, and the fixed mA that holds up to the width given.
METAL_LIMITS = {
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.6, 0.3),
    "Metal3": (2.0, 0.6, 0.3),
    "Metal4": (2.0, 0.6, 0.3),
    "Metal5": (2.0, 0.6, 0.3),
    "TopMetal1": (15.0, 0.0, 0.0),
    "TopMetal2": (16.0, 0.0, 0.0),
}
CUT_LIMITS = {  # mA per cut
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 5
# The analysis merges nodes of one shape that lie closer than 10 um, so the
# two ends of a via's row can both have moved off the via by up to that much.
REACH_UM = 10


class Unreadable(Exception):
    pass


def metal_limit_ma(layer, width_um):
    density, narrow_ma, narrow_um = METAL_LIMITS[layer]
    if width_um <= narrow_um:
        return narrow_ma
    return density * width_um


# GEOMETRY

def orient_point(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def orient_rect(orient, rect):
    x0, y0 = orient_point(orient, rect[0], rect[1])
    x1, y1 = orient_point(orient, rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift_rect(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


class ShapeIndex:
    def __init__(self, dbu):
        self.size = BUCKET_UM * dbu
        self.buckets = {}

    def add(self, key, rect, item):
        size = self.size
        table = self.buckets.setdefault(key, {})
        for bx in range(int(rect[0] // size), int(rect[2] // size) + 1):
            for by in range(int(rect[1] // size), int(rect[3] // size) + 1):
                table.setdefault((bx, by), []).append(item)

    def at(self, key, point):
        table = self.buckets.get(key, {})
        items = table.get((point[0] // self.size, point[1] // self.size), ())
        return [item for item in items
                if item[0] <= point[0] <= item[2] and item[1] <= point[1] <= item[3]]


# LEF

def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def read_lef(path, text, dbu, macros):
    tokens = lef_tokens(text)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def skip_to_end(name):
        nonlocal position
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            position += 1
        position += 2

    def rect_of(words):
        numbers = words[3:] if words[1].upper() == "MASK" else words[1:]
        if len(numbers) != 4:
            raise Unreadable(f"{path}: cannot read {' '.join(words)}")
        x0, y0, x1, y1 = (round(float(n) * dbu) for n in numbers)
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def port_shapes(owner):
        shapes = []
        layer = None
        while tokens[position].upper() != "END":
            words = statement()
            if words[0].upper() == "LAYER":
                layer = words[1]
            elif words[0].upper() == "RECT":
                shapes.append((layer, rect_of(words)))
            elif words[0].upper() in ("POLYGON", "VIA", "PATH"):
                raise Unreadable(f"{path}: {owner} has a {words[0]} shape, which this check does not read")
        return shapes

    while position < len(tokens):
        keyword = tokens[position].upper()
        if keyword == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"size": (0, 0), "origin": (0, 0), "pins": {}, "use": {}}
            while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
                if tokens[position].upper() == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    shapes = []
                    while not (tokens[position].upper() == "END" and tokens[position + 1] == pin):
                        if tokens[position].upper() == "PORT":
                            position += 1
                            shapes += port_shapes(f"{name}/{pin}")
                            position += 1
                        else:
                            words = statement()
                            if words[0].upper() == "USE":
                                macro["use"][pin] = words[1]
                    position += 2
                    macro["pins"][pin] = shapes
                elif tokens[position].upper() == "OBS":
                    position += 1
                    while tokens[position].upper() != "END":
                        statement()
                    position += 1
                else:
                    words = statement()
                    if words[0].upper() == "SIZE":
                        macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                    elif words[0].upper() == "ORIGIN":
                        macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            position += 2
            macros[name] = macro
        elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            skip_to_end(tokens[position + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip_to_end(tokens[position])
        elif keyword == "END" and tokens[position + 1].upper() == "LIBRARY":
            break
        else:
            statement()


def via_from_shapes(shapes):
    metal = [(layer, rect) for layer, rect in shapes if layer in METAL_LIMITS]
    cuts = [(layer, rect) for layer, rect in shapes if layer in CUT_LIMITS]
    layers = {layer for layer, _ in cuts}
    if len(layers) != 1:
        return None
    return {"cut": layers.pop(), "cuts": len(cuts), "metal": metal,
            "box": bounding_box([rect for _, rect in shapes])}


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


# DEF

def def_sections(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        raise Unreadable(f"{path} has no UNITS or DESIGN line")
    sections = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS) \d+ ;\n(.*?)^END \1$", text, re.M | re.S):
        body = match.group(2).replace("(", " ( ").replace(")", " ) ")
        sections[match.group(1)] = [s.split() for s in body.split(";") if s.strip()]
    if "SPECIALNETS" not in sections:
        raise Unreadable(f"{path} has no SPECIALNETS")
    return design.group(1), int(units.group(1)), sections


def read_def_vias(statements, vias):
    for words in statements:
        name = words[1]
        options = {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"cannot read via {name} near {words[index]}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[index + 2:end]
            if key == "RECT":
                numbers = [int(v) for v in values[1:] if v not in ("(", ")")]
                shapes.append((values[0], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            else:
                options[key] = values
            index = end
        if "PATTERN" in options or "POLYGON" in options:
            raise Unreadable(f"via {name} has a cut pattern or polygon, which this check does not read")
        if "VIARULE" in options:
            shapes = rule_via_shapes(name, options)
        via = via_from_shapes(shapes)
        if via is None:
            raise Unreadable(f"via {name} has no single cut layer")
        vias[name] = via


def rule_via_shapes(name, options):
    try:
        cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
        rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise Unreadable(f"cannot read via rule of via {name}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x0 = -width / 2 + column * (cut_x + space_x)
            y0 = -height / 2 + row * (cut_y + space_y)
            shapes.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
    box = (-width / 2, -height / 2, width / 2, height / 2)
    shapes.append((bottom, (box[0] - bottom_x + offsets[0], box[1] - bottom_y + offsets[1],
                            box[2] + bottom_x + offsets[0], box[3] + bottom_y + offsets[1])))
    shapes.append((top, (box[0] - top_x + offsets[2], box[1] - top_y + offsets[3],
                         box[2] + top_x + offsets[2], box[3] + top_y + offsets[3])))
    return [(layer, shift_rect(rect, origin_x, origin_y)) for layer, rect in shapes]


def read_special_nets(statements, vias):
    nets = {}
    for words in statements:
        net = {"use": None, "pins": set(), "terms": set(), "wires": [], "vias": []}
        nets[words[1]] = net
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                net["pins"].add(pin)
            elif instance != "PIN":
                net["terms"].add((instance, pin))
            index = words.index(")", index) + 1
        layer = None
        width = 0
        points = []
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if words[index + 1] == "SHIELD" else 2
                layer, width, points = words[index], int(words[index + 1]), []
                index += 2
            elif word == "NEW":
                layer, width, points = words[index + 1], int(words[index + 2]), []
                index += 3
            elif word == "+" and words[index + 1] == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] in ("SHAPE", "MASK"):
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                numbers = [int(words[index + k]) for k in (4, 5, 8, 9)]
                rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                net["wires"].append((words[index + 2], rect, min(rect[2] - rect[0], rect[3] - rect[1])))
                index += 11
            elif word == "+" and words[index + 1] in ("SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 3
            elif word == "+":
                raise Unreadable(f"special net {words[1]}: cannot read + {words[index + 1]}")
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if points:
                    wire = special_wire(words[1], layer, width, points[-1], (x, y), extension)
                    if wire:
                        net["wires"].append(wire)
                points.append((x, y, extension))
                index = close + 1
            else:
                if word not in vias:
                    raise Unreadable(f"special net {words[1]}: via {word} is not defined")
                columns, rows, step_x, step_y = 1, 1, 0, 0
                index += 1
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                x, y = points[-1][0], points[-1][1]
                for column in range(columns):
                    for row in range(rows):
                        net["vias"].append((word, x + column * step_x, y + row * step_y))
                via_layers = {name for name, _ in vias[word]["metal"]}
                others = via_layers - {layer}
                if len(others) == 1:
                    layer = others.pop()
    return nets


def special_wire(net, layer, width, start, end, extension):
    (x0, y0, start_extension), (x1, y1) = start, end
    half = width / 2
    if width == 0:
        return None
    if y0 == y1:
        (low, low_extension), (high, high_extension) = sorted(((x0, start_extension), (x1, extension)))
        return (layer, (low - low_extension, y0 - half, high + high_extension, y0 + half), width)
    if x0 == x1:
        (low, low_extension), (high, high_extension) = sorted(((y0, start_extension), (y1, extension)))
        return (layer, (x0 - half, low - low_extension, x0 + half, high + high_extension), width)
    raise Unreadable(f"special net {net}: diagonal wire on {layer}, which this check does not read")


def read_pins(statements, net_names):
    shapes = []
    for words in statements:
        if "NET" not in words or words[words.index("NET") + 1] not in net_names:
            continue
        net = words[words.index("NET") + 1]
        pending = []
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                numbers = [int(words[index + k]) for k in (3, 4, 7, 8)]
                pending.append((words[index + 1], (numbers[0], numbers[1], numbers[2], numbers[3])))
                index += 10
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, rect in pending:
                    shapes.append((net, layer, shift_rect(orient_rect(orient, rect), x, y)))
                pending = []
                index += 6
            elif words[index] in ("POLYGON", "VIA"):
                raise Unreadable(f"pin of {net} has a {words[index]} shape, which this check does not read")
            else:
                index += 1
    return shapes


def component_pins(statements, macros, nets):
    by_pin = {pin: name for name, net in nets.items() for pin in net["pins"]}
    by_term = {term: name for name, net in nets.items() for term in net["terms"]}
    for words in statements:
        instance, master = words[1], words[2]
        placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
        if not placed:
            continue
        index = placed[0]
        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        if master not in macros:
            raise Unreadable(f"master {master} of {instance} is in none of the LEFs")
        macro = macros[master]
        outline = orient_rect(orient, (0, 0) + macro["size"])
        for pin, pin_shapes in macro["pins"].items():
            net = by_term.get((instance, pin)) or by_pin.get(pin)
            if net is None:
                continue
            for layer, rect in pin_shapes:
                if layer not in METAL_LIMITS:
                    continue
                moved = orient_rect(orient, shift_rect(rect, *macro["origin"]))
                yield net, layer, shift_rect(moved, x - outline[0], y - outline[1]), instance


# RUN FOLDER

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def restored_copy(path):
    # The run keeps a copy of each block's LEF under a macro name of its own.
    text = read_text(path)
    foreign = re.search(r"^\s*FOREIGN (\S+)", text, re.M)
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    if not foreign or not macro:
        return ""
    return re.sub(rf"^(MACRO|END) {re.escape(macro.group(1))}$", rf"\1 {foreign.group(1)}", text, flags=re.M)


def run_lefs(run, explicit):
    if explicit:
        return [(lef, read_text(lef)) for lef in explicit]

    # LEFs that the run read its layout with
    line = re.search(r"^set ::so::lefs \[list (.*)\]$", read_text(run / "layout" / "export.tcl"), re.M)
    if not line:
        raise Unreadable(f"{run / 'layout' / 'export.tcl'} names no LEFs")
    try:
        inputs = json.loads(read_text(run / "report.json"))["inputs"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"cannot read the inputs of {run / 'report.json'}: {error}")
    chosen = []
    for lef in re.findall(r'"([^"]+)"', line.group(1)):
        own = [name for name in inputs if name.endswith(".lef") and lef.endswith("/" + name)]
        if not own:
            chosen.append((lef, read_text(lef)))
            continue
        # The flow rewrites a block's LEF after the run, so only a text with the recorded hash is taken.
        texts = [read_text(own[0])] if Path(own[0]).exists() else []
        texts += [restored_copy(copy) for copy in sorted(run.glob("macros/*/*.lef"))]
        matching = [text for text in texts if digest(text) == inputs[own[0]]]
        if not matching:
            raise Unreadable(f"{own[0]} has changed since the run read it, and the run keeps no copy of it")
        chosen.append((own[0], matching[0]))
    return chosen


def read_currents(path):
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                raise Unreadable(f"{path} does not start with the expected header")
            for number, row in enumerate(rows, start=2):
                if len(row) != 7:
                    raise Unreadable(f"{path}:{number}: expected 7 fields")
                try:
                    yield (number, row[0], float(row[1]), float(row[2]),
                           row[3], float(row[4]), float(row[5]), float(row[6]))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: cannot read a number")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


# CHECK

def check_run(run, explicit_lefs):
    design, dbu, sections = def_sections(run / "layout" / "final.def")
    macros, vias = {}, {}
    for lef, text in run_lefs(run, explicit_lefs):
        read_lef(lef, text, dbu, macros)
    read_def_vias(sections.get("VIAS", []), vias)
    nets = read_special_nets(sections["SPECIALNETS"], vias)
    supplies = [name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise Unreadable("the DEF has no power or ground special net")

    shapes = ShapeIndex(dbu)
    via_index = ShapeIndex(dbu)
    counts = {}
    for name in supplies:
        for layer, rect, width in nets[name]["wires"]:
            shapes.add((name, layer), rect, rect + (width, "special wire"))
        for number, (via_name, x, y) in enumerate(nets[name]["vias"]):
            via = vias[via_name]
            for layer, rect in via["metal"]:
                rect = shift_rect(rect, x, y)
                shapes.add((name, layer), rect, rect + (min(rect[2] - rect[0], rect[3] - rect[1]), "via pad"))
            box = shift_rect(via["box"], x, y)
            via_index.add((name, via["cut"]), box, box + (number, via["cuts"], x, y))
    for net, layer, rect in read_pins(sections.get("PINS", []), supplies):
        shapes.add((net, layer), rect, rect + (min(rect[2] - rect[0], rect[3] - rect[1]), "block pin"))
    for net, layer, rect, instance in component_pins(sections.get("COMPONENTS", []), macros, nets):
        if net in supplies:
            shapes.add((net, layer), rect, rect + (min(rect[2] - rect[0], rect[3] - rect[1]), f"pin of {instance}"))

    worst = {}
    unmatched = []
    for name in supplies:
        groups = {}
        for row in read_currents(run / "ir" / f"{name}.current.csv"):
            number, layer0, x0, y0, layer1, x1, y1, amperes = row
            amperes = abs(amperes)
            if layer0 not in STACK or layer1 not in STACK:
                raise Unreadable(f"{name}.current.csv:{number}: unknown layer")
            p0 = (round(x0 * dbu), round(y0 * dbu))
            p1 = (round(x1 * dbu), round(y1 * dbu))
            where = f"{name} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
            if layer0 == layer1:
                counts[layer0] = counts.get(layer0, 0) + 1
                held = hold_width(shapes, (name, layer0), p0, p1)
                if held is None:
                    unmatched.append(f"{name}.current.csv:{number}: {layer0} segment {where} "
                                     "lies in no shape of the net")
                    continue
                width_um = held[0] / dbu
                limit = metal_limit_ma(layer0, width_um)
                note(worst, layer0, amperes * 1e3 / limit, amperes, f"{width_um:.2f} um", limit, f"{where}, {held[1]}")
                continue
            lower, upper = sorted((STACK.index(layer0), STACK.index(layer1)))
            if upper - lower != 2:
                raise Unreadable(f"{name}.current.csv:{number}: a via from {layer0} to {layer1}")
            cut = STACK[lower + 1]
            counts[cut] = counts.get(cut, 0) + 1
            found = via_index.at((name, cut), p0) + via_index.at((name, cut), p1)
            if not found:
                found = nearest_via(via_index, (name, cut), p0, p1, REACH_UM * dbu)
            if not found:
                unmatched.append(f"{name}.current.csv:{number}: {cut} via {where} "
                                 f"has no via of the net within {REACH_UM} um")
                continue
            groups[number] = (cut, amperes, {item[4]: item for item in found})
        for cut, amperes, arrays, rows in via_groups(groups):
            cuts = sum(item[5] for item in arrays.values())
            first = min(arrays.values(), key=lambda item: item[4])
            limit = cuts * CUT_LIMITS[cut]
            where = f"{name} ({first[6] / dbu:.3f}, {first[7] / dbu:.3f}), {len(arrays)} array(s), {rows} row(s)"
            note(worst, cut, amperes * 1e3 / limit, amperes, f"{cuts} cuts", limit, where)
    return design, worst, counts, unmatched


def nearest_via(index, key, p0, p1, reach):
    table = index.buckets.get(key, {})
    steps = int(reach // index.size) + 1
    best = None
    for bx in range(p0[0] // index.size - steps, p0[0] // index.size + steps + 1):
        for by in range(p0[1] // index.size - steps, p0[1] // index.size + steps + 1):
            for item in table.get((bx, by), ()):
                x, y = item[6], item[7]
                if max(abs(x - p0[0]), abs(y - p0[1]), abs(x - p1[0]), abs(y - p1[1])) > reach:
                    continue
                distance = math.hypot(x - p0[0], y - p0[1]) + math.hypot(x - p1[0], y - p1[1])
                if best is None or distance < best[0]:
                    best = (distance, item)
    return [best[1]] if best else []


def hold_width(shapes, key, p0, p1):
    first = [item for item in shapes.at(key, p0) if item[4] > 0]
    best = None
    for item in first:
        if item[0] <= p1[0] <= item[2] and item[1] <= p1[1] <= item[3]:
            if best is None or item[4] > best[0]:
                best = (item[4], item[5])
    if best:
        return best
    # A segment that leaves a wire into a pin stub is judged at the narrower shape.
    for a in first:
        for b in [item for item in shapes.at(key, p1) if item[4] > 0]:
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                width = min(a[4], b[4])
                if best is None or width > best[0]:
                    best = (width, f"{a[5]} and {b[5]}")
    return best


def via_groups(groups):
    # Rows that meet the same via array share it, as do arrays that meet the same row.
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for number, (_, _, arrays) in groups.items():
        for array in arrays:
            parent[find(("row", number))] = find(("via", array))
    merged = {}
    for number, (cut, amperes, arrays) in groups.items():
        root = find(("row", number))
        entry = merged.setdefault(root, [cut, 0.0, {}, 0])
        entry[1] += amperes
        entry[2].update(arrays)
        entry[3] += 1
    return merged.values()


def note(worst, layer, ratio, amperes, size, limit, where):
    over = worst.get(layer, (0,) * 6)[5] + (ratio > 1)
    if layer not in worst or ratio > worst[layer][0]:
        worst[layer] = (ratio, amperes, size, limit, where, over)
    else:
        worst[layer] = worst[layer][:5] + (over,)


# REPORT

def report(run, design, worst, counts, unmatched):
    lines = [f"DC electromigration of {design}, run {run}",
             f"limits: {REFERENCE}, held unchanged at 125 C",
             "",
             f"{'layer':10} {'rows':>7} {'over':>5} {'worst':>7} {'current':>10} {'size':>9} {'limit':>9}  where"]
    for layer in STACK:
        if layer in worst:
            ratio, amperes, size, limit, where, over = worst[layer]
            lines.append(f"{layer:10} {counts[layer]:7d} {over:5d} {ratio:7.4f} {amperes * 1e6:7.2f} uA {size:>9} "
                         f"{limit:6.3f} mA  {where}")
    for layer in sorted(set(counts) - set(worst)):
        lines.append(f"{layer:10} {counts[layer]:7d} not judged")
    lines.append("")
    if not worst and not unmatched:
        lines.append(f"FAIL {design}: the current files hold no rows")
        return lines, 2
    if unmatched:
        lines += unmatched[:20]
        lines.append(f"FAIL {design}: {len(unmatched)} rows matched no grid shape")
        return lines, 2
    top = max(worst, key=lambda layer: worst[layer][0])
    verdict = "FAIL" if worst[top][0] > 1 else "PASS"
    lines.append(f"{verdict} {design}: worst ratio {worst[top][0]:.4f} on {top}")
    return lines, 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description="DC electromigration of the supply grid of sign-off runs")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders")
    parser.add_argument("--out", type=Path, help="folder for one report per design")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF to read instead of those the run's layout export read")
    arguments = parser.parse_args()

    status = 0
    for run in arguments.runs:
        try:
            design, worst, counts, unmatched = check_run(run, arguments.lef)
            lines, code = report(run, design, worst, counts, unmatched)
        except (Unreadable, ValueError, IndexError) as error:
            design = run.name
            lines, code = [f"FAIL {run}: {error}"], 2
        print("\n".join(lines) + "\n")
        if arguments.out:
            arguments.out.mkdir(parents=True, exist_ok=True)
            (arguments.out / f"{design}.rpt").write_text("\n".join(lines) + "\n")
        status = max(status, code)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Electromigration of the power grid: each segment and via of the static IR analysis against the technology LEF's limits."""

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
BUCKET_UM = 20.0
TOLERANCE_UM = 0.01
VIA_REACH_UM = 1.0
WORST_LISTED = 50

SHAPE_KINDS = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring", "DRCFILL": "patch", "COREWIRE": "wire"}
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Failure(Exception):
    pass


# Technology LEF: layer order, minimum widths, current limits and fixed vias

def read_technology(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the technology LEF {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)

    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"kind": kind.group(1), "limit": None, "width": None}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            layer["width"] = float(width.group(1))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            value = density.group(1).split()
            if len(value) != 1:
                raise Failure(f"LEF layer {name}: DCCURRENTDENSITY AVERAGE '{density.group(1).strip()}' is a "
                              "table, which this check does not read")
            layer["limit"] = float(value[0])
        layers[name] = layer
        order.append(name)

    fixed_vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        fixed_vias[match.group(1)] = read_lef_via(match.group(1), match.group(2), layers)
    if not any(layer["limit"] is not None for layer in layers.values()):
        raise Failure(f"no DCCURRENTDENSITY in {path}")
    return layers, order, fixed_vias


def read_lef_via(name, body, layers):
    rects = defaultdict(list)
    current = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current:
            rects[current].append(tuple(float(value) for value in words[1:5]))
    return via_from_rects(name, rects, layers)


def via_from_rects(name, rects, layers):
    cuts = [layer for layer in rects if layers.get(layer, {}).get("kind") == "CUT"]
    metals = [layer for layer in rects if layers.get(layer, {}).get("kind") == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise Failure(f"via {name}: expected one cut layer and two metal layers")
    return {"cut": cuts[0], "cuts": len(rects[cuts[0]]),
            "boxes": {metal: bounding_box(rects[metal]) for metal in metals}}


def bounding_box(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


# DEF named by the sign-off configuration

def configured_def(config_path):
    tables = []

    def load(path, seen):
        if path in seen:
            return
        seen.add(path)
        try:
            with open(path, "rb") as handle:
                table = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"cannot read the sign-off configuration {path}: {error}")
        tables.append(table)
        included = table.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            load(name, seen)

    load(config_path, set())
    names = {}
    for table in tables:
        names.update(table.get("vars", {}))
    for table in tables:
        path = table.get("files", {}).get("def")
        if path:
            path = re.sub(r"\$(\w+)", lambda m: str(names.get(m.group(1), os.environ.get(m.group(1), m.group(0)))),
                          path)
            return path
    raise Failure(f"{config_path} and its includes name no [files] def")


# DEF: generated vias, macro placements and the special wiring of each supply net

def read_def(path, nets, macro_names, layers):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the DEF {path}: {error.strerror}")

    units = None
    via_rules = {}
    macros = []
    wiring = {net: [] for net in nets}
    connections = {net: [] for net in nets}
    section = None
    statement = ""
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = float(words[words.index("MICRONS") + 1])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = ""
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "VIAS":
                name, rule = read_def_via(text, layers)
                via_rules[name] = rule
            elif section == "COMPONENTS":
                fields = text.split()
                if len(fields) > 2 and fields[2] in macro_names:
                    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    if not placed:
                        raise Failure(f"DEF macro {fields[1]} has no placement")
                    macros.append((fields[1], fields[2], int(placed.group(1)), int(placed.group(2)),
                                   placed.group(3)))
            elif section == "SPECIALNETS":
                fields = text.split()
                if len(fields) > 1 and fields[1] in wiring:
                    read_special_net(text, fields[1], wiring, connections)
    if units is None:
        raise Failure(f"the DEF {path} has no UNITS DISTANCE MICRONS")
    missing = [net for net in nets if not wiring[net]]
    if missing:
        raise Failure(f"the DEF {path} has no special wiring for {', '.join(missing)}")
    return units, via_rules, macros, wiring, connections


def read_def_via(text, layers):
    name = text.split()[1]
    fields = {}
    for part in text.split("+")[1:]:
        words = part.replace(";", " ").split()
        if words:
            fields[words[0]] = words[1:]
    if "VIARULE" not in fields:
        return name, via_from_rects(name, read_via_rects(text), layers)
    try:
        cut = [float(value) for value in fields["CUTSIZE"]]
        spacing = [float(value) for value in fields["CUTSPACING"]]
        enclosure = [float(value) for value in fields["ENCLOSURE"]]
        bottom, cut_layer, top = fields["LAYERS"]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    except (KeyError, ValueError):
        raise Failure(f"DEF via {name}: cannot read its rule parameters")
    if "PATTERN" in fields:
        raise Failure(f"DEF via {name}: a cut PATTERN is not read by this check")
    origin = [float(value) for value in fields.get("ORIGIN", ["0", "0"])]
    offset = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    array_x = columns * cut[0] + (columns - 1) * spacing[0]
    array_y = rows * cut[1] + (rows - 1) * spacing[1]
    boxes = {}
    for layer, (enclosure_x, enclosure_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        half_x = array_x / 2 + enclosure_x
        half_y = array_y / 2 + enclosure_y
        center_x = origin[0] + shift_x
        center_y = origin[1] + shift_y
        boxes[layer] = (center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y)
    return name, {"cut": cut_layer, "cuts": rows * columns, "boxes": boxes}


def read_via_rects(text):
    rects = defaultdict(list)
    for layer, x1, y1, x2, y2 in re.findall(
            r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        rects[layer].append((float(x1), float(y1), float(x2), float(y2)))
    if "POLYGON" in text:
        raise Failure("a DEF via with polygons is not read by this check")
    return rects


def read_special_net(text, net, wiring, connections):
    header = text.split("+", 1)[0]
    connections[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    if "POLYGON" in text:
        raise Failure(f"DEF net {net}: special wiring with polygons is not read by this check")
    for layer, x1, y1, x2, y2 in re.findall(
            r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        wiring[net].append(("rect", layer, 0, [(int(x1), int(y1)), (int(x2), int(y2))], None, "RECT"))
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\b", text)[1:]:
        match = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
        if not match:
            raise Failure(f"DEF net {net}: cannot read the wire '{part.strip()[:60]}'")
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        shape = re.search(r"\+\s*SHAPE\s+(\S+)", rest)
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", rest)
        rest = re.sub(r"\+\s*RECT\s+\S+\s+\([^)]*\)\s+\([^)]*\)", " ", rest)
        rest = rest.split("+ USE")[0].split("+ WEIGHT")[0].split("+ SOURCE")[0].rstrip(" ;")
        points = []
        via = None
        for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", rest):
            if token.group(3):
                word = token.group(3)
                if word in ("DO", "BY", "STEP") or re.fullmatch(r"-?\d+", word):
                    raise Failure(f"DEF net {net}: via arrays (DO BY STEP) are not read by this check")
                via = word
                continue
            previous = points[-1] if points else (None, None)
            x = previous[0] if token.group(1) == "*" else int(token.group(1))
            y = previous[1] if token.group(2) == "*" else int(token.group(2))
            if x is None or y is None:
                raise Failure(f"DEF net {net}: a wire starts with '*'")
            points.append((x, y))
        if not points or (len(points) == 1 and not via):
            raise Failure(f"DEF net {net}: a wire on {layer} has no length and no via")
        shape = shape.group(1) if shape else "STRIPE"
        if len(points) > 1:
            wiring[net].append(("path", layer, width, points, None, shape))
        if via:
            wiring[net].append(("via", layer, width, points[-1:], via, shape))


# Shapes and via footprints of one net, in microns

def transform(orientation, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (height - y, width - x), "FW": (y, x),
    }[orientation]


def read_macro_pins(paths, names):
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read the macro LEF {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            if match.group(1) not in names:
                continue
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            rects = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT":
                        rects[pin.group(1)].append((layer, *(float(value) for value in words[1:5])))
            pins[match.group(1)] = (float(size.group(1)), float(size.group(2)), rects)
    missing = sorted(set(names) - set(pins))
    if missing:
        raise Failure(f"no LEF for the macros {', '.join(missing)}")
    return pins


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for column in range(int(math.floor(box[0] / BUCKET_UM)), int(math.floor(box[2] / BUCKET_UM)) + 1):
            for row in range(int(math.floor(box[1] / BUCKET_UM)), int(math.floor(box[3] / BUCKET_UM)) + 1):
                self.buckets[(column, row)].append(item)

    def near(self, x, y):
        return self.buckets.get((int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))), ())


def outside(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def build_geometry(net, units, via_rules, fixed_vias, macros, macro_pins, wiring, connections):
    shapes = defaultdict(Index)
    vias = defaultdict(Index)
    counts = defaultdict(int)

    for kind, layer, width, points, via, shape in wiring:
        if kind == "via":
            x, y = points[0][0] / units, points[0][1] / units
            if via in via_rules:
                rule = via_rules[via]
                boxes = {name: tuple(value / units for value in box) for name, box in rule["boxes"].items()}
            elif via in fixed_vias:
                rule = fixed_vias[via]
                boxes = rule["boxes"]
            else:
                raise Failure(f"DEF net {net}: via {via} is neither in the DEF's VIAS nor in the technology LEF")
            placed = {name: (x + box[0], y + box[1], x + box[2], y + box[3]) for name, box in boxes.items()}
            footprint = bounding_box(list(placed.values()))
            item = {"name": via, "cut": rule["cut"], "cuts": rule["cuts"], "x": x, "y": y, "boxes": placed}
            vias[frozenset(placed)].add(footprint, item)
            counts["vias"] += 1
            continue
        half = width / 2
        if kind == "rect":
            (x1, y1), (x2, y2) = points
            boxes = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
        else:
            boxes = []
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 != x2 and y1 != y2:
                    raise Failure(f"DEF net {net}: a diagonal wire on {layer} at ({x1 / units}, {y1 / units})")
                boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        for box in boxes:
            box = tuple(value / units for value in box)
            shapes[layer].add(box, {"box": box, "kind": SHAPE_KINDS.get(shape, "wire")})
            counts["shapes"] += 1

    # Supply pins of the macros, since the IR analysis also runs current along them
    pins_on_net = {pin for instance, pin in connections if instance == "*"}
    pins_by_instance = defaultdict(set)
    for instance, pin in connections:
        if instance not in ("*", "PIN"):
            pins_by_instance[instance].add(pin)
    for instance, master, x, y, orientation in macros:
        if orientation not in ORIENTATIONS:
            raise Failure(f"DEF macro {instance}: orientation {orientation}")
        width, height, rects = macro_pins[master]
        for pin, pin_rects in rects.items():
            if pin not in pins_on_net and pin not in pins_by_instance[instance]:
                continue
            for layer, x1, y1, x2, y2 in pin_rects:
                corners = [transform(orientation, px, py, width, height) for px, py in ((x1, y1), (x2, y2))]
                box = (x / units + min(c[0] for c in corners), y / units + min(c[1] for c in corners),
                       x / units + max(c[0] for c in corners), y / units + max(c[1] for c in corners))
                shapes[layer].add(box, {"box": box, "kind": "macro pin"})
                counts["macro pins"] += 1
    return shapes, vias, counts


# Current of each element against its limit

def read_currents(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise Failure(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(repr(name) for name in missing)} in the header")
        index = [header.index(name) for name in COLUMNS]
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Failure(f"{path} line {number}: {len(row)} fields, the header has {len(header)}")
            try:
                layer0, x0, y0, layer1, x1, y1, current = (row[i].strip() for i in index)
                rows.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(float(current))))
            except ValueError:
                raise Failure(f"{path} line {number}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in rows[-1][1:3] + rows[-1][4:]):
                raise Failure(f"{path} line {number}: a value is not finite")
    if not rows:
        raise Failure(f"{path} has no elements")
    return rows


def judge_net(net, rows, layers, order, shapes, vias):
    elements = []
    unmatched = []
    cell_pin_elements = 0
    lowest_metal = next(name for name in order if layers[name]["kind"] == "ROUTING")
    via_groups = {}
    farthest_via = 0.0

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["kind"] != "ROUTING":
                raise Failure(f"{net}: {layer} is not a routing layer of the technology LEF")
        if layer0 == layer1 and layers[layer0]["limit"] is None:
            raise Failure(f"{net}: layer {layer0} has no DCCURRENTDENSITY in the technology LEF")

        # Segment along one metal layer, judged by the width of the shape that holds both ends
        if layer0 == layer1:
            width = None
            for item in shapes[layer0].near(x0, y0):
                box = item["box"]
                if inside(box, x0, y0) and inside(box, x1, y1):
                    shape_width = min(box[2] - box[0], box[3] - box[1])
                    if width is None or shape_width < width:
                        width, kind = shape_width, item["kind"]
            if width is None:
                if layer0 == lowest_metal:
                    width = layers[layer0]["width"]
                    kind = "cell pin"
                    cell_pin_elements += 1
                else:
                    unmatched.append(f"{layer0} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
            elements.append({"layer": layer0, "kind": kind, "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                             "current": current, "size": width, "limit": layers[layer0]["limit"] * width * 1e-3})
            continue

        # A via element belongs to the nearest placed via of its two layers. The IR analysis puts each
        # end on a node of its own grid, which can lie up to a micron outside the via.
        pair = frozenset((layer0, layer1))
        found = None
        distance = VIA_REACH_UM
        for x, y in ((x0, y0), (x1, y1)):
            for item in vias[pair].near(x, y):
                gap = min(outside(item["boxes"][layer0], x0, y0), outside(item["boxes"][layer1], x1, y1))
                if gap <= distance:
                    found, distance = item, gap
        if found is None:
            unmatched.append(f"{layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1})")
            continue
        farthest_via = max(farthest_via, distance)
        group = via_groups.setdefault(id(found), {"via": found, "currents": []})
        group["currents"].append(current)

    if unmatched:
        listed = "; ".join(unmatched[:5])
        raise Failure(f"{net}: {len(unmatched)} elements lie on no shape or via of the DEF, first: {listed}")

    # Every element of one via is taken to hold an equal share of its cuts, and the busiest one sets
    # the current per cut
    for group in via_groups.values():
        via = group["via"]
        per_cut = max(group["currents"]) * len(group["currents"]) / via["cuts"]
        limit = layers[via["cut"]]["limit"]
        if limit is None:
            raise Failure(f"{net}: cut layer {via['cut']} has no DCCURRENTDENSITY in the technology LEF")
        elements.append({"layer": via["cut"], "kind": "via", "x0": via["x"], "y0": via["y"], "x1": via["x"],
                         "y1": via["y"], "current": per_cut * via["cuts"], "size": via["cuts"],
                         "limit": limit * via["cuts"] * 1e-3, "name": via["name"]})

    for element in elements:
        if element["limit"] is None:
            raise Failure(f"{net}: layer {element['layer']} has no DCCURRENTDENSITY in the technology LEF")
        element["use"] = element["current"] / element["limit"]
    return elements, cell_pin_elements, len(via_groups), farthest_via


def describe(element):
    if element["kind"] == "via":
        where = f"({element['x0']:.3f}, {element['y0']:.3f})"
        size = f"{element['size']} cuts"
    else:
        where = f"({element['x0']:.3f}, {element['y0']:.3f})-({element['x1']:.3f}, {element['y1']:.3f})"
        size = f"{element['size']:.3f} um"
    return where, size


def table_line(net, element):
    where, size = describe(element)
    margin = element["limit"] / element["current"] if element["current"] > 0 else math.inf
    return (f"{net:<4} {element['layer']:<10} {element['kind']:<9} {size:>10} {element['current'] * 1e3:>10.4f} "
            f"{element['limit'] * 1e3:>9.3f} {element['use'] * 100:>7.2f} {margin:>9.1f}  {where}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the IR analysis")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--config", help="sign-off configuration whose [files] def is read")
    parser.add_argument("--def", dest="def_file", help="DEF to read instead of the configuration's")
    parser.add_argument("--report", required=True)
    parser.add_argument("--elements", help="CSV of every element with its use of the limit")
    args = parser.parse_args()

    try:
        layers, order, fixed_vias = read_technology(args.tech_lef)
        def_file = args.def_file or (configured_def(args.config) if args.config else None)
        if not def_file:
            raise Failure("give --def or --config")
        currents = {}
        for net in args.nets:
            currents[net] = read_currents(os.path.join(args.ir, f"{net}.current.csv"))

        macro_masters = set()
        for path in args.macro_lef:
            try:
                macro_masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
            except OSError as error:
                raise Failure(f"cannot read the macro LEF {path}: {error.strerror}")
        units, via_rules, macros, wiring, connections = read_def(def_file, args.nets, macro_masters, layers)
        macro_pins = read_macro_pins(args.macro_lef, {master for _, master, *_ in macros})

        results = {}
        notes = []
        for net in args.nets:
            shapes, vias, counts = build_geometry(net, units, via_rules, fixed_vias, macros, macro_pins,
                                                  wiring[net], connections[net])
            elements, cell_pins, via_count, farthest_via = judge_net(net, currents[net], layers, order,
                                                                     shapes, vias)
            results[net] = elements
            notes.append(f"{net}: {len(currents[net])} elements read, {counts['shapes']} special wire shapes, "
                         f"{counts['macro pins']} macro pin shapes and {counts['vias']} vias in the DEF; "
                         f"{via_count} vias carry current, {cell_pins} elements lie in cell pins; the farthest via "
                         f"element ends {farthest_via:.3f} um outside its via")
    except Failure as error:
        print(f"EM FAIL: {error}")
        return 1

    # Worst element of each net and layer
    heading = (f"{'net':<4} {'layer':<10} {'kind':<9} {'width':>10} {'I (mA)':>10} {'max (mA)':>9} "
               f"{'use %':>7} {'margin x':>9}  location (um)")
    worst_lines = []
    for net in args.nets:
        by_layer = defaultdict(list)
        for element in results[net]:
            by_layer[(element["layer"], element["kind"])].append(element)
        for layer in order:
            for kind in ("rail", "strap", "ring", "wire", "patch", "macro pin", "cell pin", "via"):
                group = by_layer.get((layer, kind))
                if group:
                    worst_lines.append(table_line(net, max(group, key=lambda element: element["use"])))

    every = [(net, element) for net in args.nets for element in results[net]]
    over = [(net, element) for net, element in every if element["use"] > 1.0]
    worst_net, worst = max(every, key=lambda pair: pair[1]["use"])
    where, _ = describe(worst)
    if over:
        summary = (f"EM FAIL: {len(over)} element{'s' if len(over) > 1 else ''} over its limit, worst "
                   f"{worst['layer']} on {worst_net} at {worst['use'] * 100:.1f}% of its limit {where}")
    else:
        summary = (f"EM PASS: {len(every)} elements within their limits, worst {worst['layer']} on {worst_net} "
                   f"at {worst['use'] * 100:.2f}% of its limit {where}")

    print(heading)
    for line in worst_lines:
        print(line)
    print(summary)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"Electromigration of {', '.join(args.nets)} from {args.ir}\n")
        report.write(f"DEF {def_file}, limits from DCCURRENTDENSITY AVERAGE in {args.tech_lef}\n")
        for note in notes:
            report.write(note + "\n")
        report.write("\nWorst element of each net and layer\n" + heading + "\n")
        report.write("\n".join(worst_lines) + "\n")
        report.write(f"\nWorst {WORST_LISTED} elements\n" + heading + "\n")
        for net, element in sorted(every, key=lambda pair: -pair[1]["use"])[:WORST_LISTED]:
            report.write(table_line(net, element) + "\n")
        if over:
            report.write("\nOver the limit\n" + heading + "\n")
            for net, element in over:
                report.write(table_line(net, element) + "\n")
        report.write("\n" + summary + "\n")
    if args.elements:
        with open(args.elements, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "layer", "kind", "width_um_or_cuts", "current_ma", "limit_ma", "use_pct",
                             "x0", "y0", "x1", "y1"])
            for net, element in every:
                writer.writerow([net, element["layer"], element["kind"], element["size"],
                                 f"{element['current'] * 1e3:.6g}", f"{element['limit'] * 1e3:.6g}",
                                 f"{element['use'] * 100:.4g}", element["x0"], element["y0"], element["x1"],
                                 element["y1"]])
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())

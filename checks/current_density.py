#!/usr/bin/env python3
"""Current density of the supply grid against the technology LEF's DC limits."""

import argparse
import math
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUCKET_UM = 2.0
VIA_REACH_UM = 3.0
TAP_VOLTAGE_REACH_UM = 10.0
TAP_MERGE_UM = 2.0
CONTINUITY_FLOOR_A = 1e-6


class CheckError(Exception):
    pass


def fail(reason):
    print(f"CURRENT_DENSITY FAIL: {reason}")
    sys.exit(1)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def box_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def bounding_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def polygon_boxes(points):
    """A rectilinear polygon cut into boxes along x, or None for any other polygon."""
    count = len(points)
    edges = [(points[index], points[(index + 1) % count]) for index in range(count)]
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        return None
    xs = sorted({x for x, _ in points})
    boxes = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(a[1] for a, b in edges if a[1] == b[1] and min(a[0], b[0]) <= middle < max(a[0], b[0]))
        boxes.extend((left, bottom, right, top) for bottom, top in zip(crossings[0::2], crossings[1::2]))
    return boxes


def place_box(box, orientation, width, height):
    """A box of a cell of width x height, turned so that its lower left stays at the origin."""
    x0, y0, x1, y1 = box
    placed = {"N": (x0, y0, x1, y1), "S": (width - x1, height - y1, width - x0, height - y0),
              "FN": (width - x1, y0, width - x0, y1), "FS": (x0, height - y1, x1, height - y0),
              "W": (height - y1, x0, height - y0, x1), "E": (y0, width - x1, y1, width - x0),
              "FW": (height - y1, width - x1, height - y0, width - x0), "FE": (y0, x0, y1, x1)}
    return placed[orientation]


def turn_box(box, orientation):
    """A box turned about its own origin, as a pin or a via is."""
    x0, y0, x1, y1 = box
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1),
              "FS": (x0, -y1, x1, -y0), "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
              "FW": (-y1, -x1, -y0, -x0), "FE": (y0, x0, y1, x1)}
    return turned[orientation]


# LEF

def lef_tokens(path):
    text = Path(path).read_text()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not token.startswith("#")]


def take_statement(tokens, index):
    statement = []
    while tokens[index] != ";":
        statement.append(tokens[index])
        index += 1
    return statement, index + 1


def skip_to_end(tokens, index, name):
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise CheckError(f"END {name} is missing")


class Library:
    """Layers, vias and cell pins of the LEF files, in microns."""

    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.dc_limit = {}
        self.dc_unread = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            token = tokens[index].upper()
            if token == "END" and tokens[index + 1] == "LIBRARY":
                return
            if token == "LAYER":
                index = self.read_layer(tokens, index + 2, tokens[index + 1])
            elif token == "VIA":
                index = self.read_via(tokens, index + 2, tokens[index + 1])
            elif token == "MACRO":
                index = self.read_macro(tokens, index + 2, tokens[index + 1])
            elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_to_end(tokens, index + 2, tokens[index + 1])
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_to_end(tokens, index + 1, token)
            elif token == "BEGINEXT":
                index = tokens.index("ENDEXT", index) + 1
            else:
                _, index = take_statement(tokens, index)

    def read_layer(self, tokens, index, name):
        if name not in self.layer_type:
            self.layers.append(name)
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            statement, index = take_statement(tokens, index)
            if statement[0].upper() == "TYPE":
                self.layer_type[name] = statement[1]
            elif statement[0].upper() == "DCCURRENTDENSITY":
                if len(statement) == 3 and statement[1] == "AVERAGE":
                    self.dc_limit[name] = float(statement[2])
                else:
                    self.dc_unread[name] = " ".join(statement)
        return index + 2

    def read_via(self, tokens, index, name):
        if tokens[index].upper() == "DEFAULT":
            index += 1
        rule = {}
        boxes = defaultdict(list)
        layer = None
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            statement, index = take_statement(tokens, index)
            keyword = statement[0].upper()
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                values = [float(value) for value in statement[-4:]]
                boxes[layer].append(box_of(*values))
            elif keyword == "POLYGON":
                values = [float(value) for value in statement[1:] if value != "MASK"]
                pieces = polygon_boxes(list(zip(values[0::2], values[1::2])))
                if pieces is None:
                    rule["unread"] = [f"via {name} has a polygon that is not rectilinear"]
                boxes[layer].extend(pieces or [])
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET", "PATTERN"):
                rule[keyword] = statement[1:]
        self.vias[name] = (rule, dict(boxes))
        return index + 2

    def read_macro(self, tokens, index, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "PIN":
                index = self.read_pin(tokens, index + 2, tokens[index + 1], macro)
            elif tokens[index] == "OBS":
                index = tokens.index("END", index) + 1
            else:
                statement, index = take_statement(tokens, index)
                if statement[0] == "SIZE":
                    macro["size"] = (float(statement[1]), float(statement[3]))
                elif statement[0] == "ORIGIN":
                    macro["origin"] = (float(statement[1]), float(statement[2]))
        self.macros[name] = macro
        return index + 2

    def read_pin(self, tokens, index, name, macro):
        shapes = []
        unread = None
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] != "PORT":
                _, index = take_statement(tokens, index)
                continue
            index += 1
            layer = None
            while tokens[index] != "END":
                statement, index = take_statement(tokens, index)
                keyword = statement[0]
                if keyword == "LAYER":
                    layer = statement[1]
                elif keyword == "RECT":
                    values = [float(value) for value in statement[-4:]]
                    shapes.append((layer, box_of(*values)))
                elif keyword == "POLYGON":
                    values = [float(value) for value in statement[1:] if value != "MASK"]
                    pieces = polygon_boxes(list(zip(values[0::2], values[1::2])))
                    if pieces is None:
                        unread = f"pin {name} has a polygon that is not rectilinear"
                    shapes.extend((layer, piece) for piece in pieces or [])
                elif keyword == "VIA":
                    shapes.append(("via", (float(statement[1]), float(statement[2]), statement[3])))
                elif keyword in ("PATH", "WIDTH"):
                    unread = f"pin {name} has a PATH, which is not read"
            index += 1
        macro["pins"][name] = (shapes, unread)
        return index + 2

    def cut_between(self, first, second):
        """The one cut layer between two routing layers next to each other, or None."""
        if first not in self.layers or second not in self.layers:
            return None
        low, high = sorted((self.layers.index(first), self.layers.index(second)))
        between = self.layers[low + 1:high]
        if len(between) == 1 and self.layer_type.get(between[0]) == "CUT":
            return between[0]
        return None


class Via:
    """A via's layers, cut count and boxes, in database units about its origin."""

    def __init__(self, name, rule, boxes, library, scale):
        self.name = name
        self.unread = None
        if "unread" in rule:
            self.unread = rule["unread"][0]
        elif "PATTERN" in rule:
            self.unread = f"via {name} has a cut PATTERN, which is not read"
        elif "CUTSIZE" in rule:
            self.from_rule(rule, scale)
        else:
            self.from_boxes(boxes, library, scale)

    def from_rule(self, rule, scale):
        try:
            cut_x, cut_y = (float(value) * scale for value in rule["CUTSIZE"])
            self.bottom, self.cut_layer, self.top = rule["LAYERS"]
            space_x, space_y = (float(value) * scale for value in rule["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) * scale for value in rule["ENCLOSURE"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        except (KeyError, ValueError):
            self.unread = f"via {self.name} lacks a cut size, layers, spacing or enclosure"
            return
        origin_x, origin_y = (float(value) * scale for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) * scale for value in rule.get("OFFSET", ["0"] * 4)]
        half_width = (columns * cut_x + (columns - 1) * space_x) / 2
        half_height = (rows * cut_y + (rows - 1) * space_y) / 2
        self.cuts = rows * columns

        def box(grow_x, grow_y, shift_x, shift_y):
            return tuple(round(value) for value in (
                origin_x + shift_x - half_width - grow_x, origin_y + shift_y - half_height - grow_y,
                origin_x + shift_x + half_width + grow_x, origin_y + shift_y + half_height + grow_y))

        self.cut_box = box(0, 0, 0, 0)
        self.metal = {self.bottom: box(bottom_x, bottom_y, offsets[0], offsets[1]),
                      self.top: box(top_x, top_y, offsets[2], offsets[3])}

    def from_boxes(self, boxes, library, scale):
        cut_layers = [layer for layer in boxes if library.layer_type.get(layer) == "CUT"]
        metal_layers = sorted((layer for layer in boxes if library.layer_type.get(layer) == "ROUTING"),
                              key=library.layers.index)
        if len(cut_layers) != 1 or len(metal_layers) != 2:
            self.unread = f"via {self.name} has no single cut layer between two metals"
            return
        self.bottom, self.top = metal_layers
        self.cut_layer = cut_layers[0]
        self.cuts = len(boxes[self.cut_layer])

        def scaled(box):
            return tuple(round(value * scale) for value in box)

        self.cut_box = scaled(bounding_box(boxes[self.cut_layer]))
        self.metal = {layer: scaled(bounding_box(boxes[layer])) for layer in metal_layers}


# DEF

def def_statements(lines):
    """Statements of a DEF section, as token lists, up to its END line."""
    statement = []
    for line in lines:
        words = line.split()
        if not statement and words[:1] == ["END"]:
            return
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
    raise CheckError("a DEF section has no END")


def take_points(tokens, index):
    """Points ( x y ) from index, with '*' repeating the value before, and the index after them."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        x, y = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] != ")":
            raise CheckError(f"a point with {' '.join(tokens[index:index + 4])} is not read")
        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
        index += 4
    return points, index


class Layout:
    """Supply wires, vias and pin shapes of a routed DEF, in database units."""

    def __init__(self, path, library, nets):
        self.path = path
        self.library = library
        self.nets = list(nets)
        self.dbu = None
        self.via_rules = {}
        self.vias = {}
        self.components = []
        self.connections = {net: [] for net in nets}
        self.shapes = {net: [] for net in nets}
        self.via_sites = {net: [] for net in nets}
        self.use = {}
        self.read()
        for net in self.nets:
            self.add_cell_pins(net)

    def read(self):
        sections = set()
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "VIAS":
                    self.read_vias(def_statements(lines))
                elif words[0] == "COMPONENTS":
                    self.read_components(def_statements(lines))
                elif words[0] == "PINS":
                    self.read_pins(def_statements(lines))
                elif words[0] == "SPECIALNETS":
                    self.read_special_nets(def_statements(lines))
                else:
                    continue
                sections.add(words[0])
        if self.dbu is None:
            raise CheckError(f"{self.path} has no UNITS")
        for section in ("COMPONENTS", "SPECIALNETS"):
            if section not in sections:
                raise CheckError(f"{self.path} has no {section} section")
        for net in self.nets:
            if not self.shapes[net]:
                raise CheckError(f"{self.path} has no special wires on {net}")

    def read_vias(self, section):
        for tokens in section:
            name = tokens[1]
            rule = {}
            boxes = defaultdict(list)
            index = 2
            while index < len(tokens):
                if tokens[index] != "+":
                    index += 1
                    continue
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("RECT", "POLYGON"):
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+":
                        index += 3
                    points, index = take_points(tokens, index)
                    pieces = [box_of(*points[0], *points[1])] if keyword == "RECT" else polygon_boxes(points)
                    if pieces is None:
                        rule["unread"] = [f"via {name} has a polygon that is not rectilinear"]
                    boxes[layer].extend(pieces or [])
                    continue
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                rule[keyword] = values
            self.via_rules[name] = (rule, dict(boxes))

    def via(self, name):
        if name not in self.vias:
            if name in self.via_rules:
                self.vias[name] = Via(name, *self.via_rules[name], self.library, 1)
            elif name in self.library.vias:
                self.vias[name] = Via(name, *self.library.vias[name], self.library, self.dbu)
            else:
                raise CheckError(f"via {name} is defined in neither the DEF nor a LEF")
            if self.vias[name].unread:
                raise CheckError(self.vias[name].unread)
        return self.vias[name]

    def read_components(self, section):
        for tokens in section:
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    (point,), after = take_points(tokens, index + 1)
                    self.components.append((tokens[1], tokens[2], point, tokens[after]))
                    break

    def read_pins(self, section):
        for tokens in section:
            if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in self.connections:
                continue
            net = tokens[tokens.index("NET") + 1]
            boxes = []
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if tokens[index - 1] != "+":
                    index += 1
                elif token == "LAYER":
                    layer = tokens[index + 1]
                    index += 2
                    while tokens[index] != "(":
                        index += 1
                    points, index = take_points(tokens, index)
                    boxes.append((layer, box_of(*points[0], *points[1])))
                elif token in ("PLACED", "FIXED", "COVER"):
                    (point,), index = take_points(tokens, index + 1)
                    orientation = tokens[index]
                    for layer, box in boxes:
                        x0, y0, x1, y1 = turn_box(box, orientation)
                        placed = (x0 + point[0], y0 + point[1], x1 + point[0], y1 + point[1])
                        self.shapes[net].append((layer, placed, f"block pin {tokens[1]}"))
                    boxes = []
                elif token == "POLYGON":
                    raise CheckError(f"pin {tokens[1]} has a polygon, which is not read")
                else:
                    index += 1
            if boxes:
                raise CheckError(f"pin {tokens[1]} has shapes without a placement")

    def read_special_nets(self, section):
        for tokens in section:
            net = tokens[1]
            if net not in self.connections:
                continue
            for index in range(len(tokens) - 2):
                if tokens[index] == "+" and tokens[index + 1] == "USE":
                    self.use[net] = tokens[index + 2]
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                self.connections[net].append(tuple(tokens[index + 1:close]))
                index = close + 1
            self.read_wiring(net, tokens, index)

    def read_wiring(self, net, tokens, index):
        layer, width, shape = None, 0, "wire"
        while index < len(tokens):
            token = tokens[index]
            after_plus = tokens[index - 1] == "+"
            if token == "NEW" or (after_plus and token in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                index += 2 if token == "SHIELD" else 1
                layer, width, shape = tokens[index], int(tokens[index + 1]), "wire"
                index += 2
            elif after_plus and token == "SHAPE":
                shape = tokens[index + 1].lower()
                index += 2
            elif after_plus and token == "STYLE":
                raise CheckError(f"{net} has a wire with a STYLE, which is not read")
            elif after_plus and token in ("RECT", "POLYGON"):
                rect_layer = tokens[index + 1]
                index += 2
                if tokens[index] == "+":
                    index += 3
                points, index = take_points(tokens, index)
                pieces = [box_of(*points[0], *points[1])] if token == "RECT" else polygon_boxes(points)
                if pieces is None:
                    raise CheckError(f"{net} has a polygon that is not rectilinear")
                self.shapes[net].extend((rect_layer, piece, shape) for piece in pieces)
            elif token == "(":
                points, index = take_points(tokens, index)
                self.add_path(net, layer, width, shape, points)
                if index < len(tokens) and tokens[index] not in ("NEW", "+", "("):
                    index = self.add_via(net, tokens, index, points[-1])
            else:
                index += 1

    def add_path(self, net, layer, width, shape, points):
        # Special wires end flush with their last points, unlike signal wires.
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise CheckError(f"{net} has a diagonal wire on {layer}")
            if y0 == y1 and x0 != x1:
                self.shapes[net].append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half), shape))
            elif x0 == x1 and y0 != y1:
                self.shapes[net].append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1)), shape))

    def add_via(self, net, tokens, index, point):
        via = self.via(tokens[index])
        index += 1
        orientation = "N"
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            orientation = tokens[index]
            index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if index < len(tokens) and tokens[index] == "DO":
            columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            index += 7
        for column in range(columns):
            for row in range(rows):
                x = point[0] + column * step_x
                y = point[1] + row * step_y

                def placed(box):
                    x0, y0, x1, y1 = turn_box(box, orientation)
                    return (x0 + x, y0 + y, x1 + x, y1 + y)

                site = {"via": via, "x": x, "y": y, "cut_box": placed(via.cut_box),
                        "metal": {layer: placed(box) for layer, box in via.metal.items()}}
                self.via_sites[net].append(site)
                for layer, box in site["metal"].items():
                    self.shapes[net].append((layer, box, f"via {via.name}"))
        return index

    def add_cell_pins(self, net):
        """Supply pin shapes of the cells and macros on the net, from their LEF."""
        pins_by_master = defaultdict(set)
        pins_by_instance = defaultdict(set)
        for connection in self.connections[net]:
            if len(connection) < 2 or connection[0] == "PIN":
                continue
            if connection[0] == "*":
                for master in self.library.macros:
                    if connection[1] in self.library.macros[master]["pins"]:
                        pins_by_master[master].add(connection[1])
            else:
                pins_by_instance[connection[0]].add(connection[1])
        placed = {}
        for name, master, (x, y), orientation in self.components:
            pins = pins_by_master.get(master, set()) | pins_by_instance.get(name, set())
            if not pins:
                continue
            key = (master, tuple(sorted(pins)), orientation)
            if key not in placed:
                placed[key] = self.pin_boxes(master, pins, orientation)
            label = f"pin of {name} ({master})"
            for layer, (x0, y0, x1, y1) in placed[key]:
                self.shapes[net].append((layer, (x0 + x, y0 + y, x1 + x, y1 + y), label))

    def pin_boxes(self, master, pins, orientation):
        macro = self.library.macros.get(master)
        if macro is None or macro["size"] is None:
            raise CheckError(f"no LEF gives the size and pins of {master}")
        width, height = (value * self.dbu for value in macro["size"])
        origin_x, origin_y = macro["origin"]
        boxes = []
        for pin in sorted(pins):
            if pin not in macro["pins"]:
                raise CheckError(f"{master} has no pin {pin} in its LEF")
            shapes, unread = macro["pins"][pin]
            if unread:
                raise CheckError(f"{master}: {unread}")
            for layer, shape in shapes:
                if layer == "via":
                    x, y, name = shape
                    pieces = []
                    for metal, box in self.via(name).metal.items():
                        x0, y0, x1, y1 = (value / self.dbu for value in box)
                        pieces.append((metal, (x0 + x, y0 + y, x1 + x, y1 + y)))
                else:
                    pieces = [(layer, shape)]
                for metal, box in pieces:
                    if self.library.layer_type.get(metal) != "ROUTING":
                        continue
                    shifted = [(box[0] + origin_x) * self.dbu, (box[1] + origin_y) * self.dbu,
                               (box[2] + origin_x) * self.dbu, (box[3] + origin_y) * self.dbu]
                    boxes.append((metal, tuple(round(value) for value in
                                               place_box(shifted, orientation, width, height))))
        return boxes


# Shape index

class ShapeIndex:
    """Boxes of one net and layer, found by buckets of BUCKET_UM."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.boxes = []
        self.labels = []
        self.cells = defaultdict(list)

    def add(self, box, label):
        number = len(self.boxes)
        self.boxes.append(box)
        self.labels.append(label)
        for column in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for row in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                self.cells[column, row].append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for column in range(min(x0, x1) // self.bucket, max(x0, x1) // self.bucket + 1):
            for row in range(min(y0, y1) // self.bucket, max(y0, y1) // self.bucket + 1):
                found.update(self.cells.get((column, row), ()))
        return found


def clip(box, x0, y0, x1, y1):
    """The part [t0, t1] of the segment from (x0, y0) to (x1, y1) inside a closed box, or None."""
    low, high = 0.0, 1.0
    for start, delta, minimum, maximum in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if delta == 0:
            if start < minimum or start > maximum:
                return None
            continue
        t0, t1 = (minimum - start) / delta, (maximum - start) / delta
        if t0 > t1:
            t0, t1 = t1, t0
        low, high = max(low, t0), min(high, t1)
        if low > high:
            return None
    return low, high


def box_distance(box, x, y):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def wire_width(index, x0, y0, x1, y1):
    """Width of the segment's conductor where it is narrowest, and the box that gives it, or None.
    At each point the widest box that holds it counts, the width of a box being its narrow side,
    and the first box read wins a tie."""
    spans = []
    for number in index.near(x0, y0, x1, y1):
        box = index.boxes[number]
        span = clip(box, x0, y0, x1, y1)
        if span is not None:
            spans.append((span[0], span[1], min(box[2] - box[0], box[3] - box[1]), -number))
    if not spans:
        return None
    middles = [0.0]
    if (x0, y0) != (x1, y1):
        cuts = sorted({0.0, 1.0} | {t for span in spans for t in span[:2]})
        middles = [(start + end) / 2 for start, end in zip(cuts, cuts[1:]) if end - start > 1e-12]
    narrowest = None
    for middle in middles:
        covering = [(width, number) for low, high, width, number in spans if low <= middle <= high]
        if not covering:
            return None
        widest = max(covering)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest[0], -narrowest[1]


# Currents

def read_currents(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(CURRENT_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((line, fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), abs(float(fields[6]))))
            except ValueError:
                raise CheckError(f"{path}:{line} is not read: {','.join(fields)}") from None
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def judge_net(net, rows, layout, library, scale, share, path, rail_layers):
    """Items (layer, ratio, density, limit, text, place) of one net, its unmatched rows and its
    vias without a row. Wire rows on the rails' layers are matched but not judged: the rail model
    judges those layers."""
    dbu = layout.dbu
    bucket = round(BUCKET_UM * dbu)
    indexes = defaultdict(lambda: ShapeIndex(bucket))
    for layer, box, label in layout.shapes[net]:
        indexes[layer].add(box, label)
    via_indexes = defaultdict(lambda: ShapeIndex(bucket))
    sites = layout.via_sites[net]
    for number, site in enumerate(sites):
        via = site["via"]
        reach = bounding_box([site["cut_box"]] + list(site["metal"].values()))
        via_indexes[via.bottom, via.top].add(reach, number)

    def limit_of(layer):
        if layer in library.dc_unread:
            raise CheckError(f"the DCCURRENTDENSITY of {layer} is not read: {library.dc_unread[layer]}")
        if layer not in library.dc_limit:
            raise CheckError(f"the LEF gives {layer} no DCCURRENTDENSITY")
        return library.dc_limit[layer] * share

    items = []
    unmatched = []
    groups = Union()
    via_rows = []
    for line, layer0, x0, y0, layer1, x1, y1, current in rows:
        points = [round(value * dbu) for value in (x0, y0, x1, y1)]
        where = f"{path.name}:{line}"
        if layer0 == layer1:
            found = wire_width(indexes[layer0], *points) if layer0 in indexes else None
            if found is None:
                unmatched.append(f"{where} {layer0} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
                continue
            if layer0 in rail_layers:
                continue
            width, number = found
            density = scale * current * 1e3 / (width / dbu)
            limit = limit_of(layer0)
            label = indexes[layer0].labels[number]
            items.append((layer0, density / limit, density, limit,
                          f"{net} {layer0} ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}), "
                          f"{current * 1e3:.4f} mA in {width / dbu:.2f} um ({label}), "
                          f"{where}",
                          ((x0, y0, x1, y1), f"{width / dbu:.2f} um, {label}", where)))
            continue
        if library.cut_between(layer0, layer1) is None:
            raise CheckError(f"{where} joins {layer0} and {layer1}, which no single cut layer joins")
        bottom, top = sorted((layer0, layer1), key=library.layers.index)
        bottom_point, top_point = (points[:2], points[2:]) if layer0 == bottom else (points[2:], points[:2])
        index = via_indexes.get((bottom, top))
        matched = []
        if index is not None:
            near = index.near(*bottom_point, *top_point)
            matched = [number for number in near
                       if contains(sites[index.labels[number]]["cut_box"], *bottom_point)
                       or contains(sites[index.labels[number]]["cut_box"], *top_point)]
            if not matched:
                matched = [number for number in near
                           if contains(sites[index.labels[number]]["metal"][bottom], *bottom_point)
                           or contains(sites[index.labels[number]]["metal"][top], *top_point)]
            # The solver merges nodes a little apart, so that an end of a
            # via's row can lie just beside the via's metal: the nearest via
            # within VIA_REACH_UM of either end then takes the row.
            if not matched:
                reach = round(VIA_REACH_UM * dbu)
                wide = index.near(min(points[0], points[2]) - reach, min(points[1], points[3]) - reach,
                                  max(points[0], points[2]) + reach, max(points[1], points[3]) + reach)
                distances = [(min(box_distance(sites[index.labels[number]]["cut_box"], *bottom_point),
                                  box_distance(sites[index.labels[number]]["cut_box"], *top_point)), number)
                             for number in wide]
                distances = [item for item in distances if item[0] <= reach]
                if distances:
                    matched = [min(distances)[1]]
        if not matched:
            unmatched.append(f"{where} {layer0} ({x0:.3f}, {y0:.3f}) to {layer1} ({x1:.3f}, {y1:.3f})")
            continue
        for number in matched:
            groups.join(("row", line), ("site", index.labels[number]))
        via_rows.append((line, current))

    # Rows that share a via, or vias that share a row, are judged together
    current_of = defaultdict(float)
    rows_of = defaultdict(int)
    first_line = {}
    sites_of = defaultdict(list)
    for line, current in via_rows:
        group = groups.find(("row", line))
        current_of[group] += current
        rows_of[group] += 1
        first_line.setdefault(group, line)
    for number in range(len(sites)):
        if ("site", number) in groups.parent:
            sites_of[groups.find(("site", number))].append(number)
    for group, members in sites_of.items():
        first = sites[members[0]]
        via = first["via"]
        cuts = sum(sites[number]["via"].cuts for number in members)
        density = scale * current_of[group] * 1e3 / cuts
        limit = limit_of(via.cut_layer)
        shared = f", {len(members)} vias" if len(members) > 1 else ""
        x, y = first["x"] / dbu, first["y"] / dbu
        items.append((via.cut_layer, density / limit, density, limit,
                      f"{net} {via.cut_layer} at ({x:.2f}, {y:.2f}), "
                      f"{current_of[group] * 1e3:.4f} mA in {cuts} cuts ({via.name}{shared}, "
                      f"{counted(rows_of[group], 'row')} from {path.name}:{first_line[group]})",
                      ((x, y, x, y), f"{cuts} cuts, {via.name}{shared}", f"{path.name}:{first_line[group]}")))
    idle = len(sites) - sum(len(members) for members in sites_of.values())
    return items, unmatched, idle


# Continuity of the solver's rows

def continuity_breaks(rows, sources, dbu):
    """Rows that carry more than twice what either of their nodes passes on through the file's other
    rows, as (line, layer0, layer1, current). The file gives magnitudes only, so at a node no row can
    carry more than all the others together, unless the node joins a link that the file leaves out.
    The solver does join each cell's supply pin to the grid's nodes under it by such links, so a row
    between two linked nodes can carry current that the grid's own wires don't. Rows with an end in
    a source are left out, since the solver holds those nodes."""
    def node(layer, x, y):
        return layer, round(x * dbu), round(y * dbu)

    def in_source(layer, point):
        return any(layer == source_layer and contains(box, *point[1:]) for source_layer, box in sources)

    total = defaultdict(float)
    for _, layer0, x0, y0, layer1, x1, y1, current in rows:
        total[node(layer0, x0, y0)] += current
        total[node(layer1, x1, y1)] += current
    breaks = []
    for line, layer0, x0, y0, layer1, x1, y1, current in rows:
        if current <= CONTINUITY_FLOOR_A:
            continue
        ends = (node(layer0, x0, y0), node(layer1, x1, y1))
        if any(in_source(end[0], end) for end in ends):
            continue
        if all(total[end] - current < current / 2 for end in ends):
            breaks.append((line, layer0, layer1, current))
    return breaks


# Rail model

def read_solver_settings(path):
    """Sheet resistance of each layer and the supply voltage that the sign-off's solver run was given."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    found = {}
    for key in ("ohms", "volts"):
        matches = [line for line in lines if line.startswith(f"set ::so::{key} ")]
        if len(matches) != 1:
            raise CheckError(f"{path} has {len(matches)} lines 'set ::so::{key}', not one")
        found[key] = matches[0]
    pairs = re.findall(r'"([^"]*)"', found["ohms"])
    if len(pairs) % 2 or re.sub(r'"[^"]*"', "", found["ohms"]).split() != ["set", "::so::ohms", "[list", "]"]:
        raise CheckError(f"{path}: the layers' resistances are not read: {found['ohms'][:120]}")
    try:
        ohms = {pairs[index]: float(pairs[index + 1]) for index in range(0, len(pairs), 2)}
        volts = float(re.fullmatch(r'set ::so::volts "([^"]+)"', found["volts"]).group(1))
    except (ValueError, AttributeError):
        raise CheckError(f"{path}: the resistances or the supply voltage are not read") from None
    return ohms, volts


def read_voltages(path):
    """Voltage at each cell's supply pin in the solver's solution: instance -> (x, y, volts)."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    voltages = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 6:
                    raise ValueError
                voltages[fields[0].replace("\\", "")] = (float(fields[3]), float(fields[4]), float(fields[5]))
            except ValueError:
                raise CheckError(f"{path}:{line} is not read: {','.join(fields)}") from None
    if not voltages:
        raise CheckError(f"{path} has no rows")
    return voltages


def read_powers(path):
    """Power of each instance in the sign-off's power run, in watts."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    powers = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or header[-1] != "total_w":
            raise CheckError(f"{path} does not start with a header from 'instance' to 'total_w'")
        for line, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(header):
                    raise ValueError
                powers[fields[0].replace("\\", "")] = float(fields[-1])
            except ValueError:
                raise CheckError(f"{path}:{line} is not read: {chr(9).join(fields)}") from None
    if not powers:
        raise CheckError(f"{path} has no rows")
    return powers


def merge_spans(spans):
    merged = []
    for left, right in sorted(spans):
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    return merged


def rail_currents(left, right, taps, loads, ohms_per_dbu):
    """Currents along a rail from left to right on a line model: the rail's own resistance, the taps
    held at their voltages, each load's current entering at its place (positive into the rail).
    Returns (largest current, x0, x1, largest rise) for each stretch between taps and for the rail's
    two ends, where the rise is how far the rail's voltage moves along the stretch away from the
    straight line between its taps' voltages (from the tap's voltage at an end)."""
    taps = sorted(taps)
    loads = sorted(loads)
    results = []
    # Ends beyond the outer taps: what enters there leaves through the tap.
    for low, high, tap in ((left, taps[0][0], taps[0][0]), (taps[-1][0], right, taps[-1][0])):
        if high <= low:
            continue
        inside = [(x, amps) for x, amps in loads if low <= x < high or (high == right and x == right)]
        entering = sum(amps for _, amps in inside)
        rise = abs(sum(amps * abs(x - tap) for x, amps in inside)) * ohms_per_dbu
        results.append((abs(entering), low, high, rise))
    for (a, va), (b, vb) in zip(taps, taps[1:]):
        if b <= a:
            continue
        inside = [(x, amps) for x, amps in loads if a <= x < b]
        length = b - a
        start = ((va - vb) / ohms_per_dbu - sum(amps * (b - x) for x, amps in inside)) / length
        worst, flowing = abs(start), start
        # The loads' own share of the voltage: the line without the taps' difference
        own = -sum(amps * (b - x) for x, amps in inside) / length
        volts, place, rise = 0.0, a, 0.0
        for x, amps in inside:
            volts -= ohms_per_dbu * own * (x - place)
            place = x
            rise = max(rise, abs(volts))
            flowing += amps
            own += amps
            worst = max(worst, abs(flowing))
        results.append((worst, a, b, rise))
    return results


def judge_rails(net, layout, library, scale, share, ohms, volts, voltages, powers):
    """Items of the net's rails (the special wires of SHAPE FOLLOWPIN), and the rails' layers."""
    dbu = layout.dbu
    use = layout.use.get(net)
    if use not in ("POWER", "GROUND"):
        raise CheckError(f"{net} has no USE POWER or USE GROUND in the DEF")
    sign = 1.0 if use == "GROUND" else -1.0
    pieces = defaultdict(list)
    for layer, box, label in layout.shapes[net]:
        if label == "followpin":
            pieces[layer, box[1], box[3]].append((box[0], box[2]))
    if not pieces:
        raise CheckError(f"{net} has no special wires of SHAPE FOLLOWPIN")
    rails = []
    for (layer, bottom, top), spans in pieces.items():
        for left, right in merge_spans(spans):
            rails.append((layer, left, bottom, right, top))
    rail_layers = {rail[0] for rail in rails}
    for layer in rail_layers:
        if layer not in ohms:
            raise CheckError(f"the solver's run gives {layer} no resistance")
    bucket = round(BUCKET_UM * dbu)
    index = ShapeIndex(bucket)
    for number, rail in enumerate(rails):
        index.add(rail[1:], number)

    def rail_of(layer, box):
        """The rail that a box on the layer overlaps most, or None."""
        best, overlap = None, 0
        for number in index.near(*box):
            rail = rails[number]
            if rail[0] != layer:
                continue
            width = min(box[2], rail[3]) - max(box[0], rail[1])
            height = min(box[3], rail[4]) - max(box[1], rail[2])
            if width > 0 and height > 0 and width * height > overlap:
                best, overlap = number, width * height
        return best

    taps = defaultdict(list)
    for site in layout.via_sites[net]:
        via = site["via"]
        if via.bottom in rail_layers:
            number = rail_of(via.bottom, site["metal"][via.bottom])
            if number is not None:
                cut = site["cut_box"]
                taps[number].append((cut[0] + cut[2]) // 2)
    # The cuts of one via stack, or of vias next to each other, are one tap.
    merge = round(TAP_MERGE_UM * dbu)
    for number, xs in taps.items():
        groups = []
        for x in sorted(xs):
            if groups and x - groups[-1][-1] <= merge:
                groups[-1].append(x)
            else:
                groups.append([x])
        taps[number] = [sum(group) // len(group) for group in groups]
    loads = defaultdict(list)
    near = defaultdict(list)
    seen = set()
    for layer, box, label in layout.shapes[net]:
        if layer not in rail_layers or not label.startswith("pin of "):
            continue
        name = label[len("pin of "):].rsplit(" (", 1)[0].replace("\\", "")
        number = rail_of(layer, box)
        if number is None or (name, number) in seen:
            continue
        seen.add((name, number))
        x = (box[0] + box[2]) // 2
        if name not in powers:
            raise CheckError(f"the power run gives {name} no power")
        loads[number].append((x, sign * powers[name] / volts))
        if name in voltages:
            near[number].append((x, voltages[name][2], name))

    items = []
    rises = []
    reach = round(TAP_VOLTAGE_REACH_UM * dbu)
    for number, (layer, left, bottom, right, top) in enumerate(rails):
        where = f"{net} {layer} rail at y {(bottom + top) / 2 / dbu:.2f} from x {left / dbu:.2f} to {right / dbu:.2f}"
        if not taps[number]:
            raise CheckError(f"{where} has no via to the grid above")
        held = []
        for x in taps[number]:
            closest = min(near[number], key=lambda item: abs(item[0] - x), default=None)
            if closest is None or abs(closest[0] - x) > reach:
                raise CheckError(f"{where}: no cell within {TAP_VOLTAGE_REACH_UM:g} um of its via at x {x / dbu:.2f} "
                                 f"gives the voltage there")
            held.append((x, closest[1]))
        width = (top - bottom) / dbu
        ohms_per_dbu = ohms[layer] / (top - bottom)
        limit = library.dc_limit[layer] * share
        for amps, x0, x1, rise in rail_currents(left, right, held, loads[number], ohms_per_dbu):
            rises.append((rise, f"{net} {layer} rail at y {(bottom + top) / 2 / dbu:.2f}, x {x0 / dbu:.2f} to "
                                f"{x1 / dbu:.2f}"))
            density = scale * amps * 1e3 / width
            items.append((layer, density / limit, density, limit,
                          f"{net} {layer} rail at y {(bottom + top) / 2 / dbu:.2f}, x {x0 / dbu:.2f} to "
                          f"{x1 / dbu:.2f}, {amps * 1e3:.4f} mA in {width:.2f} um (rail model)",
                          ((x0 / dbu, bottom / dbu, x1 / dbu, top / dbu), f"{width:.2f} um, rail model",
                           "rail model")))
    return items, rail_layers, max(rises, default=(0.0, "no rail"))


# Tables for the reports

SOURCE_BOX = re.compile(r'\[list "([^"]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def write_layer_table(path, args, library, nets, results):
    """Worst item, item count and count above args.near of the limit, for each net and limited layer."""
    lines = [f"# current_density signoff={args.signoff} scale={args.scale:g} share={args.share:g} near={args.near:g}",
             "\t".join(("net", "layer", "kind", "unit", "limit", "items", "near", "density", "ratio",
                        "x0", "y0", "x1", "y1", "shape", "row"))]
    for net in nets:
        items = results[net][0]
        for layer in library.layers:
            if layer not in library.dc_limit:
                continue
            via = library.layer_type.get(layer) == "CUT"
            limit = library.dc_limit[layer] * args.share
            own = [item for item in items if item[0] == layer]
            fields = [net, layer, "via" if via else "wire", "mA/cut" if via else "mA/um", f"{limit:g}",
                      str(len(own)), str(sum(1 for item in own if item[1] > args.near))]
            if own:
                worst = max(own, key=lambda item: item[1])
                (x0, y0, x1, y1), shape, row = worst[5]
                fields += [repr(worst[2]), repr(worst[1]), f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}",
                           shape, row]
            else:
                fields += ["-"] * 8
            lines.append("\t".join(fields))
    path.write_text("\n".join(lines) + "\n")


def read_sources(path):
    """Layer and box, in database units, of each source that the sign-off's solver run was given."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = [line for line in path.read_text().splitlines() if line.startswith("set ::so::sources ")]
    if len(found) != 1:
        raise CheckError(f"{path} has {len(found)} lines 'set ::so::sources', not one")
    line = found[0]
    sources = [(match[1], tuple(int(value) for value in match.groups()[1:])) for match in SOURCE_BOX.finditer(line)]
    if not sources or SOURCE_BOX.sub("", line).split() != ["set", "::so::sources", "[list", "]"]:
        raise CheckError(f"{path}: the sources are not read: {line[:120]}")
    return sources


def source_currents(rows, sources, dbu, scale):
    """Current into the grid at each source: the rows from its nodes to nodes outside it.
    The solver holds every node of a source's layer inside its box at the supply, so these rows
    all carry current the same way and their magnitudes add up."""
    nodes = [set() for _ in sources]
    counts = [0] * len(sources)
    currents = [0.0] * len(sources)

    def source_of(layer, x, y):
        point = (round(x * dbu), round(y * dbu))
        for number, (source_layer, box) in enumerate(sources):
            if layer == source_layer and contains(box, *point):
                nodes[number].add(point)
                return number
        return None

    for _, layer0, x0, y0, layer1, x1, y1, current in rows:
        first, second = source_of(layer0, x0, y0), source_of(layer1, x1, y1)
        if first == second:
            continue
        for number in (first, second):
            if number is not None:
                counts[number] += 1
                currents[number] += current * scale
    return [(layer, box, len(nodes[number]), counts[number], currents[number])
            for number, (layer, box) in enumerate(sources)]


def write_source_table(path, args, nets, rows, dbu):
    lines = [f"# current_density signoff={args.signoff} scale={args.scale:g}",
             "\t".join(("net", "source", "layer", "x0", "y0", "x1", "y1", "nodes", "rows", "current_mA"))]
    for net in nets:
        sources = read_sources(args.signoff / "ir" / f"{net}.tcl")
        for number, (layer, box, nodes, count, current) in enumerate(source_currents(rows[net], sources, dbu,
                                                                                     args.scale), start=1):
            lines.append("\t".join([net, str(number), layer] + [f"{value / dbu:.3f}" for value in box]
                                    + [str(nodes), str(count), f"{current * 1e3:.4f}"]))
    path.write_text("\n".join(lines) + "\n")


def write_tables(args, library, nets, results, rows, dbu):
    """The tables asked for. They never change the verdict: a table that can't be written is left out
    with a line on stderr, and whoever reads it finds it missing."""
    for path, write in ((args.table, lambda: write_layer_table(args.table, args, library, nets, results)),
                        (args.sources, lambda: write_source_table(args.sources, args, nets, rows, dbu))):
        if path is None:
            continue
        try:
            path.unlink(missing_ok=True)
            write()
        except (CheckError, OSError, ValueError) as error:
            print(f"current_density: {path} not written: {error}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off run folder (ir/NET.current.csv, layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--net", action="append", help="supply nets (default VDD and VSS)")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's current")
    parser.add_argument("--share", type=float, default=0.6, help="share of the LEF's DC limit allowed")
    parser.add_argument("--worst", type=int, default=8, help="worst items listed")
    parser.add_argument("--table", type=Path, help="write the worst item of each net and layer to this file")
    parser.add_argument("--near", type=float, default=0.8,
                        help="share of the limit above which the table counts an item")
    parser.add_argument("--sources", type=Path,
                        help="write the current through each source of the solver's run to this file")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    try:
        library = Library()
        for path in args.lef:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
            library.read(path)
        if not library.dc_limit:
            raise CheckError("no LEF gives a DCCURRENTDENSITY")
        current_files = {net: args.signoff / "ir" / f"{net}.current.csv" for net in nets}
        rows = {net: read_currents(path) for net, path in current_files.items()}
        def_path = args.signoff / "layout" / "final.def"
        if not def_path.is_file():
            raise CheckError(f"{def_path} is missing")
        layout = Layout(def_path, library, nets)
        powers = read_powers(args.signoff / "power" / "instances.tsv")
        rails = {}
        breaks = {}
        for net in nets:
            ohms, volts = read_solver_settings(args.signoff / "ir" / f"{net}.tcl")
            voltages = read_voltages(args.signoff / "ir" / f"{net}.voltage.csv")
            rails[net] = judge_rails(net, layout, library, args.scale, args.share, ohms, volts, voltages, powers)
            breaks[net] = continuity_breaks(rows[net], read_sources(args.signoff / "ir" / f"{net}.tcl"), layout.dbu)
        results = {}
        for net in nets:
            items, unmatched, idle = judge_net(net, rows[net], layout, library, args.scale, args.share,
                                               current_files[net], rails[net][1])
            results[net] = (items + rails[net][0], unmatched, idle)
    except CheckError as error:
        fail(str(error))
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"stopped on {type(error).__name__}: {error}")
    write_tables(args, library, nets, results, rows, layout.dbu)

    # Worst item of each net and layer
    print(f"Current density at {args.scale:g} times the workload's current, against "
          f"{args.share:.0%} of the LEF's DC limits ({args.signoff})")
    limits = []
    for layer in library.layers:
        if layer in library.dc_limit:
            unit = "mA/cut" if library.layer_type.get(layer) == "CUT" else "mA/um"
            limits.append(f"{layer} {library.dc_limit[layer] * args.share:g} {unit}")
    print(f"Limits: {', '.join(limits)}")
    print()
    print(f"{'net':<5} {'layer':<10} {'items':>7} {'worst':>10} {'limit':>8} {'unit':<6} {'ratio':>6}")
    all_items = []
    for net in nets:
        items, _, _ = results[net]
        all_items.extend(items)
        worst = {}
        counts = defaultdict(int)
        for item in items:
            counts[item[0]] += 1
            if item[0] not in worst or item[1] > worst[item[0]][1]:
                worst[item[0]] = item
        for layer in sorted(worst, key=library.layers.index):
            _, ratio, density, limit, _, _ = worst[layer]
            unit = "mA/cut" if library.layer_type.get(layer) == "CUT" else "mA/um"
            print(f"{net:<5} {layer:<10} {counts[layer]:>7} {density:>10.4f} {limit:>8.3f} {unit:<6} {ratio:>6.3f}")
    print()
    all_items.sort(key=lambda item: -item[1])
    print("Worst items (ratio to the limit)")
    for _, ratio, _, _, text, _ in all_items[:args.worst]:
        print(f"  {ratio:6.3f}  {text}")

    # Rows that break continuity
    rail_layers = set().union(*(rails[net][1] for net in nets))
    expected = [(net, row) for net in nets for row in breaks[net] if row[1] == row[2] and row[1] in rail_layers]
    unexpected = [(net, row) for net in nets for row in breaks[net]
                  if not (row[1] == row[2] and row[1] in rail_layers)]
    print()
    print(f"Rows carrying more than twice what each of their nodes passes on: {len(expected)} on the rails' "
          f"layers ({', '.join(sorted(rail_layers))}), not judged, since the rail model judges those layers; "
          f"{len(unexpected)} elsewhere")
    for net, (line, layer0, layer1, current) in sorted(expected + unexpected, key=lambda item: -item[1][3])[:3]:
        print(f"  {net} {layer0}-{layer1} {current * 1e3:.4f} mA, {current_files[net].name}:{line}")
    print()
    print("Largest rise along a rail between its taps on the rail model, at the same factor on the current:")
    for net in nets:
        rise, where = rails[net][2]
        print(f"  {net} {rise * args.scale * 1e3:.3f} mV ({where})")

    over = [item for item in all_items if item[1] > 1.0]
    unmatched = [row for net in nets for row in results[net][1]]
    idle = sum(results[net][2] for net in nets)
    rows_read = sum(len(rows[net]) for net in nets)
    if idle:
        print()
        print(f"Note: {idle} vias of the DEF have no row of their own; their current is in a neighbour's row.")
    if unmatched:
        print()
        print("Rows that match no shape of the layout")
        for row in unmatched[:args.worst]:
            print(f"  {row}")

    if not all_items:
        fail("no item was judged")
    worst = all_items[0]
    if over or unmatched or unexpected:
        reasons = []
        if unexpected:
            net, (line, layer0, layer1, current) = unexpected[0]
            reasons.append(f"current continuity broken on {counted(len(unexpected), 'row')} off the rails, "
                           f"whose current can't be judged ({net} {layer0}-{layer1} {current * 1e3:.4f} mA, "
                           f"{current_files[net].name}:{line})")
        if over:
            reasons.append(f"{counted(len(over), 'item')} over the limit, worst {worst[1]:.2f} times it "
                           f"({worst[4]})")
        if unmatched:
            reasons.append(f"{counted(len(unmatched), 'row')} of {rows_read} matched no shape of the layout "
                           f"({unmatched[0]})")
        fail("; ".join(reasons))
    print(f"CURRENT_DENSITY PASS: {rows_read} rows matched, worst {worst[1]:.3f} of the limit ({worst[4]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

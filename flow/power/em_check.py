#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
NET_ATTRIBUTES = {"USE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE"}
TOLERANCE = 1e-4
BUCKET = 20.0
# in mA; a wire that is itself a source shows solver noise near 1e-12 mA
CARRIED = 1e-6


class Failure(Exception):
    pass


def tokenize(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|\S+', text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def number(token, what):
    try:
        value = float(token)
    except ValueError:
        raise Failure(f"{what}: '{token}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{what}: '{token}' is not a finite number")
    return value


# technology LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.limit = None
        self.table_key = None
        self.table = None


class ViaShape:
    def __init__(self, name):
        self.name = name
        self.rects = defaultdict(list)
        self.cut_layer = None
        self.cuts = 0
        self.cut_area = None


class Tech:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}

    def cut_between(self, lower, upper):
        routing = [name for name in self.order if self.layers[name].kind == "ROUTING"]
        if lower not in routing or upper not in routing:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        between = [name for name in self.order[low + 1:high] if self.layers[name].kind == "CUT"]
        if len(between) != 1 or abs(routing.index(lower) - routing.index(upper)) != 1:
            return None
        return between[0]


def block(tokens, start, name):
    index = start
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return tokens[start:index], index + 2
        index += 1
    raise Failure(f"LEF block {name} has no END")


def read_layer_limit(layer, body):
    parts = list(statements(body))
    index = 0
    while index < len(parts):
        words = parts[index]
        index += 1
        if not words:
            continue
        if words[0] == "TYPE" and len(words) > 1:
            layer.kind = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer.width = number(words[1], f"{layer.name} WIDTH")
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise Failure(f"{layer.name}: DCCURRENTDENSITY {' '.join(words[1:])} is not read")
            if words[2] in ("WIDTH", "CUTAREA"):
                if index >= len(parts) or not parts[index] or parts[index][0] != "TABLEENTRIES":
                    raise Failure(f"{layer.name}: DCCURRENTDENSITY {words[2]} has no TABLEENTRIES")
                keys = [number(word, f"{layer.name} {words[2]}") for word in words[3:]]
                values = [number(word, f"{layer.name} TABLEENTRIES") for word in parts[index][1:]]
                index += 1
                if not keys or len(keys) != len(values) or keys != sorted(keys):
                    raise Failure(f"{layer.name}: DCCURRENTDENSITY table does not match its entries")
                layer.table_key = words[2]
                layer.table = list(zip(keys, values))
            elif len(words) == 3:
                layer.limit = number(words[2], f"{layer.name} DCCURRENTDENSITY")
            else:
                raise Failure(f"{layer.name}: DCCURRENTDENSITY {' '.join(words[1:])} is not read")


def read_lef_via(tech, via, body):
    current = None
    rules = {}
    for words in statements(body):
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = words[1]
        elif words[0] == "RECT" and current is not None:
            values = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            x0, y0, x1, y1 = (number(word, f"VIA {via.name} RECT") for word in values[:4])
            via.rects[current].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "POLYGON":
            raise Failure(f"VIA {via.name}: polygons are not read")
        elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                          "ORIGIN", "OFFSET", "PATTERN"):
            rules[words[0]] = words[1:]
    if "VIARULE" in rules:
        generate_via(via, rules, 1.0)
    finish_via(tech, via)


def generate_via(via, rules, scale):
    if "PATTERN" in rules:
        raise Failure(f"via {via.name}: a cut PATTERN is not read")
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rules:
            raise Failure(f"via {via.name}: {key} missing")
    cut_x, cut_y = (number(word, via.name) / scale for word in rules["CUTSIZE"][:2])
    space_x, space_y = (number(word, via.name) / scale for word in rules["CUTSPACING"][:2])
    bottom_x, bottom_y, top_x, top_y = (number(word, via.name) / scale for word in rules["ENCLOSURE"][:4])
    rows, columns = (int(number(word, via.name)) for word in rules.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = (number(word, via.name) / scale for word in rules.get("ORIGIN", ["0", "0"])[:2])
    offsets = [number(word, via.name) / scale for word in rules.get("OFFSET", ["0"] * 4)[:4]]
    bottom, cut, top = rules["LAYERS"][:3]

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width / 2
    low = origin_y - height / 2
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            via.rects[cut].append((x, y, x + cut_x, y + cut_y))
    via.rects[bottom].append((left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                              left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]))
    via.rects[top].append((left - top_x + offsets[2], low - top_y + offsets[3],
                           left + width + top_x + offsets[2], low + height + top_y + offsets[3]))


def finish_via(tech, via):
    cuts = [name for name in via.rects if name in tech.layers and tech.layers[name].kind == "CUT"]
    if len(cuts) != 1:
        raise Failure(f"via {via.name}: {len(cuts)} cut layers")
    via.cut_layer = cuts[0]
    via.cuts = len(via.rects[via.cut_layer])
    via.cut_area = min((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in via.rects[via.cut_layer])


def read_lef(path):
    try:
        tokens = tokenize(Path(path).read_text())
    except OSError as error:
        raise Failure(f"technology LEF {path}: {error.strerror}")
    tech = Tech()
    index = 0
    while index < len(tokens):
        # the kit's LEF spells some keywords in mixed case (Via, ViaRULE)
        token = tokens[index].upper()
        if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
            name = tokens[index + 1]
            body, index = block(tokens, index + 2, name)
            if token == "LAYER":
                layer = Layer(name)
                read_layer_limit(layer, body)
                tech.layers[name] = layer
                tech.order.append(name)
            elif token == "VIA":
                tech.vias[name] = ViaShape(name)
                read_lef_via(tech, tech.vias[name], body[1:] if body and body[0] == "DEFAULT" else body)
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            _, index = block(tokens, index + 1, tokens[index])
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    if not tech.layers:
        raise Failure(f"technology LEF {path}: no layers")
    return tech


def lookup(table, key):
    # between two entries the smaller limit is taken, whichever way the table runs
    if key <= table[0][0]:
        return table[0][1]
    for (low_key, low_value), (high_key, high_value) in zip(table, table[1:]):
        if key == low_key:
            return low_value
        if low_key < key < high_key:
            return min(low_value, high_value)
    return table[-1][1]


# limits in mA, None where the LEF gives none
def wire_limit(layer, width):
    if layer.table is not None and layer.table_key == "WIDTH":
        return lookup(layer.table, width) * width
    if layer.limit is not None:
        return layer.limit * width
    return None


# Cut-layer values are read as mA per cut. The LEF reference gives a cut layer's value in mA per
# um2 of cut area, which would put the kit's Via1 at 14 uA a cut.
def cut_limit(layer, area):
    if layer.table is not None and layer.table_key == "CUTAREA":
        return lookup(layer.table, area)
    return layer.limit


# DEF special wiring

# rectangles by layer, found through square buckets
class Grid:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, item):
        x0, y0, x1, y1 = rect
        for bx in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for by in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[layer, bx, by].append((rect, item))

    def holding(self, layer, x, y):
        found = []
        for rect, item in self.buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            if inside(rect, x, y):
                found.append((rect, item))
        return found


def inside(rect, x, y):
    x0, y0, x1, y1 = rect
    return x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE


class Placed:
    def __init__(self, shape, x, y, orientation):
        self.shape = shape
        self.x = x
        self.y = y
        self.rects = {}
        for layer, rects in shape.rects.items():
            self.rects[layer] = [self.place(rect, orientation) for rect in rects]

    def place(self, rect, orientation):
        x0, y0, x1, y1 = rect
        corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        return (self.x + min(xs), self.y + min(ys), self.x + max(xs), self.y + max(ys))


class Wiring:
    def __init__(self):
        self.wires = Grid()
        self.vias = Grid()
        self.via_origins = defaultdict(list)
        self.shapes = defaultdict(list)
        self.shape_grid = Grid()
        self.wire_count = 0
        self.via_count = 0

    # special wires alone, without the metal of the vias
    def add_shape(self, layer, rect):
        self.wires.add(layer, rect, None)
        self.shape_grid.add(layer, rect, len(self.shapes[layer]))
        self.shapes[layer].append(rect)
        self.wire_count += 1


def def_sections(path, names):
    sections = {}
    scale = None
    current = None
    lines = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        scale = number(words[3], "DEF UNITS")
                    elif words[0] in names:
                        current = words[0]
                        lines = []
                elif words[:2] == ["END", current]:
                    sections[current] = " ".join(lines)
                    current = None
                else:
                    lines.append(line)
    except OSError as error:
        raise Failure(f"DEF {path}: {error.strerror}")
    if scale is None:
        raise Failure(f"DEF {path}: no UNITS DISTANCE MICRONS")
    return sections, scale


def read_def_vias(tech, text, scale):
    shapes = dict(tech.vias)
    for words in statements(tokenize(text)):
        if not words or words[0] != "-":
            continue
        via = ViaShape(words[1])
        rules = {}
        parts = " ".join(words[2:]).split("+")
        for part in parts:
            fields = part.replace("(", " ").replace(")", " ").split()
            if not fields:
                continue
            if fields[0] == "RECT":
                if len(fields) != 6:
                    raise Failure(f"DEF via {via.name}: RECT {' '.join(fields[1:])} is not read")
                x0, y0, x1, y1 = (number(word, f"DEF via {via.name}") / scale for word in fields[2:6])
                via.rects[fields[1]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif fields[0] == "POLYGON":
                raise Failure(f"DEF via {via.name}: polygons are not read")
            else:
                rules[fields[0]] = fields[1:]
        if "VIARULE" in rules:
            generate_via(via, rules, scale)
        finish_via(tech, via)
        shapes[via.name] = via
    return shapes


def read_def_wiring(tech, path, nets):
    sections, scale = def_sections(path, ("VIAS", "SPECIALNETS"))
    if "SPECIALNETS" not in sections:
        raise Failure(f"DEF {path}: no SPECIALNETS")
    shapes = read_def_vias(tech, sections.get("VIAS", ""), scale)
    wiring = {}
    for words in statements(tokenize(sections["SPECIALNETS"])):
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = wiring.setdefault(words[1], Wiring())
        read_special_net(words[2:], net, shapes, scale, path)
    return wiring


def read_special_net(words, net, shapes, scale, path):
    layer = None
    width = 0.0
    last = None
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 1
        elif word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            step = 2 if word == "SHIELD" else 1
            layer = words[index + step]
            width = number(words[index + step + 1], f"DEF {path} wire width") / scale
            last = None
            index += step + 2
        elif word == "+" and following in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+" and following == "RECT":
            fields = words[index + 3:index + 11]
            if len(fields) != 8 or [fields[0], fields[3], fields[4], fields[7]] != ["(", ")", "(", ")"]:
                raise Failure(f"DEF {path}: RECT {' '.join(words[index + 2:index + 11])} is not read")
            x0, y0, x1, y1 = (number(field, f"DEF {path} RECT") / scale for field in (fields[1], fields[2], fields[5], fields[6]))
            net.add_shape(words[index + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 11
        elif word == "+" and following in ("POLYGON", "VIA"):
            raise Failure(f"DEF {path}: special net {following} statements are not read")
        elif word == "(":
            close = words.index(")", index)
            fields = words[index + 1:close]
            x = last[0] if fields[0] == "*" else number(fields[0], f"DEF {path} point") / scale
            y = last[1] if fields[1] == "*" else number(fields[1], f"DEF {path} point") / scale
            if last is not None and layer is not None and width > 0 and last != (x, y):
                # special wires end at their points, with no extension
                half = width / 2
                if last[1] == y:
                    rect = (min(last[0], x), y - half, max(last[0], x), y + half)
                elif last[0] == x:
                    rect = (x - half, min(last[1], y), x + half, max(last[1], y))
                else:
                    raise Failure(f"DEF {path}: diagonal special wire on {layer}")
                net.add_shape(layer, rect)
            last = (x, y)
            index = close + 1
        elif word in shapes and last is not None:
            orientation = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            repeat_x = repeat_y = 1
            step_x = step_y = 0.0
            if index < len(words) and words[index] == "DO":
                repeat_x = int(number(words[index + 1], "DEF DO"))
                repeat_y = int(number(words[index + 3], "DEF BY"))
                step_x = number(words[index + 5], "DEF STEP") / scale
                step_y = number(words[index + 6], "DEF STEP") / scale
                index += 7
            for column in range(repeat_x):
                for row in range(repeat_y):
                    add_via(net, Placed(shapes[word], last[0] + column * step_x,
                                        last[1] + row * step_y, orientation))
        elif word == "+" and following in NET_ATTRIBUTES:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Failure(f"DEF {path}: '{word}' in the special wiring is not read")


def add_via(net, via):
    net.via_count += 1
    for layer, rects in via.rects.items():
        for rect in rects:
            if layer == via.shape.cut_layer:
                continue
            net.wires.add(layer, rect, None)
            net.vias.add(layer, rect, via)
    key = (via.shape.cut_layer, round(via.x / TOLERANCE), round(via.y / TOLERANCE))
    net.via_origins[key].append(via)


# currents

class Worst:
    def __init__(self):
        self.ratio = -1.0
        self.text = ""
        self.rows = 0
        self.bounded = 0


# The narrowest special wire that holds the whole segment gives its width. Other segments (cell
# pins, links to cell terminals) are held to the layer's minimum width.
def wire_width(tech, net, layer, x0, y0, x1, y1):
    widths = []
    for rect, _ in net.wires.holding(layer, (x0 + x1) / 2, (y0 + y1) / 2):
        if inside(rect, x0, y0) and inside(rect, x1, y1):
            widths.append(min(rect[2] - rect[0], rect[3] - rect[1]))
    if widths:
        return min(widths), False
    return tech.layers[layer].width, True


# a via row is matched to a via at one of its ends, else to one whose metal holds an end, and the
# fewest cuts among the matches count
def via_cuts(net, cut, layers, points):
    found = []
    for x, y in points:
        found += net.via_origins.get((cut, round(x / TOLERANCE), round(y / TOLERANCE)), [])
    if not found:
        for layer, (x, y) in zip(layers, points):
            found += [via for _, via in net.vias.holding(layer, x, y) if via.shape.cut_layer == cut]
    if not found:
        return None
    via = min(found, key=lambda item: item.shape.cuts)
    return via.shape.cuts, via.shape.cut_area


def check_net(tech, net_name, csv_path, wiring, worst, failures, carried):
    try:
        handle = open(csv_path, newline="")
    except OSError as error:
        failures.append(f"{csv_path}: {error.strerror}")
        return 0
    rows = 0
    unread = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            failures.append(f"{csv_path}: empty")
            return 0
        if [field.strip() for field in header] != HEADER:
            failures.append(f"{csv_path}: header is not the IR current format: {','.join(header)}")
            return 0
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                check_row(tech, net_name, row, wiring, worst, failures, carried)
            except Failure as error:
                unread.append(f"{csv_path}:{line}: {error}")
            rows += 1
    if unread:
        failures.append(f"{csv_path}: {len(unread)} rows not parsed")
        failures.extend(unread[:10])
    if rows == 0:
        failures.append(f"{csv_path}: no rows")
    return rows


def check_row(tech, net_name, row, wiring, worst, failures, carried):
    if len(row) != len(HEADER):
        raise Failure(f"{len(row)} fields, not {len(HEADER)}")
    layer0, layer1 = row[0].strip(), row[3].strip()
    x0, y0, x1, y1 = (number(row[index], "coordinate") for index in (1, 2, 4, 5))
    current = abs(number(row[6], "current")) * 1e3
    place = f"({x0:.3f}, {y0:.3f}) {layer0} to ({x1:.3f}, {y1:.3f}) {layer1}"
    for layer in (layer0, layer1):
        if layer not in tech.layers or tech.layers[layer].kind != "ROUTING":
            raise Failure(f"{layer} is not a routing layer of the technology LEF")

    if layer0 == layer1:
        if current > CARRIED:
            carried.append((layer0, (x0 + x1) / 2, (y0 + y1) / 2))
        layer = tech.layers[layer0]
        width, bounded = wire_width(tech, wiring, layer0, x0, y0, x1, y1)
        if width is None:
            raise Failure(f"{layer0} has no WIDTH for a segment outside the special wiring")
        limit = wire_limit(layer, width)
        basis = f"{width:.3f} um{' (layer minimum)' if bounded else ''}"
        name = layer0
    else:
        name = tech.cut_between(layer0, layer1)
        if name is None:
            raise Failure(f"no single cut layer between {layer0} and {layer1}")
        cut = tech.layers[name]
        lower, upper = sorted((layer0, layer1), key=tech.order.index)
        points = [(x0, y0), (x1, y1)] if layer0 == lower else [(x1, y1), (x0, y0)]
        found = via_cuts(wiring, name, (lower, upper), points)
        bounded = found is None
        if bounded:
            cuts, area = 1, (cut.width * cut.width if cut.width else None)
        else:
            cuts, area = found
        if cut.table is not None and area is None:
            raise Failure(f"{name} has a CUTAREA table and the cut area is unknown")
        per_cut = cut_limit(cut, area)
        limit = None if per_cut is None else per_cut * cuts
        basis = f"{cuts} cut{'s' if cuts > 1 else ''}{' (one assumed)' if bounded else ''}"

    entry = worst[net_name, name]
    entry.rows += 1
    entry.bounded += bounded
    if limit is None:
        if entry.ratio < 0:
            failures.append(f"{net_name} {name}: no DCCURRENTDENSITY in the technology LEF")
        entry.ratio = math.inf
        return
    ratio = current / limit
    text = f"{current * 1e3:.2f} uA of {limit * 1e3:.2f} uA, {basis}, {place}"
    if ratio > entry.ratio:
        entry.ratio = ratio
        entry.text = text
    if ratio > 1.0:
        failures.append(f"{net_name} {name}: above its limit ({ratio:.3f} times), {text}")


# special wires on the layer that hold no segment with current
def idle_shapes(wiring, layer, carried):
    fed = set()
    for name, x, y in carried:
        if name == layer:
            fed.update(index for _, index in wiring.shape_grid.holding(layer, x, y))
    return [rect for index, rect in enumerate(wiring.shapes.get(layer, [])) if index not in fed]


def nets_of(folder, named):
    found = set()
    for suffix in (".current.csv", ".voltage.csv"):
        found |= {path.name[:-len(suffix)] for path in (folder / "ir").glob("*" + suffix)}
    return sorted(found | set(named))


def main(argv=None):
    parser = argparse.ArgumentParser(description="DC electromigration of the supply grid from the sign-off IR currents")
    parser.add_argument("folders", nargs="+", help="sign-off output folders")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets every folder must have")
    parser.add_argument("--straps", default="", help="routing layers on which every special wire must carry current")
    arguments = parser.parse_args(argv)
    named = [net for net in arguments.nets.split(",") if net]
    straps = [layer for layer in arguments.straps.split(",") if layer]

    failures = []
    try:
        tech = read_lef(arguments.lef)
    except Failure as error:
        print(f"FAIL {error}")
        print("electromigration check FAILED")
        return 1
    for layer in straps:
        if layer not in tech.layers or tech.layers[layer].kind != "ROUTING":
            failures.append(f"{layer} is not a routing layer of the technology LEF")

    overall = None
    for folder in map(Path, arguments.folders):
        print(f"{folder}")
        if not (folder / "ir").is_dir():
            failures.append(f"{folder}: no ir folder")
            continue
        nets = nets_of(folder, named)
        try:
            wiring = read_def_wiring(tech, folder / "layout" / "final.def", nets)
        except Failure as error:
            failures.append(f"{folder}: {error}")
            continue
        worst = defaultdict(Worst)
        for net in nets:
            if net not in wiring:
                failures.append(f"{folder}: {net} has no special wiring in the DEF")
                continue
            carried = []
            rows = check_net(tech, net, folder / "ir" / f"{net}.current.csv", wiring[net], worst, failures, carried)
            print(f"  {net}: {rows} rows, {wiring[net].wire_count} wires and {wiring[net].via_count} vias in the DEF")
            for layer in straps:
                shapes = wiring[net].shapes.get(layer, [])
                idle = idle_shapes(wiring[net], layer, carried)
                if not shapes:
                    failures.append(f"{folder} {net} {layer}: no special wires")
                elif idle:
                    x0, y0, x1, y1 = idle[0]
                    failures.append(f"{folder} {net} {layer}: {len(idle)} of {len(shapes)} special wires carry no current, "
                                    f"the first from ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                else:
                    print(f"  {net}: {len(shapes)} of {len(shapes)} special wires on {layer} carry current")
        for (net, layer), entry in sorted(worst.items(), key=lambda item: (item[0][0], tech.order.index(item[0][1]))):
            held = f", {entry.bounded} held to the layer minimum or one cut" if entry.bounded else ""
            rows = f"{entry.rows} row{'s' if entry.rows > 1 else ''}"
            print(f"  {net:<6} {layer:<10} worst {entry.ratio:8.4f}  {entry.text} ({rows}{held})")
            if overall is None or entry.ratio > overall[0]:
                overall = (entry.ratio, f"{folder} {net} {layer}")

    if overall is not None:
        print(f"worst {overall[0]:.4f} of the limit, {overall[1]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("electromigration check FAILED")
        return 1
    print("electromigration check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

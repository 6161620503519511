import argparse
import json
import sys

import odb

from lef_antenna_report import lef_macros

SUPPLY = ("POWER", "GROUND")
WIRE_RECT = 14

ORIENTS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


def fail(messages):
    for message in messages:
        print(f"lef_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def placed(transform, box):
    turn = ORIENTS[transform.getOrient()]
    dx, dy = transform.getOffset()
    corners = [turn(box.xMin(), box.yMin()), turn(box.xMax(), box.yMax())]
    xs = [x + dx for x, _ in corners]
    ys = [y + dy for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Net:
    def __init__(self):
        self.gate = 0.0
        self.diff = 0.0
        self.gates = []
        self.diffusions = []
        self.shapes = {}
        self.macro_areas = {}
        self.without_figures = []

    def add(self, layer, rect):
        self.shapes.setdefault(layer.getName(), []).append(rect)

    def add_terminal(self, label, gate, diff):
        if gate > 0.0:
            self.gate += gate
            self.gates.append(label)
        if diff > 0.0:
            self.diff += diff
            self.diffusions.append(label)

    def areas(self, units):
        areas = {layer: union_area(rects) / units / units for layer, rects in self.shapes.items()}
        for layer, area in self.macro_areas.items():
            areas[layer] = areas.get(layer, 0.0) + area
        return areas


def measure(db_net, macros, errors):
    net = Net()
    name = db_net.getName()

    # instance pins
    for iterm in db_net.getITerms():
        master = iterm.getInst().getMaster()
        mterm = iterm.getMTerm()
        if mterm.getSigType() in SUPPLY:
            continue
        label = f"{iterm.getInst().getName()}/{mterm.getName()}"
        if master.isBlock():
            pin = macros.get(master.getName(), {}).get(mterm.getName())
            if pin is None:
                errors.append(f"{name}: no LEF given for macro pin {master.getName()}/{mterm.getName()}")
                continue
            if not pin["gate"] and not pin["diff"]:
                net.without_figures.append(f"{label} ({master.getName()})")
            for layer, area in list(pin["metal"].items()) + list(pin["cut"].items()):
                net.macro_areas[layer] = net.macro_areas.get(layer, 0.0) + area
            net.add_terminal(label, max(pin["gate"], default=0.0), max(pin["diff"], default=0.0))
            continue
        gate = 0.0
        if mterm.hasDefaultAntennaModel():
            gate = max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)
        diff = max((area for area, _ in mterm.getDiffArea()), default=0.0)
        if gate == 0.0 and diff == 0.0:
            errors.append(f"{name}: {label}: cell pin {master.getName()}/{mterm.getName()} "
                          f"({mterm.getIoType()}) has no ANTENNAGATEAREA or ANTENNADIFFAREA")
            continue
        net.add_terminal(label, gate, diff)
        transform = iterm.getInst().getTransform()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if not box.isVia():
                    net.add(box.getTechLayer(), placed(transform, box))

    # block pins
    for bterm in db_net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                net.add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # routed wire, segments and via shapes
    wire = db_net.getWire()
    if wire is None:
        if net.gates or net.diffusions:
            errors.append(f"{name}: not routed")
        return net
    if wire.isGlobalWire():
        errors.append(f"{name}: global route only")
        return net
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    net.add(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                net.add(item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()))

    # The path iterator leaves out patches. Their offsets are read from the encoding, in the order the
    # decoder meets them, and placed at the decoder's point on its layer.
    patches = [[wire.getData(index + offset) for offset in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WIRE_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            if not patches:
                errors.append(f"{name}: more patches decoded than encoded")
                break
            dx0, dy0, dx1, dy1 = patches.pop(0)
            x, y = point
            net.add(layer, (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
    if patches:
        errors.append(f"{name}: {len(patches)} patches not decoded")
    return net


def block_lef(path, block_name):
    with open(path) as handle:
        lines = handle.readlines()
    pins = {}
    macro = name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro == block_name:
            name = words[1]
            pins[name] = {"use": None, "last_port": None, "antenna": False}
        elif name is not None:
            if words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words == ["END"]:
                pins[name]["last_port"] = index
            elif words[0].startswith("ANTENNA"):
                pins[name]["antenna"] = True
    if name is not None:
        fail([f"{path}: pin {name} has no END"])
    if not pins:
        fail([f"{path}: no pin of MACRO {block_name}"])
    return lines, pins


def statements(entry, layer_order):
    text = []
    for kind in ("metal", "cut"):
        keyword = "ANTENNAPARTIALMETALAREA" if kind == "metal" else "ANTENNAPARTIALCUTAREA"
        for layer in sorted(entry[kind], key=layer_order.index):
            text.append(f"    {keyword} {number(entry[kind][layer])} LAYER {layer} ;\n")
    text.append(f"    ANTENNADIFFAREA {number(entry['diff'])} ;\n")
    text.append("    ANTENNAMODEL OXIDE1 ;\n")
    text.append(f"      ANTENNAGATEAREA {number(entry['gate'])} ;\n")
    return text


def annotate(arguments):
    macros = {}
    for path in arguments.macro_lef:
        macros.update(lef_macros(path))

    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.db) is None:
        fail([f"{arguments.db}: not read"])
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer.getType() for layer in db.getTech().getLayers()}
    layer_order = list(layers)
    lines, pins = block_lef(arguments.lef, block.getName())

    # LEF pins against the database
    errors = []
    signal_pins = []
    for name, pin in pins.items():
        bterm = block.findBTerm(name)
        net = bterm.getNet() if bterm else None
        if net is None:
            errors.append(f"{arguments.lef}: pin {name} has no net in the database")
            continue
        if pin["use"] is None:
            errors.append(f"{arguments.lef}: pin {name} has no USE")
            continue
        if (pin["use"] in SUPPLY) != (net.getSigType() in SUPPLY):
            errors.append(f"{arguments.lef}: pin {name} is {pin['use']} but its net is {net.getSigType()}")
            continue
        if pin["use"] in SUPPLY:
            continue
        if pin["antenna"]:
            errors.append(f"{arguments.lef}: pin {name} has antenna statements already")
        if pin["last_port"] is None:
            errors.append(f"{arguments.lef}: pin {name} has no PORT")
        signal_pins.append(name)
    for bterm in block.getBTerms():
        if bterm.getName() not in pins:
            errors.append(f"{arguments.lef}: database pin {bterm.getName()} is not in the LEF")
    if errors:
        fail(errors)

    # figures of every signal pin, and of the nets of the named instance pins
    targets = [("pins", name, block.findBTerm(name).getNet()) for name in signal_pins]
    for name in arguments.iterm:
        iterm = block.findITerm(name)
        if iterm is None or iterm.getNet() is None:
            errors.append(f"instance pin {name}: no net in the database")
            continue
        targets.append(("instance_pins", name, iterm.getNet()))
    table = {"block": block.getName(), "pins": {}, "instance_pins": {}}
    for kind, name, db_net in targets:
        net = measure(db_net, macros, errors)
        areas = net.areas(units)
        entry = {
            "net": db_net.getName(),
            "gate": round(net.gate, 6),
            "diff": round(net.diff, 6),
            "metal": {layer: round(area, 6) for layer, area in areas.items()
                      if area > 0.0 and layers[layer] == "ROUTING"},
            "cut": {layer: round(area, 6) for layer, area in areas.items() if area > 0.0 and layers[layer] == "CUT"},
            "gates": net.gates,
            "diffusions": net.diffusions,
            "without_figures": net.without_figures,
        }
        if kind == "pins":
            entry["direction"] = block.findBTerm(name).getIoType()
        table[kind][name] = entry
    if errors:
        fail(errors)

    # LEF 5.8 puts the antenna statements after the ports
    inserts = {pins[name]["last_port"]: statements(table["pins"][name], layer_order) for name in signal_pins}
    with open(arguments.out, "w") as handle:
        for index, line in enumerate(lines):
            handle.write(line)
            handle.writelines(inserts.get(index, []))
    with open(arguments.figures, "w") as handle:
        json.dump(table, handle, indent=1)

    entries = table["pins"].values()
    print(f"lef_antenna: {block.getName()}: {len(signal_pins)} signal pins annotated, "
          f"{sum(1 for entry in entries if entry['gates'])} with gates, "
          f"{sum(1 for entry in entries if entry['diffusions'])} with diffusion")
    missing = [(name, label) for kind in ("pins", "instance_pins") for name, entry in table[kind].items()
               for label in entry["without_figures"]]
    print(f"lef_antenna: {block.getName()}: {len(missing)} macro pins without antenna figures in their LEF")
    for name, label in missing:
        print(f"lef_antenna: {name}: {label} has no antenna figures and is not counted")


def readback(arguments):
    db = odb.dbDatabase.create()
    odb.read_lef(db, arguments.tech_lef)
    library = odb.read_lef(db, arguments.lef)
    if db.getTech() is None or library is None or not library.getMasters():
        fail([f"{arguments.lef}: not read"])
    odb.write_lef(library, arguments.out)
    figures = {}
    for master in library.getMasters():
        for mterm in master.getMTerms():
            gate = []
            if mterm.hasDefaultAntennaModel():
                gate = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()]
            figures[mterm.getName()] = {"gate": gate, "diff": [area for area, _ in mterm.getDiffArea()]}
    with open(arguments.figures, "w") as handle:
        json.dump(figures, handle, indent=1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("annotate")
    command.add_argument("--db", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--figures", required=True)
    command.add_argument("--macro-lef", action="append", default=[])
    command.add_argument("--iterm", action="append", default=[])
    command = commands.add_parser("readback")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--figures", required=True)
    arguments = parser.parse_args()
    if arguments.command == "annotate":
        annotate(arguments)
    else:
        readback(arguments)


main()

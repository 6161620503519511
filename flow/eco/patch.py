import argparse
import json
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

import odb

# random stimuli per leaf; nets whose ones or zeros are fewer than RARE are never reused, because a
# rare net can agree with another on every stimulus by chance
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
RARE = 48
MAX_FANOUT = 8
# loads within NEAR of a released driver join its net; a tap buffer serves loads within FAR of it
NEAR = 50000
FAR = 400000
SEQUENTIAL = ("ff", "latch", "statetable", "clock_gating_integrated_cell")


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(name):
    # registers are matched by their RTL name, without the cell suffix that synthesis appends
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_(\d+)?$", "", name)


# liberty functions

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        if match and cell is None:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                cell["sequential"] = True
            elif pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell["outputs"][pin] = match.group(1)
                if "three_state" in text:
                    cell["sequential"] = True
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            node = ("and", node, factor())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() == "+":
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Leaves:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def get(self, key):
        if key not in self.values:
            self.values[key] = random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)
        return self.values[key]


# the released database as a netlist

class Database:
    def __init__(self, block, library, leaves):
        self.block = block
        self.library = library
        self.leaves = leaves
        self.insts = {}
        self.registers = {}
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            self.insts[name] = inst
            master = inst.getMaster().getName()
            cell = library.get(master)
            if cell and cell["sequential"] and "D" in cell["inputs"]:
                self.registers[base_name(name)] = inst
        self.signature = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def leaf_key(self, iterm):
        inst = iterm.getInst()
        name = inst.getName().replace("\\", "")
        pin = iterm.getMTerm().getName()
        if inst.getMaster().isBlock():
            return f"M:{name}/{pin}"
        return f"R:{base_name(name)}/{pin}"

    def net_signature(self, net):
        key = net.getId()
        if key in self.signature:
            return self.signature[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.signature:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                self.signature[current.getId()] = 0
                stack.pop()
                continue
            if isinstance(driver, odb.dbBTerm):
                self.signature[current.getId()] = self.leaves.get(f"P:{driver.getName()}")
                stack.pop()
                continue
            inst = driver.getInst()
            cell = self.library.get(inst.getMaster().getName())
            if cell is None or cell["sequential"] or inst.getMaster().isBlock():
                self.signature[current.getId()] = self.leaves.get(self.leaf_key(driver))
                stack.pop()
                continue
            pending = []
            values = {}
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if pin not in cell["inputs"]:
                    continue
                input_net = iterm.getNet()
                if input_net is None:
                    values[pin] = 0
                elif input_net.getId() in self.signature:
                    values[pin] = self.signature[input_net.getId()]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            tree = cell["trees"][driver.getMTerm().getName()]
            self.signature[current.getId()] = evaluate(tree, values)
            stack.pop()
        return self.signature[key]


# the resynthesised netlist

class Netlist:
    def __init__(self, path, top, library, leaves, block_pins):
        module = json.load(open(path))["modules"][top]
        self.library = library
        self.leaves = leaves
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = {}
        self.registers = {}
        self.port_bits = {}
        for port, data in module["ports"].items():
            offset = data.get("offset", 0)
            width = len(data["bits"])
            for index, bit in enumerate(data["bits"]):
                name = f"{port}[{offset + index}]" if width > 1 or data.get("offset") is not None and width > 1 else port
                if data["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.port_bits[name] = bit
        for name, data in module["cells"].items():
            name = name.replace("\\", "")
            kind = data["type"]
            self.cells[name] = data
            directions = data.get("port_directions", {})
            pins = block_pins.get(kind)
            for pin, bits in data["connections"].items():
                for index, bit in enumerate(bits):
                    pin_name = pin
                    if len(bits) > 1 or (pins is not None and f"{pin}[0]" in pins):
                        pin_name = f"{pin}[{index}]"
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))
            cell = library.get(kind)
            if cell and cell["sequential"] and "D" in cell["inputs"]:
                self.registers[base_name(name)] = name
        self.signature = {}

    def pin_bit(self, name, pin):
        data = self.cells[name]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if pin in data["connections"]:
            return data["connections"][pin][0]
        return data["connections"][match.group(1)][int(match.group(2))]

    def bit_signature(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        if bit in self.signature:
            return self.signature[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signature or current in ("0", "1", "x", "z"):
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signature[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.signature[current] = self.leaves.get(f"P:{source[1]}")
                stack.pop()
                continue
            name, pin = source[1], source[2]
            kind = self.cells[name]["type"]
            cell = self.library.get(kind)
            if cell is None:
                self.signature[current] = self.leaves.get(f"M:{name}/{pin}")
                stack.pop()
                continue
            if cell["sequential"]:
                self.signature[current] = self.leaves.get(f"R:{base_name(name)}/{pin}")
                stack.pop()
                continue
            pending = []
            values = {}
            for input_pin in cell["inputs"]:
                input_bit = self.cells[name]["connections"][input_pin][0]
                if input_bit in ("0", "1", "x", "z"):
                    values[input_pin] = MASK if input_bit == "1" else 0
                elif input_bit in self.signature:
                    values[input_pin] = self.signature[input_bit]
                else:
                    pending.append(input_bit)
            if pending:
                stack.extend(pending)
                continue
            self.signature[current] = evaluate(cell["trees"][pin], values)
            stack.pop()
        return self.signature[bit]


# next-state functions as a combinational module, for a proof by yosys

def escaped(name):
    return "\\" + name.replace(" ", "_") + " "


def database_cells(block, library):
    for inst in block.getInsts():
        cell = library.get(inst.getMaster().getName())
        if cell is None or cell["sequential"] or not cell["trees"]:
            continue
        pins = {}
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if pin in cell["inputs"] or pin in cell["trees"]:
                net = iterm.getNet()
                if net is None and pin in cell["trees"]:
                    continue
                pins[pin] = f"n{net.getId()}" if net is not None else None
        yield inst.getMaster().getName(), pins


def write_next_state(path, name, cells, leaves, outputs, inputs):
    lines = [f"module {name} ("]
    ports = [f"  input {escaped(key)}" for key in sorted(inputs)]
    ports += [f"  output {escaped(key)}" for key in sorted(outputs)]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = set()
    body = []
    for index, (kind, pins) in enumerate(cells):
        connections = []
        for pin, wire in pins.items():
            if wire is None:
                connections.append(f".{pin}(1'b0)")
            elif wire in ("1'b0", "1'b1"):
                connections.append(f".{pin}({wire})")
            else:
                wires.add(wire)
                connections.append(f".{pin}({wire})")
        body.append(f"  {kind} {name}_cell{index} ({', '.join(connections)});")
    for wire, key in leaves.items():
        wires.add(wire)
        body.append(f"  assign {wire} = {escaped(key)};")
    for key, wire in outputs.items():
        if wire in ("1'b0", "1'b1"):
            body.append(f"  assign {escaped(key)} = {wire};")
        else:
            wires.add(wire)
            body.append(f"  assign {escaped(key)} = {wire};")
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    lines += body
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def database_view(block, library, old):
    leaves = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        driver = old.driver(net)
        if driver is None:
            continue
        if isinstance(driver, odb.dbBTerm):
            leaves[f"n{net.getId()}"] = f"P:{driver.getName()}"
            continue
        cell = library.get(driver.getInst().getMaster().getName())
        if cell is None or cell["sequential"] or driver.getInst().getMaster().isBlock():
            leaves[f"n{net.getId()}"] = old.leaf_key(driver)
    outputs = {}
    for register, inst in old.registers.items():
        net = inst.findITerm("D").getNet()
        outputs[f"D:{register}"] = f"n{net.getId()}" if net is not None else "1'b0"
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out"):
            outputs[f"O:{bterm.getName()}"] = f"n{bterm.getNet().getId()}"
    return list(database_cells(block, library)), leaves, outputs


def netlist_view(new, library):
    cells = []
    leaves = {}
    for name, data in new.cells.items():
        cell = library.get(data["type"])
        if cell is None or cell["sequential"] or not cell["trees"]:
            continue
        pins = {}
        for pin in list(cell["inputs"]) + list(cell["trees"]):
            bit = data["connections"].get(pin, ["x"])[0]
            if pin in cell["trees"] and bit in ("0", "1", "x", "z"):
                continue
            pins[pin] = "1'b1" if bit == "1" else "1'b0" if bit in ("0", "x", "z") else f"b{bit}"
        cells.append((data["type"], pins))
    for bit, source in new.driver.items():
        if source[0] == "port":
            leaves[f"b{bit}"] = f"P:{source[1]}"
            continue
        cell = library.get(new.cells[source[1]]["type"])
        if cell is None:
            leaves[f"b{bit}"] = f"M:{source[1]}/{source[2]}"
        elif cell["sequential"]:
            leaves[f"b{bit}"] = f"R:{base_name(source[1])}/{source[2]}"

    def wire(bit):
        return "1'b1" if bit == "1" else "1'b0" if bit in ("0", "x", "z") else f"b{bit}"

    outputs = {f"D:{register}": wire(new.pin_bit(name, "D")) for register, name in new.registers.items()}
    for port, bit in new.port_bits.items():
        if not port.startswith("scan_out"):
            outputs[f"O:{port}"] = wire(bit)
    return cells, leaves, outputs


def prove(folder, liberty, gold, gate, label):
    # yosys proves every output pair of the two views; the unproven ones are returned
    inputs = set(gold[1].values()) | set(gate[1].values())
    common = set(gold[2]) & set(gate[2])
    gold = (gold[0], gold[1], {key: wire for key, wire in gold[2].items() if key in common})
    gate = (gate[0], gate[1], {key: wire for key, wire in gate[2].items() if key in common})
    write_next_state(f"{folder}/{label}_gold.v", "gold", gold[0], gold[1], gold[2], inputs)
    write_next_state(f"{folder}/{label}_gate.v", "gate", gate[0], gate[1], gate[2], inputs)
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
              f"read_verilog {folder}/{label}_gold.v {folder}/{label}_gate.v; "
              "hierarchy -check; flatten; opt_clean; equiv_make gold gate equiv; hierarchy -top equiv; "
              "equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/{label}_proof.log", "-p", script],
                            capture_output=True, text=True)
    log = open(f"{folder}/{label}_proof.log").read()
    if result.returncode != 0 or "Found" not in log:
        fail(f"the proof {label} did not run: {result.stderr.strip()[-400:]}")
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if summary is None:
        fail(f"the proof {label} gave no summary")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", log))
    if len(unproven) != int(summary.group(2)):
        fail(f"the proof {label} lists {len(unproven)} unproven points of {summary.group(2)}")
    return unproven, log


def tcl_name(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be written in braces")
    return "{" + name + "}"


def write_edits(path, released_block, patched_block):
    # the patch as odb commands, for a session that holds the routed database with its global routes
    def connections(block):
        pins = {}
        for inst in block.getInsts():
            if inst.getMaster().getType() in ("CORE_SPACER",):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    pins[(inst.getName(), iterm.getMTerm().getName())] = net.getName()
        return pins

    before = connections(released_block)
    after = connections(patched_block)
    released_insts = {inst.getName() for inst in released_block.getInsts()}
    patched_insts = {inst.getName(): inst for inst in patched_block.getInsts()}
    released_nets = {net.getName() for net in released_block.getNets()}
    patched_nets = {net.getName() for net in patched_block.getNets()}
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    for name in sorted(patched_nets - released_nets):
        lines.append(f"odb::dbNet_create $block {tcl_name(name)}")
    added = sorted(set(patched_insts) - released_insts)
    for name in added:
        inst = patched_insts[name]
        x, y = inst.getLocation()
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {inst.getMaster().getName()}] {tcl_name(name)}]")
        lines.append(f"$inst setOrient {inst.getOrient()}")
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
    for key in sorted(set(before) | set(after)):
        if before.get(key) == after.get(key):
            continue
        inst, pin = key
        if inst not in patched_insts:
            continue
        iterm = f"[[$block findInst {tcl_name(inst)}] findITerm {tcl_name(pin)}]"
        if key in before:
            lines.append(f"{iterm} disconnect")
        if key in after:
            lines.append(f"{iterm} connect [$block findNet {tcl_name(after[key])}]")
    for name in sorted(released_insts - set(patched_insts)):
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(name)}]")
    for name in sorted(released_nets - patched_nets):
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl_name(name)}]")
    open(path, "w").write("\n".join(lines) + "\n")
    changed_nets = {after[key] for key in after if before.get(key) != after.get(key)}
    changed_nets |= {before[key] for key in before if after.get(key) != before.get(key) and before[key] in patched_nets}
    return added, sorted(released_insts - set(patched_insts)), sorted(changed_nets)


def cone_cells(new, library, registers):
    # cells of the resynthesised netlist in the fan-in cones of the given registers, cut at
    # registers, ports and macros
    cone = set()
    stack = []
    for register in registers:
        stack.append(new.pin_bit(new.registers[register], "D"))
    while stack:
        bit = stack.pop()
        source = new.driver.get(bit)
        if source is None or source[0] != "cell" or source[1] in cone:
            continue
        cell = library.get(new.cells[source[1]]["type"])
        if cell is None or cell["sequential"]:
            continue
        cone.add(source[1])
        stack.extend(new.cells[source[1]]["connections"][pin][0] for pin in cell["inputs"])
    return cone


def popcount(value):
    return bin(value).count("1")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def signal_loads(net):
    count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                and iterm.getInst().getMaster().getName() != "sg13g2_antennanp")
    return count + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")



def apply_patch(db, block, old, new, library, changed, report, arguments, no_reuse, banned, pairs):
    report = dict(report)
    # released nets by signature; clock nets are never reused
    by_signature = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if any(iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms()):
            continue
        by_signature[old.net_signature(net)].append(net)

    anchors = [centre(old.registers[register]) for register in changed if register in old.registers]
    if not anchors:
        fail("no changed register is left in the released database to anchor the new logic")
    anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    masters = {}

    def master(name):
        if name not in masters:
            masters[name] = db.findMaster(name)
            if masters[name] is None:
                fail(f"no master {name}")
        return masters[name]

    new_cells = []
    new_nets = []
    reused = set()
    taps = defaultdict(list)
    points = {}
    pinned = {"eco_hclk_diode"}
    moved_loads = []

    def location(iterm):
        inst = iterm.getInst()
        return points.get(inst.getName(), centre(inst))

    def make_net():
        net = odb.dbNet_create(block, f"eco_net_{len(new_nets)}")
        new_nets.append(net)
        return net

    def make_cell(kind, owner, point, name=None):
        inst = odb.dbInst_create(block, master(kind), name or f"eco_cell_{len(new_cells)}")
        new_cells.append((inst, owner))
        points[inst.getName()] = point
        return inst

    def spare(net):
        return MAX_FANOUT - signal_loads(net)

    def connect(iterm, net):
        iterm.connect(net)

    def copies(source):
        # the net of a register, port or macro pin, and every net behind buffers on it
        if source[0] == "port":
            origin = block.findBTerm(source[1]).getNet()
        else:
            kind = new.cells[source[1]]["type"]
            if library.get(kind) is None:
                inst = old.insts.get(source[1].replace("\\", ""))
            else:
                inst = old.registers.get(base_name(source[1]))
            if inst is None:
                return []
            iterm = inst.findITerm(source[2])
            origin = iterm.getNet() if iterm is not None else None
        nets = []
        queue = [origin] if origin is not None else []
        while queue:
            net = queue.pop()
            nets.append(net)
            for iterm in net.getITerms():
                master_name = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and master_name.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    output = iterm.getInst().findITerm("X").getNet()
                    if output is not None:
                        queue.append(output)
        return nets

    tap_root = {}
    tap_depth = {}

    def is_tap(iterm):
        return iterm.getInst().getName() in pinned and iterm.getInst().getName() != "eco_hclk_diode"

    def new_loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def released(signature, point, owner, source=None, bit=None):
        # a released net with room for one more load, else a new buffer on the nearest one with room
        kind = "leaf" if source is not None else bit
        for net in taps.get((signature, kind), []):
            if spare(net) > 0 and math.dist(point, points[old.driver(net).getInst().getName()]) < FAR:
                return net
        choices = []
        for net in copies(source) if source is not None else by_signature.get(signature, []):
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                continue
            driver = old.driver(net)
            if driver is None or isinstance(driver, odb.dbBTerm):
                continue
            if source is None and (bit, net.getName()) in banned:
                continue
            choices.append((math.dist(point, centre(driver.getInst())), net))
        if not choices:
            return None
        with_room = [choice for choice in choices if spare(choice[1]) > 0]
        distance, net = min(with_room or choices, key=lambda choice: choice[0])
        reused.add(net.getId())
        if source is None:
            pairs.append((bit, net.getName()))
        if spare(net) > 0 and distance < NEAR:
            return net
        # A far load or a full net gets a buffer beside the released driver, which then drives the new
        # loads, so a released gate never sees a long new wire. The taps of one net form a tree: the
        # first hangs on the net, later ones on the shallowest tap that still drives a new gate, which
        # hands that gate to the new tap. A tap never moves behind another, so no string of taps grows.
        # A full net with no tap yet hands one load to the first tap, a new gate where it has one.
        own = [tap for tap in taps.get((signature, kind), []) if tap_root[tap.getId()] == net.getId()]
        parent = net
        on_net = True
        if spare(net) < 1 and own:
            movable = [tap for tap in own if any(not is_tap(iterm) for iterm in new_loads(tap))]
            if not movable:
                fail(f"the taps of {net.getName()} hold no new gate to hand on")
            parent = min(movable, key=lambda tap: (tap_depth[tap.getId()], tap.getId()))
            on_net = False
        buffer = make_cell("sg13g2_buf_4", owner, centre(old.driver(net).getInst()))
        pinned.add(buffer.getName())
        output = make_net()
        buffer.findITerm("X").connect(output)
        tap_root[output.getId()] = net.getId()
        tap_depth[output.getId()] = 1 if on_net else 1 + tap_depth[parent.getId()]
        if spare(parent) < 1:
            if on_net:
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                         and iterm.getInst().getMaster().getName() != "sg13g2_antennanp"]
            else:
                loads = new_loads(parent)
            added = [iterm for iterm in loads if iterm.getInst().getName() in points and not is_tap(iterm)]
            moved = min(added or loads, key=lambda iterm: math.dist(point, location(iterm)))
            moved.disconnect()
            moved.connect(output)
            if not added:
                moved_loads.append({"pin": f"{moved.getInst().getName()}/{moved.getMTerm().getName()}",
                                    "from": parent.getName()})
        connect(buffer.findITerm("A"), parent)
        taps[(signature, kind)].append(output)
        return output

    built = {}
    register_q = {}

    def build(bit, owner, point):
        if bit in ("0", "1"):
            inst = make_cell("sg13g2_tiehi" if bit == "1" else "sg13g2_tielo", owner, point)
            net = make_net()
            inst.findITerm("L_HI" if bit == "1" else "L_LO").connect(net)
            return net
        memo = (bit, owner in no_reuse)
        if memo in built:
            return built[memo]
        source = new.driver.get(bit)
        if source is not None and source[0] == "cell" and source[1] in register_q:
            return register_q[source[1]]
        signature = new.bit_signature(bit)
        ones = popcount(signature)
        leaf = source is None or source[0] == "port" or library.get(new.cells[source[1]]["type"]) is None \
            or library[new.cells[source[1]]["type"]]["sequential"]
        if leaf or (min(ones, WIDTH - ones) >= RARE and owner not in no_reuse):
            net = released(signature, point, owner, source if leaf else None, bit)
            if net is not None:
                return net
        if leaf:
            fail(f"no released net carries {source}")
        name, pin = source[1], source[2]
        kind = new.cells[name]["type"]
        inst = make_cell(kind, owner, point)
        net = make_net()
        inst.findITerm(pin).connect(net)
        built[memo] = net
        for input_pin in library[kind]["inputs"]:
            connect(inst.findITerm(input_pin), build(new.cells[name]["connections"][input_pin][0], owner, point))
        return net

    # new registers are scan flops with the resynthesised names, placed near the changed ones
    scan_twin = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
                 "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
    new_registers = []
    for register in report["new_registers"]:
        name = new.registers[register]
        kind = new.cells[name]["type"]
        if kind not in scan_twin:
            fail(f"{name}: no scan flop for {kind}")
        inst = make_cell(scan_twin[kind], register, anchor, name=name.replace("[", "\\[").replace("]", "\\]"))
        q = make_net()
        inst.findITerm("Q").connect(q)
        register_q[name] = q
        new_registers.append((register, name, inst))

    rewired = []
    for register in changed:
        name = new.registers[register]
        if register in old.registers:
            inst = old.registers[register]
            point = centre(inst)
            d_net = build(new.pin_bit(name, "D"), register, point)
            iterm = inst.findITerm("D")
            rewired.append({"register": register, "pin": "D", "from": iterm.getNet().getName(), "to": d_net.getName()})
            iterm.disconnect()
            connect(iterm, d_net)
        else:
            inst = [entry[2] for entry in new_registers if entry[0] == register][0]
            connect(inst.findITerm("D"), build(new.pin_bit(name, "D"), register, anchor))
            connect(inst.findITerm("RESET_B"), build(new.pin_bit(name, "RESET_B"), register, anchor))

    # clocks from the leaves of the released tree, scan enable from released enables with room
    def domain_nets(pin, clock_net):
        nets = []
        for inst in old.registers.values():
            if inst.findITerm("CLK").getNet() is None:
                continue
            if inst.findITerm("CLK").getNet().getId() not in clock_net:
                continue
            net = inst.findITerm(pin).getNet()
            if net is not None:
                nets.append(net)
        return {net.getId(): net for net in nets}

    def clock_leaves(register_name):
        reference = None
        for register in changed:
            if register in old.registers and register.startswith(register_name.split(".")[0]):
                reference = old.registers[register].findITerm("CLK").getNet()
                break
        if reference is None:
            fail(f"no released register of {register_name}'s scope gives its clock")
        suffix = reference.getName().split("_", 3)[-1]
        return {net.getId(): net for net in block.getNets()
                if net.getName().startswith("clknet_leaf_") and net.getName().endswith(suffix)}

    for register, name, inst in new_registers:
        leaves_of_clock = clock_leaves(register)
        choices = [(math.dist(anchor, centre(old.driver(net).getInst())), net) for net in leaves_of_clock.values()
                   if spare(net) > 0]
        if not choices:
            fail(f"no clock leaf with room for {register}")
        connect(inst.findITerm("CLK"), min(choices, key=lambda choice: choice[0])[1])
        enables = [(math.dist(anchor, centre(old.driver(net).getInst())), net)
                   for net in domain_nets("SCE", leaves_of_clock).values() if spare(net) > 0 and old.driver(net)]
        if not enables:
            fail(f"no scan enable with room for {register}")
        connect(inst.findITerm("SCE"), min(enables, key=lambda choice: choice[0])[1])

    # the new flops join the chain that ends at the given scan output, between its two flops
    # nearest to them, so the chain keeps one clock
    chain = []
    port = block.findBTerm(arguments.scan_chain_end)
    if port is None:
        fail(f"no port {arguments.scan_chain_end}")
    start = block.findBTerm(arguments.scan_chain_end.replace("scan_out", "scan_in"))
    net = start.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        following = None
        for iterm in net.getITerms():
            pin = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if pin == "SCD":
                chain.append(inst)
                following = inst.findITerm("Q").getNet()
                break
        if following is None:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    following = iterm.getInst().findITerm("X").getNet()
                    break
        net = following
    if not chain:
        fail(f"no chain found from {start.getName()}")
    best = min(range(len(chain) - 1),
               key=lambda index: math.dist(anchor, centre(chain[index])) + math.dist(anchor, centre(chain[index + 1])))
    before, after = chain[best], chain[best + 1]
    link = after.findITerm("SCD")
    previous = link.getNet()
    link.disconnect()
    for register, name, inst in new_registers:
        connect(inst.findITerm("SCD"), previous)
        previous = inst.findITerm("Q").getNet()
    connect(link, previous)
    report["scan_chain"] = {"end": arguments.scan_chain_end, "released_length": len(chain),
                            "length": len(chain) + len(new_registers),
                            "between": [before.getName(), after.getName()]}

    # dead gates of the replaced cones
    removed = []
    queue = [net for net in block.getNets() if net.getName() in {entry["from"] for entry in rewired}]
    while queue:
        net = queue.pop()
        if net.isSpecial() or signal_loads(net) > 0 or net.getBTerms().__len__():
            continue
        driver = old.driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            continue
        inst = driver.getInst()
        cell = library.get(inst.getMaster().getName())
        if cell is None or cell["sequential"] or inst.getName().startswith("eco_"):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if any(signal_loads(output) for output in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        for output in outputs:
            for iterm in list(output.getITerms()):
                if iterm.getInst().getMaster().getName() == "sg13g2_antennanp":
                    removed.append((iterm.getInst().getName(), "sg13g2_antennanp"))
                    odb.dbInst_destroy(iterm.getInst())
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        for output in outputs:
            odb.dbNet_destroy(output)
        queue.extend(inputs)

    # fanout of the copied nets, split by location behind buffers
    for net in list(new_nets):
        while True:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) <= MAX_FANOUT:
                break
            loads.sort(key=lambda iterm: location(iterm))
            groups = [loads[index:index + MAX_FANOUT] for index in range(0, len(loads), MAX_FANOUT)]
            for group in groups[:MAX_FANOUT - 1] if len(groups) > MAX_FANOUT else groups:
                xs = [location(iterm)[0] for iterm in group]
                ys = [location(iterm)[1] for iterm in group]
                buffer = make_cell("sg13g2_buf_2", "fanout", (sum(xs) / len(xs), sum(ys) / len(ys)))
                output = make_net()
                buffer.findITerm("X").connect(output)
                for iterm in group:
                    iterm.disconnect()
                    iterm.connect(output)
                buffer.findITerm("A").connect(net)

    # antenna diode on hclk, beside the first gate that the pin reaches
    hclk = block.findBTerm("hclk").getNet()
    first_gate = [iterm for iterm in hclk.getITerms() if iterm.isInputSignal()
                  and iterm.getInst().getMaster().getName() != "sg13g2_antennanp"]
    if len(first_gate) != 1:
        fail(f"hclk reaches {len(first_gate)} gates, expected its root buffer alone")
    diode = make_cell("sg13g2_antennanp", "hclk antenna", centre(first_gate[0].getInst()), name="eco_hclk_diode")
    diode.findITerm("A").connect(hclk)

    # starting places: each new cell at the mean of the cells it connects to, leaving out the nets that
    # a tap drives, since a tap is there to drive the long wire to its loads
    new_names = {inst.getName() for inst, _ in new_cells}
    for _ in range(30):
        for inst, _ in new_cells:
            if inst.getName() in pinned:
                continue
            xs, ys = [], []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "CLK":
                    continue
                if any(is_tap(other) and other.isOutputSignal() for other in net.getITerms()):
                    continue
                others = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
                if len(others) > 12:
                    continue
                for other in others:
                    x, y = location(other)
                    xs.append(x)
                    ys.append(y)
            if xs:
                points[inst.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))
    for inst, _ in new_cells:
        x, y = points[inst.getName()]
        master_box = inst.getMaster()
        inst.setLocation(int(x - master_box.getWidth() / 2), int(y - master_box.getHeight() / 2))
        inst.setPlacementStatus("PLACED")
        inst.findITerm("VDD").connect(block.findNet("VDD"))
        inst.findITerm("VSS").connect(block.findNet("VSS"))

    touched = {net.getName() for net in new_nets}
    touched |= {net.getName() for net in block.getNets() if net.getId() in reused}
    touched |= {entry["from"] for entry in rewired if block.findNet(entry["from"]) is not None}
    for inst, _ in new_cells:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
    touched.add(link.getNet().getName())

    report["rewired"] = rewired
    report["moved_loads"] = moved_loads
    report["added"] = [{"name": inst.getName(), "master": inst.getMaster().getName(), "for": owner}
                       for inst, owner in new_cells]
    report["removed"] = [{"name": name, "master": kind} for name, kind in removed]
    report["touched_nets"] = sorted(touched)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True, help="yosys JSON of the resynthesised top")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="tcpa_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-chain-end", required=True, help="scan_out port whose chain takes the new flops")
    parser.add_argument("--edits", required=True, help="the patch as a Tcl script of odb commands")
    parser.add_argument("--estimate", required=True, help="estimate of the cells to add, written first")
    parser.add_argument("--released-cells", type=int, required=True, help="cells of the released synthesis")
    parser.add_argument("--cells", required=True, help="names of the added cells")
    parser.add_argument("--nets", required=True, help="names of the nets whose pins change")
    parser.add_argument("--work", required=True, help="folder for the proofs' netlists and logs")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    for cell in library.values():
        cell["trees"] = {pin: compile_function(text) for pin, text in cell["outputs"].items() if text}

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    leaves = Leaves("eco")
    old = Database(block, library, leaves)
    block_pins = {}
    for master in [inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()]:
        block_pins[master.getName()] = {mterm.getName() for mterm in master.getMTerms()}
    new = Netlist(arguments.netlist, arguments.top, library, leaves, block_pins)

    # registers whose next state differs, by proof against the released database
    released_view = database_view(block, library, old)
    synthesised_view = netlist_view(new, library)
    unproven, _ = prove(arguments.work, arguments.liberty, synthesised_view, released_view, "released")
    differing = sorted(key[2:] for key in unproven if key.startswith("O:"))
    if differing:
        fail(f"outputs differ after resynthesis: {' '.join(differing)}")
    report = {"new_registers": [], "changed_registers": [], "unchanged_registers": 0}
    changed = []
    for register, name in sorted(new.registers.items()):
        if register not in old.registers:
            report["new_registers"].append(register)
            changed.append(register)
        elif f"D:{register}" in unproven:
            report["changed_registers"].append(register)
            changed.append(register)
        else:
            report["unchanged_registers"] += 1
    report["released_only_registers"] = sorted(set(old.registers) - set(new.registers))

    # estimate of the cells to add: the new flops and the whole cones of every changed register
    cone = cone_cells(new, library, changed)
    estimate = {"released_cells": arguments.released_cells, "patched_cells": len(new.cells),
                "new_registers": len(report["new_registers"]), "changed_registers": len(report["changed_registers"]),
                "cone_cells": len(cone), "cells_to_add": len(cone) + len(report["new_registers"])}
    report["estimate"] = estimate
    json.dump(estimate, open(arguments.estimate, "w"), indent=1)
    print(f"eco: estimate: synthesis {estimate['released_cells']} cells released, {estimate['patched_cells']} patched; "
          f"{estimate['new_registers']} new and {estimate['changed_registers']} changed registers, "
          f"{estimate['cone_cells']} cells in their cones, {estimate['cells_to_add']} cells to add at most")
    if report["released_only_registers"]:
        fail(f"registers missing from the resynthesised netlist: {report['released_only_registers'][:10]}")

    # the patch, proved against the resynthesised netlist; registers whose cones reused a released
    # net that differs on some rare input are rebuilt from the registers and ports alone
    no_reuse = set()
    banned = set()
    released_block = block
    for attempt in range(4):
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.db)
        block = db.getChip().getBlock()
        released = Database(block, library, leaves)
        pairs = []
        result = apply_patch(db, block, released, new, library, changed, report, arguments, no_reuse, banned,
                             pairs)
        patched = Database(block, library, leaves)
        unproven, _ = prove(arguments.work, arguments.liberty, synthesised_view,
                            database_view(block, library, patched), f"patched{attempt}")
        failing = sorted(key[2:] for key in unproven)
        result["proof"] = {"attempt": attempt, "unproven": failing}
        print(f"eco: attempt {attempt}: {len(failing)} next states differ from the resynthesised netlist"
              + (f": {' '.join(failing)}" if failing else ""))
        if not failing:
            break
        if attempt >= 2:
            no_reuse |= set(failing)
            continue

        # every reuse of a released net is proved on its own, and the ones that differ are banned
        pairs = sorted(set(pairs))
        gold = (synthesised_view[0], synthesised_view[1], {f"X:{index}": f"b{bit}" for index, (bit, _) in enumerate(pairs)})
        gate = (released_view[0], released_view[1],
                {f"X:{index}": f"n{released_block.findNet(name).getId()}" for index, (_, name) in enumerate(pairs)})
        wrong, _ = prove(arguments.work, arguments.liberty, gold, gate, f"reuse{attempt}")
        wrong_pairs = {pairs[int(key[2:])] for key in wrong}
        print(f"eco: attempt {attempt}: {len(wrong_pairs)} of {len(pairs)} reused nets differ and are banned")
        if not wrong_pairs:
            no_reuse |= set(failing)
        banned |= wrong_pairs
    json.dump(result, open(arguments.report, "w"), indent=1)
    if failing:
        fail(f"the patched database differs from the resynthesised netlist at {' '.join(failing[:8])}")
    odb.write_db(db, arguments.out)
    added, removed, changed_nets = write_edits(arguments.edits, released_block, block)
    open(arguments.cells, "w").write("".join(f"{name}\n" for name in added))
    open(arguments.nets, "w").write("".join(f"{name}\n" for name in changed_nets))
    result["edits"] = {"added": len(added), "removed": len(removed), "nets": changed_nets}
    json.dump(result, open(arguments.report, "w"), indent=1)
    report = result
    print(f"eco: {len(report['new_registers'])} new registers, {len(report['changed_registers'])} changed, "
          f"{report['unchanged_registers']} unchanged; {len(report['added'])} cells added, {len(report['removed'])} removed, "
          f"{len(report['touched_nets'])} nets touched; chain {arguments.scan_chain_end} "
          f"{report['scan_chain']['released_length']} to {report['scan_chain']['length']} flops")


if __name__ == "__main__":
    main()

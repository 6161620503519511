import re
from collections import deque
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")
DIRECTIVE = re.compile(r"^\s*`[^\n]*", re.M)
CLOCK_GATES = {"sg13g2_slgcp_1"}


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


def tokens(path):
    text = Path(path).read_text()
    text = LINE_COMMENT.sub("", BLOCK_COMMENT.sub("", text))
    for token in TOKEN.findall(DIRECTIVE.sub("", text)):
        yield token[1:] if token.startswith("\\") else token


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ScanError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # one expression as a list of bits, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            size, _, value = token.partition("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if "x" in digits.lower() or "z" in digits.lower():
                return [f"'{digits.lower()}"] * width
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"'{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bits_of(token, (msb, lsb))
            self.take("]")
            return [f"{token}[{msb}]"]
        return bits_of(token, module.width.get(token))

    def declaration(self, module, kind):
        width = self.range()
        while True:
            name = self.take()
            if kind != "wire":
                module.direction[name] = kind
            if width is not None:
                module.width[name] = width
            if self.take() == ";":
                return

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ScanError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


# cell pin lists from the kit's Verilog models
def kit_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", text):
            cells[match.group(1)] = [pin.strip() for pin in match.group(2).split(",") if pin.strip()]
    return cells


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.scan_flops = {name for name, pins in cells.items() if "SCD" in pins}
        self.buffers = {name for name, pins in cells.items() if sorted(pins) == ["A", "X"]}
        self.inverters = {name for name, pins in cells.items() if sorted(pins) == ["A", "Y"]}
        self.loads = {}
        self.parents = {}
        self.port_chains = {}
        self.flop_counts = {}
        for module in modules.values():
            unknown = {cell for cell, _, _ in module.instances if cell not in cells and cell not in modules}
            if unknown:
                raise ScanError(f"{module.name}: cells without a model: {' '.join(sorted(unknown))}")
            self.index(module)

    def root(self, module, bit):
        parent = self.parents[module.name]
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    # loads of every net, after merging nets joined by assign
    def index(self, module):
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.parents[module.name] = parent

        loads = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if not bits:
                    continue
                if cell in self.modules:
                    sub = self.modules[cell]
                    port_bits = bits_of(pin, sub.width.get(pin))
                    if len(port_bits) != len(bits):
                        raise ScanError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                         f"the port {len(port_bits)}")
                    if sub.direction.get(pin) != "input":
                        continue
                    for port_bit, bit in zip(port_bits, bits):
                        loads.setdefault(find(bit), []).append(("module", name, cell, port_bit))
                elif cell in self.scan_flops and pin == "SCD":
                    loads.setdefault(find(bits[0]), []).append(("flop", name, cell, pins))
                elif cell in self.buffers | self.inverters and pin == "A":
                    output = "X" if cell in self.buffers else "Y"
                    if pins.get(output):
                        loads.setdefault(find(bits[0]), []).append(("buffer", name, cell, pins[output][0]))
        for port in module.ports:
            if module.direction.get(port) == "output" and port.startswith("scan_out"):
                for bit in bits_of(port, module.width.get(port)):
                    loads.setdefault(find(bit), []).append(("port", bit, None, None))
        self.loads[module.name] = loads

    # every scan element reached from a net through buffers and inverters
    def successors(self, module, bit, inverted):
        found = []
        queue = deque([(self.root(module, bit), inverted)])
        seen = set()
        while queue:
            net, parity = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, cell, detail in self.loads[module.name].get(net, []):
                if kind == "buffer":
                    queue.append((self.root(module, detail), parity ^ (cell in self.inverters)))
                elif kind == "module":
                    inner = self.port_chain(cell, detail)
                    if inner is not None:
                        found.append((kind, name, cell, detail, parity))
                else:
                    found.append((kind, name, cell, detail, parity))
        return found

    # the chain from an input port of a module to one of its scan outputs, or None off the chains
    def port_chain(self, name, port_bit):
        key = (name, port_bit)
        if key not in self.port_chains:
            self.port_chains[key] = None
            module = self.modules[name]
            if self.successors(module, port_bit, False):
                self.port_chains[key] = self.walk(module, port_bit)
        return self.port_chains[key]

    # follow one chain to the scan output it ends on
    def walk(self, module, start):
        length = 0
        inverted = False
        visited = set()
        members = []
        net = start
        where = f"{start}"
        while True:
            found = self.successors(module, net, inverted)
            if not found:
                raise ScanError(f"{module.name}: chain from {start} ends after {length} flops at {where}")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _, _ in found)
                raise ScanError(f"{module.name}: chain from {start} forks after {length} flops at {where}: "
                                 f"{names}")
            kind, name, cell, detail, inverted = found[0]
            if kind == "port":
                return {"length": length, "inverted": inverted, "end": name, "members": members}
            if name in visited and kind == "flop":
                raise ScanError(f"{module.name}: chain from {start} loops back to {name} "
                                 f"after {length} flops")
            if kind == "flop":
                visited.add(name)
                members.append(name)
                length += 1
                outputs = [(pin, pin == "Q_N") for pin in ("Q", "Q_N") if detail.get(pin)]
                if not outputs:
                    raise ScanError(f"{module.name}: scan flop {name} has no output connected")
                if len(outputs) > 1:
                    raise ScanError(f"{module.name}: scan flop {name} drives from both Q and Q_N")
                pin, flip = outputs[0]
                net = detail[pin][0]
                inverted ^= flip
                where = f"{name}.{pin}"
            else:
                if (name, detail) in visited:
                    raise ScanError(f"{module.name}: chain from {start} enters {name}.{detail} twice")
                visited.add((name, detail))
                inner = self.port_chain(cell, detail)
                members.append(f"{name}:{detail}")
                length += inner["length"]
                inverted ^= inner["inverted"]
                net = self.exit_net(module, name, cell, inner["end"])
                where = f"{name}.{inner['end']}"

    def exit_net(self, module, name, cell, port_bit):
        for _, inst_name, pins in module.instances:
            if inst_name != name:
                continue
            port = port_bit.split("[")[0]
            if port not in pins:
                raise ScanError(f"{module.name}: {name}.{port} is not connected")
            port_bits = bits_of(port, self.modules[cell].width.get(port))
            return pins[port][port_bits.index(port_bit)]
        raise ScanError(f"{module.name}: no instance {name}")

    # sequential cells that shift cannot reach: flops without scan and latches, apart from clock gates
    def unscanned(self, name):
        found = []
        for cell, instance, _ in self.modules[name].instances:
            if cell in self.modules:
                found += [f"{instance}/{inner}" for inner in self.unscanned(cell)]
            elif cell not in self.scan_flops and cell not in CLOCK_GATES and \
                    {"CLK", "GATE", "GATE_N"} & set(self.cells[cell]):
                found.append(f"{instance} ({cell})")
        return found

    def flop_count(self, name):
        if name not in self.flop_counts:
            count = 0
            for cell, _, _ in self.modules[name].instances:
                if cell in self.scan_flops:
                    count += 1
                elif cell in self.modules:
                    count += self.flop_count(cell)
            self.flop_counts[name] = count
        return self.flop_counts[name]


def trace(design, top):
    module = design.modules[top]
    if "scan_in" not in module.direction or "scan_out" not in module.direction:
        raise ScanError(f"{top} has no scan_in or scan_out port")
    chains = []
    for index, bit in enumerate(reversed(bits_of("scan_in", module.width.get("scan_in")))):
        chain = design.walk(module, bit)
        if chain["end"] != f"scan_out[{index}]" and not (chain["end"] == "scan_out" and index == 0):
            raise ScanError(f"{top}: chain {index} runs from {bit} to {chain['end']}")
        if chain["length"] == 0:
            raise ScanError(f"{top}: chain {index} holds no flop")
        chains.append(chain)

    total = design.flop_count(top)
    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != total:
        raise ScanError(f"{top}: {on_chains} flops on the chains, {total} scan flops in the netlist")
    unscanned = design.unscanned(top)
    if unscanned:
        raise ScanError(f"{top}: {len(unscanned)} sequential cells without scan, first {unscanned[0]}")
    return chains


# the top-level instance for the testbench, shift-mode pins held and every other input at 0
SHIFT_PINS = {"clk": "clk", "hclk": "hclk", "scan_in": "scan_in", "scan_out": "scan_out",
              "scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1"}


def instance_text(module):
    lines = []
    for port in module.ports:
        if port in SHIFT_PINS:
            lines.append(f"    .{port}({SHIFT_PINS[port]})")
        elif module.direction[port] == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    missing = {"clk", "scan_in", "scan_out", "scan_en"} - set(module.ports)
    if missing:
        raise ScanError(f"{module.name} lacks {' '.join(sorted(missing))}")
    width = module.width.get("scan_in")
    chains = abs(width[0] - width[1]) + 1 if width else 1
    return (f"localparam CHAINS = {chains};\n"
            f"reg [CHAINS - 1:0] scan_in;\n"
            f"wire [CHAINS - 1:0] scan_out;\n\n"
            f"{module.name} dut (\n" + ",\n".join(lines) + "\n);\n")

"""Scan capture of a gate-level netlist, compared bit by bit with the next state of the RTL."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
# the RTL that the netlist is compared with; --rtl names another folder, such as a patched copy
RTL = ROOT / "rtl"
sys.path.insert(0, str(HERE.parent / "scan"))
from scan_chains import Design, Parser, ScanError, bits_of, kit_cells, trace  # noqa: E402
from scan_shift import kit_files, simulation_netlists  # noqa: E402

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# Yosys's cell types for a flop with an asynchronous reset to 1. A kit flop with RESET_B only holds
# such a register inverted.
SET_SUFFIX = re.compile(r"\$_DFFE?_[NP][NP]1[NP]?_$")
INDEXED = re.compile(r"(.*)\[(\d+)\]$")
REGISTER_CELLS = re.compile(r"^\$(a?l?dffe?|s?dffc?e?|adffe?|dffsre?|dlatch|adlatch|dlatchsr|sr|ff)$")
CAST_ERROR = re.compile(r"rtl\.vh:(\d+): error: This assignment requires an explicit cast")
SRAM_CELL = re.compile(r"^RM_IHPSG13_2P_(\d+)x(\d+)_")
SRAM_MODEL = "i_SRAM_2P_behavioral_bm_bist"
RECODING = re.compile(r"^Recoding FSM `\$fsm\$\\?(\S+)\$\d+' from module")
STATE_CODE = re.compile(r"^\s+([01]+) -> ([01-]+)$")
# pins the testbench drives itself; every other input takes a random value for each pattern
CONTROL_PINS = {"clk", "hclk", "rst_n", "hresetn", "scan_en", "scan_mode", "scan_in", "scan_out"}
ROUTINE_LINE = re.compile(r".*: \$finish called at \d+ \(\w+\)$")
NETLIST_VERDICT = re.compile(r"capture: netlist patterns (\d+) to (\d+), (\d+) test cycles, (\d+) load mismatches, "
                             r"(\d+) protocol errors, (pass|FAIL)$")
RTL_VERDICT = re.compile(r"capture: rtl patterns (\d+) to (\d+), (\d+) test cycles, (\d+) protocol errors, "
                         r"(pass|FAIL)$")
NOTE_LINE = re.compile(r"capture: (clk and hclk rise in the same test cycle \d+|pattern \d+ took \d+ clk and \d+ "
                       r"hclk capture pulses|pattern \d+ first load mismatch at flop \d+, . loaded, . expected)$")


# The RTL reads instr_words[pc] out of range for pc of INSTR_DEPTH and above and gives X, where the
# netlist's multiplexer gives some word, so the random state keeps every pc below INSTR_DEPTH.
def state_limits():
    depth = re.search(r"INSTR_DEPTH\s*=\s*(\d+);", (RTL / "tcpa_pkg.sv").read_text())
    if depth is None:
        raise ScanError("no INSTR_DEPTH in rtl/tcpa_pkg.sv")
    return [(re.compile(r"(^|\.)u_control\.pc$"), int(depth.group(1)) - 1,
             "the RTL reads instr_words out of range above it")]


def package_constants():
    text = (RTL / "tcpa_pkg.sv").read_text()
    found = re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*(?:\d+'([hdb]))?([0-9a-fA-F]+);", text)
    return {name: int(value, {"h": 16, "b": 2}.get(base, 10)) for name, base, value in found}


# Configuration registers sit behind clock gates that open only on a configuration write, so random
# states seldom load them. A directed pattern loads the registers that carry one write and sets every
# register that the write loads to the complement of its new value, so that each of its bits changes.
# Each entry is (variable, first bit, width, value).
def tile_write(prefix, address, data, constants):
    depth = constants["INSTR_DEPTH"]
    preload = constants["CFG_PRELOAD_BASE"]
    if constants["CFG_INSTR_BASE"] <= address < constants["CFG_INSTR_BASE"] + depth:
        fields = [(f"u_control.g_instr[{address - constants['CFG_INSTR_BASE']}].word", 0, 32)]
    elif preload <= address < preload + constants["NUM_REGS"]:
        fields = [(f"u_datapath.g_register[{address - preload}].word", 0, 16)]
    elif address == constants["CFG_PE_CTRL"]:
        fields = [("u_config.active", constants["PE_CTRL_ACTIVE_BIT"], 1),
                  ("u_config.narrow_shift", constants["PE_CTRL_SHIFT_LSB"],
                   constants["PE_CTRL_SHIFT_MSB"] - constants["PE_CTRL_SHIFT_LSB"] + 1),
                  ("u_config.pe_reads", constants["PE_CTRL_PE_READS_LSB"],
                   constants["PE_CTRL_PE_READS_MSB"] - constants["PE_CTRL_PE_READS_LSB"] + 1)]
    elif address == constants["CFG_LINK_SEL"]:
        fields = [("u_config.link_select", 0, 16)]
    elif address == constants["CFG_LOOP"]:
        fields = [("u_config.loop_reload0", 0, 16), ("u_config.loop_reload1", 16, 16)]
    else:
        raise ScanError(f"no configuration register at address {address:#x}")
    carried = [(prefix + "cfg_valid_q", 0, 1, 1), (prefix + "cfg_pe_q", 0, 2, 3),
               (prefix + "cfg_addr_q", 0, 6, address), (prefix + "cfg_data_q", 0, 32, data)]
    written = [(f"{prefix}{pe}.{name}", 0, width, (data >> low) & ((1 << width) - 1))
               for pe in ("u_pe0", "u_pe1") for name, low, width in fields]
    return carried, written


def tile_addresses(constants):
    return ([constants["CFG_INSTR_BASE"] + index for index in range(constants["INSTR_DEPTH"])]
            + [constants["CFG_PRELOAD_BASE"] + index for index in range(constants["NUM_REGS"])]
            + [constants["CFG_PE_CTRL"], constants["CFG_LINK_SEL"], constants["CFG_LOOP"]])


# word addresses of tcpa_regs.sv: PE mask, crossbar select, the address generators' two words each,
# and one window write into the tiles' configuration bus
BLOCK_ADDRESSES = [0x006, 0x008, 0x009] + list(range(0x010, 0x020)) + [0x200]


def block_write(address, data, mask):
    carried = [("u_regs.u_req_sync.q", 0, 1, 1), ("u_regs.req_seen", 0, 1, 0), ("u_regs.running", 0, 1, 0),
               ("u_regs.start_pending", 0, 1, 0), ("u_ahb.req_write", 0, 1, 1),
               ("u_ahb.req_address", 0, 10, address), ("u_ahb.req_wdata", 0, 32, data)]
    if address == 0x006:
        written = [("u_regs.pe_mask", 0, 12, data & 0xfff)]
    elif address in (0x008, 0x009):
        written = [("u_regs.xbar_select", 0, 32, data) if address == 0x008 else
                   ("u_regs.xbar_select", 32, 8, data & 0xff)]
    elif 0x010 <= address < 0x020:
        first = 7 * ((address >> 1) & 7)
        names = ("ag_base", "ag_stride0", "ag_stride1") if address % 2 == 0 else ("ag_count0", "ag_count1")
        written = [(f"u_regs.{name}", first, 7, (data >> (8 * index)) & 0x7f) for index, name in enumerate(names)]
    else:
        carried.append(("u_regs.pe_mask", 0, 12, mask))
        written = [("u_regs.cfg_valid", 0, 1, 1), ("u_regs.cfg_pe", 0, 12, mask),
                   ("u_regs.cfg_addr", 0, 6, address & 0x3f), ("u_regs.cfg_data", 0, 32, data)]
    return carried, written


def rtl_sources():
    package = RTL / "tcpa_pkg.sv"
    return [package] + sorted(path for path in RTL.glob("tcpa_*.sv") if path != package)


def kit_libraries():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 kit / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
    for path in libraries:
        if not path.is_file():
            raise ScanError(f"missing kit library {path}")
    return libraries


# every register bit of the RTL, from Yosys's elaboration of it, flattened and unoptimized
class Registers:
    def __init__(self, top, out):
        # Synthesis re-encodes state machines; the passes ahead of its fsm pass are repeated here to
        # learn the codes it chose.
        script = [f"read_liberty -lib {path}" for path in kit_libraries()]
        script += [f"read_slang --top {top} " + " ".join(map(str, rtl_sources())), "proc",
                   f"write_json {out / 'rtl.json'}", "flatten", "opt_expr", "opt_clean", "check",
                   "opt -nodffe -nosdff", f"tee -q -o {out / 'fsm.log'} fsm -nomap"]
        log = out / "yosys.log"
        with open(log, "w") as handle:
            status = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle,
                                    stderr=subprocess.STDOUT)
        if status.returncode != 0:
            raise ScanError(f"yosys could not elaborate the RTL, see {log}")
        module = json.loads((out / "rtl.json").read_text())["modules"][top]

        self.nets = {}
        names = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            self.nets[name] = net
            for bit in net["bits"]:
                names.setdefault(bit, []).append(name)

        # a register is named for the variable it drives: a struct field falls back to its struct
        self.width = {}
        self.owner = {}
        self.srams = {}
        for name, cell in module["cells"].items():
            if match := SRAM_CELL.match(cell["type"]):
                self.srams[name] = (int(match.group(1)), int(match.group(2)))
            if not REGISTER_CELLS.match(cell["type"]):
                continue
            driven = name.removeprefix("$driver$")
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int):
                    continue
                candidates = [net for net in names.get(bit, [])
                              if driven == net or driven.startswith(net + ".") or driven.startswith(net + "[")]
                if not candidates:
                    raise ScanError(f"no variable in the RTL holds register {name}")
                variable = max(candidates, key=len)
                self.width[variable] = len(self.nets[variable]["bits"])
                self.owner[bit] = (variable, self.nets[variable]["bits"].index(bit))

        # each word of an array is a variable of its own
        for name, memory in module.get("memories", {}).items():
            for index in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
                self.width[f"{name}[{index}]"] = memory["width"]

        self.codes = {}
        variable = None
        for line in (out / "fsm.log").read_text().splitlines():
            if match := RECODING.match(line):
                variable = match.group(1)
                self.codes[variable] = {}
            elif variable and (match := STATE_CODE.match(line)):
                self.codes[variable][int(match.group(1), 2)] = match.group(2)
            elif not line.strip():
                variable = None
        self.codes = {name: codes for name, codes in self.codes.items()
                      if any(f"{value:0{len(code)}b}" != code for value, code in codes.items())}
        for name in self.codes:
            if name not in self.width:
                raise ScanError(f"state machine {name} is no register of the RTL")

    # the declared index of a bit given by its place from the least significant end
    def index(self, variable, position):
        net = self.nets.get(variable, {})
        offset = net.get("offset", 0)
        return offset + self.width[variable] - 1 - position if net.get("upto") else offset + position

    # the variable and bit behind a register name of the netlist, or None
    def find(self, name):
        match = INDEXED.match(name)
        if match and match.group(1) in self.width and match.group(1) not in self.nets:
            index = int(match.group(2))
            return (match.group(1), index) if index < self.width[match.group(1)] else None
        bit = None
        if name in self.nets and len(self.nets[name]["bits"]) == 1:
            bit = self.nets[name]["bits"][0]
        elif match and match.group(1) in self.nets:
            net = self.nets[match.group(1)]
            width = len(net["bits"])
            offset = net.get("offset", 0)
            index = int(match.group(2))
            position = offset + width - 1 - index if net.get("upto") else index - offset
            if 0 <= position < width:
                bit = net["bits"][position]
        return self.owner.get(bit)


# flops of one chain in order from scan_in, each with its cell and the inversion between scan_in and it
def chain_flops(design, module, start, parity=False, path=()):
    flops = []
    net = start
    while True:
        found = design.successors(module, net, parity)
        if len(found) != 1:
            raise ScanError(f"{module.name}: chain from {start} is not a single path")
        kind, name, cell, detail, parity = found[0]
        if kind == "port":
            return flops, parity
        if kind == "flop":
            flops.append((path + (name,), parity, cell))
            pin = "Q" if detail.get("Q") else "Q_N"
            parity ^= pin == "Q_N"
            net = detail[pin][0]
        else:
            inner, parity = chain_flops(design, design.modules[cell], detail, parity, path + (name,))
            flops += inner
            net = design.exit_net(module, name, cell, design.port_chain(cell, detail)["end"])


def rtl_name(path):
    return ".".join(part.replace("/", ".") for part in path[:-1] + (FLOP_SUFFIX.sub("", path[-1]),))


def netlist_reference(path):
    return "dut." + "".join(f"{part}." if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ." for part in path)


def instance_ports(module):
    lines = []
    offset = 0
    for port in module.ports:
        width = len(bits_of(port, module.width.get(port)))
        if port in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
            lines.append(f"    .{port}({port})")
        elif module.direction[port] != "input":
            lines.append(f"    .{port}()")
        elif port in CONTROL_PINS:
            lines.append(f"    .{port}(1'b1)")
        else:
            lines.append(f"    .{port}(inputs[{offset + width - 1}:{offset}])")
            offset += width
    return lines, offset


def hex_lines(path, words):
    with open(path, "w") as handle:
        handle.writelines(f"{word:x}\n" for word in words)


def compress(positions):
    ranges = []
    for position in sorted(positions):
        if ranges and ranges[-1][1] == position - 1:
            ranges[-1][1] = position
        else:
            ranges.append([position, position])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)


class Capture:
    def __init__(self, args, out):
        self.args = args
        self.out = out
        self.kit = kit_files()
        modules = {}
        for path in args.netlist:
            if not Path(path).is_file():
                raise ScanError(f"missing netlist {path}")
            modules.update(Parser(path).modules())
        if args.top not in modules:
            raise ScanError(f"no module {args.top} in {' '.join(args.netlist)}")
        self.design = Design(modules, kit_cells([self.kit["cells"], self.kit["sram"]]))
        self.module = modules[args.top]
        self.chains = trace(self.design, args.top)
        missing = {"clk", "scan_en", "scan_in", "scan_out"} - set(self.module.ports)
        if missing:
            raise ScanError(f"{args.top} lacks {' '.join(sorted(missing))}")

        self.flops = []
        self.members = []
        for index, chain in enumerate(self.chains):
            start = bits_of("scan_in", self.module.width.get("scan_in"))[::-1][index]
            flops, parity = chain_flops(self.design, self.module, start)
            if len(flops) != chain["length"] or parity != chain["inverted"]:
                raise ScanError(f"chain {index}: {len(flops)} flops found, the trace gave {chain['length']}")
            first = len(self.flops)
            self.flops += flops
            self.members.append(list(range(first, len(self.flops))))
        self.shift = max(chain["length"] for chain in self.chains)
        self.count = args.patterns + args.directed

    def name(self, flop):
        return "/".join(self.flops[flop][0])

    # each flop to ("bit", variable, position, inverted) or ("code", variable, code bit, inverted), or None
    def map_registers(self):
        registers = self.registers = Registers(self.args.top, self.out)
        self.mapping = []
        taken = set()
        code_flops = {}
        for index, (path, _, cell) in enumerate(self.flops):
            name = rtl_name(path)
            inverted = bool(SET_SUFFIX.search(path[-1])) and "SET_B" not in self.design.cells[cell]
            match = INDEXED.match(name)
            if match and match.group(1) in registers.codes:
                found = ("code", match.group(1), int(match.group(2)), inverted)
                code_flops.setdefault(match.group(1), set()).add(int(match.group(2)))
            elif (bit := registers.find(name)) is not None and bit not in taken:
                found = ("bit", *bit, inverted)
                taken.add(bit)
            else:
                found = None
            self.mapping.append(found)
        self.unmapped = [index for index, found in enumerate(self.mapping) if found is None]

        for variable, codes in registers.codes.items():
            width = len(next(iter(codes.values())))
            if code_flops.get(variable) != set(range(width)):
                raise ScanError(f"state machine {variable}: {width} code bits from Yosys, flops "
                                f"{sorted(code_flops.get(variable, []))} in the netlist")

        # RTL bits that the testbench deposits and reads back; all others are held unknown
        slots = {(found[1], found[2]) for found in self.mapping if found and found[0] == "bit"}
        for variable in registers.codes:
            slots |= {(variable, position) for position in range(registers.width[variable])}
        self.slots = sorted(slots)
        self.slot_index = {slot: index for index, slot in enumerate(self.slots)}
        self.uncovered = {}
        for variable, width in registers.width.items():
            for position in range(width):
                if (variable, position) not in slots:
                    self.uncovered.setdefault(variable, []).append(position)

        self.limited = []
        self.notes = []
        for pattern, limit, reason in state_limits():
            variables = sorted(variable for variable in registers.width if pattern.search(variable))
            for variable in variables:
                if any((variable, position) not in slots for position in range(registers.width[variable])):
                    raise ScanError(f"{variable} is limited to {limit}, but not every bit has a scan flop")
                self.limited.append((variable, limit))
            if variables:
                self.notes.append(f"{len(variables)} registers such as {variables[0]} drawn from 0 to {limit} only, "
                                  f"since {reason}")
        for variable, codes in registers.codes.items():
            inverted = sum(found[3] for found in self.mapping if found and found[1] == variable)
            self.notes.append(f"state machine {variable} re-encoded by synthesis into {len(codes)} flops "
                              f"({inverted} inverted), drawn from its {len(codes)} states only")
        inverted = sum(1 for found in self.mapping if found and found[0] == "bit" and found[3])
        if inverted:
            self.notes.append(f"{inverted} flops hold an asynchronously set register inverted")

        self.srams = []
        for cell, name, _ in self.module.instances:
            if SRAM_CELL.match(cell):
                rtl = name.replace("/", ".")
                if rtl not in registers.srams:
                    raise ScanError(f"SRAM {name} has no counterpart in the RTL")
                self.srams.append((name, rtl, registers.srams[rtl]))
        if len(self.srams) != len(registers.srams):
            raise ScanError(f"{len(self.srams)} SRAMs in the netlist, {len(registers.srams)} in the RTL")

    def variable_value(self, bits, variable):
        value = 0
        for position in range(self.registers.width[variable]):
            bit = bits[self.slot_index[(variable, position)]]
            if bit not in "01":
                return None
            value |= int(bit) << position
        return value

    # the state each flop should hold for RTL values given as one character a slot
    def flop_values(self, bits):
        values = []
        for found in self.mapping:
            if found is None:
                values.append(None)
            elif found[0] == "bit":
                bit = bits[self.slot_index[(found[1], found[2])]]
                values.append(int(bit) ^ found[3] if bit in "01" else None)
            else:
                code = self.registers.codes[found[1]].get(self.variable_value(bits, found[1]))
                values.append(None if code is None else (code[-1 - found[2]] == "1") ^ found[3])
        return values

    def draw_state(self, generator, write=None):
        bits = [str(generator.getrandbits(1)) for _ in self.slots]
        for variable, limit in self.limited:
            value = generator.randint(0, limit)
            for position in range(self.registers.width[variable]):
                bits[self.slot_index[(variable, position)]] = str((value >> position) & 1)
        for variable, codes in self.registers.codes.items():
            value = generator.choice(sorted(codes))
            for position in range(self.registers.width[variable]):
                bits[self.slot_index[(variable, position)]] = str((value >> position) & 1)
        if write:
            carried, written = write
            for variable, first, width, value in carried:
                self.place(bits, variable, first, width, value, True)
            for variable, first, width, value in written:
                self.place(bits, variable, first, width, ~value & ((1 << width) - 1), False)
        values = self.flop_values(bits)
        self.rtl_states.append(bits)
        self.flop_states.append([generator.getrandbits(1) if value is None else value for value in values])

    # A written bit without a scan flop is left alone, but the write itself must load in full.
    def place(self, bits, variable, first, width, value, carried):
        if variable not in self.registers.width:
            raise ScanError(f"no register {variable} in the RTL for the directed patterns")
        for position in range(width):
            slot = self.slot_index.get((variable, first + position))
            if slot is not None:
                bits[slot] = str((value >> position) & 1)
            elif carried:
                raise ScanError(f"{variable} bit {first + position} has no scan flop, so no write can be loaded")

    # one configuration write a pattern, in every tile at once and at the top also in the register block
    def directed_writes(self, generator):
        constants = package_constants()
        prefixes = sorted(variable.removesuffix("cfg_valid_q") for variable in self.registers.width
                          if variable.endswith("cfg_valid_q"))
        blocks = "u_regs.pe_mask" in self.registers.width
        addresses = tile_addresses(constants)
        count = max(len(addresses), len(BLOCK_ADDRESSES) if blocks else 0)
        writes = []
        for index in range(self.args.directed):
            carried, written = [], []
            for prefix in prefixes:
                write = tile_write(prefix, addresses[index % len(addresses)], generator.getrandbits(32), constants)
                carried += write[0]
                written += write[1]
            if blocks:
                write = block_write(BLOCK_ADDRESSES[index % len(BLOCK_ADDRESSES)], generator.getrandbits(32),
                                    generator.getrandbits(12))
                carried += write[0]
                written += write[1]
            writes.append((carried, written))
        return writes, count, len(prefixes)

    def make_patterns(self):
        generator = random.Random(self.args.seed)
        count = self.args.patterns
        self.rtl_states = []
        self.flop_states = []
        for _ in range(count):
            self.draw_state(generator)

        # the directed set draws from its own generator, so that the random set stays as it was
        directed = random.Random(f"directed {self.args.seed}")
        writes, self.write_count, tiles = self.directed_writes(directed)
        for write in writes:
            self.draw_state(directed, write)

        # scan_in before each shift edge: the first bit shifted ends in the last flop of the chain
        words = []
        for state in self.flop_states:
            for cycle in range(self.shift):
                word = 0
                for chain, members in enumerate(self.members):
                    position = len(members) - self.shift + cycle
                    if position >= 0:
                        flop = members[len(members) - 1 - position]
                        word |= (state[flop] ^ self.flops[flop][1]) << chain
                words.append(word)
        hex_lines(self.out / "shift.hex", words)
        hex_lines(self.out / "states.hex", (sum(bit << flop for flop, bit in enumerate(state))
                                            for state in self.flop_states))
        hex_lines(self.out / "rtl_states.hex", (int("".join(reversed(bits)), 2) for bits in self.rtl_states))
        inputs = [generator.getrandbits(self.input_bits) for _ in range(count)]
        inputs += [directed.getrandbits(self.input_bits) for _ in writes]
        hex_lines(self.out / "inputs.hex", inputs)

        # each macro's words, then its two read registers
        words = [generator.getrandbits(width) for _ in range(count) for _, _, (depth, width) in self.srams
                 for _ in range(depth + 2)]
        words += [directed.getrandbits(width) for _ in writes for _, _, (depth, width) in self.srams
                  for _ in range(depth + 2)]
        hex_lines(self.out / "sram.hex", words + [0])
        return tiles

    def write_includes(self):
        lines, self.input_bits = instance_ports(self.module)
        sram_words = sum(depth + 2 for _, _, (depth, _) in self.srams)
        header = [f"localparam CHAINS = {len(self.chains)};",
                  f"localparam FLOPS = {len(self.flops)};",
                  f"localparam SLOTS = {len(self.slots)};",
                  f"localparam SHIFT = {self.shift};",
                  f"localparam INPUT_BITS = {max(self.input_bits, 1)};",
                  f"localparam HCLK_PULSES = {int('hclk' in self.module.ports)};",
                  f"localparam PATTERNS = {self.count};",
                  f"localparam SRAM_WORDS = {sram_words};",
                  f"localparam SRAM_WIDTH = {max([width for _, _, (_, width) in self.srams], default=1)};",
                  "",
                  "reg [CHAINS - 1:0] scan_in = '0;",
                  "wire [CHAINS - 1:0] scan_out;",
                  "reg [INPUT_BITS - 1:0] inputs = '0;",
                  "",
                  f"{self.args.top} dut (",
                  ",\n".join(lines),
                  ");",
                  ""]
        (self.out / "dut.vh").write_text("\n".join(header))

        # netlist: every flop read back through the hierarchy after the load
        lines = ["task sample_state;", "  begin"]
        lines += [f"    sampled[{index}] = {netlist_reference(flop[0])}Q;" for index, flop in enumerate(self.flops)]
        lines += ["  end", "endtask", ""]
        lines += self.sram_task([netlist_reference((name,)) + SRAM_MODEL for name, _, _ in self.srams])
        (self.out / "netlist.vh").write_text("\n".join(lines))

        self.rtl_lines = self.rtl_include(set())

    # RTL: every register deposited, unknown where no slot covers it, and the slots read back
    def rtl_include(self, bitwise):
        by_variable = {}
        for index, (variable, position) in enumerate(self.slots):
            by_variable.setdefault(variable, []).append((position, index))
        widest = max(self.registers.width.values())
        deposit = ["task deposit_state;", "  begin"]
        readback = ["task read_state;", "  begin", "    result = 'x;"]
        lines = {}
        for variable in sorted(self.registers.width):
            reference = f"dut.{variable}"
            width = self.registers.width[variable]
            covered = dict(by_variable.get(variable, []))
            if variable in bitwise:
                for position in range(width):
                    value = f"state[{covered[position]}]" if position in covered else "1'bx"
                    deposit.append(f"    {reference}[{self.registers.index(variable, position)}] = {value};")
            else:
                deposit.append("    work = 'x;")
                deposit += [f"    work[{position}] = state[{index}];" for position, index in covered.items()]
                deposit.append(f"    {reference} = work[{width - 1}:0];")
                lines[len(deposit) + 2] = variable
            if covered:
                readback.append(f"    work = {reference};")
                readback += [f"    result[{index}] = work[{position}];" for position, index in covered.items()]
        text = [f"reg [{widest - 1}:0] work;", ""] + deposit + ["  end", "endtask", ""]
        text += readback + ["  end", "endtask", ""]
        text += self.sram_task([f"dut.{rtl}.{SRAM_MODEL}" for _, rtl, _ in self.srams])
        (self.out / "rtl.vh").write_text("\n".join(text))
        return lines

    def sram_task(self, models):
        lines = ["task load_sram(input integer index);", "  integer address;", "  integer base;", "  begin",
                 "    base = index * SRAM_WORDS;"]
        offset = 0
        for model, (_, _, (depth, _)) in zip(models, self.srams):
            lines += [f"    for (address = 0; address < {depth}; address = address + 1)",
                      f"      {model}.mem_arr[address] = sram_words[base + {offset} + address];",
                      f"    {model}.dr_a_r = sram_words[base + {offset + depth}];",
                      f"    {model}.dr_b_r = sram_words[base + {offset + depth + 1}];"]
            offset += depth + 2
        return lines + ["  end", "endtask", ""]

    def compile(self, kind):
        kit = self.kit
        models = [kit["cells"], kit["primitives"], kit["sram"], kit["sram_core"]]
        build = self.out / kind
        build.mkdir(exist_ok=True)
        if kind == "netlist":
            sources = [HERE.parent / "scan" / "scan_cells.v",
                       *simulation_netlists(self.args.netlist, self.design, build)]
            defines = ["-DNETLIST"]
        else:
            sources = rtl_sources()
            defines = []
        # FUNCTIONAL selects the SRAM model without timing checks
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-o", str(build / "capture.vvp"),
                   "-I", str(self.out), "-s", "capture_tb", str(HERE / "capture_tb.sv"), *map(str, sources),
                   *map(str, models)]
        log = build / "compile.log"
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)

        # An enum takes no vector without a cast, so those variables are deposited bit by bit instead.
        if status.returncode != 0 and kind == "rtl":
            bitwise = {self.rtl_lines.get(int(line)) for line in CAST_ERROR.findall(log.read_text())}
            if bitwise and None not in bitwise:
                self.rtl_lines = self.rtl_include(bitwise)
                with open(log, "w") as handle:
                    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            sys.stdout.write(log.read_text()[-3000:])
            raise ScanError(f"iverilog failed on the {kind} testbench, see {log}")
        return build / "capture.vvp"

    def simulate(self, kind, program, first, last):
        name = f"{kind}_{first}"
        command = ["vvp", "-n", str(program), f"+data={self.out}", f"+output={self.out / (name + '.txt')}",
                   f"+first={first}", f"+last={last}"]
        if self.args.same_cycle:
            command.append("+same_cycle")
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=self.args.timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{kind} simulation of patterns {first} to {last} did not finish within "
                            f"{self.args.timeout} s")
        text = run.stdout + run.stderr
        (self.out / (name + ".log")).write_text(text)
        if run.returncode != 0:
            raise ScanError(f"vvp exited with {run.returncode} on the {kind} testbench")

        verdict = None
        notes = []
        for line in text.splitlines():
            line = line.strip()
            if match := (NETLIST_VERDICT if kind == "netlist" else RTL_VERDICT).match(line):
                verdict = match
            elif NOTE_LINE.match(line):
                notes.append(line)
            elif line and not ROUTINE_LINE.match(line):
                raise ScanError(f"unexpected simulation output: {line}")
        if verdict is None or (int(verdict.group(1)), int(verdict.group(2))) != (first, last):
            raise ScanError(f"the {kind} testbench gave no verdict for patterns {first} to {last}")

        results = {}
        output = self.out / (name + ".txt")
        if output.is_file():
            for line in output.read_text().splitlines():
                index, _, bits = line.partition(" ")
                results[int(index)] = bits
        return verdict, notes, results

    def run(self):
        count = self.count
        jobs = max(1, min(self.args.jobs, count))
        ranges = [(count * job // jobs, count * (job + 1) // jobs - 1) for job in range(jobs)]
        with ThreadPoolExecutor(max_workers=2) as pool:
            programs = [pool.submit(self.compile, kind) for kind in ("netlist", "rtl")]
            netlist_program, rtl_program = (program.result() for program in programs)
        # the RTL run is short, so it takes one of the jobs' places first
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            rtl = pool.submit(self.simulate, "rtl", rtl_program, 0, count - 1)
            netlist = [pool.submit(self.simulate, "netlist", netlist_program, first, last) for first, last in ranges]
            return [job.result() for job in netlist], rtl.result()

    def compare(self, netlist, rtl):
        failures = []
        unloaded = {}
        cycles = load_mismatches = protocol_errors = 0
        for verdict, notes, results in netlist:
            for note in notes:
                print(f"{note} (netlist)")
            unloaded.update(results)
            cycles += int(verdict.group(3))
            load_mismatches += int(verdict.group(4))
            protocol_errors += int(verdict.group(5))
            if verdict.group(6) != ("FAIL" if int(verdict.group(4)) or int(verdict.group(5)) else "pass"):
                failures.append(f"netlist verdict {verdict.group(6)} against its counts")
        verdict, notes, reference = rtl
        for note in notes:
            print(f"{note} (RTL)")
        if verdict.group(5) != ("FAIL" if int(verdict.group(4)) else "pass"):
            failures.append(f"RTL verdict {verdict.group(5)} against its counts")
        if load_mismatches:
            failures.append(f"{load_mismatches} load mismatches")
        if protocol_errors or int(verdict.group(4)):
            failures.append(f"{protocol_errors} protocol errors in the netlist runs, {verdict.group(4)} in the RTL run")
            return 0, 0, 0, cycles, failures
        for kind, results in (("netlist", unloaded), ("RTL", reference)):
            if sorted(results) != list(range(self.count)):
                raise ScanError(f"the {kind} runs lack the results of some patterns")

        chains = len(self.chains)
        compared = mismatches = unknown = changed = shown = 0
        by_flop = {}
        for pattern in range(self.count):
            samples = unloaded[pattern]
            bits = reference[pattern][::-1]
            if len(samples) != self.shift * chains or len(bits) != len(self.slots):
                raise ScanError(f"pattern {pattern}: results of the wrong length")
            expected = self.flop_values(bits)
            for chain, members in enumerate(self.members):
                inverted = self.chains[chain]["inverted"]
                for position, flop in enumerate(members):
                    if self.mapping[flop] is None:
                        continue
                    sample = samples[(len(members) - 1 - position) * chains + chains - 1 - chain]
                    captured = int(sample) ^ inverted ^ self.flops[flop][1] if sample in "01" else sample
                    compared += 1
                    changed += expected[flop] is not None and expected[flop] != self.flop_states[pattern][flop]
                    if expected[flop] is None or captured not in (0, 1):
                        unknown += 1
                    elif captured != expected[flop]:
                        mismatches += 1
                    else:
                        continue
                    by_flop[flop] = by_flop.get(flop, 0) + 1
                    if shown < self.args.show:
                        print(f"capture: pattern {pattern}, {self.name(flop)}: netlist {captured}, RTL "
                              f"{'x' if expected[flop] is None else int(expected[flop])}")
                        shown += 1

        # register bits that took a new value, over the random set and over both sets
        changed_random = set()
        changed_all = set()
        for pattern in range(self.count):
            loaded = self.rtl_states[pattern]
            taken = {slot for slot, bit in enumerate(reference[pattern][::-1]) if bit in "01" and bit != loaded[slot]}
            changed_all |= taken
            if pattern < self.args.patterns:
                changed_random |= taken
        self.changed = (len(changed_random), len(changed_all))
        held = {}
        for slot, (variable, position) in enumerate(self.slots):
            if slot not in changed_all:
                held.setdefault(variable, []).append(position)
        with open(self.out / "unchanged.txt", "w") as handle:
            for variable, positions in sorted(held.items()):
                handle.write(f"{variable} {compress(positions)}\n")

        with open(self.out / "mismatches.txt", "w") as handle:
            for flop, total in sorted(by_flop.items(), key=lambda item: -item[1]):
                handle.write(f"{total} {self.name(flop)} {self.mapping[flop]}\n")
        print(f"capture: {self.args.top}: {changed} of the compared bits took a new value in capture")
        if not changed:
            failures.append("capture changed no bit")
        if mismatches:
            failures.append(f"{mismatches} mismatches")
        if unknown:
            failures.append(f"{unknown} unknown bits")
        if self.unmapped:
            failures.append(f"{len(self.unmapped)} unmapped flops")
        return compared, mismatches, unknown, cycles, failures


def check(args, out):
    capture = Capture(args, out)
    top = args.top
    lengths = " ".join(str(chain["length"]) for chain in capture.chains)
    print(f"capture: {top}: {len(capture.flops)} scan flops on {len(capture.chains)} chains of {lengths}, "
          f"{capture.shift} shift cycles a pattern")
    capture.map_registers()
    for flop in capture.unmapped:
        print(f"capture: {top}: unmapped scan flop {capture.name(flop)}")
    print(f"capture: {top}: {len(capture.flops) - len(capture.unmapped)} scan flops mapped to RTL registers, "
          f"{len(capture.unmapped)} unmapped")
    for variable, positions in sorted(capture.uncovered.items()):
        print(f"capture: {top}: RTL register {variable} bits {compress(positions)} have no scan flop, "
              f"held unknown in the reference")
    for note in capture.notes:
        print(f"capture: {top}: {note}")
    print(f"capture: {top}: {len(capture.srams)} SRAMs filled alike in both simulations")

    capture.write_includes()
    tiles = capture.make_patterns()
    if args.directed:
        where = f"{tiles} tiles" if tiles > 1 else "the tile"
        if "u_regs.pe_mask" in capture.registers.width:
            where += " and the register block"
        print(f"capture: {top}: {args.directed} directed patterns after the random ones, each a configuration write "
              f"in {where}; {capture.write_count} reach every configuration register")
    started = time.monotonic()
    netlist, rtl = capture.run()
    compared, mismatches, unknown, cycles, failures = capture.compare(netlist, rtl)
    if compared:
        line = f"capture: {top}: {capture.changed[0]} of {len(capture.slots)} register bits took a new value in the " \
               f"{args.patterns} random patterns"
        if args.directed:
            line += f", {capture.changed[1]} with the {args.directed} directed ones"
        print(line)
    patterns = f"{args.patterns} random and {args.directed} directed" if args.directed else f"{args.patterns}"
    print(f"capture: {top}: {len(capture.flops)} scan flops, {len(capture.chains)} chains, {patterns} patterns, "
          f"{compared} bits compared, {mismatches} mismatches, {unknown} unknown, {len(capture.unmapped)} unmapped "
          f"flops, {cycles} netlist test cycles in {time.monotonic() - started:.0f} s, "
          f"{'FAIL' if failures else 'pass'}")
    print("capture: no ATPG tool is installed here, so no fault coverage is given; the patterns are random"
          + (" or directed at configuration writes" if args.directed else ""))
    if failures:
        raise ScanError(f"{top}: capture failed: {', '.join(failures)}")


def main():
    global RTL
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default=str(RTL), help="folder of the RTL to compare with")
    parser.add_argument("--patterns", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--directed", type=int, default=0,
                        help="patterns after the random ones that each load a configuration write")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=36000, help="seconds for each simulation")
    parser.add_argument("--show", type=int, default=20, help="failing bits to print")
    parser.add_argument("--same-cycle", action="store_true",
                        help="bad input: pulse clk and hclk in the same capture cycle")
    parser.add_argument("--expect-failure", metavar="PATTERN",
                        help="bad input: pass only if the check fails with a message matching PATTERN")
    args = parser.parse_args()
    RTL = Path(args.rtl).resolve()
    if not (RTL / "tcpa_pkg.sv").is_file():
        print(f"capture: no tcpa_pkg.sv in {RTL}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        check(args, out)
    except ScanError as error:
        message = str(error)
        print(f"capture: {message}")
        if args.expect_failure:
            if re.search(args.expect_failure, message):
                print("capture: bad input caught as expected")
                return 0
            print(f"capture: bad input failed, but not with /{args.expect_failure}/")
        return 1
    if args.expect_failure:
        print("capture: bad input passed the check")
        return 1
    print(f"capture: {args.top} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

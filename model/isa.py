import re

INSTR_DEPTH = 18

ALU_OPS = ["add", "sub", "and", "or", "xor", "asr", "shl", "mov"]
MAC_OPS = ["nop", "mul", "mac", "rsv"]
BRANCH_OPS = ["next", "loop0", "loop1", "jump"]

# sources 13 to 15 and destinations 12 to 15 alias one another; the suffixed
# names keep every encoding distinct so that disassembly is lossless
SOURCES = ["r0", "r1", "r2", "r3", "r4", "r5", "r6", "r7",
           "n", "e", "s", "w", "accn", "zero", "zero1", "zero2"]
DESTINATIONS = ["r0", "r1", "r2", "r3", "r4", "r5", "r6", "r7",
                "o0", "o1", "o2", "o3", "none", "none1", "none2", "none3"]
REGISTERS = SOURCES[:8]

SOURCE_FIFO_FIRST = 8
SOURCE_ACCN = 12
DESTINATION_OUTPUT_FIRST = 8
DESTINATION_NONE = 12


class AssemblyError(ValueError):
    pass


def encode(alu_op=7, alu_a=0, alu_b=0, alu_dst=DESTINATION_NONE, imm=0,
           mac_op=0, mac_src=0, mac_reg=0, br_op=0, br_target=0):
    fields = [(imm, 2), (alu_op, 8), (alu_a, 16), (alu_b, 16), (alu_dst, 16),
              (mac_op, 4), (mac_src, 16), (mac_reg, 8), (br_op, 4), (br_target, 32)]
    for value, limit in fields:
        if not 0 <= value < limit:
            raise AssemblyError(f"field value {value} out of range")
    return ((imm << 31) | (alu_op << 28) | (alu_a << 24) | (alu_b << 20) | (alu_dst << 16)
            | (mac_op << 14) | (mac_src << 10) | (mac_reg << 7) | (br_op << 5) | br_target)


def decode(word):
    return {
        "imm": (word >> 31) & 1,
        "alu_op": (word >> 28) & 7,
        "alu_a": (word >> 24) & 15,
        "alu_b": (word >> 20) & 15,
        "alu_dst": (word >> 16) & 15,
        "mac_op": (word >> 14) & 3,
        "mac_src": (word >> 10) & 15,
        "mac_reg": (word >> 7) & 7,
        "br_op": (word >> 5) & 3,
        "br_target": word & 31,
    }


def fifos_named(fields):
    # the ALU slot always reads its sources; a MAC nop reads nothing
    named = set()
    sources = [fields["alu_a"]]
    if not fields["imm"]:
        sources.append(fields["alu_b"])
    if fields["mac_op"] in (1, 2):
        sources.append(fields["mac_src"])
    for source in sources:
        if SOURCE_FIFO_FIRST <= source < SOURCE_ACCN:
            named.add(source - SOURCE_FIFO_FIRST)
    return named


def disassemble(word):
    f = decode(word)
    alu_name = ALU_OPS[f["alu_op"]] + (".i" if f["imm"] else "")
    b = f"#{f['alu_b']}" if f["imm"] else SOURCES[f["alu_b"]]
    alu = f"{alu_name} {DESTINATIONS[f['alu_dst']]}, {SOURCES[f['alu_a']]}, {b}"
    mac = f"{MAC_OPS[f['mac_op']]} {SOURCES[f['mac_src']]}, {REGISTERS[f['mac_reg']]}"
    branch = f"{BRANCH_OPS[f['br_op']]} {f['br_target']}"
    return f"{alu} | {mac} | {branch}"


def _lookup(table, name, what):
    try:
        return table.index(name)
    except ValueError:
        raise AssemblyError(f"unknown {what} '{name}'") from None


def _operands(text):
    return [item.strip() for item in text.split(",")] if text.strip() else []


def assemble(line):
    fields = {}
    for slot in (part.strip() for part in line.split("|")):
        if not slot:
            continue
        match = re.fullmatch(r"([a-z0-9.]+)\s*(.*)", slot)
        if not match:
            raise AssemblyError(f"cannot parse '{slot}'")
        mnemonic, rest = match.groups()
        args = _operands(rest)
        base = mnemonic.removesuffix(".i")

        if base in ALU_OPS:
            if "alu_op" in fields:
                raise AssemblyError("two ALU slots")
            fields["alu_op"] = ALU_OPS.index(base)
            if len(args) not in (2, 3):
                raise AssemblyError(f"ALU slot needs 2 or 3 operands: '{slot}'")
            fields["alu_dst"] = _lookup(DESTINATIONS, args[0], "destination")
            fields["alu_a"] = _lookup(SOURCES, args[1], "source")
            b = args[2] if len(args) == 3 else "r0"
            if b.startswith("#"):
                if not mnemonic.endswith(".i"):
                    raise AssemblyError("an immediate needs the .i form")
                fields["imm"] = 1
                fields["alu_b"] = int(b[1:], 0)
            else:
                if mnemonic.endswith(".i"):
                    raise AssemblyError("immediate form needs a #value")
                fields["alu_b"] = _lookup(SOURCES, b, "source")

        elif base in MAC_OPS:
            if "mac_op" in fields:
                raise AssemblyError("two MAC slots")
            fields["mac_op"] = MAC_OPS.index(base)
            if args:
                if len(args) != 2:
                    raise AssemblyError(f"MAC slot needs 2 operands: '{slot}'")
                fields["mac_src"] = _lookup(SOURCES, args[0], "source")
                fields["mac_reg"] = _lookup(REGISTERS, args[1], "register")
            elif base in ("mul", "mac"):
                raise AssemblyError(f"'{base}' needs operands")

        elif base in BRANCH_OPS:
            if "br_op" in fields:
                raise AssemblyError("two branch slots")
            fields["br_op"] = BRANCH_OPS.index(base)
            if args:
                fields["br_target"] = int(args[0], 0)
            elif base != "next":
                raise AssemblyError(f"'{base}' needs a target")
        else:
            raise AssemblyError(f"unknown mnemonic '{mnemonic}'")
    return encode(**fields)


def assemble_program(lines):
    words = []
    for line in lines:
        line = line.split(";")[0].strip()
        if line:
            words.append(assemble(line))
    if len(words) > INSTR_DEPTH:
        raise AssemblyError(f"program has {len(words)} words, memory holds {INSTR_DEPTH}")
    return words

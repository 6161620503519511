import random
import sys

from . import isa
from .array import Array, CTRL, STREAM_STALLS, XBAR_SEL0, XBAR_SEL1
from .pe import narrow, alu, ProcessingElement, EAST, WEST
from .script import pe

FIELD_RANGES = {"imm": 2, "alu_op": 8, "alu_a": 16, "alu_b": 16, "alu_dst": 16, "mac_op": 4,
                "mac_src": 16, "mac_reg": 8, "br_op": 4, "br_target": 32}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, label):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {label}")


def round_trip(results):
    rng = random.Random(7)
    for field, limit in FIELD_RANGES.items():
        for value in range(limit):
            for _ in range(8):
                fields = {name: rng.randrange(top) for name, top in FIELD_RANGES.items()}
                fields[field] = value
                word = isa.encode(**fields)
                text = isa.disassemble(word)
                results.check(isa.assemble(text) == word and isa.decode(word) == fields,
                              f"round trip {field}={value}: {text}")
    for _ in range(20000):
        word = rng.getrandbits(32)
        results.check(isa.assemble(isa.disassemble(word)) == word, f"round trip {word:#010x}")

    nop = isa.assemble("")
    results.check(isa.disassemble(nop) == "mov none, r0, r0 | nop r0, r0 | next 0", "default word")
    for text in ("add", "mul r1", "loop0", "add o0, r1, #3", "mac e, e", "jump 1 | jump 2"):
        try:
            isa.assemble(text)
            results.check(False, f"'{text}' accepted")
        except isa.AssemblyError:
            results.check(True, text)


def arithmetic(results):
    cases = [
        (0, 0, 0), (0x7FFFFFFF, 0, 32767), (-0x80000000, 0, -32768), (5, 1, 3), (-5, 1, -2),
        (3, 1, 2), (-3, 1, -1), (1 << 30, 31, 1), (-(1 << 30), 31, 0), (-0x80000000, 31, -1),
        (0x7FFFFFFF, 31, 1), (16384, 15, 1), (-16384, 15, 0), (-16385, 15, -1),
        (0x7FFFFFFF, 15, 32767), (-0x80000000, 15, -32768), (0x7FFF8000, 16, 32767),
    ]
    for acc, shift, expected in cases:
        results.check(narrow(acc, shift) == expected, f"narrow({acc}, {shift})")
    results.check(alu(5, 0x8000, 0x13) == 0xF000, "asr uses B[3:0]")
    results.check(alu(6, 0x0001, 0xF) == 0x8000, "shl by 15")
    results.check(alu(1, 0x0000, 0x0001) == 0xFFFF, "sub wraps")
    results.check(alu(7, 0x1234, None) == 0x1234, "mov ignores B")


def run_single(program, regs=None, shift=0, inputs=(), reads=EAST, cycles=60, reload=(0, 0)):
    """One PE fed on one fifo, output o0 on its east link, drained every cycle."""
    element = ProcessingElement("test")
    for index, word in enumerate(isa.assemble_program(program)):
        element.configure(index, word)
    for register, value in (regs or {}).items():
        element.configure(0x20 + register, value)
    element.configure(0x28, 1 | shift << 8 | (1 << (16 + reads)))
    element.configure(0x29, 1 << 4)
    element.configure(0x2A, reload[0] | reload[1] << 16)
    element.clear()
    pending = list(inputs)
    outputs = []
    for _ in range(cycles):
        if element.link_valid[EAST]:
            outputs.append(element.link_data[EAST])
        in_valid = [0] * 4
        in_data = [0] * 4
        if pending:
            in_valid[reads], in_data[reads] = 1, pending[0]
            if element.fifos[reads].ready:
                pending.pop(0)
        element.edge(in_valid, in_data, [0, 1, 0, 0])
    return outputs, element


def pipeline(results):
    # bypass from E to D
    out, _ = run_single(["add.i r1, r1, #1", "add o0, r1, r1", "jump 2"], regs={1: 4})
    results.check(out == [10], f"bypass {out}")

    # accn of instruction j reflects the multiplies up to j-4
    program = ["mov o0, accn | mul r1, r2"] + ["mov o0, accn"] * 6 + ["jump 7"]
    out, _ = run_single(program, regs={1: 3, 2: 5})
    results.check(out == [0, 0, 0, 0, 15, 15, 15], f"accn distance {out}")

    # the same distance holds across a stall on an empty fifo
    program = ["mov o0, accn | mul r1, r2", "mov o0, e", "mov o0, accn", "mov o0, accn",
               "mov o0, accn", "jump 5"]
    out, _ = run_single(program, regs={1: 3, 2: 5}, inputs=[], cycles=30)
    results.check(out == [0], f"stall holds pipeline {out}")

    # loops: body runs reload+1 times, nested counters reload on exit
    program = ["add.i r1, r1, #1 | loop0 0", "mov o0, r1 | loop1 0", "jump 2"]
    out, _ = run_single(program, regs={1: 0}, reload=(2, 1), cycles=40)
    results.check(out == [3, 6], f"nested loops {out}")

    # a branch to an address beyond the memory halts after its own slots
    out, element = run_single(["mov o0, r1 | jump 20", "mov o0, r2"], regs={1: 9, 2: 8})
    results.check(out == [9] and element.status_halt == 1, f"halt on far target {out}")

    # one fifo named twice is read once
    out, _ = run_single(["add o0, e, e", "add o0, e, e | jump 0"], inputs=[1, 2, 3], cycles=30)
    results.check(out == [2, 4, 6], f"fifo read once {out}")


def interconnect(results):
    # route-through to a neighbour and back: every word arrives once and in order; words
    # are put straight into the spine fifo and taken from the source stage, which no
    # destination selects and so would discard at the next edge
    array = Array()
    array.pe_mask = 1 << pe("l0.pe1") | 1 << pe("l0.pe0")
    array.ahb_write(0x800 + 4 * 0x28, 1)
    array.pe_mask = 1 << pe("l0.pe1")
    array.ahb_write(0x800, isa.assemble("jump 0"))
    array.ahb_write(0x800 + 4 * 0x29, 6 << 12 | 8 << 4)
    array.pe_mask = 1 << pe("l0.pe0")
    array.ahb_write(0x800, isa.assemble("jump 0"))
    array.ahb_write(0x800 + 4 * 0x29, 6 << 4)
    element0, element1 = array.pes[pe("l0.pe0")], array.pes[pe("l0.pe1")]
    array.start_pending = 1
    array.step(0, (0, 0), 1)
    sent, received = list(range(100, 140)), []
    for _ in range(80):
        fifo = element1.fifos[EAST]
        if sent and fifo.ready:
            fifo.words.append(sent.pop(0))
            fifo.ready = int(len(fifo.words) < 2)
        array.step(0, (0, 0), 1)
        if array.source_stages[0].words:
            received.append(array.source_stages[0].words.pop(0))
            array.source_stages[0].ready = 1
    results.check(received == list(range(100, 140)), f"route-through loop {received[:6]}")
    results.check(not element0.fifos[EAST].words and not element1.fifos[WEST].words, "loop drained")


def stall_fields(array):
    value = array.ahb_read(STREAM_STALLS)
    return value & 0xFFFF, value >> 16


def stream_stalls(results):
    array = Array()
    beat = (0x0123_4567_89AB_CDEF, 0)
    results.check(stall_fields(array) == (0, 0), "stall counters at reset")

    # a beat offered while stopped is refused at every edge
    for _ in range(5):
        array.step(1, beat, 1)
    results.check(stall_fields(array) == (5, 0), f"input stalls while stopped {stall_fields(array)}")
    array.step(0, beat, 0)
    results.check(stall_fields(array) == (5, 0), "no stall without an offered beat")

    # one block through the lanes with the result stream held for 37 edges after its first beat
    array.ahb_write(XBAR_SEL0, 0x76FF_FFFF)
    array.ahb_write(XBAR_SEL1, 0x98)
    array.ahb_write(STREAM_STALLS, 0)
    array.ahb_write(CTRL, 1)
    sent = held = 0
    taken = []
    while len(taken) < 256:
        offered = sent < 256
        ready = not array.out_beats or held >= 37
        if array.out_beats and not ready:
            held += 1
        accepted = offered and array.s_ready
        result = array.step(offered, (sent, int(sent == 255)), ready)
        sent += accepted
        if result is not None:
            taken.append(result)
        if array.cycle > 5000:
            break
    results.check(len(taken) == 256 and taken[-1][1] == 1, f"pass-through block {len(taken)} beats")
    # the first beat also meets the start edge, before s_ready rises
    results.check(stall_fields(array) == (1, 37), f"result stalls of a held block {stall_fields(array)}")

    # a write is never refused while running, and a clear meeting a refused beat leaves 1
    array.ahb_write(CTRL, 0)
    array.step(0, beat, 1)
    results.check(array.ahb_write(STREAM_STALLS, 0xFFFF_FFFF), "clear accepted")
    array.step(1, beat, 1)
    results.check(stall_fields(array) == (1, 0), f"clear at a counted edge {stall_fields(array)}")

    # a read gives the count from before its edge
    before = stall_fields(array)
    array.step(1, beat, 1)
    results.check(before == (1, 0) and stall_fields(array) == (2, 0), "read before the edge")

    # saturation, and the clear afterwards
    array.input_stalls = 0xFFFD
    for _ in range(4):
        array.step(1, beat, 1)
    results.check(stall_fields(array) == (0xFFFF, 0), f"saturation {stall_fields(array)}")
    array.ahb_write(STREAM_STALLS, 0)
    results.check(stall_fields(array) == (0, 0), "clear after saturation")

    # core reset, whose synchronizer edges count nothing and refuse every access
    array.step(1, beat, 1)
    array.core_reset()
    results.check(array.ahb_read(STREAM_STALLS) is None and not array.ahb_write(STREAM_STALLS, 0),
                  "access during the core reset synchronizer")
    for _ in range(3):
        array.step(1, beat, 1)
    results.check(stall_fields(array) == (1, 0), f"stalls after a core reset {stall_fields(array)}")


def main():
    results = Results()
    round_trip(results)
    arithmetic(results)
    pipeline(results)
    interconnect(results)
    stream_stalls(results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

import random

from . import kernels
from .array import STATUS, XBAR_SEL0, CONFIG_WINDOW
from .script import Script, block_beats, pe

ALL_PES = [f"{tile}.pe{position}" for tile in ("l0", "l1", "l2", "r0", "r1", "r2") for position in (0, 1)]
SPECIAL_WORDS = [0x7FFF, 0x8000, 0xFFFF, 0x0000, 0x0001, 0x4000, 0xC000, 0x00FF, 0x8001, 0x7FFE]


def lane_words(rng, count, special=True):
    words = [rng.randrange(0x10000) for _ in range(count)]
    if special:
        for k, word in enumerate(SPECIAL_WORDS):
            words[k] = word
    return words


def blocks(rng, count, special=True):
    beats = []
    for _ in range(count):
        beats += block_beats([lane_words(rng, 256, special) for _ in range(4)])
    return beats


def deactivate_others(script, used):
    others = [name for name in ALL_PES if name not in used]
    if others:
        script.pe_ctrl(others, active=0)


def pad_program(body, outputs, register="r0"):
    """Fill the result block with copies of a register through loop1, then halt."""
    pad = 256 - outputs
    at = len(body)
    return body + [f"mov o0, {register} | loop1 {at}", f"jump {at + 1}"], pad - 1


# isa

ALU_REGISTERS = [0x0013, 0x7FFF, 0x8000, 0x1234, 0xFFFF, 0x0005, 0x0F0F, 0xA5A5]

ALU_REGISTER_PROGRAM = [
    "add o0, r1, r2",
    "sub o0, r2, r1",
    "and o0, r3, r7",
    "or o0, r3, r6",
    "xor o0, r4, r7",
    "asr o0, r2, r5",
    "shl o0, r3, r5",
    "mov o0, r7",
    "asr o0, r7, r0",
    "shl o0, r4, r0",
    "add r1, r1, r1",
    "sub o0, r1, r3",
    "add r2, r1, e",
    "xor o0, r2, r1",
]

ALU_IMMEDIATE_PROGRAM = [
    "add.i o0, r1, #15",
    "sub.i o0, r2, #1",
    "and.i o0, r7, #12",
    "or.i o0, r2, #9",
    "xor.i o0, r4, #15",
    "asr.i o0, r2, #15",
    "shl.i o0, r3, #15",
    "mov.i o0, r3, #7",
    "asr.i o0, e, #4",
    "shl.i o0, e, #0",
    "add.i r5, r5, #1",
    "add.i r5, r5, #1",
    "add.i o0, r5, #0",
    "sub o0, zero, r5",
]

LOOP_PROGRAM = [
    "add.i r1, r1, #1",
    "add.i r2, r2, #1",
    "add o0, r1, r2 | loop0 1",
    "mov o0, r1 | loop1 0",
    "jump 6",
    "mov o0, r7",
    "sub o0, r2, r1",
    "mov o0, e",
    "mov o0, e | jump 7",
]

SOURCE_PROGRAM = [
    "add o0, e, n",
    "sub o0, e, s",
    "xor o0, w, e",
    "mov o0, accn | mul n, r1",
    "add o0, e, e",
    "or o0, s, n",
    "and o0, w, zero1",
    "add o0, accn, zero2 | mac s, r2",
    "mov o0, w",
    "add o0, r3, e | mac w, r3",
    "mov o0, accn",
    "mov o0, accn | mul e, r4",
    "sub o0, n, accn",
    "mov o0, accn",
]

MAC_PROGRAM = [
    "mov o0, accn | mul r2, r2",
    "mov o0, accn | mac r2, r2",
    "mov o0, accn | mac r4, r3",
    "mov o0, accn | mul r5, r3",
    "mov o0, accn | mul r5, r4",
    "mov o0, accn | mul r6, r3",
    "mov o0, accn | mul r6, r4",
    "mov o0, accn | mul r1, r1",
    "mov o0, accn | mac r1, r1",
    "mov o0, accn | mac e, r1",
    "mov o0, accn | mac e, r2",
    "mov o0, accn | mul e, r7",
    "mov o0, accn | mul zero, r7",
    "mov o0, accn",
]
MAC_REGISTERS = [0x0000, 0x7FFF, 0x8000, 0x0001, 0xFFFF, 0x0003, 0x4000, 0x1357]


def isa_case(rng):
    script = Script()
    counts = {"in": 0, "out": 0}

    # phase 1: ALU, immediates, loops, every source class
    used = ["r0.pe1", "r1.pe1", "r2.pe1", "l1.pe1", "l0.pe1", "l2.pe1", "l1.pe0"]
    deactivate_others(script, used)
    program, reload1 = pad_program(ALU_REGISTER_PROGRAM, 12, "r6")
    script.program("r0.pe1", program)
    script.loops("r0.pe1", reload1=reload1)
    program, reload1 = pad_program(ALU_IMMEDIATE_PROGRAM, 12, "r7")
    script.program("r1.pe1", program)
    script.loops("r1.pe1", reload1=reload1)
    for register, value in enumerate(ALU_REGISTERS):
        script.preload(["r0.pe1", "r1.pe1"], register, value)
    script.pe_ctrl(["r0.pe1", "r1.pe1"], reads="e")

    script.program("r2.pe1", LOOP_PROGRAM)
    script.loops("r2.pe1", reload0=2, reload1=1)
    for register, value in ((1, 0), (2, 100), (7, 0xDEAD)):
        script.preload("r2.pe1", register, value)
    script.pe_ctrl("r2.pe1", reads="e")
    script.links(["r0.pe1", "r1.pe1", "r2.pe1"], east="o0")

    program, reload1 = pad_program(SOURCE_PROGRAM, 14, "r5")
    script.program("l1.pe1", program)
    script.loops("l1.pe1", reload1=reload1)
    for register, value in ((1, 0x2000), (2, 0xFFFD), (3, 0x0101), (4, 0x0007), (5, 0x5A5A)):
        script.preload("l1.pe1", register, value)
    script.pe_ctrl("l1.pe1", shift=8, reads="nesw")
    script.links("l1.pe1", north="rt_e", east="o0", south="rt_e", west="rt_e")
    script.program(["l0.pe1", "l2.pe1", "l1.pe0"], ["jump 0"])
    script.pe_ctrl(["l0.pe1", "l2.pe1", "l1.pe0"])
    script.links("l0.pe1", north="rt_n")
    script.links("l2.pe1", south="rt_s")
    script.links("l1.pe0", east="rt_e")

    # lanes 0-3 to l1, r0, r1, r2 and back to result lanes 0-3
    script.crossbar({1: 6, 3: 7, 4: 8, 5: 9, 6: 1, 7: 3, 8: 4, 9: 5})
    run_phase(script, counts, in_blocks=2, out_blocks=1)

    # phase 2: multiply-accumulate and narrowing at four shifts
    macs = ["l0.pe1", "l1.pe1", "r0.pe1", "r1.pe1"]
    deactivate_others(script, macs)
    program, reload1 = pad_program(MAC_PROGRAM, 14, "accn")
    script.program(macs, program)
    script.loops(macs, reload1=reload1)
    for register, value in enumerate(MAC_REGISTERS):
        script.preload(macs, register, value)
    for name, shift in zip(macs, (0, 1, 15, 31)):
        script.pe_ctrl(name, shift=shift, reads="e")
    script.links(macs, east="o0")
    script.crossbar({0: 6, 1: 7, 3: 8, 4: 9, 6: 0, 7: 1, 8: 3, 9: 4})
    run_phase(script, counts, in_blocks=2, out_blocks=1)
    script.end()
    return script, blocks(rng, 4)


def run_phase(script, counts, in_blocks, out_blocks, stop=True):
    script.start()
    counts["in"] += 256 * in_blocks
    counts["out"] += 256 * out_blocks
    script.wait_in(counts["in"])
    script.wait_out(counts["out"])
    if stop:
        script.stop()


# workload

def workload_case(rng):
    script, beats, _ = kernels.workload(rng)
    return script, beats


# framing

def framing_case(rng):
    script = Script()
    deactivate_others(script, [])
    script.crossbar({6: 6, 7: 7, 8: 8, 9: 9})
    script.start()

    beats = blocks(rng, 1)
    early = blocks(rng, 1)[:101]
    early[-1] = (early[-1][0], 1)
    beats += early
    beats += blocks(rng, 1)
    missing = blocks(rng, 1, special=False) + blocks(rng, 1, special=False)[:40]
    missing = [(data, 0) for data, _ in missing]
    missing[-1] = (missing[-1][0], 1)
    beats += missing
    beats += blocks(rng, 1)

    script.wait_in(256 + 101)
    script.read(STATUS, 0x5)
    script.write(STATUS, 0x4)
    script.read(STATUS, 0x5)
    script.wait_in(len(beats))
    script.wait_out(3 * 256)
    script.read(STATUS, 0x5)
    script.write(STATUS, 0x4)
    script.read(STATUS, 0x5)
    script.end()
    return script, beats


# start and stop

def startstop_case(rng):
    script = Script()
    counts = {"in": 0, "out": 0}

    # kernel A: l0.pe1 halts after 37 words, l1.pe1 forwards until its fifo runs dry
    deactivate_others(script, ["l0.pe1", "l1.pe1"])
    script.program("l0.pe1", ["mov o0, e | loop1 0", "jump 1"])
    script.loops("l0.pe1", reload1=36)
    script.program("l1.pe1", ["mov o0, e", "add.i o0, e, #1 | jump 0"])
    script.pe_ctrl(["l0.pe1", "l1.pe1"], reads="e")
    script.links(["l0.pe1", "l1.pe1"], east="o0")
    script.crossbar({0: 6, 1: 7, 6: 0, 7: 1})
    script.start()
    counts["in"] += 512
    script.wait_in(counts["in"])
    script.wait(1500)
    script.stop()
    script.read(STATUS, 0x0FFF0003)

    # kernel B: setup instructions while samples queue, preloads written while stopped
    deactivate_others(script, ["l0.pe1", "l0.pe0", "r0.pe1"])
    script.program("l0.pe1", [
        "add.i r1, r1, #5",
        "shl.i r1, r1, #1 | loop0 1",
        "add o0, accn, w | mul e, r1",
        "add o0, accn, w | mul e, r1 | jump 2",
    ])
    script.loops("l0.pe1", reload0=3)
    script.preload("l0.pe1", 1, 0x0123)
    script.pe_ctrl("l0.pe1", shift=6, reads="ew")
    script.links("l0.pe1", east="o0", west="rt_e")
    script.program("l0.pe0", ["sub o0, e, r2", "sub o0, e, r2 | jump 0"])
    script.preload("l0.pe0", 2, 0x7531)
    script.pe_ctrl("l0.pe0", reads="e")
    script.links("l0.pe0", east="o0")
    script.program("r0.pe1", ["xor o0, e, r3", "xor o0, e, r3 | jump 0"])
    script.preload("r0.pe1", 3, 0x00F0)
    script.pe_ctrl("r0.pe1", reads="e")
    script.links("r0.pe1", east="o0")
    # lanes 1 and 3 are not selected and result lanes 1 and 3 are none; lane 3 never
    # finishes its block, so the input writer takes exactly two blocks per start
    script.crossbar({0: 6, 3: 8, 6: 0, 8: 3})
    script.generator(3, count0=127, count1=127)
    script.start()
    counts["in"] += 512
    script.wait_in(counts["in"])
    script.wait_out(counts["out"] + 256 + 100)
    script.stop()
    script.start()
    counts["out"] += 512
    script.wait_out(counts["out"])
    script.write_error(XBAR_SEL0, 0)
    script.write_error(CONFIG_WINDOW, 0)
    script.read(STATUS, 0x3)

    # the last block leaves while every kernel waits for input
    counts["in"] += 256
    counts["out"] += 256
    script.wait_in(counts["in"])
    script.wait_out(counts["out"])
    script.end()
    return script, blocks(rng, 5)


# stalls

def stalls_case(rng):
    script = Script()
    left = ["l0.pe1", "l1.pe1", "l1.pe0", "l2.pe0", "l2.pe1"]
    right = ["r0.pe1", "r1.pe1", "r1.pe0", "r2.pe0", "r2.pe1"]
    deactivate_others(script, left + right)

    # left: slow producer, so the chain downstream waits on empty fifos
    script.program("l0.pe1", [
        "mov none, r0 | loop0 0",
        "add o0, e, r1",
        "mov none, r0 | loop1 2",
        "sub o0, e, r1 | jump 1",
    ])
    script.loops("l0.pe1", reload0=699, reload1=4)
    script.preload("l0.pe1", 1, 0x1111)
    script.pe_ctrl("l0.pe1", reads="e")
    script.links("l0.pe1", north="o0")
    script.links("l1.pe1", west="rt_s")
    script.program(["l1.pe1", "l2.pe0"], ["jump 0"])
    script.pe_ctrl(["l1.pe1", "l2.pe0"])
    script.program("l1.pe0", ["xor o0, e, r2", "xor o0, e, r2 | jump 0"])
    script.preload("l1.pe0", 2, 0x00FF)
    script.pe_ctrl("l1.pe0", reads="e")
    script.links("l1.pe0", north="o0")
    script.links("l2.pe0", east="rt_s")
    script.program("l2.pe1", ["sub o0, w, r3", "add o0, w, r3 | jump 0"])
    script.preload("l2.pe1", 3, 0x0321)
    script.pe_ctrl("l2.pe1", reads="w")
    script.links("l2.pe1", east="o0")

    # right: fast producer into a slow consumer, so the producer waits on full link registers
    script.program("r0.pe1", ["add o0, e, r1", "add o0, e, r1 | jump 0"])
    script.preload("r0.pe1", 1, 0x2222)
    script.pe_ctrl("r0.pe1", reads="e")
    script.links("r0.pe1", north="o0")
    script.links("r1.pe1", west="rt_s")
    script.program(["r1.pe1", "r2.pe0"], ["jump 0"])
    script.pe_ctrl(["r1.pe1", "r2.pe0"])
    script.program("r1.pe0", [
        "mov none, r0 | loop0 0",
        "add o0, e, r2",
        "mov none, r0 | loop1 2",
        "xor o0, e, r3 | jump 1",
    ])
    script.loops("r1.pe0", reload0=999, reload1=2)
    script.preload("r1.pe0", 2, 0x0F0F)
    script.preload("r1.pe0", 3, 0x3C3C)
    script.pe_ctrl("r1.pe0", reads="e")
    script.links("r1.pe0", north="o0")
    script.links("r2.pe0", east="rt_s")
    script.program("r2.pe1", ["mov o0, w", "mov o0, w | jump 0"])
    script.pe_ctrl("r2.pe1", reads="w")
    script.links("r2.pe1", east="o0")

    script.crossbar({0: 6, 3: 8, 6: 2, 8: 5})
    script.start()
    script.wait_in(256)
    script.wait_out(256)
    script.end()
    return script, blocks(rng, 1)


# crossbar

CROSSBAR_SEARCH_SEED = 4


def crossbar_phases(rng):
    """Crossbar settings that together send every source to every destination, each route observed."""
    wanted = {(s, d) for s in range(10) for d in range(10)}
    phases = []
    while wanted:
        best = None
        for _ in range(30):
            selects = {rng.randrange(6, 10): rng.randrange(6, 10)}
            selects, covered = improve(rng, selects, observed_pairs(selects), wanted)
            gain = len(covered & wanted)
            if best is None or gain > best[0]:
                best = (gain, selects, covered)
        phases.append(best[1])
        wanted -= best[2]
    return phases


def improve(rng, selects, covered, wanted):
    gain = len(covered & wanted)
    moves = [(d, s) for d in range(10) for s in list(range(10)) + [None]]
    better = True
    while better:
        better = False
        rng.shuffle(moves)
        for d, s in moves:
            for trial in candidate_moves(selects, d, s):
                trial_covered = observed_pairs(trial)
                if trial_covered is not None and len(trial_covered & wanted) > gain:
                    selects, covered, gain = trial, trial_covered, len(trial_covered & wanted)
                    better = True
                    break
    return selects, covered


def candidate_moves(selects, d, s):
    trial = dict(selects)
    if s is None:
        trial.pop(d, None)
    else:
        trial[d] = s
    yield trial
    # a processing element also needs an observer, so try each result lane on it
    if d < 6 and s is not None:
        for result in range(6, 10):
            yield {**trial, result: d}


def chain_origin(selects, node, generators):
    seen = set()
    while node < 6:
        if node in seen:
            return None
        seen.add(node)
        if selects.get(node) == node:
            generators.add(node)
            return "generator"
        if node not in selects:
            return None
        node = selects[node]
    return node


def observed_pairs(selects):
    """Pairs a phase shows at the result lanes, or None when the phase is not usable."""
    observed = set()
    limited = False
    for result in range(6, 10):
        if result not in selects:
            continue
        node = selects[result]
        generators = set()
        origin = chain_origin(selects, node, generators)
        if origin is None:
            return None
        if origin != "generator":
            limited = True
        path = [result]
        while node < 6 and node not in path:
            path.append(node)
            if selects[node] == node:
                break
            node = selects[node]
        observed.update(path)
    for d in range(6):
        if d in selects and d not in observed:
            return None
    if not limited:
        return None
    return {(selects[d], d) for d in observed}


def crossbar_case(rng):
    script = Script()
    counts = {"in": 0, "out": 0}
    phases = crossbar_phases(random.Random(CROSSBAR_SEARCH_SEED))
    spine_pes = [f"{tile}.pe1" for tile in ("l0", "l1", "l2", "r0", "r1", "r2")]
    deactivate_others(script, spine_pes)
    blocker = None
    for selects in phases:
        generators = [spine_pes[d] for d in range(6) if selects.get(d) == d]
        passes = [spine_pes[d] for d in range(6) if d in selects and selects[d] != d]
        idle = [spine_pes[d] for d in range(6) if d not in selects]
        if passes:
            script.program(passes, ["jump 0"])
            script.pe_ctrl(passes)
            script.links(passes, east="rt_e")
        if generators:
            script.program(generators, ["add o0, r1, zero | loop0 0", "add o0, e, r2",
                                        "add o0, e, r2 | jump 1"])
            script.loops(generators, reload0=3)
            for name in generators:
                script.preload(name, 1, 0x1000 * (pe(name) // 2 + 1) + 0x11)
                script.preload(name, 2, 0x0100 + pe(name))
            script.pe_ctrl(generators, reads="e")
            script.links(generators, east="o0")
        if idle:
            script.pe_ctrl(idle, active=0)

        # the lane that no chain needs for a limited result never finishes its block,
        # so the input writer takes exactly two blocks in this phase
        lane = choose_blocker(selects)
        if lane != blocker:
            if blocker is not None:
                script.generator(blocker)
            script.generator(lane, count0=127, count1=127)
            blocker = lane
        script.crossbar(selects)
        run_phase(script, counts, in_blocks=2, out_blocks=2)
    script.end()
    return script, blocks(rng, 2 * len(phases)), phases


def choose_blocker(selects):
    needed = set()
    for result in range(6, 10):
        if result in selects:
            node = selects[result]
            origin = chain_origin(selects, node, set())
            if origin != "generator":
                needed.add(origin - 6)
    for lane in range(4):
        if lane not in needed:
            return lane
    # every lane limits a result; any one of them still leaves the others limited
    return min(needed) if len(needed) > 1 else None


CASES = {
    "workload": workload_case,
    "isa": isa_case,
    "crossbar": crossbar_case,
    "framing": framing_case,
    "startstop": startstop_case,
    "stalls": stalls_case,
}

import random

from .array import Array
from .pe import ModelError

WRITE, READ, WAIT_IN, WAIT_OUT, WAIT_CYCLES, WRITE_ERROR, READ_ERROR = 0, 1, 2, 3, 4, 5, 6
END = 15


class Timing:
    """Handshake gaps and AHB access time of one run of a case."""

    def __init__(self, seed=None, valid_rate=1.0, ready_rate=1.0, ahb_cycles=(14, 14)):
        self.random = random.Random(seed)
        self.valid_rate = valid_rate
        self.ready_rate = ready_rate
        self.ahb_cycles = ahb_cycles

    def valid(self):
        return self.valid_rate >= 1.0 or self.random.random() < self.valid_rate

    def ready(self):
        return self.ready_rate >= 1.0 or self.random.random() < self.ready_rate

    def access(self):
        return self.random.randint(*self.ahb_cycles)


class RunResult:
    def __init__(self):
        self.beats = []
        self.reads = []
        self.cycles = 0
        self.in_cycles = []
        self.out_cycles = []
        self.mac_trace = []


def execute(script, beats, timing=None, watchdog=200000, trace_macs=False):
    """Run a script with its input beats; reads whose expected value is None are recorded."""
    timing = timing or Timing()
    array = Array()
    result = RunResult()
    index = 0
    busy_until = None
    offered = False

    while True:
        if array.cycle > watchdog:
            raise ModelError(f"watchdog at cycle {array.cycle}, script step {index}")

        # script
        while index < len(script):
            op = script[index]
            kind = op[0]
            if kind in (WRITE, READ, WRITE_ERROR, READ_ERROR):
                if busy_until is None:
                    busy_until = array.cycle + timing.access()
                if array.cycle < busy_until:
                    break
                busy_until = None
                if kind in (WRITE, WRITE_ERROR):
                    ok = array.ahb_write(op[1], op[2])
                    if ok != (kind == WRITE):
                        raise ModelError(f"script step {index}: write {op[1]:#05x} answered "
                                         f"{'OKAY' if ok else 'ERROR'}")
                else:
                    value = array.ahb_read(op[1])
                    if kind == READ_ERROR:
                        if value is not None:
                            raise ModelError(f"script step {index}: read {op[1]:#05x} not an error")
                    else:
                        value &= op[3]
                        if op[2] is not None and value != op[2] & op[3]:
                            raise ModelError(f"script step {index}: read {op[1]:#05x} gave "
                                             f"{value:#x}, expected {op[2]:#x}")
                        result.reads.append(value)
                index += 1
                break
            if kind == WAIT_IN:
                if array.in_count < op[1]:
                    break
            elif kind == WAIT_OUT:
                if array.out_count < op[1]:
                    break
            elif kind == WAIT_CYCLES:
                if busy_until is None:
                    busy_until = array.cycle + op[1]
                if array.cycle < busy_until:
                    break
                busy_until = None
            elif kind == END:
                break
            index += 1
        if index < len(script) and script[index][0] == END:
            break

        # streams
        position = array.in_count
        if position < len(beats):
            offered = offered or timing.valid()
        else:
            offered = False
        accepted_before = array.in_count
        macs_before = array.issued_macs()
        beat = array.step(offered, beats[position] if offered else (0, 0), timing.ready())
        if array.in_count != accepted_before:
            result.in_cycles.append(array.cycle)
            offered = False
        if beat is not None:
            result.beats.append(beat)
            result.out_cycles.append(array.cycle)
        if trace_macs:
            result.mac_trace.append(array.issued_macs() - macs_before)

    result.cycles = array.cycle
    result.array = array
    return result

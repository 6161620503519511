from .isa import INSTR_DEPTH, decode, fifos_named, SOURCE_ACCN, SOURCE_FIFO_FIRST

NORTH, EAST, SOUTH, WEST = range(4)
DIRECTIONS = ("north", "east", "south", "west")
FIFO_DEPTH = 2
PE_CONSUMER = "pe"


class ModelError(RuntimeError):
    pass


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - 0x100000000 if value & 0x80000000 else value


def narrow(acc, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    value = (acc + rounding) >> shift
    return max(-32768, min(32767, value))


def alu(op, a, b):
    if op == 7:
        return a
    if a is None or b is None:
        return None
    if op == 0:
        result = a + b
    elif op == 1:
        result = a - b
    elif op == 2:
        result = a & b
    elif op == 3:
        result = a | b
    elif op == 4:
        result = a ^ b
    elif op == 5:
        result = signed16(a) >> (b & 15)
    else:
        result = a << (b & 15)
    return result & 0xFFFF


class Fifo:
    def __init__(self):
        self.words = []
        self.ready = 0
        self.taken = set()

    def clear(self):
        self.words = []
        self.ready = 0
        self.taken = set()


class ProcessingElement:
    def __init__(self, name, depth=INSTR_DEPTH):
        self.name = name
        self.depth = depth
        self.imem = [None] * depth
        self.regs = [None] * 8

        # configuration
        self.active = 0
        self.shift = 0
        self.pe_reads = 0
        self.link_sel = [0, 0, 0, 0]
        self.reload = [0, 0]

        # wrapper
        self.fifos = [Fifo() for _ in range(4)]
        self.link_valid = [0, 0, 0, 0]
        self.link_data = [0, 0, 0, 0]
        self.out_valid = 0
        self.out_port = 0
        self.out_data = 0
        self.out_done = 0

        # pipeline
        self.pc = 0
        self.counter = [0, 0]
        self.halted = 0
        self.stage_d = None
        self.stage_e = None
        self.stage_a = None
        self.product = 0
        self.acc = 0
        self.accn = 0

        self.macs = 0
        self.issued = 0
        self.stall_cycles = 0

    def configure(self, address, data):
        if address < 0x20:
            if address < self.depth:
                self.imem[address] = data & 0xFFFFFFFF
        elif address < 0x28:
            self.regs[address - 0x20] = data & 0xFFFF
        elif address == 0x28:
            self.active = data & 1
            self.shift = (data >> 8) & 31
            self.pe_reads = (data >> 16) & 15
        elif address == 0x29:
            self.link_sel = [(data >> (4 * d)) & 15 for d in range(4)]
        elif address == 0x2A:
            self.reload = [data & 0xFFFF, (data >> 16) & 0xFFFF]

    def clear(self):
        for fifo in self.fifos:
            fifo.clear()
        self.link_valid = [0, 0, 0, 0]
        self.out_valid = 0
        self.out_done = 0
        self.pc = 0
        self.counter = list(self.reload)
        self.halted = 0
        self.stage_d = None
        self.stage_e = None
        self.stage_a = None
        self.product = 0
        self.acc = 0
        self.accn = 0

    @property
    def status_halt(self):
        return int(bool(self.halted and self.stage_d is None and self.stage_e is None
                        and self.stage_a is None))

    def consumers(self, f):
        result = {d for d in range(4) if self.link_sel[d] == 5 + f}
        if self.pe_reads >> f & 1:
            result.add(PE_CONSUMER)
        return result

    def _fifo_available(self, f):
        fifo = self.fifos[f]
        if not fifo.words:
            return False
        if self.pe_reads >> f & 1 and PE_CONSUMER in fifo.taken:
            return False
        return True

    def _source(self, index, regs):
        if index < 8:
            return regs[index]
        if index < SOURCE_ACCN:
            return self.fifos[index - SOURCE_FIFO_FIRST].words[0]
        if index == SOURCE_ACCN:
            return self.accn & 0xFFFF
        return 0

    def _fetch(self):
        word = self.imem[self.pc]
        if word is None:
            raise ModelError(f"{self.name}: fetch from unwritten instruction {self.pc}")
        f = decode(word)
        op, target = f["br_op"], f["br_target"]
        taken = False
        if op == 0:
            next_pc = self.pc + 1
        elif op == 3:
            taken = True
        else:
            n = op - 1
            if self.counter[n] != 0:
                self.counter[n] -= 1
                taken = True
            else:
                self.counter[n] = self.reload[n]
                next_pc = self.pc + 1
        if taken:
            next_pc = target
        if (op == 3 and target == self.pc) or (taken and target >= self.depth):
            self.halted = 1
        else:
            self.pc = next_pc % self.depth
        return word

    def edge(self, in_valid, in_data, out_ready):
        """One active, running clock edge. Inputs are the neighbours' flops."""
        leaving = [self.link_valid[d] and out_ready[d] for d in range(4)]
        can_load = [not self.link_valid[d] or leaving[d] for d in range(4)]
        consumers = [self.consumers(f) for f in range(4)]

        # stall decision
        named = set()
        if self.stage_d is not None:
            named = fifos_named(decode(self.stage_d))
        d_wait = any(not self._fifo_available(f) for f in named)

        # output register: its word leaves when every selecting link register can load
        out_links = [d for d in range(4) if self.link_sel[d] == 1 + self.out_port]
        out_leaving = bool(self.out_valid) and all(can_load[d] for d in out_links)
        out_accept = not self.out_valid or out_leaving

        e = self.stage_e
        e_output = False
        alu_result = None
        if e is not None:
            alu_result = alu(e["alu_op"], e["a"], e["b"])
            e_output = 8 <= e["dst"] < 12
        e_wait = e_output and not out_accept and not self.out_done
        stall = d_wait or e_wait
        out_write = e_output and out_accept and not self.out_done
        if out_write and alu_result is None:
            raise ModelError(f"{self.name}: output write of an undefined value")

        # link registers
        takes = [set() for _ in range(4)]
        new_valid = list(self.link_valid)
        new_data = list(self.link_data)
        for d in range(4):
            sel = self.link_sel[d]
            if out_leaving and d in out_links:
                new_valid[d], new_data[d] = 1, self.out_data
            elif 5 <= sel <= 8 and can_load[d]:
                f = sel - 5
                fifo = self.fifos[f]
                if fifo.words and d not in fifo.taken:
                    takes[f].add(d)
                    new_valid[d], new_data[d] = 1, fifo.words[0]
                elif leaving[d]:
                    new_valid[d] = 0
            elif leaving[d]:
                new_valid[d] = 0

        if out_write:
            self.out_valid, self.out_port, self.out_data = 1, e["dst"] - 8, alu_result
        elif out_leaving:
            self.out_valid = 0

        # pipeline
        if stall:
            self.stall_cycles += 1
            self.out_done = int(self.out_done or out_write)
        else:
            self.out_done = 0
            self._advance(named, alu_result, takes)

        # fifos
        for f in range(4):
            fifo = self.fifos[f]
            fifo.taken |= takes[f]
            if fifo.words and consumers[f] and consumers[f] <= fifo.taken:
                fifo.words.pop(0)
                fifo.taken = set()
            if in_valid[f] and fifo.ready:
                if len(fifo.words) >= FIFO_DEPTH:
                    raise ModelError(f"{self.name}: write to full {DIRECTIONS[f]} fifo")
                fifo.words.append(in_data[f])
            fifo.ready = int(len(fifo.words) < FIFO_DEPTH and bool(consumers[f]))

        self.link_valid, self.link_data = new_valid, new_data

    def _advance(self, named, alu_result, takes):
        # write-back: accn follows acc one edge later
        new_accn = narrow(self.acc, self.shift)

        # accumulate
        new_acc = self.acc
        if self.stage_a in (1, 2):
            if self.product is None or (self.stage_a == 2 and self.acc is None):
                raise ModelError(f"{self.name}: accumulate of an undefined value")
            new_acc = self.product if self.stage_a == 1 else signed32(self.acc + self.product)

        # execute: product register and register write
        e = self.stage_e
        new_product = self.product
        new_a = None
        if e is not None:
            if e["mac_op"] in (1, 2):
                if e["m_src"] is None or e["m_reg"] is None:
                    raise ModelError(f"{self.name}: multiply of an undefined value")
                new_product = signed16(e["m_src"]) * signed16(e["m_reg"])
                new_a = e["mac_op"]
                self.macs += 1
            if e["dst"] < 8:
                self.regs[e["dst"]] = alu_result

        # decode with bypass (the register file already holds the E result)
        new_e = None
        if self.stage_d is not None:
            f = decode(self.stage_d)
            regs = self.regs
            b = f["alu_b"] if f["imm"] else self._source(f["alu_b"], regs)
            new_e = {
                "alu_op": f["alu_op"],
                "a": self._source(f["alu_a"], regs),
                "b": b,
                "dst": f["alu_dst"],
                "mac_op": f["mac_op"],
                "m_src": self._source(f["mac_src"], regs) if f["mac_op"] in (1, 2) else 0,
                "m_reg": regs[f["mac_reg"]] if f["mac_op"] in (1, 2) else 0,
            }
            for fifo in named:
                if self.pe_reads >> fifo & 1:
                    takes[fifo].add(PE_CONSUMER)
            self.issued += 1

        # fetch
        new_d = None if self.halted else self._fetch()

        self.accn = new_accn
        self.acc = new_acc
        self.product = new_product
        self.stage_a = new_a
        self.stage_e = new_e
        self.stage_d = new_d

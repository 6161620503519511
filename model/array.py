from .pe import ProcessingElement, Fifo, ModelError, NORTH, EAST, SOUTH, WEST

TILE_NAMES = ("l0", "l1", "l2", "r0", "r1", "r2")
SOURCE_COUNT = 10
HALF_WORDS = 128
BLOCK_BEATS = 256
SELECT_NONE = 15
STALL_LIMIT = 0xFFFF
RESET_SYNC_EDGES = 2

EMPTY, FILLING, FULL, DRAINING = range(4)

# register map
HSTATUS = 0x000
CTRL = 0x010
STATUS = 0x014
PE_MASK = 0x018
STREAM_STALLS = 0x01C
XBAR_SEL0 = 0x020
XBAR_SEL1 = 0x024
AG_BASE = 0x040
AG_COUNT = 0x044
CONFIG_WINDOW = 0x800


def pe_index(tile, position):
    return 2 * tile + position


class AddressGenerator:
    def __init__(self):
        self.base, self.stride0, self.stride1 = 0, 1, 0
        self.count0, self.count1 = 127, 0
        self.reset()

    def write_base(self, data):
        self.base = data & 0x7F
        self.stride0 = (data >> 8) & 0x7F
        self.stride1 = (data >> 16) & 0x7F

    def write_count(self, data):
        self.count0 = data & 0x7F
        self.count1 = (data >> 8) & 0x7F

    def read_base(self):
        return self.base | self.stride0 << 8 | self.stride1 << 16

    def read_count(self):
        return self.count0 | self.count1 << 8

    def reset(self):
        self.i = 0
        self.j = 0

    def next(self):
        """Return the address within the half and whether it ends the block."""
        address = (self.base + self.i * self.stride0 + self.j * self.stride1) % HALF_WORDS
        last = self.i == self.count0 and self.j == self.count1
        if self.i == self.count0:
            self.i = 0
            self.j = 0 if self.j == self.count1 else self.j + 1
        else:
            self.i += 1
        return address, last


class Buffer:
    def __init__(self, name):
        self.name = name
        self.words = [None] * (2 * HALF_WORDS)
        self.half = [EMPTY, EMPTY]
        self.generator = AddressGenerator()

    def read(self, half, address):
        word = self.words[half * HALF_WORDS + address]
        if word is None:
            raise ModelError(f"{self.name}: read of unwritten word {half * HALF_WORDS + address}")
        return word


class LaneReader:
    """Array-side reader of one input buffer feeding crossbar source 6+n."""

    def __init__(self, buffer):
        self.buffer = buffer
        self.clear()

    def clear(self):
        self.half = 0
        self.in_block = False
        self.sram_valid = 0
        self.sram_data = 0
        self.data_valid = 0
        self.data = 0
        self.phase = 0
        self.words_sent = 0
        self.buffer.generator.reset()

    @property
    def out_valid(self):
        return self.data_valid

    @property
    def out_data(self):
        return (self.data >> 16) & 0xFFFF if self.phase else self.data & 0xFFFF

    def edge(self, stage_ready):
        pushed = self.data_valid and stage_ready
        if pushed:
            self.words_sent += 1
        data_free = not self.data_valid or (pushed and self.phase == 1)
        load = data_free and self.sram_valid
        sram_free = not self.sram_valid or load

        if pushed:
            if self.phase == 0:
                self.phase = 1
            else:
                self.phase = 0
                self.data_valid = 0
        if load:
            self.data_valid, self.data, self.phase = 1, self.sram_data, 0
            self.sram_valid = 0

        buffer = self.buffer
        if not self.in_block and buffer.half[self.half] == FULL:
            self.in_block = True
            buffer.half[self.half] = DRAINING
            buffer.generator.reset()
        if sram_free and self.in_block:
            address, last = buffer.generator.next()
            self.sram_valid, self.sram_data = 1, buffer.read(self.half, address)
            if last:
                buffer.half[self.half] = EMPTY
                self.half ^= 1
                self.in_block = False


class ResultPacker:
    def __init__(self, buffer):
        self.buffer = buffer
        self.clear()

    def clear(self):
        self.half = 0
        self.phase = 0
        self.hold = 0
        self.ready = 0
        self.buffer.generator.reset()

    def edge(self, valid, data):
        buffer = self.buffer
        if valid and self.ready:
            if buffer.half[self.half] == EMPTY:
                buffer.half[self.half] = FILLING
            if self.phase == 0:
                self.hold, self.phase = data, 1
            else:
                address, last = buffer.generator.next()
                buffer.words[self.half * HALF_WORDS + address] = (data << 16) | self.hold
                self.phase = 0
                if last:
                    buffer.half[self.half] = FULL
                    self.half ^= 1
        self.ready = int(buffer.half[self.half] in (EMPTY, FILLING))


class Array:
    def __init__(self):
        self.pes = [ProcessingElement(f"{TILE_NAMES[p // 2]}.pe{p % 2}") for p in range(12)]
        self.ibufs = [Buffer(f"ibuf{n}") for n in range(4)]
        self.rbufs = [Buffer(f"rbuf{n}") for n in range(4)]
        self.lanes = [LaneReader(b) for b in self.ibufs]
        self.packers = [ResultPacker(b) for b in self.rbufs]
        self.source_stages = [Fifo() for _ in range(SOURCE_COUNT)]
        self.destination_stages = [Fifo() for _ in range(SOURCE_COUNT)]
        self.select = [SELECT_NONE] * SOURCE_COUNT
        self.pe_mask = 0

        self.run = 0
        self.start_pending = 0
        self.frame_error = 0

        # input writer
        self.s_ready = 0
        self.write_half = 0
        self.beat = 0
        self.discarding = False

        # result reader
        self.read_half = 0
        self.reader_busy = False
        self.reader_beat = 0
        self.out_beats = []

        # stream stall counters
        self.input_stalls = 0
        self.result_stalls = 0
        self.reset_edges = 0

        self.cycle = 0
        self.in_count = 0
        self.out_count = 0
        self._neighbours = self._link_map()

    def _link_map(self):
        """For each pe and direction: (pe, direction) of the far end, 'spine' or None."""
        links = {}
        for tile in range(6):
            row = tile % 3
            for position in (0, 1):
                p = pe_index(tile, position)
                links[p, EAST] = (pe_index(tile, 1), WEST) if position == 0 else "spine"
                links[p, WEST] = (pe_index(tile, 0), EAST) if position == 1 else None
                links[p, NORTH] = (pe_index(tile + 1, position), SOUTH) if row < 2 else None
                links[p, SOUTH] = (pe_index(tile - 1, position), NORTH) if row > 0 else None
        return links

    # register access
    @property
    def busy_for_configuration(self):
        return self.run or self.start_pending

    def status(self):
        halt = sum(pe.status_halt << p for p, pe in enumerate(self.pes))
        return self.run | self.start_pending << 1 | self.frame_error << 2 | halt << 16

    def ahb_write(self, address, data):
        """Apply a register write at this cycle; returns False for an ERROR response."""
        if self.reset_edges:
            return False
        protected = address in (XBAR_SEL0, XBAR_SEL1) or 0x040 <= address < 0x080 \
            or 0x800 <= address < 0x900
        if protected and self.busy_for_configuration:
            return False
        if address == CTRL:
            if data & 1:
                if not self.run and not self.start_pending:
                    self.start_pending = 1
            else:
                self.run = 0
                self.start_pending = 0
        elif address == STATUS:
            if data & 4:
                self.frame_error = 0
        elif address == PE_MASK:
            self.pe_mask = data & 0xFFF
        elif address == STREAM_STALLS:
            # cleared ahead of this cycle's step, so a refused beat at the same edge still counts
            self.input_stalls = 0
            self.result_stalls = 0
        elif address == XBAR_SEL0:
            for d in range(8):
                self.select[d] = (data >> (4 * d)) & 15
        elif address == XBAR_SEL1:
            self.select[8] = data & 15
            self.select[9] = (data >> 4) & 15
        elif 0x040 <= address < 0x080:
            b = (address - 0x040) // 8
            buffer = (self.ibufs + self.rbufs)[b]
            if address & 4:
                buffer.generator.write_count(data)
            else:
                buffer.generator.write_base(data)
        elif 0x800 <= address < 0x900:
            for p, pe in enumerate(self.pes):
                if self.pe_mask >> p & 1:
                    pe.configure((address >> 2) & 0x3F, data)
        else:
            return False
        return True

    def ahb_read(self, address):
        if address == HSTATUS:
            return int(not self.reset_edges)
        if self.reset_edges:
            return None
        if address == CTRL:
            return self.run
        if address == STATUS:
            return self.status()
        if address == PE_MASK:
            return self.pe_mask
        if address == STREAM_STALLS:
            return self.input_stalls | self.result_stalls << 16
        if address == XBAR_SEL0:
            return sum(self.select[d] << (4 * d) for d in range(8))
        if address == XBAR_SEL1:
            return self.select[8] | self.select[9] << 4
        if 0x040 <= address < 0x080:
            generator = (self.ibufs + self.rbufs)[(address - 0x040) // 8].generator
            return generator.read_count() if address & 4 else generator.read_base()
        return None

    def core_reset(self):
        """Return every register to its reset value, keeping the instruction memories and r0 to r7."""
        kept = [(pe.imem, pe.regs) for pe in self.pes]
        cycle, in_count, out_count = self.cycle, self.in_count, self.out_count
        self.__init__()
        for pe, (imem, regs) in zip(self.pes, kept):
            pe.imem, pe.regs = imem, regs
        self.cycle, self.in_count, self.out_count = cycle, in_count, out_count
        self.reset_edges = RESET_SYNC_EDGES

    def _clear(self):
        for pe in self.pes:
            pe.clear()
        for stage in self.source_stages + self.destination_stages:
            stage.clear()
        for buffer in self.ibufs + self.rbufs:
            buffer.half = [EMPTY, EMPTY]
        for lane in self.lanes:
            lane.clear()
        for packer in self.packers:
            packer.clear()
        self.s_ready = 0
        self.write_half = 0
        self.beat = 0
        self.discarding = False
        self.read_half = 0

    def step(self, s_valid, s_beat, m_ready):
        """Advance one clk edge. s_beat is (tdata, tlast); returns the accepted result beat or None."""
        # core reset synchronizer edges hold both streams and count nothing
        if self.reset_edges:
            self.reset_edges -= 1
            self.cycle += 1
            return None

        if s_valid and not self.s_ready:
            self.input_stalls = min(self.input_stalls + 1, STALL_LIMIT)
        if self.out_beats and not m_ready:
            self.result_stalls = min(self.result_stalls + 1, STALL_LIMIT)

        accepted_in = bool(s_valid and self.s_ready)
        result = None
        if self.out_beats and m_ready:
            result = self.out_beats.pop(0)
            self.out_count += 1
            if result[1]:
                self.reader_busy = False

        starting = self.start_pending and not self.reader_busy
        if starting:
            self._clear()
            self.start_pending = 0
        elif self.run:
            self._array_edge()
        self._reader_edge()
        if accepted_in:
            self.in_count += 1
            self._writer_edge(*s_beat)
        if starting:
            self.run = 1
        self.s_ready = int(self.run and all(
            b.half[self.write_half] in (EMPTY, FILLING) for b in self.ibufs))
        self.cycle += 1
        return result

    def _writer_edge(self, data, last):
        if self.discarding:
            if last:
                self.discarding = False
                self.beat = 0
            return
        half = self.write_half
        if self.beat == 0:
            for b in self.ibufs:
                if b.half[half] != EMPTY:
                    raise ModelError("input writer started on a busy half")
                b.half[half] = FILLING
        word = self.beat // 2
        pair = (0, 1) if self.beat % 2 == 0 else (2, 3)
        self.ibufs[pair[0]].words[half * HALF_WORDS + word] = data & 0xFFFFFFFF
        self.ibufs[pair[1]].words[half * HALF_WORDS + word] = (data >> 32) & 0xFFFFFFFF
        if last and self.beat == BLOCK_BEATS - 1:
            for b in self.ibufs:
                b.half[half] = FULL
            self.write_half ^= 1
            self.beat = 0
        elif last or self.beat == BLOCK_BEATS - 1:
            for b in self.ibufs:
                b.half[half] = EMPTY
            self.frame_error = 1
            self.beat = 0
            self.discarding = not last
        else:
            self.beat += 1

    def _reader_edge(self):
        used = [n for n in range(4) if self.select[6 + n] < SOURCE_COUNT]
        if not self.reader_busy and self.run and used and all(
                self.rbufs[n].half[self.read_half] == FULL for n in used):
            self.reader_busy = True
            self.reader_beat = 0
            for n in used:
                self.rbufs[n].half[self.read_half] = DRAINING
        if self.reader_busy and self.reader_beat < BLOCK_BEATS and len(self.out_beats) < 2:
            k = self.reader_beat
            word = k // 2
            pair = (0, 1) if k % 2 == 0 else (2, 3)
            halves = []
            for n in pair:
                if n in used:
                    halves.append(self.rbufs[n].read(self.read_half, word))
                else:
                    halves.append(0)
            self.out_beats.append((halves[1] << 32 | halves[0], int(k == BLOCK_BEATS - 1)))
            self.reader_beat += 1
            if self.reader_beat == BLOCK_BEATS:
                for n in used:
                    self.rbufs[n].half[self.read_half] = EMPTY
                self.read_half ^= 1

    def _array_edge(self):
        pes = self.pes
        sources = self.source_stages
        destinations = self.destination_stages

        # wires from the current flops
        wires = []
        for p, pe in enumerate(pes):
            in_valid, in_data, out_ready = [0] * 4, [0] * 4, [0] * 4
            for d in range(4):
                far = self._neighbours[p, d]
                if far == "spine":
                    tile = p // 2
                    stage = destinations[tile]
                    in_valid[d] = int(bool(stage.words))
                    in_data[d] = stage.words[0] if stage.words else 0
                    out_ready[d] = sources[tile].ready
                elif far is not None:
                    other, back = far
                    in_valid[d] = pes[other].link_valid[back] if pes[other].active else 0
                    in_data[d] = pes[other].link_data[back]
                    out_ready[d] = pes[other].fifos[back].ready if pes[other].active else 0
            wires.append((in_valid, in_data, out_ready))

        source_in = []
        for s in range(SOURCE_COUNT):
            if s < 6:
                pe = pes[pe_index(s, 1)]
                source_in.append((pe.link_valid[EAST] if pe.active else 0, pe.link_data[EAST]))
            else:
                lane = self.lanes[s - 6]
                source_in.append((lane.out_valid, lane.out_data))
        destination_ready = []
        for d in range(SOURCE_COUNT):
            if d < 6:
                pe = pes[pe_index(d, 1)]
                destination_ready.append(pe.fifos[EAST].ready if pe.active else 0)
            else:
                destination_ready.append(self.packers[d - 6].ready)
        source_ready = [stage.ready for stage in sources]
        destination_valid = [bool(stage.words) for stage in destinations]
        destination_head = [stage.words[0] if stage.words else 0 for stage in destinations]

        # processing elements
        for p, pe in enumerate(pes):
            if pe.active:
                pe.edge(*wires[p])

        # destination stages drain
        for d in range(SOURCE_COUNT):
            if destinations[d].words and destination_ready[d]:
                destinations[d].words.pop(0)

        # source stages: broadcast when every selecting destination accepts, discard when none selects
        for s in range(SOURCE_COUNT):
            stage = sources[s]
            if not stage.words:
                continue
            targets = [d for d in range(SOURCE_COUNT) if self.select[d] == s]
            if targets and not all(destinations[d].ready for d in targets):
                continue
            word = stage.words.pop(0)
            for d in targets:
                destinations[d].words.append(word)
        for s in range(SOURCE_COUNT):
            valid, data = source_in[s]
            if valid and source_ready[s]:
                sources[s].words.append(data)
        for stage in sources + destinations:
            if len(stage.words) > 2:
                raise ModelError("crossbar stage overflow")
            stage.ready = int(len(stage.words) < 2)

        # buffer lanes
        for n in range(4):
            self.lanes[n].edge(source_ready[6 + n])
            self.packers[n].edge(destination_valid[6 + n] and self.select[6 + n] < SOURCE_COUNT,
                                 destination_head[6 + n])

    def issued_macs(self):
        return sum(pe.macs for pe in self.pes)

from . import array as regs
from .isa import assemble_program
from .run import WRITE, READ, WAIT_IN, WAIT_OUT, WAIT_CYCLES, WRITE_ERROR, READ_ERROR, END

SELECT_CODES = {"none": 0, "o0": 1, "o1": 2, "o2": 3, "o3": 4,
                "rt_n": 5, "rt_e": 6, "rt_s": 7, "rt_w": 8}
FIFO_BITS = {"n": 1, "e": 2, "s": 4, "w": 8}
TILES = {name: t for t, name in enumerate(regs.TILE_NAMES)}


def pe(name):
    """'l1.pe0' -> PE number 2*tile + position."""
    tile, position = name.split(".")
    return 2 * TILES[tile] + int(position[-1])


def mask_of(names):
    if isinstance(names, str):
        names = [names]
    value = 0
    for name in names:
        value |= 1 << pe(name)
    return value


class Script:
    def __init__(self):
        self.ops = []
        self.mask = None

    def write(self, address, data):
        self.ops.append((WRITE, address, data & 0xFFFFFFFF))

    def write_error(self, address, data):
        self.ops.append((WRITE_ERROR, address, data & 0xFFFFFFFF))

    def read(self, address, mask=0xFFFFFFFF):
        self.ops.append((READ, address, None, mask))

    def read_error(self, address):
        self.ops.append((READ_ERROR, address))

    def wait_in(self, count):
        self.ops.append((WAIT_IN, count))

    def wait_out(self, count):
        self.ops.append((WAIT_OUT, count))

    def wait(self, cycles):
        self.ops.append((WAIT_CYCLES, cycles))

    def end(self):
        self.ops.append((END,))

    def start(self):
        self.write(regs.CTRL, 1)

    def stop(self):
        self.write(regs.CTRL, 0)

    # configuration
    def select_pes(self, names):
        mask = mask_of(names)
        if mask != self.mask:
            self.write(regs.PE_MASK, mask)
            self.mask = mask

    def configure(self, names, address, data):
        self.select_pes(names)
        self.write(regs.CONFIG_WINDOW + 4 * address, data)

    def program(self, names, lines):
        for index, word in enumerate(assemble_program(lines)):
            self.configure(names, index, word)

    def preload(self, names, register, value):
        self.configure(names, 0x20 + register, value & 0xFFFF)

    def pe_ctrl(self, names, active=1, shift=0, reads=""):
        bits = sum(FIFO_BITS[f] for f in reads)
        self.configure(names, 0x28, (active & 1) | (shift & 31) << 8 | bits << 16)

    def links(self, names, north="none", east="none", south="none", west="none"):
        value = 0
        for d, code in enumerate((north, east, south, west)):
            value |= (SELECT_CODES[code] if isinstance(code, str) else code) << (4 * d)
        self.configure(names, 0x29, value)

    def loops(self, names, reload0=0, reload1=0):
        self.configure(names, 0x2A, (reload0 & 0xFFFF) | (reload1 & 0xFFFF) << 16)

    def crossbar(self, selects):
        """selects maps destination number to source number; others are none."""
        value = [15] * 10
        for destination, source in selects.items():
            value[destination] = source
        self.write(regs.XBAR_SEL0, sum(value[d] << (4 * d) for d in range(8)))
        self.write(regs.XBAR_SEL1, value[8] | value[9] << 4)

    def generator(self, buffer, base=0, stride0=1, stride1=0, count0=127, count1=0):
        self.write(regs.AG_BASE + 8 * buffer, base | stride0 << 8 | stride1 << 16)
        self.write(regs.AG_COUNT + 8 * buffer, count0 | count1 << 8)


def block_beats(lanes, last=True):
    """Four lane word lists (I, Q alternating, 256 words each) to the 256 beats of one block."""
    words = []
    for lane in lanes:
        words.append([(lane[2 * m + 1] & 0xFFFF) << 16 | (lane[2 * m] & 0xFFFF) for m in range(128)])
    beats = []
    for k in range(256):
        m = k // 2
        low, high = (0, 1) if k % 2 == 0 else (2, 3)
        beats.append((words[high][m] << 32 | words[low][m], int(last and k == 255)))
    return beats


def beats_to_lanes(beats):
    """Inverse of block_beats over whole blocks: four lists of lane words."""
    lanes = [[], [], [], []]
    for k in range(0, len(beats), 2):
        even, odd = beats[k][0], beats[k + 1][0]
        for n, word in enumerate((even & 0xFFFFFFFF, even >> 32, odd & 0xFFFFFFFF, odd >> 32)):
            lanes[n].extend((word & 0xFFFF, word >> 16))
    return lanes

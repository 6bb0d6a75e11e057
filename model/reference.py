# Tullow-MC reference model

OP_BLOCK = 1
OP_COEF = 2
OP_MODE = 3
OP_REF = 4
OP_STATUS = 5

PACKET_BEATS = {OP_BLOCK: 2, OP_COEF: 17, OP_MODE: 1, OP_REF: 2, OP_STATUS: 1}

ST_OK = 0
ST_BAD_OPCODE = 1
ST_BAD_LENGTH = 2
ST_NO_SET = 3
ST_NO_REF = 4
ST_READ_ERROR = 5

STATUS_REVISION = 2

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

LINE_MASK = (1 << 34) - 1
MASK64 = (1 << 64) - 1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def picture_sample(byte_address):
    """Sample held in the 16-bit container at a byte address of reference memory."""
    word = (byte_address >> 1) & ((1 << 39) - 1)
    x = (word ^ (word >> 32)) & 0xFFFFFFFF
    x = (x * 0x9E3779B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x85EBCA6B) & 0xFFFFFFFF
    x ^= x >> 13
    return x & 0x3FF


def burst_beats(line):
    """Four 128-bit AXI beats of one 64-byte line, sample c of a beat in bits 16c+15:16c."""
    beats = []
    for row in range(4):
        data = 0
        for column in range(8):
            byte_address = (line << 6) + row * 16 + column * 2
            data |= picture_sample(byte_address) << (16 * column)
        beats.append(data)
    return beats


class Reference:
    def __init__(self, width, height, stride, base):
        self.width = width
        self.height = height
        self.stride = stride
        self.base = base

    def line(self, x, y):
        return (self.base + (y >> 2) * self.stride + (x >> 3)) & LINE_MASK

    def sample(self, x, y):
        x = clamp(x, 0, self.width - 1)
        y = clamp(y, 0, self.height - 1)
        byte_address = (self.line(x, y) << 6) + (y & 3) * 16 + (x & 7) * 2
        return picture_sample(byte_address)

    def window_lines(self, x0, y0):
        lines = set()
        for i in range(15):
            y = clamp(y0 + i, 0, self.height - 1)
            for j in range(15):
                x = clamp(x0 + j, 0, self.width - 1)
                lines.add(self.line(x, y))
        return lines


def interpolate(reference, x0, y0, htaps, vtaps, round_mode):
    """H then V filter of the 15x15 window at (x0, y0), giving 8x8 signed 16-bit values."""
    h = []
    for i in range(15):
        row = [reference.sample(x0 + c, y0 + i) for c in range(15)]
        out = []
        for j in range(8):
            total = sum(htaps[k] * row[j + k] for k in range(8))
            out.append(sat16((total + 2 * round_mode) >> 2))
        h.append(out)
    v = []
    for r in range(8):
        out = []
        for j in range(8):
            total = sum(vtaps[k] * h[r + k][j] for k in range(8))
            out.append(sat16((total + 32 * round_mode) >> 6))
        v.append(out)
    return v


def merge(v0, v1, w0, w1, offset, denominator):
    """Weighted merge, with offset the block's field: o0 + o1 for a bi block, 2 o0 for a uni block."""
    shift = (4 if v1 is None else 5) + denominator
    rounding = (offset + 1) << (shift - 1)
    out = []
    for r in range(8):
        row = []
        for j in range(8):
            total = w0 * v0[r][j]
            if v1 is not None:
                total += w1 * v1[r][j]
            row.append(clamp((total + rounding) >> shift, 0, 1023))
        out.append(row)
    return out


def block_beats(samples):
    beats = []
    for b in range(16):
        row = samples[b >> 1]
        data = 0
        for j in range(4):
            data |= row[4 * (b & 1) + j] << (16 * j)
        beats.append((0, 1 if b == 15 else 0, data))
    return beats


def answer(opcode, status, info=0):
    return (1, 1, (opcode << 60) | (status << 56) | (info & ((1 << 56) - 1)))


class Engine:
    """State of one Tullow-MC seen from its ports, updated in command order."""

    def __init__(self, error_lines=None):
        self.error_lines = dict(error_lines or {})
        self.coef = [[[0] * 8 for _ in range(16)] for _ in range(8)]
        self.reset()

    # Core reset
    def reset(self):
        self.denominator = 0
        self.round_mode = 0
        self.references = [None] * 4
        self.sets_loaded = 0
        self.read_error_seen = 0
        self.bad_packet_seen = 0
        self.fetched_error_lines = set()
        self.pending = []

    def status_word(self):
        refs_loaded = sum(1 << r for r in range(4) if self.references[r] is not None)
        return (self.read_error_seen | (self.bad_packet_seen << 1) | (self.sets_loaded << 4) | (refs_loaded << 12)
                | (STATUS_REVISION << 16))

    # Status read, which clears the error flags it reports
    def status_read(self):
        word = self.status_word()
        self.read_error_seen = 0
        self.bad_packet_seen = 0
        return word

    # Split a beat stream into packets
    def push(self, data, last):
        self.pending.append(data & MASK64)
        if not last:
            return []
        beats = self.pending
        self.pending = []
        return self.packet(beats)

    def run(self, stream):
        out = []
        for data, last in stream:
            out.extend(self.push(data, last))
        return out

    def packet(self, beats):
        opcode = field(beats[0], 63, 60)
        if opcode not in PACKET_BEATS:
            self.bad_packet_seen = 1
            return [answer(opcode, ST_BAD_OPCODE)]
        if len(beats) != PACKET_BEATS[opcode]:
            self.bad_packet_seen = 1
            return [answer(opcode, ST_BAD_LENGTH)]
        if opcode == OP_BLOCK:
            return self.block(beats)
        if opcode == OP_COEF:
            filter_set = field(beats[0], 58, 56)
            for phase in range(16):
                self.coef[filter_set][phase] = [signed(field(beats[1 + phase], 8 * k + 7, 8 * k), 8) for k in range(8)]
            self.sets_loaded |= 1 << filter_set
        elif opcode == OP_MODE:
            self.denominator = field(beats[0], 2, 0)
            self.round_mode = field(beats[0], 3, 3)
        elif opcode == OP_REF:
            index = field(beats[0], 55, 54)
            self.references[index] = Reference(
                width=field(beats[0], 53, 41) + 1,
                height=field(beats[0], 40, 28) + 1,
                stride=field(beats[0], 27, 17),
                base=field(beats[1], 39, 6),
            )
            self.fetched_error_lines.clear()
        else:
            return [answer(opcode, ST_OK, self.status_read())]
        return [answer(opcode, ST_OK)]

    def prediction(self, index, bx, by, mvx, mvy, filter_set):
        reference = self.references[index]
        x0 = 8 * bx + (mvx >> 4) - 3
        y0 = 8 * by + (mvy >> 4) - 3
        htaps = self.coef[filter_set][mvx & 15]
        vtaps = self.coef[filter_set][mvy & 15]
        errors = {(index, line) for line in reference.window_lines(x0, y0) if line in self.error_lines}

        # The L2 tags a line by reference and tile, so an error line is fetched once per reference until a reference
        # write, and only that fetch raises the read error flag
        if errors - self.fetched_error_lines:
            self.read_error_seen = 1
        self.fetched_error_lines |= errors
        error = bool(errors)
        return interpolate(reference, x0, y0, htaps, vtaps, self.round_mode), error

    def block(self, beats):
        header, vectors = beats
        bi = field(header, 59, 59)
        filter_set = field(header, 58, 56)
        ref0 = field(header, 55, 54)
        ref1 = field(header, 53, 52)
        bx = field(header, 51, 42)
        by = field(header, 41, 32)
        w0 = signed(field(header, 31, 23), 9)
        w1 = signed(field(header, 22, 14), 9)
        offset = signed(field(header, 13, 3), 11)
        info = (bx << 42) | (by << 32)
        if not (self.sets_loaded >> filter_set) & 1:
            return [answer(OP_BLOCK, ST_NO_SET, info)]
        if self.references[ref0] is None or (bi and self.references[ref1] is None):
            return [answer(OP_BLOCK, ST_NO_REF, info)]
        mv0x = signed(field(vectors, 63, 48), 16)
        mv0y = signed(field(vectors, 47, 32), 16)
        mv1x = signed(field(vectors, 31, 16), 16)
        mv1y = signed(field(vectors, 15, 0), 16)
        v0, error = self.prediction(ref0, bx, by, mv0x, mv0y, filter_set)
        v1 = None
        if bi:
            v1, error1 = self.prediction(ref1, bx, by, mv1x, mv1y, filter_set)
            error = error or error1
        if error:
            return [answer(OP_BLOCK, ST_READ_ERROR, info)]
        return block_beats(merge(v0, v1, w0, w1, offset, self.denominator))


# Packet encoders
def block_packet(bx, by, mv0, mv1=None, filter_set=0, ref0=0, ref1=0, w0=1, w1=1, offset=0):
    bi = 1 if mv1 is not None else 0
    mv1 = mv1 if mv1 is not None else (0, 0)
    header = ((OP_BLOCK << 60) | (bi << 59) | (filter_set << 56) | (ref0 << 54) | (ref1 << 52)
              | (bx << 42) | (by << 32) | ((w0 & 0x1FF) << 23) | ((w1 & 0x1FF) << 14) | ((offset & 0x7FF) << 3))
    vectors = ((mv0[0] & 0xFFFF) << 48) | ((mv0[1] & 0xFFFF) << 32) | ((mv1[0] & 0xFFFF) << 16) | (mv1[1] & 0xFFFF)
    return [(header, 0), (vectors, 1)]


def coef_packet(filter_set, phases):
    beats = [((OP_COEF << 60) | (filter_set << 56), 0)]
    for p, taps in enumerate(phases):
        data = 0
        for k, tap in enumerate(taps):
            data |= (tap & 0xFF) << (8 * k)
        beats.append((data, 1 if p == 15 else 0))
    return beats


def mode_packet(denominator, round_mode):
    return [((OP_MODE << 60) | (round_mode << 3) | denominator, 1)]


def ref_packet(index, width, height, stride, base):
    header = (OP_REF << 60) | (index << 54) | ((width - 1) << 41) | ((height - 1) << 28) | (stride << 17)
    return [(header, 0), (base << 6, 1)]


def status_packet():
    return [(OP_STATUS << 60, 1)]


# Luma filter of sixteen phases, taps summing to 64
LUMA_PHASES = [
    [0, 0, 0, 64, 0, 0, 0, 0],
    [0, 1, -3, 63, 4, -2, 1, 0],
    [-1, 2, -5, 62, 8, -3, 1, 0],
    [-1, 3, -8, 60, 13, -4, 1, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 52, 26, -8, 3, -1],
    [-1, 3, -9, 47, 31, -10, 4, -1],
    [-1, 4, -11, 45, 34, -10, 4, -1],
    [-1, 4, -11, 40, 40, -11, 4, -1],
]
LUMA_PHASES += [list(reversed(LUMA_PHASES[16 - p])) for p in range(9, 16)]

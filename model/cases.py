# Testbench case file generator

import argparse
import random
import sys
from pathlib import Path

from model import reference as ref
from model.reference import Engine, block_packet, coef_packet, mode_packet, ref_packet, status_packet

KIND_COMMAND = 1
KIND_EXPECT = 2
KIND_ERROR_LINE = 3
KIND_IDLE = 4

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Case:
    """Command stream with the model's answers, written as 72-bit words for the testbench."""

    def __init__(self, error_lines=None):
        self.error_lines = dict(error_lines or {})
        self.engine = Engine(self.error_lines)
        self.words = [(KIND_ERROR_LINE, resp, 0, line) for line, resp in sorted(self.error_lines.items())]
        self.packets = 0

    def send(self, beats):
        self.packets += 1
        for data, last in beats:
            self.words.append((KIND_COMMAND, 0, last, data))
            for resp, out_last, out_data in self.engine.push(data, last):
                self.words.append((KIND_EXPECT, resp, out_last, out_data))

    def idle(self):
        self.words.append((KIND_IDLE, 0, 0, 0))

    def text(self, command):
        lines = [f"// Made by: {command}"]
        for kind, resp, last, data in self.words:
            lines.append(f"{kind:x}{(resp << 1) | last:x}{data:016x}")
        return "\n".join(lines) + "\n"


def random_phases(rng):
    return [[rng.randint(-128, 127) for _ in range(8)] for _ in range(16)]


def random_vector(rng, limit):
    return rng.randint(-limit, limit)


# Every opcode, every status, early and late cmd_last
def directed(rng):
    base = 0x0100000
    error_tile = base + 5 * 16 + 9
    case = Case({error_tile: ref.RESP_SLVERR, **FLAG_ERROR_LINES})

    # Answers from an empty engine
    case.send(status_packet())
    case.send(block_packet(1, 1, (0, 0)))
    for opcode in [0] + list(range(6, 16)):
        beats = [((opcode << 60) | opcode, 0), (opcode << 32, 0), (opcode, 0)][:1 + opcode % 3]
        beats[-1] = (beats[-1][0], 1)
        case.send(beats)
    case.send(status_packet())

    # Wrong lengths, nothing takes effect
    case.send(coef_packet(0, ref.LUMA_PHASES)[:-2] + [(0x0102030405060708, 1)])
    case.send(coef_packet(0, ref.LUMA_PHASES)[:-1] + [(0, 0), (0, 1)])
    case.send(coef_packet(0, ref.LUMA_PHASES)[:-1] + [(0, 0)] * 23 + [(0, 1)])
    case.send([(ref.OP_BLOCK << 60, 1)])
    case.send(block_packet(0, 0, (0, 0))[:1] + [(0, 0), (0, 1)])
    case.send([(ref.OP_MODE << 60 | 5, 0), (0, 1)])
    case.send(ref_packet(0, 64, 64, 8, base)[:1] + [(base << 6, 0), (0, 1)])
    case.send([(ref.OP_REF << 60, 1)])
    case.send([(ref.OP_STATUS << 60, 0), (0, 1)])
    case.send(status_packet())

    # Unloaded set, then unloaded reference
    case.send(coef_packet(0, ref.LUMA_PHASES))
    case.send(block_packet(3, 2, (0, 0), filter_set=1))
    case.send(block_packet(3, 2, (0, 0)))
    case.send(ref_packet(0, 128, 64, 16, base))
    case.send(block_packet(3, 2, (5, -7), (0, 0), ref1=2))
    case.send(block_packet(3, 2, (5, -7), ref1=2))
    case.send(status_packet())

    # Loaded sets, modes and references
    case.send(coef_packet(1, random_phases(rng)))
    case.send(coef_packet(7, ref.LUMA_PHASES[::-1]))
    case.send(ref_packet(1, 96, 40, 12, base + 0x4000))
    case.send(ref_packet(2, 17, 9, 3, base + 0x8000))
    case.send(ref_packet(3, 1, 1, 1, base + 0xC000))
    for denominator, round_mode in [(0, 0), (0, 1), (3, 0), (7, 1)]:
        case.send(mode_packet(denominator, round_mode))
        weight = 1 << denominator
        case.send(block_packet(4, 3, (21, -35), filter_set=0, w0=weight, offset=-18))
        case.send(block_packet(5, 3, (-16, 40), (7, 9), filter_set=7, ref0=1, ref1=2,
                               w0=weight, w1=weight, offset=26))
        case.send(block_packet(6, 4, (3, 3), (-3, -100), filter_set=1, ref0=3, ref1=0,
                               w0=rng.randint(-128, 127), w1=rng.randint(-128, 127), offset=2 * rng.randint(-512, 511)))

    # Coefficients and mode change behind blocks in flight
    case.send(mode_packet(1, 0))
    case.send(block_packet(2, 2, (9, 9), (25, -6), w0=2, w1=2))
    case.send(coef_packet(0, random_phases(rng)))
    case.send(block_packet(2, 2, (9, 9), (25, -6), w0=2, w1=2))
    case.send(coef_packet(0, ref.LUMA_PHASES))
    case.send(block_packet(2, 2, (9, 9), (25, -6), w0=2, w1=2))

    # Reference write behind blocks in flight
    for bx in range(4):
        case.send(block_packet(bx, 1, (4 * bx, 8), w0=2))
    case.send(ref_packet(0, 80, 48, 10, base + 0x10000))
    for bx in range(4):
        case.send(block_packet(bx, 1, (4 * bx, 8), w0=2))

    # Read error, status after it
    case.send(ref_packet(0, 128, 64, 16, base))
    case.send(block_packet(9, 2, (0, 0), w0=2))
    case.send(status_packet())
    case.idle()
    case.send(status_packet())
    case.send(block_packet(0, 0, (0, 0), w0=2))
    explicit_offsets(case, rng)
    status_flags(case, rng)
    return case


# Odd offset sums, both ends of the offset field and odd fields on uni blocks, at four denominators
def explicit_offsets(case, rng):
    for denominator in (0, 3, 6, 7):
        case.send(mode_packet(denominator, 0))
        unit = 1 << denominator
        double = min(2 << denominator, 255)
        blocks = [(-1024, unit, unit), (1016, unit, unit), (1023, -unit, double), (-1, double, -unit),
                  (1015, -unit, -unit),
                  (2 * rng.randint(-512, 507) + 1, rng.randint(-double, double), rng.randint(-double, double))]
        for number, (offset, w0, w1) in enumerate(blocks):
            mv0 = (rng.randint(-60, 60), rng.randint(-60, 60))
            mv1 = (rng.randint(-60, 60), rng.randint(-60, 60))
            case.send(block_packet(number, denominator & 1, mv0, mv1, filter_set=rng.choice([0, 7]), ref0=1,
                                   ref1=rng.choice([1, 2]), w0=w0, w1=w1, offset=offset))

        # Uni blocks with an odd field
        for offset in (2 * rng.randint(-512, 507) + 1, -1):
            case.send(block_packet(6, 2, (rng.randint(-60, 60), rng.randint(-60, 60)), filter_set=0, ref0=1,
                                   w0=unit, offset=offset))

    # Bits 2:0 of the header are ignored
    case.send(mode_packet(0, 0))
    beats = block_packet(7, 3, (21, -13), (-8, 30), ref0=1, ref1=1, w0=3, w1=-1, offset=-333)
    case.send(beats)
    case.send([(beats[0][0] | 0x7, 0), beats[1]])


# Error lines of the status flag blocks, tiles (3, 4), (10, 5), (6, 1) and (12, 2) of a picture at FLAG_BASE
FLAG_BASE = 0x0140000
FLAG_STRIDE = 16
FLAG_ERROR_LINES = {
    FLAG_BASE + 4 * FLAG_STRIDE + 3: ref.RESP_SLVERR,
    FLAG_BASE + 5 * FLAG_STRIDE + 10: ref.RESP_DECERR,
    FLAG_BASE + 1 * FLAG_STRIDE + 6: ref.RESP_SLVERR,
    FLAG_BASE + 2 * FLAG_STRIDE + 12: ref.RESP_DECERR,
}


# Clear-on-read error flags around status reads, and the status revision in every status word
def status_flags(case, rng):
    unknown = [((rng.choice([0, 6, 9, 15]) << 60), 1)]
    short_ref = [(ref_packet(2, 17, 9, 3, 0x0108000)[0][0], 1)]
    long_status = [(ref.OP_STATUS << 60, 0), (0, 1)]

    # Clear the caches and both flags
    case.send(ref_packet(0, 128, 64, FLAG_STRIDE, FLAG_BASE))
    case.send(status_packet())

    # Bad packets before, behind and instead of a read
    case.send(unknown)
    case.send(status_packet())
    case.send(status_packet())
    case.send(short_ref)
    case.send(long_status)
    case.send(status_packet())
    case.send(status_packet())
    case.send(unknown)

    # SLVERR line before a read, then read again
    case.send(status_packet())
    case.send(block_packet(3, 2, (0, 0)))
    case.send(status_packet())
    case.send(status_packet())

    # The line stays cached with its error, so a second block is answered with status 5 and fetches nothing
    case.send(block_packet(3, 2, (16, 8)))
    case.send(status_packet())

    # DECERR line straight behind a read, so the next read reports it
    case.send(block_packet(0, 0, (0, 0), w0=2))
    case.send(status_packet())
    case.send(block_packet(9, 2, (20, 10), w0=2))
    case.send(status_packet())

    # Both kinds before one read, in both predictions of a bi block and behind it
    case.send(block_packet(5, 0, (-4, 12), (880, 4), ref0=0, ref1=0, w0=1, w1=1))
    case.send(unknown)
    case.send(status_packet())
    case.send(status_packet())

    # Error and bad packet on either side of a read
    case.send(block_packet(3, 2, (0, 0)))
    case.send(ref_packet(0, 128, 64, FLAG_STRIDE, FLAG_BASE))
    case.send(block_packet(3, 2, (0, 0)))
    case.send(status_packet())
    case.send(unknown)
    case.send(block_packet(9, 2, (20, 10)))
    case.send(status_packet())

    # One picture as references 0 and 1, whose L2 lines differ in their tags, so the error line is fetched for each
    case.send(ref_packet(1, 128, 64, FLAG_STRIDE, FLAG_BASE))
    case.send(block_packet(3, 2, (0, 0)))
    case.send(status_packet())
    case.send(block_packet(3, 2, (0, 0), ref0=1))
    case.send(status_packet())

    # Reads with no error behind clean blocks, and the flags cleared
    case.send(block_packet(12, 6, (-7, 3), w0=2))
    case.send(status_packet())
    case.send(status_packet())


# Windows at every edge and corner, wholly outside, odd sizes
def edges(rng):
    case = Case()
    case.send(coef_packet(0, ref.LUMA_PHASES))
    case.send(coef_packet(1, random_phases(rng)))
    case.send(mode_packet(0, 0))
    pictures = [
        (0, 37, 21, 5, 0x0200000),
        (1, 1, 1, 1, 0x0210000),
        (2, 8192, 8192, 1024, (1 << 34) - 0x300000),
        (3, 203, 9, 26, 0x0220000),
    ]
    for index, width, height, stride, base in pictures:
        case.send(ref_packet(index, width, height, stride, base))

    for index, width, height, _, _ in pictures:
        last_bx = (width - 1) // 8
        last_by = (height - 1) // 8
        corners = [(0, 0), (last_bx, 0), (0, last_by), (last_bx, last_by), (last_bx // 2, 0), (0, last_by // 2),
                   (last_bx // 2, last_by), (last_bx, last_by // 2)]
        for bx, by in corners:
            mvx = rng.choice([-6 * 16 - 5, -3 * 16 + 8, rng.randint(-40, 40), 3 * 16 + 11, 7 * 16 + 1])
            mvy = rng.choice([-5 * 16 - 9, -2 * 16 + 4, rng.randint(-40, 40), 2 * 16 + 12, 6 * 16 + 3])
            case.send(block_packet(bx, by, (mvx, mvy), filter_set=rng.randint(0, 1), ref0=index, w0=1,
                                   offset=2 * rng.randint(-4, 4)))
        # Wholly outside on each side and beyond every corner
        far_x = 16 * (width + 40)
        far_y = 16 * (height + 40)
        for mvx, mvy in [(-far_x, 0), (far_x, 5), (3, -far_y), (7, far_y), (-far_x - 7, -far_y - 9),
                         (far_x + 9, far_y + 7), (-32768, 32767), (32767, -32768)]:
            case.send(block_packet(0, 0, (mvx, mvy), filter_set=0, ref0=index, w0=1))
        # Block position beyond the picture, bi with another reference
        case.send(block_packet(min(1023, last_bx + 3), min(1023, last_by + 2), (-5, 6), (12, -13),
                               filter_set=1, ref0=index, ref1=(index + 1) % 4, w0=1, w1=1))

    case.send(mode_packet(2, 1))
    for _ in range(8):
        index = rng.randint(0, 3)
        _, width, height, _, _ = pictures[index]
        bx = rng.choice([0, (width - 1) // 8])
        by = rng.choice([0, (height - 1) // 8])
        case.send(block_packet(bx, by, (random_vector(rng, 200), random_vector(rng, 200)),
                               (random_vector(rng, 200), random_vector(rng, 200)),
                               filter_set=1, ref0=index, ref1=rng.randint(0, 3), w0=4, w1=4))
    case.send(status_packet())
    return case


# SLVERR and DECERR, second blocks on the same tiles
def axi_errors(rng):
    base = 0x0300000
    stride = 16
    slverr_tile = base + 4 * stride + 6
    decerr_tile = base + 0x4000 + 2 * stride + 3
    case = Case({slverr_tile: ref.RESP_SLVERR, decerr_tile: ref.RESP_DECERR})
    case.send(coef_packet(0, ref.LUMA_PHASES))
    case.send(ref_packet(0, 128, 64, stride, base))
    case.send(ref_packet(1, 128, 64, stride, base + 0x4000))
    case.send(mode_packet(0, 0))

    # Tile (6, 4) holds samples 48..55, 16..19
    case.send(block_packet(6, 2, (0, 0)))
    case.send(block_packet(6, 2, (0, 0)))
    case.send(block_packet(5, 2, (12, 20)))
    case.send(block_packet(8, 2, (0, 0)))
    case.send(block_packet(2, 1, (0, 0), (0, 0), ref0=1, ref1=0, w0=1, w1=1))
    case.send(block_packet(3, 1, (0, 0), ref0=1))
    case.send(block_packet(0, 0, (0, 0), (0, 0), ref0=0, ref1=1))
    case.send(status_packet())

    # An error block behind a block still being filtered in the same partition
    case.send(block_packet(8, 2, (0, 0)))
    case.send(block_packet(6, 2, (0, 0)))

    # Two partitions on one error tile at once
    case.send(block_packet(6, 2, (8, 0)))
    case.send(block_packet(7, 2, (-120, 0)))
    case.send(block_packet(6, 3, (0, -130)))

    # A reference write clears the lines, the tile is fetched again
    case.send(ref_packet(1, 128, 64, stride, base + 0x4000))
    case.send(block_packet(2, 1, (0, 0), ref0=1))
    case.send(block_packet(3, 0, (0, 20), ref0=1))
    for _ in range(6):
        case.send(block_packet(rng.randint(0, 15), rng.randint(0, 7), (random_vector(rng, 64), random_vector(rng, 64)),
                               (random_vector(rng, 64), random_vector(rng, 64)), ref0=rng.randint(0, 1),
                               ref1=rng.randint(0, 1), w0=1, w1=1))
    case.idle()
    case.send(status_packet())
    return case


# Single taps at phases 0 to 3, whose gains reach both ends of the signed 16-bit intermediate range and small values
GAIN_PHASES = [[0, 0, 0, tap, 0, 0, 0, 0] for tap in (127, -128, 64, 1)] + ref.LUMA_PHASES[4:]


# The standards' weights (1 << D) + delta at every denominator, both ends of the range and 127 and 128, uni and bi
def weights(rng):
    base = 0x0400000
    stride = 16
    case = Case()
    case.send(coef_packet(0, ref.LUMA_PHASES))
    case.send(coef_packet(3, GAIN_PHASES))
    case.send(ref_packet(0, 128, 64, stride, base))
    case.send(ref_packet(1, 128, 64, stride, base + 0x4000))

    def gain_vector(phase_x, phase_y):
        return (16 * rng.randint(-3, 3) + phase_x, 16 * rng.randint(-3, 3) + phase_y)

    # Styles: luma filter, gain taps, both lists on one prediction (at the largest gain for peak), or on predictions
    # of opposite sign
    def send(w0, w1, style, bi=True, offset=None):
        ref0 = rng.randint(0, 1)
        ref1 = rng.randint(0, 1)
        if style == "luma":
            mv0 = (rng.randint(-60, 60), rng.randint(-60, 60))
            mv1 = (rng.randint(-60, 60), rng.randint(-60, 60))
        elif style == "gain":
            mv0 = gain_vector(rng.randint(0, 3), rng.randint(0, 3))
            mv1 = gain_vector(rng.randint(0, 3), rng.randint(0, 3))
        elif style == "same":
            mv0 = gain_vector(rng.randint(0, 3), rng.randint(0, 3))
            mv1 = mv0
            ref1 = ref0
        elif style == "peak":
            mv0 = gain_vector(0, 0)
            mv1 = mv0
            ref1 = ref0
        else:
            mv0 = gain_vector(0, 0)
            mv1 = (mv0[0], mv0[1] + 1)
            ref1 = ref0
        if offset is None:
            offset = rng.randint(-64, 64)
        case.send(block_packet(rng.randint(0, 15), rng.randint(0, 7), mv0, mv1 if bi else None,
                               filter_set=0 if style == "luma" else 3, ref0=ref0, ref1=ref1, w0=w0, w1=w1,
                               offset=offset))

    for denominator in range(8):
        case.send(mode_packet(denominator, rng.randint(0, 1)))
        unity = 1 << denominator
        low = unity - 128
        high = unity + 127
        lower = rng.randint(low + 1, unity - 1)
        upper = rng.randint(unity + 1, high - 1)

        # Uni blocks, with w1 at the other end of the range, which must be ignored
        for w0, style in [(low, "gain"), (high, "gain"), (127, "gain"), (128, "gain"), (lower, "luma"),
                          (upper, "luma")]:
            send(w0, high if w0 < unity else low, style, bi=False)

        # Bi blocks with the ends, 127 and 128 in both lists
        # Predictions of opposite sign cancel to a small sum, so products of up to 24 bits give unclipped samples.
        send(low, high, "same")
        send(high, low, "same")
        send(low, low, "gain")
        send(high, high, "opposite", offset=rng.randint(64, 512))
        send(127, 128, "opposite", offset=rng.randint(64, 512))
        send(128, 127, "luma")
        send(lower, upper, "same")
        send(upper, lower, "luma")

    # Ends of the weight field beyond the standards' range, with the largest sums of the merge
    for denominator in (0, 7):
        case.send(mode_packet(denominator, 0))
        send(-255, 255, "gain", bi=False)
        send(255, -255, "gain", bi=False)
        send(-255, 255, "same")
        send(255, 255, "opposite", offset=rng.randint(64, 512))
        send(255, 255, "peak", offset=1023)
        send(-255, -255, "peak", offset=-1024)
    return case


GENERATORS = {"directed": directed, "edges": edges, "axi_errors": axi_errors, "weights": weights}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench case files from the reference model.")
    parser.add_argument("names", nargs="*", default=sorted(GENERATORS), help="cases to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        rng = random.Random(f"{name}-{args.seed}")
        case = GENERATORS[name](rng)
        command = f"python3 -m model.cases {name} --seed {args.seed}"
        path = args.out / f"{name}.hex"
        path.write_text(case.text(command))
        expects = sum(1 for word in case.words if word[0] == KIND_EXPECT)
        print(f"{path.name}: {case.packets} packets, {expects} output beats", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

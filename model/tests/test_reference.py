# Reference model unit tests

import random

import pytest

from model import reference as ref
from model.reference import Engine, block_packet, coef_packet, mode_packet, ref_packet, status_packet

IDENTITY = [[0, 0, 0, 64, 0, 0, 0, 0]] * 16
REVISION = 2 << 16
HALF = [-1, 4, -11, 40, 40, -11, 4, -1]


class Ramp(ref.Reference):
    def __init__(self, width, height, function):
        super().__init__(width, height, stride=(width + 7) // 8, base=0)
        self.function = function

    def sample(self, x, y):
        return self.function(ref.clamp(x, 0, self.width - 1), ref.clamp(y, 0, self.height - 1))


def configured(width=64, height=32, stride=8, base=0x1000, phases=IDENTITY, errors=None):
    engine = Engine(errors)
    engine.run(coef_packet(0, phases))
    engine.run(ref_packet(0, width, height, stride, base))
    engine.run(ref_packet(1, width, height, stride, base + 0x10000))
    return engine


def samples_of(beats):
    assert len(beats) == 16
    rows = [[0] * 8 for _ in range(8)]
    for b, (resp, last, data) in enumerate(beats):
        assert resp == 0
        assert last == (1 if b == 15 else 0)
        for j in range(4):
            rows[b >> 1][4 * (b & 1) + j] = (data >> (16 * j)) & 0xFFFF
    return rows


def decode_answer(beat):
    resp, last, data = beat
    assert (resp, last) == (1, 1)
    return ref.field(data, 63, 60), ref.field(data, 59, 56), ref.field(data, 55, 0)


# Picture data
def test_picture_sample_is_ten_bits_and_varies():
    values = {ref.picture_sample(2 * a) for a in range(4096)}
    assert min(values) >= 0 and max(values) <= 1023
    assert len(values) > 900


def test_burst_beats_match_reference_layout():
    picture = ref.Reference(width=100, height=40, stride=13, base=0x2345)
    for x, y in [(0, 0), (7, 3), (8, 4), (99, 39), (45, 22)]:
        line = picture.line(x, y)
        assert line == 0x2345 + (y >> 2) * 13 + (x >> 3)
        beat = ref.burst_beats(line)[y & 3]
        assert (beat >> (16 * (x & 7))) & 0x3FF == picture.sample(x, y)


# Filters
def test_identity_filter_copies_integer_position():
    engine = configured()
    picture = engine.references[0]
    rows = samples_of(engine.run(block_packet(2, 1, mv0=(5 * 16, -2 * 16))))
    for r in range(8):
        for j in range(8):
            assert rows[r][j] == picture.sample(16 + 5 + j, 8 - 2 + r)


def test_half_sample_on_ramp():
    picture = Ramp(64, 64, lambda x, y: 4 * x)
    v = ref.interpolate(picture, 10, 10, HALF, IDENTITY[0], 0)
    # Taps of the half-sample filter weigh the ramp at x0 + j + 3.5
    for j in range(8):
        h = (64 * 4 * (10 + j) + 4 * 224) >> 2
        assert v[0][j] == (64 * h) >> 6


def test_edge_extension_is_per_sample():
    picture = Ramp(32, 32, lambda x, y: x + 32 * y)
    v = ref.interpolate(picture, -3, -3, IDENTITY[0], IDENTITY[0], 0)
    # Columns -3..-1 read column 0, so the window is not shifted into the picture
    assert [value >> 4 for value in v[0]] == list(range(8))
    outside = ref.interpolate(picture, -200, 500, HALF, HALF, 1)
    assert all(value == outside[0][0] for row in outside for value in row)


def test_odd_width_clamps_last_column():
    picture = Ramp(13, 5, lambda x, y: 10 * x + y)
    v = ref.interpolate(picture, 6, 0, IDENTITY[0], IDENTITY[0], 0)
    assert [value >> 4 for value in v[0]] == [93, 103, 113, 123, 123, 123, 123, 123]
    assert [value >> 4 for value in v[1]] == [94, 104, 114, 124, 124, 124, 124, 124]
    assert v[7] == v[1]


def test_sat16_and_rounding_mode():
    bright = Ramp(16, 16, lambda x, y: 1023)
    v = ref.interpolate(bright, 0, 0, [127] * 8, [127] * 8, 0)
    assert v[0][0] == 32767
    v = ref.interpolate(bright, 0, 0, [-128] * 8, [127] * 8, 0)
    assert v[0][0] == -32768
    odd = Ramp(16, 16, lambda x, y: 1)
    taps = [0, 0, 0, 3, 0, 0, 0, 0]
    # H gives (3 + 2R) >> 2, V gives (64 h + 32R) >> 6
    assert ref.interpolate(odd, 0, 0, taps, IDENTITY[0], 0)[0][0] == 0
    assert ref.interpolate(odd, 0, 0, taps, IDENTITY[0], 1)[0][0] == 1
    assert ref.interpolate(odd, 0, 0, [0, 0, 0, -3, 0, 0, 0, 0], [0, 0, 0, 1, 0, 0, 0, 0], 0)[0][0] == -1
    assert ref.interpolate(odd, 0, 0, [0, 0, 0, -3, 0, 0, 0, 0], [0, 0, 0, 1, 0, 0, 0, 0], 1)[0][0] == 0


# Weighted prediction
def test_merge_uni_and_bi():
    v0 = [[16 * 100] * 8 for _ in range(8)]
    v1 = [[16 * 301] * 8 for _ in range(8)]
    assert ref.merge(v0, None, 1, 0, 0, 0)[0][0] == 100
    assert ref.merge(v0, None, 4, 0, -14, 2)[0][0] == 93
    assert ref.merge(v0, v1, 1, 1, 0, 0)[0][0] == 201
    assert ref.merge(v0, v1, 3, -1, 0, 1)[0][0] == (3 * 1600 - 4816 + 32) >> 6
    assert ref.merge(v0, v1, -128, -128, 0, 0)[0][0] == 0
    assert ref.merge(v0, v1, 127, 127, 1022, 0)[0][0] == 1023


def test_merge_weights_above_127():
    v = [[8000] * 8 for _ in range(8)]
    # A weight of 1.0 at D = 7 is 128, and a fade above it
    assert ref.merge(v, None, 128, 0, 0, 7)[0][0] == 500
    assert ref.merge(v, None, 154, 0, 0, 7)[0][0] == (154 * 8000 + 1024) >> 11
    assert ref.merge(v, v, 128, 128, 0, 7)[0][0] == 500
    assert ref.merge(v, v, 255, 1, 0, 7)[0][0] == 500
    assert ref.merge(v, v, 255, 255, 0, 0)[0][0] == 1023


def test_merge_widths():
    # The merge's products are 24 bits and its sum 26 bits for every weight from -255 to 255
    for denominator in range(8):
        shift = 5 + denominator
        for weight in (-255, 255):
            for value in (-32768, 32767):
                assert -(1 << 23) <= weight * value < 1 << 23
                for offset in (-1024, 1023):
                    total = 2 * weight * value + ((offset + 1) << (shift - 1))
                    assert -(1 << 25) <= total < 1 << 25


def test_merge_odd_offset_sum():
    v0 = [[16 * 100] * 8 for _ in range(8)]
    v1 = [[16 * 302] * 8 for _ in range(8)]
    # The weighted sum 6432 is a multiple of 32, so the field's bit 0 decides the rounding
    assert ref.merge(v0, v1, 1, 1, 1, 0)[0][0] == 202
    assert ref.merge(v0, v1, 1, 1, 0, 0)[0][0] == 201
    assert ref.merge(v0, v1, 1, 1, 3, 0)[0][0] == 203
    assert ref.merge(v0, v1, 1, 1, -1, 0)[0][0] == 201
    assert ref.merge(v0, v1, 1, 1, -1024, 0)[0][0] == 0
    assert ref.merge(v0, v1, 1, 1, 1023, 0)[0][0] == 713


def explicit_bi(v0, v1, w0, w1, o0, o1, denominator):
    log2wd = denominator + 4
    return ref.clamp((v0 * w0 + v1 * w1 + ((o0 + o1 + 1) << log2wd)) >> (log2wd + 1), 0, 1023)


def explicit_uni(v0, w0, o0, denominator):
    log2wd = denominator + 4
    return ref.clamp(((v0 * w0 + (1 << (log2wd - 1))) >> log2wd) + o0, 0, 1023)


def test_merge_equals_explicit_weighted_prediction():
    rng = random.Random(5)
    for _ in range(4000):
        denominator = rng.randint(0, 7)
        w0 = (1 << denominator) + rng.randint(-128, 127)
        w1 = (1 << denominator) + rng.randint(-128, 127)
        o0 = rng.randint(-512, 508)
        o1 = rng.randint(-512, 508)
        a = rng.randint(-32768, 32767)
        b = rng.randint(-32768, 32767)
        v0 = [[a] * 8 for _ in range(8)]
        v1 = [[b] * 8 for _ in range(8)]
        assert ref.merge(v0, v1, w0, w1, o0 + o1, denominator)[0][0] == explicit_bi(a, b, w0, w1, o0, o1, denominator)
        assert ref.merge(v0, None, w0, 0, 2 * o0, denominator)[0][0] == explicit_uni(a, w0, o0, denominator)


def test_even_field_gives_release_1_2_offset():
    rng = random.Random(6)
    for _ in range(2000):
        denominator = rng.randint(0, 7)
        w0 = rng.randint(-128, 127)
        w1 = rng.randint(-128, 127)
        offset = rng.randint(-512, 511)
        a = rng.randint(-32768, 32767)
        b = rng.randint(-32768, 32767)
        v0 = [[a] * 8 for _ in range(8)]
        v1 = [[b] * 8 for _ in range(8)]
        shift = 5 + denominator
        old = ref.clamp(((w0 * a + w1 * b + (1 << (shift - 1))) >> shift) + offset, 0, 1023)
        assert ref.merge(v0, v1, w0, w1, 2 * offset, denominator)[0][0] == old


@pytest.mark.parametrize("offset,bits", [(-1024, 0x400), (1016, 0x3F8), (1023, 0x3FF), (-1, 0x7FF), (-333, 0x6B3)])
def test_offset_field_in_header(offset, bits):
    header = block_packet(0, 0, (0, 0), (0, 0), offset=offset)[0][0]
    assert ref.field(header, 13, 3) == bits
    assert ref.field(header, 2, 0) == 0


@pytest.mark.parametrize("weight,bits", [(255, 0x0FF), (128, 0x080), (-127, 0x181), (-255, 0x101), (-1, 0x1FF)])
def test_weight_fields_in_header(weight, bits):
    header = block_packet(0, 0, (0, 0), (0, 0), w0=weight, w1=-weight, offset=-1)[0][0]
    assert ref.field(header, 31, 23) == bits
    assert ref.signed(ref.field(header, 22, 14), 9) == -weight
    assert ref.field(header, 13, 3) == 0x7FF


def test_header_bits_2_to_0_ignored():
    engine = configured()
    engine.run(mode_packet(2, 0))
    beats = block_packet(3, 1, (7, -9), (20, 5), ref1=1, w0=5, w1=-2, offset=-333)
    plain = engine.run(beats)
    assert engine.run([(beats[0][0] | 0x7, 0), beats[1]]) == plain
    assert engine.run([(beats[0][0] ^ 0x8, 0), beats[1]]) != plain


def test_weight_above_127_in_block():
    engine = configured()
    engine.run(mode_packet(7, 0))
    picture = engine.references[0]
    rows = samples_of(engine.run(block_packet(2, 1, mv0=(0, 0), w0=154, w1=-100)))
    for r in range(8):
        for j in range(8):
            assert rows[r][j] == ref.clamp((154 * 16 * picture.sample(16 + j, 8 + r) + 1024) >> 11, 0, 1023)


def test_block_beat_layout():
    rows = [[r * 8 + j for j in range(8)] for r in range(8)]
    beats = ref.block_beats(rows)
    assert beats[0] == (0, 0, (3 << 48) | (2 << 32) | (1 << 16))
    assert beats[15] == (0, 1, (63 << 48) | (62 << 32) | (61 << 16) | 60)


def test_bi_identity_averages():
    engine = configured()
    first = engine.references[0]
    second = engine.references[1]
    beats = engine.run(block_packet(1, 2, mv0=(0, 0), mv1=(16, 16), ref0=0, ref1=1))
    rows = samples_of(beats)
    for r in range(8):
        for j in range(8):
            expected = (first.sample(8 + j, 16 + r) + second.sample(9 + j, 17 + r) + 1) >> 1
            assert rows[r][j] == expected


def test_mode_and_coefficients_taken_in_command_order():
    engine = configured()
    plain = engine.run(block_packet(0, 0, mv0=(0, 0)))
    engine.run(mode_packet(3, 1))
    engine.run(coef_packet(0, [HALF] * 16))
    changed = engine.run(block_packet(0, 0, mv0=(0, 0), w0=8))
    engine.run(coef_packet(0, IDENTITY))
    engine.run(mode_packet(0, 0))
    assert engine.run(block_packet(0, 0, mv0=(0, 0))) == plain
    assert changed != plain


# Packets and answers
@pytest.mark.parametrize("opcode", [0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15])
def test_bad_opcode(opcode):
    engine = Engine()
    out = engine.run([(opcode << 60 | 0x123, 0), (0, 1)])
    assert [decode_answer(beat) for beat in out] == [(opcode, ref.ST_BAD_OPCODE, 0)]
    assert engine.status_word() == REVISION | 2


@pytest.mark.parametrize("opcode,length", [(1, 1), (1, 3), (2, 16), (2, 18), (3, 2), (4, 1), (4, 3), (5, 2)])
def test_bad_length_takes_no_effect(opcode, length):
    engine = Engine()
    beats = [((opcode << 60) | (1 << 56) | 7, 0)] + [(0x0101010101010101, 0)] * (length - 1)
    beats[-1] = (beats[-1][0], 1)
    out = engine.run(beats)
    assert [decode_answer(beat) for beat in out] == [(opcode, ref.ST_BAD_LENGTH, 0)]
    assert engine.status_word() == REVISION | 2
    assert engine.denominator == 0


def test_unloaded_set_and_reference():
    engine = Engine()
    info = (5 << 42) | (9 << 32)
    assert decode_answer(engine.run(block_packet(5, 9, (0, 0)))[0]) == (1, ref.ST_NO_SET, info)
    engine.run(coef_packet(0, IDENTITY))
    assert decode_answer(engine.run(block_packet(5, 9, (0, 0)))[0]) == (1, ref.ST_NO_REF, info)
    assert decode_answer(engine.run(block_packet(5, 9, (0, 0), filter_set=1))[0]) == (1, ref.ST_NO_SET, info)
    engine.run(ref_packet(0, 64, 64, 8, 0))
    assert len(engine.run(block_packet(5, 9, (0, 0), ref1=3))) == 16
    assert decode_answer(engine.run(block_packet(5, 9, (0, 0), (0, 0), ref1=3))[0]) == (1, ref.ST_NO_REF, info)


def test_status_read_fields():
    engine = Engine()
    assert decode_answer(engine.run(status_packet())[0]) == (5, 0, REVISION)
    engine.run(coef_packet(6, IDENTITY))
    engine.run(ref_packet(2, 8, 8, 1, 0))
    engine.run([(0xF << 60, 1)])
    assert decode_answer(engine.run(status_packet())[0]) == (5, 0, REVISION | (1 << 14) | (1 << 10) | 2)
    engine.reset()
    assert decode_answer(engine.run(status_packet())[0]) == (5, 0, REVISION)


def test_config_answers():
    engine = Engine()
    assert [decode_answer(b) for b in engine.run(coef_packet(3, IDENTITY))] == [(2, 0, 0)]
    assert [decode_answer(b) for b in engine.run(mode_packet(7, 1))] == [(3, 0, 0)]
    assert [decode_answer(b) for b in engine.run(ref_packet(3, 8192, 8192, 1024, (1 << 34) - 1))] == [(4, 0, 0)]
    assert engine.references[3].width == 8192
    assert engine.references[3].base == (1 << 34) - 1


def status_flags(engine):
    return decode_answer(engine.run(status_packet())[0])[2] & 3


def test_read_error_answer_and_flag():
    base = 0x1000
    tile = base + 1 * 8 + 2
    engine = configured(base=base, errors={tile: ref.RESP_SLVERR})
    # Block (2, 1) with a zero vector reads tiles x 1..3 and y 1..3 (samples 13..27, 5..19)
    out = engine.run(block_packet(2, 1, (0, 0)))
    assert decode_answer(out[0]) == (1, ref.ST_READ_ERROR, (2 << 42) | (1 << 32))
    assert len(engine.run(block_packet(2, 1, (0, 0)))) == 1
    assert len(engine.run(block_packet(6, 1, (0, 0)))) == 16
    assert status_flags(engine) == 1


def test_flags_clear_on_read():
    engine = configured(errors={0x1000 + 8 + 2: ref.RESP_DECERR})
    engine.run(block_packet(2, 1, (0, 0)))
    engine.run([(0x7 << 60, 1)])
    assert status_flags(engine) == 3
    assert status_flags(engine) == 0
    engine.run(mode_packet(1, 0)[:1] + [(0, 1)])
    assert status_flags(engine) == 2
    assert status_flags(engine) == 0


def test_error_line_raises_flag_once_until_reference_write():
    tile = 0x1000 + 8 + 2
    engine = configured(errors={tile: ref.RESP_SLVERR})
    engine.run(block_packet(2, 1, (0, 0)))
    assert status_flags(engine) == 1

    # The line stays cached with its error, so the block is answered with status 5 and nothing is fetched
    assert decode_answer(engine.run(block_packet(2, 1, (0, 0)))[0])[1] == ref.ST_READ_ERROR
    assert status_flags(engine) == 0

    # A reference write clears the caches and the line is fetched again
    engine.run(ref_packet(1, 64, 32, 8, 0x11000))
    engine.run(block_packet(3, 1, (-16, 0)))
    assert status_flags(engine) == 1


def test_error_line_raises_flag_once_per_reference():
    tile = 0x1000 + 8 + 2
    engine = configured(errors={tile: ref.RESP_SLVERR})
    engine.run(ref_packet(1, 64, 32, 8, 0x1000))
    engine.run(block_packet(2, 1, (0, 0)))
    assert status_flags(engine) == 1
    engine.run(block_packet(2, 1, (0, 0)))
    assert status_flags(engine) == 0

    # The same line on reference 1 is another L2 line, fetched again
    engine.run(block_packet(2, 1, (0, 0), ref0=1))
    assert status_flags(engine) == 1
    engine.run(block_packet(2, 1, (0, 0), ref0=1))
    assert status_flags(engine) == 0


def test_status_word_after_reset_and_revision():
    engine = configured(errors={0x1000: ref.RESP_SLVERR})
    engine.run(block_packet(0, 0, (0, 0)))
    engine.run([(0 << 60, 1)])
    engine.reset()
    assert decode_answer(engine.run(status_packet())[0]) == (5, 0, REVISION)
    assert ref.field(engine.status_word(), 19, 16) == 2


def test_read_error_in_second_prediction():
    engine = configured(errors={0x11000: ref.RESP_DECERR})
    out = engine.run(block_packet(0, 0, (0, 0), (0, 0), ref0=0, ref1=1))
    assert decode_answer(out[0])[1] == ref.ST_READ_ERROR
    assert len(engine.run(block_packet(0, 0, (0, 0), ref0=0))) == 16


# Committed case files
def test_case_files_are_current(tmp_path):
    from model import cases
    assert cases.main(["--out", str(tmp_path)]) == 0
    for name in cases.GENERATORS:
        committed = cases.CASE_DIR / f"{name}.hex"
        assert committed.read_text() == (tmp_path / f"{name}.hex").read_text(), f"regenerate {name}"


def test_directed_case_holds_explicit_offsets():
    from model import cases
    case = cases.directed(random.Random("directed-1"))
    denominator = 0
    seen = set()
    pending = []
    for kind, _, last, data in case.words:
        if kind != cases.KIND_COMMAND:
            continue
        pending.append(data)
        if not last:
            continue
        header, pending = pending[0], []
        if ref.field(header, 63, 60) == ref.OP_MODE:
            denominator = ref.field(header, 2, 0)
        elif ref.field(header, 63, 60) == ref.OP_BLOCK:
            weights_mixed = ref.field(header, 31, 31) != ref.field(header, 22, 22)
            seen.add((ref.field(header, 59, 59), ref.signed(ref.field(header, 13, 3), 11), denominator, weights_mixed))
    for offset in (-1024, 1016, 1023, -1):
        assert len({d for bi, f, d, _ in seen if bi and f == offset}) >= 4
    assert {mixed for bi, f, _, mixed in seen if bi and f & 1} == {False, True}
    assert any(not bi and f & 1 for bi, f, _, _ in seen)


def test_directed_case_holds_status_flag_reads(monkeypatch):
    from model import cases

    # Answers of the status flag blocks alone, which close the directed case
    def answers(case):
        return [(ref.field(data, 63, 60), ref.field(data, 59, 56), ref.field(data, 55, 0))
                for kind, resp, _, data in case.words if kind == cases.KIND_EXPECT and resp == 1]
    full = answers(cases.directed(random.Random("directed-1")))
    monkeypatch.setattr(cases, "status_flags", lambda case, rng: None)
    blocks = full[len(answers(cases.directed(random.Random("directed-1")))):]

    words = [info for opcode, status, info in blocks if (opcode, status) == (ref.OP_STATUS, ref.ST_OK)]
    assert all(ref.field(word, 19, 16) == 2 for word in words)
    flags = [word & 3 for word in words]
    pairs = set(zip(flags, flags[1:]))
    assert {(1, 0), (2, 0), (3, 0), (0, 0), (0, 1), (0, 2), (2, 1), (1, 1)} <= pairs

    # A reference write of one beat, then a status read of two, each answered on its own with status 2
    codes = [(opcode, status) for opcode, status, _ in blocks]
    short_then_long = [(ref.OP_REF, ref.ST_BAD_LENGTH), (ref.OP_STATUS, ref.ST_BAD_LENGTH), (ref.OP_STATUS, ref.ST_OK)]
    assert any(codes[i:i + 3] == short_then_long for i in range(len(codes)))


def test_weights_case_covers_every_denominator():
    from model import cases
    case = cases.weights(random.Random("weights-1"))
    denominator = 0
    seen = {}
    pending = []
    for kind, _, last, data in case.words:
        if kind != cases.KIND_COMMAND:
            continue
        pending.append(data)
        if not last:
            continue
        header, pending = pending[0], []
        if ref.field(header, 63, 60) == ref.OP_MODE:
            denominator = ref.field(header, 2, 0)
        elif ref.field(header, 63, 60) == ref.OP_BLOCK:
            bi = ref.field(header, 59, 59)
            w0 = ref.signed(ref.field(header, 31, 23), 9)
            w1 = ref.signed(ref.field(header, 22, 14), 9)
            seen.setdefault((denominator, bi, 0), set()).add(w0)
            if bi:
                seen.setdefault((denominator, bi, 1), set()).add(w1)
    for denominator in range(8):
        low = (1 << denominator) - 128
        high = (1 << denominator) + 127
        for bi, weight in [(0, 0), (1, 0), (1, 1)]:
            weights = {w for w in seen[(denominator, bi, weight)] if low <= w <= high}
            assert seen[(denominator, bi, weight)] - weights <= {-255, 255}
            assert {low, high, 127, 128} <= weights
            assert any(low < w < 1 << denominator for w in weights)
            assert any(1 << denominator < w < high for w in weights)

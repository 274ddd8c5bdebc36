#!/usr/bin/env python3
import argparse
import math
import random
import struct
import sys
from dataclasses import dataclass
from fractions import Fraction

# TILE GEOMETRY
SIZE = (16, 16, 8)
POINTS = 2048
BEATS = 256
PREDICTED = 2044
ANCHORS = [(0, 0, 0), (8, 0, 0), (0, 8, 0), (8, 8, 0)]
PASSES = [(h, d) for h in (4, 2, 1) for d in range(3)]

# NUMBER RANGES
INT_MIN = -(1 << 31)
INT_MAX = (1 << 31) - 1
OUTLIER_MAGNITUDE = 1 << 26
CODE_LIMIT = 65535
BLOCK_SIZE = 32
ESCAPE_ONES = 16
K_MAX = 15
RECORD_PAYLOAD = 31


class StreamError(Exception):
    pass


def point_index(x, y, z):
    return x + 16 * y + 256 * z


def coordinates(n):
    return n % 16, (n // 16) % 16, n // 256


def clamp(value):
    return max(INT_MIN, min(INT_MAX, value))


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# FP32 HELPERS
def float_to_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def bits_to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits & 0xFFFFFFFF))[0]


def round_to_fp32(value):
    try:
        return float_to_bits(value)
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


# PARAMETERS
@dataclass(frozen=True)
class Parameters:
    bound: int
    step: int
    half_width: int
    width: int
    reciprocal: int


def derive_parameters(bound):
    biased = (bound >> 23) & 0xFF
    if bound >> 31 or biased == 0 or biased == 0xFF:
        raise ValueError(f"bound {bound:08x} is not a positive normal FP32 number")
    step = biased - 127 - 8
    mantissa = (1 << 23) | (bound & 0x7FFFFF)
    half_width = (mantissa - (1 << 14)) >> 15
    width = 2 * half_width + 1
    reciprocal = (1 << 36) // width + 1
    assert 255 <= half_width <= 511 and reciprocal < 1 << 28
    assert Fraction(2 * half_width + 1, 2) * Fraction(2) ** step <= Fraction(bits_to_float(bound))
    return Parameters(bound, step, half_width, width, reciprocal)


# CONVERSION
def convert(sample, step):
    """FP32 bits to the int32 point at step 2^step, and whether it saturated."""
    negative = sample >> 31
    biased = (sample >> 23) & 0xFF
    fraction = sample & 0x7FFFFF
    saturated_value = INT_MIN if negative else INT_MAX
    if biased == 0xFF:
        return saturated_value, True
    if biased == 0:
        mantissa, exponent = fraction, -149
    else:
        mantissa, exponent = fraction | (1 << 23), biased - 150
    shift = exponent - step
    if mantissa == 0:
        magnitude = 0
    elif shift >= 0:
        magnitude = mantissa << min(shift, 40)
    else:
        magnitude = (mantissa + (1 << (-shift - 1))) >> -shift
    value = -magnitude if negative else magnitude
    if value < INT_MIN or value > INT_MAX:
        return saturated_value, True
    return value, False


# COMPRESSION ORDER
@dataclass(frozen=True)
class Target:
    point: int
    level: int
    direction: int
    neighbors: tuple


def pass_targets(h, d):
    targets = []
    for z in range(SIZE[2]):
        for y in range(SIZE[1]):
            for x in range(SIZE[0]):
                position = (x, y, z)
                if position[d] % (2 * h) != h:
                    continue
                if any(position[e] % h for e in range(d)):
                    continue
                if any(position[e] % (2 * h) for e in range(d + 1, 3)):
                    continue
                neighbors = []
                for offset in (-3 * h, -h, h, 3 * h):
                    moved = list(position)
                    moved[d] += offset
                    inside = 0 <= moved[d] < SIZE[d]
                    neighbors.append(point_index(*moved) if inside else None)
                targets.append(Target(point_index(*position), h, d, tuple(neighbors)))
    return targets


def coding_order():
    return [target for h, d in PASSES for target in pass_targets(h, d)]


ORDER = coding_order()
ANCHOR_POINTS = [point_index(*a) for a in ANCHORS]
assert len(ORDER) == PREDICTED
assert sorted(ANCHOR_POINTS + [t.point for t in ORDER]) == list(range(POINTS))


# PREDICTION
@dataclass(frozen=True)
class Prediction:
    value: int
    rule: str
    total: int


def predict(a, b, c, d):
    if c is None:
        return Prediction(clamp(b), "copy", b)
    if a is not None and d is not None:
        # This sum reaches 20 * 2^31 in magnitude and needs 37 signed bits.
        total = -a + 9 * b + 9 * c - d + 8
        return Prediction(clamp(total >> 4), "cubic", total)
    if a is not None:
        total = -a + 6 * b + 3 * c + 4
        return Prediction(clamp(total >> 3), "quadratic_low", total)
    if d is not None:
        total = 3 * b + 6 * c - d + 4
        return Prediction(clamp(total >> 3), "quadratic_high", total)
    total = b + c + 1
    return Prediction(clamp(total >> 1), "linear", total)


def predict_target(target, recon):
    values = [None if n is None else recon[n] for n in target.neighbors]
    assert values[1] is not None
    return predict(*values)


# QUANTIZATION
@dataclass(frozen=True)
class Quantized:
    outlier: bool
    reason: str
    q: int
    code: int
    recon: int


def zigzag(q):
    return 2 * q if q >= 0 else -2 * q - 1


def unzigzag(code):
    return code >> 1 if code % 2 == 0 else -((code + 1) >> 1)


def quantize(x, p, params):
    r = x - p
    magnitude = abs(r)
    if magnitude >= OUTLIER_MAGNITUDE:
        return Quantized(True, "magnitude", 0, 0, x)
    width, half_width = params.width, params.half_width
    q0 = (magnitude * params.reciprocal) >> 36
    assert q0 == magnitude // width
    remainder = magnitude - q0 * width
    if remainder > half_width:
        q1, remainder = q0 + 1, remainder - width
    else:
        q1 = q0
    sign = -1 if r < 0 else 1
    q = sign * q1
    recon = x - sign * remainder
    assert q == sign * ((2 * magnitude + width) // (2 * width))
    assert recon == p + q * width and abs(recon - x) <= half_width
    if q1 > CODE_LIMIT:
        return Quantized(True, "code", q, 0, x)
    if recon < INT_MIN or recon > INT_MAX:
        return Quantized(True, "range", q, 0, x)
    return Quantized(False, "", q, zigzag(q), recon)


# CODER
def block_k(codes, entries):
    total = sum(codes)
    k = 0
    while k < K_MAX and entries << (k + 1) <= total:
        k += 1
    return k


class BitWriter:
    def __init__(self):
        self.chunks = []
        self.length = 0

    def put(self, value, width):
        assert 0 <= value < 1 << width
        if width:
            self.chunks.append(format(value, f"0{width}b"))
            self.length += width

    def words(self):
        bits = "".join(self.chunks)
        bits += "0" * (-len(bits) % 64)
        return [int(bits[i:i + 64], 2) for i in range(0, len(bits), 64)]


class BitReader:
    def __init__(self, words):
        self.bits = "".join(format(w, "064b") for w in words)
        self.position = 0

    def get(self, width):
        if self.position + width > len(self.bits):
            raise StreamError("bit stream ends inside an entry")
        field = self.bits[self.position:self.position + width]
        self.position += width
        return int(field, 2) if width else 0

    def unary(self):
        ones = 0
        while ones < ESCAPE_ONES and self.get(1):
            ones += 1
        return ones


def write_entry(writer, entry, k):
    if entry.outlier:
        writer.put((1 << ESCAPE_ONES) - 1, ESCAPE_ONES)
        writer.put(1, 1)
        writer.put(entry.x & 0xFFFFFFFF, 32)
        return "outlier"
    prefix = entry.code >> k
    if prefix < ESCAPE_ONES:
        writer.put((1 << (prefix + 1)) - 2, prefix + 1)
        writer.put(entry.code & ((1 << k) - 1), k)
        return "rice"
    writer.put((1 << ESCAPE_ONES) - 1, ESCAPE_ONES)
    writer.put(0, 1)
    writer.put(entry.code, 32)
    return "escape"


# COMPRESSOR
@dataclass
class Entry:
    index: int
    target: Target
    x: int
    prediction: Prediction
    outlier: bool
    reason: str
    q: int
    code: int
    recon: int
    block: int = 0
    form: str = ""


@dataclass
class Tile:
    params: Parameters
    samples: list
    points: list
    saturated: list
    recon: list
    entries: list
    block_ks: list
    bits: int
    payload: list

    @property
    def status(self):
        return int(any(self.saturated))


def compress(samples, bound):
    params = derive_parameters(bound)
    assert len(samples) == POINTS
    converted = [convert(v, params.step) for v in samples]
    points = [c[0] for c in converted]
    saturated = [c[1] for c in converted]

    recon = [None] * POINTS
    for n in ANCHOR_POINTS:
        recon[n] = points[n]
    entries = []
    for index, target in enumerate(ORDER):
        x = points[target.point]
        prediction = predict_target(target, recon)
        quantized = quantize(x, prediction.value, params)
        recon[target.point] = quantized.recon
        entries.append(Entry(index, target, x, prediction, quantized.outlier, quantized.reason,
                             quantized.q, quantized.code, quantized.recon))

    writer = BitWriter()
    for n in ANCHOR_POINTS:
        writer.put(points[n] & 0xFFFFFFFF, 32)
    block_ks = []
    for start in range(0, PREDICTED, BLOCK_SIZE):
        block = entries[start:start + BLOCK_SIZE]
        k = block_k([e.code for e in block if not e.outlier], len(block))
        block_ks.append(k)
        writer.put(k, 4)
        for entry in block:
            entry.block = start // BLOCK_SIZE
            entry.form = write_entry(writer, entry, k)

    # s runs from -134 to 119, so the 8-bit field holds it modulo 256 and is read back in that range.
    parameter_word = (bound << 32) | ((params.step & 0xFF) << 24) | params.width
    payload = [parameter_word] + writer.words()
    assert len(payload) == 1 + math.ceil(writer.length / 64)
    return Tile(params, list(samples), points, saturated, recon, entries, block_ks, writer.length, payload)


# RECORDS
def header_word(tile_number, record, last, length, engine=0):
    assert 1 <= length <= RECORD_PAYLOAD
    return ((tile_number & 0xFFFF) << 48) | ((engine & 0xFF) << 40) | ((record & 0xFF) << 32) \
        | (int(last) << 24) | length


def with_engine(header, engine):
    return (header & ~(0xFF << 40)) | ((engine & 0xFF) << 40)


def records(payload, tile_number, engine=0):
    result = []
    starts = range(0, len(payload), RECORD_PAYLOAD)
    for record, start in enumerate(starts):
        words = payload[start:start + RECORD_PAYLOAD]
        last = start + RECORD_PAYLOAD >= len(payload)
        result.append([header_word(tile_number, record, last, len(words), engine)] + words)
    return result


def reassemble(record_list):
    payload = []
    tile_number = None
    for index, record in enumerate(record_list):
        header = record[0]
        length = header & 0x1F
        if (header >> 32) & 0xFF != index or length != len(record) - 1 or header & 0xFEFFFFE0:
            raise StreamError(f"record {index}: bad header {header:016x}")
        if tile_number is None:
            tile_number = header >> 48
        if header >> 48 != tile_number:
            raise StreamError(f"record {index}: tile number changes")
        last = (header >> 24) & 1
        if last != (index == len(record_list) - 1):
            raise StreamError(f"record {index}: last flag {last} is wrong")
        payload += record[1:]
    return tile_number, payload


# DECODER
@dataclass
class Decoded:
    params: Parameters
    recon: list
    values: list


def decode(payload):
    if not payload:
        raise StreamError("empty payload")
    word = payload[0]
    bound = word >> 32
    step = (word >> 24) & 0xFF
    step -= 256 if step >= 120 else 0
    width = word & 0x3FF
    if (word >> 10) & 0x3FFF:
        raise StreamError("parameter word: reserved bits set")
    try:
        params = derive_parameters(bound)
    except ValueError as error:
        raise StreamError(str(error))
    if params.step != step or params.width != width:
        raise StreamError(f"parameter word: s={step} W={width} do not follow from the bound {bound:08x}")

    reader = BitReader(payload[1:])
    recon = [None] * POINTS
    for n in ANCHOR_POINTS:
        recon[n] = signed32(reader.get(32))
    for start in range(0, PREDICTED, BLOCK_SIZE):
        k = reader.get(4)
        block = ORDER[start:start + BLOCK_SIZE]
        codes = []
        for target in block:
            p = predict_target(target, recon).value
            ones = reader.unary()
            if ones < ESCAPE_ONES:
                code = (ones << k) | reader.get(k)
            elif reader.get(1):
                recon[target.point] = signed32(reader.get(32))
                continue
            else:
                code = reader.get(32)
                if code >> k < ESCAPE_ONES:
                    raise StreamError(f"entry {target.point}: escaped code {code} fits the Rice form")
            q = unzigzag(code)
            value = p + q * width
            if abs(q) > CODE_LIMIT or value < INT_MIN or value > INT_MAX:
                raise StreamError(f"entry at point {target.point}: code {code} decodes out of range")
            recon[target.point] = value
            codes.append(code)
        if block_k(codes, len(block)) != k:
            raise StreamError(f"block {start // BLOCK_SIZE}: k {k} does not match its codes")
    tail = reader.bits[reader.position:]
    if len(tail) >= 64 or "1" in tail:
        raise StreamError("padding is not zero or the payload is too long")
    values = [round_to_fp32(float(r) * 2.0 ** params.step) for r in recon]
    return Decoded(params, recon, values)


def bound_violations(samples, decoded):
    """Finite, in-range samples whose exact decoded value recon * 2^s misses the bound.

    The FP32 values are not used here, because rounding recon * 2^s to FP32 above 2^24 steps adds up to
    half an ulp, which the bound does not cover.
    """
    step = Fraction(2) ** decoded.params.step
    bound = Fraction(bits_to_float(decoded.params.bound))
    misses = []
    for n, (sample, recon) in enumerate(zip(samples, decoded.recon)):
        if not is_finite(sample) or convert(sample, decoded.params.step)[1]:
            continue
        error = abs(recon * step - Fraction(bits_to_float(sample)))
        if error > bound:
            misses.append((n, float(error)))
    return misses


# SELF TEST
def smooth_field(seed, scale):
    generator = random.Random(seed)
    waves = [(generator.uniform(0.5, 2.0) * scale, [generator.uniform(0.05, 0.4) for _ in range(3)],
              generator.uniform(0, 2 * math.pi)) for _ in range(4)]
    samples = []
    for n in range(POINTS):
        x, y, z = coordinates(n)
        value = sum(a * math.sin(f[0] * x + f[1] * y + f[2] * z + phase) for a, f, phase in waves)
        samples.append(float_to_bits(value))
    return samples


def self_test_tiles():
    generator = random.Random(7)
    tiles = [
        ("smooth", smooth_field(1, 3.0), float_to_bits(1e-3)),
        ("smooth_coarse", smooth_field(2, 100.0), float_to_bits(0.37)),
        ("noise", [float_to_bits(generator.uniform(-1, 1)) for _ in range(POINTS)], float_to_bits(2e-4)),
        ("wide", [float_to_bits(generator.choice([-1, 1]) * 2.0 ** generator.uniform(-20, 40))
                  for _ in range(POINTS)], float_to_bits(1.0)),
    ]
    specials = [0x7FC00000, 0xFFC00000, 0x7F800000, 0xFF800000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F7FFFFF]
    mixed = [generator.choice(specials) if generator.random() < 0.1 else generator.getrandbits(32)
             for _ in range(POINTS)]
    tiles.append(("random_bits", mixed, 0x00C00000))
    return tiles


def check_reciprocal():
    for width in range(511, 1024, 2):
        reciprocal = (1 << 36) // width + 1
        worst = (OUTLIER_MAGNITUDE // width) * width - 1
        for magnitude in (worst, worst - width, OUTLIER_MAGNITUDE - 1, width - 1, width):
            assert (magnitude * reciprocal) >> 36 == magnitude // width, (width, magnitude)


CONVERSIONS = [
    (0x3F800000, -8, 256, False),
    (0x3F7FC000, -8, 256, False),
    (0x3F802000, -8, 256, False),
    (0x40200000, 0, 3, False),
    (0xC0200000, 0, -3, False),
    (0xBF000000, 0, -1, False),
    (0x4F000000, 0, INT_MAX, True),
    (0xCF000000, 0, INT_MIN, False),
    (0xFFC00001, 0, INT_MIN, True),
    (0x7F800000, 0, INT_MAX, True),
    (0x00004000, -134, 1, False),
    (0x80001FFF, -134, 0, False),
    (0x80000000, 0, 0, False),
]


def check_conversion():
    for sample, step, expected, saturated in CONVERSIONS:
        assert convert(sample, step) == (expected, saturated), f"{sample:08x} at s={step}"
    assert derive_parameters(0x3F800000) == Parameters(0x3F800000, -8, 255, 511, (1 << 36) // 511 + 1)
    assert derive_parameters(0x3FFFFFFF).width == 1023


def corrupt(payload, bit):
    words = list(payload)
    position = 64 + bit % (64 * (len(words) - 1))
    words[position // 64] ^= 1 << (63 - position % 64)
    return words


def round_trip(name, samples, bound, flip_bit=None):
    tile = compress(samples, bound)
    payload = tile.payload if flip_bit is None else corrupt(tile.payload, flip_bit)
    tile_number, joined = reassemble(records(payload, 5))
    assert tile_number == 5 and joined == payload
    assert records(payload, 5, engine=3)[-1][0] == with_engine(records(payload, 5)[-1][0], 3)
    try:
        decoded = decode(joined)
    except StreamError as error:
        return f"{name}: decoder rejected the payload: {error}"
    if decoded.recon != tile.recon:
        wrong = sum(a != b for a, b in zip(decoded.recon, tile.recon))
        return f"{name}: {wrong} decoded points differ from the compressor's reconstruction"
    misses = bound_violations(samples, decoded)
    if misses:
        return f"{name}: {len(misses)} samples miss the bound, first {misses[0]}"
    print(f"{name:14s} W={tile.params.width:4d} s={tile.params.step:4d} payload={len(tile.payload):4d} words "
          f"bits/sample={64 * len(tile.payload) / POINTS:6.2f} outliers={sum(e.outlier for e in tile.entries)}")
    return None


def self_test(flip_bit):
    check_conversion()
    check_reciprocal()
    failures = []
    for name, samples, bound in self_test_tiles():
        failure = round_trip(name, samples, bound, flip_bit)
        if failure:
            failures.append(failure)

    # The checks must reject a damaged stream, so every tile is also decoded with one bit flipped.
    if flip_bit is None:
        for name, samples, bound in self_test_tiles():
            if round_trip(name, samples, bound, flip_bit=4093) is None:
                failures.append(f"{name}: a corrupted payload was accepted")
    for failure in failures:
        print("FAIL", failure)
    print("SELF-TEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the Dieppe-ICE tile coder.")
    parser.add_argument("--self-test", action="store_true", help="round trip on generated tiles")
    parser.add_argument("--corrupt-bit", type=int, help="flip this stream bit of every payload before decoding")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return self_test(args.corrupt_bit)


if __name__ == "__main__":
    sys.exit(main())

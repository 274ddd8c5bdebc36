#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

# Importing the model must not leave a __pycache__ folder in the work tree.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import dice_model as model  # noqa: E402

GENERATOR = "model/make_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
OUTPUT_LIMIT_BITS = 8.5


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# SAMPLE HELPERS
def fp32(value):
    return model.float_to_bits(value)


def sample_for(x, params):
    """FP32 sample nearest to x * 2^s (exact when x has at most 24 significant bits)."""
    return model.round_to_fp32(float(x) * 2.0 ** params.step)


def sample_for_code(p, q, params):
    sample = sample_for(p + q * params.width, params)
    x, _ = model.convert(sample, params.step)
    result = model.quantize(x, p, params)
    require(not result.outlier and result.q == q, f"cannot place q={q} at p={p}")
    return sample


def design(bound, anchor_sample, entry_sample):
    """Choose the samples in coding order, so each choice sees the prediction that the engine will make."""
    params = model.derive_parameters(bound)
    samples = [None] * model.POINTS
    recon = [None] * model.POINTS
    for n in model.ANCHOR_POINTS:
        samples[n] = anchor_sample(n, params)
        recon[n] = model.convert(samples[n], params.step)[0]
    for index, target in enumerate(model.ORDER):
        p = model.predict_target(target, recon).value
        sample = entry_sample(index, target, p, params)
        x, _ = model.convert(sample, params.step)
        samples[target.point] = sample
        recon[target.point] = model.quantize(x, p, params).recon
    return samples


def smooth(seed, amplitude, frequencies):
    generator = random.Random(seed)
    waves = []
    for _ in range(4):
        weights = [generator.uniform(*frequencies) * generator.choice((-1, 1)) for _ in range(3)]
        waves.append((generator.uniform(0.3, 1.0) * amplitude, weights, generator.uniform(0, 2 * math.pi)))
    samples = []
    for n in range(model.POINTS):
        position = model.coordinates(n)
        value = sum(a * math.sin(sum(w * c for w, c in zip(weights, position)) + phase)
                    for a, weights, phase in waves)
        samples.append(fp32(value))
    return samples


# CASES
def case_zero():
    return fp32(1.0), [0] * model.POINTS


def check_zero(tile):
    require(all(e.code == 0 and not e.outlier for e in tile.entries), "zero tile has a nonzero code")
    require(len(tile.payload) == 39, "zero tile is not 39 payload words")


def case_smooth():
    bound = fp32(1e-3)
    samples = smooth(11, 1.0, (0.03, 0.12))
    return bound, samples


def check_smooth(tile):
    require(not any(e.outlier for e in tile.entries), "smooth field has outliers")
    require(64 * len(tile.payload) / model.POINTS < OUTPUT_LIMIT_BITS,
            "smooth field codes above the output limit")


def case_smooth_b2():
    bound = fp32(0.05)
    samples = smooth(12, 40.0, (0.05, 0.2))
    return bound, samples


def tie_positions():
    return [n for n in range(model.POINTS) if model.coordinates(n)[2] % 2 == 1]


TIE_PAIR = (0.9990234375, 1.0009765625)


def case_tie():
    bound = fp32(1.0)
    params = model.derive_parameters(bound)
    generator = random.Random(3)
    samples = [0] * model.POINTS
    positions = tie_positions()
    samples[positions[0]] = fp32(TIE_PAIR[0])
    samples[positions[1]] = fp32(TIE_PAIR[1])

    # Every z-odd point is predicted as 0 from the zero z-even planes, so each edge lands exactly on its value.
    for n in positions[2:]:
        if generator.random() < 0.6:
            edge = generator.randrange(0, 40) * params.width + params.half_width + 0.5
            samples[n] = fp32(generator.choice((-1, 1)) * edge * 2.0 ** params.step)
    return bound, samples


def check_tie(tile):
    params = tile.params
    step = 2.0 ** params.step
    bound = model.bits_to_float(params.bound)
    first, second = tie_positions()[:2]
    for n, value in zip((first, second), TIE_PAIR):
        entry = next(e for e in tile.entries if e.target.point == n)
        require(entry.x == 256 and entry.prediction.value == 0 and entry.q == 1, f"tie sample {value} missed")
        require(abs(tile.recon[n] * step - value) <= bound, f"tie sample {value} misses the bound")
    worst = (params.half_width + 0.5) * step
    edges = [n for n in tie_positions()[2:] if tile.samples[n]]
    errors = [abs(tile.recon[n] * step - model.bits_to_float(tile.samples[n])) for n in edges]
    require(len(edges) > 300 and all(error == worst for error in errors),
            "bin-edge samples not at the largest error")


ESCAPE_BLOCKS = range(32, 62)


def case_k0_code16():
    bound = fp32(0.25)
    params = model.derive_parameters(bound)
    chosen = {block * model.BLOCK_SIZE + 7 for block in ESCAPE_BLOCKS}

    def entry(index, target, p, params):
        return sample_for_code(p, 8, params) if index in chosen else 0

    return bound, design(bound, lambda n, params: 0, entry)


def check_k0_code16(tile):
    for block in ESCAPE_BLOCKS:
        entries = [e for e in tile.entries if e.block == block]
        escaped = [e for e in entries if e.form == "escape"]
        require(tile.block_ks[block] == 0, f"block {block} has k={tile.block_ks[block]}")
        require(len(escaped) == 1 and escaped[0].code == 16, f"block {block} has no escaped code 16")
        require(sum(e.code for e in entries) == 16, f"block {block} has other nonzero codes")
    require(len(tile.payload) % model.RECORD_PAYLOAD == 0, "payload does not fill its last record")


LARGE_ENTRY = 520


def case_zeros_one_large():
    bound = fp32(2.0)

    def entry(index, target, p, params):
        return sample_for_code(p, 20, params) if index == LARGE_ENTRY else 0

    return bound, design(bound, lambda n, params: 0, entry)


def check_zeros_one_large(tile):
    large = tile.entries[LARGE_ENTRY]
    block = [e for e in tile.entries if e.block == large.block]
    require(large.q == 20 and large.form == "escape" and not large.outlier, "q=20 entry is not a code escape")
    require(tile.block_ks[large.block] in (0, 1), "block with q=20 has k above 1")
    require(all(e.code == 0 for e in block if e is not large), "other entries of the block are not zero")
    later = [e for e in tile.entries[LARGE_ENTRY + 1:] if e.prediction.value != 0]
    require(later, "no later prediction depends on the q=20 reconstruction")


def case_all_escape():
    bound = fp32(0.3)
    generator = random.Random(5)

    # At most three codes of a block can escape (each is at least 16 * 2^k while the block sum stays below
    # 2n * 2^k), so every other entry of every block is made an outlier, which always escapes.
    plan = {}
    for start in range(0, model.PREDICTED, model.BLOCK_SIZE):
        entries = min(model.BLOCK_SIZE, model.PREDICTED - start)
        k = generator.randrange(0, 13)
        spread = max(1, (((2 * entries - 48) << k) - 6) // 6)
        magnitudes = [(8 << k) + 1 + generator.randrange(0, spread) for _ in range(3)]
        for offset, magnitude in zip(generator.sample(range(entries), 3), magnitudes):
            plan[start + offset] = magnitude

    def anchor(n, params):
        return sample_for(generator.randrange(model.INT_MIN, model.INT_MAX), params)

    def entry(index, target, p, params):
        if index in plan:
            return sample_for_code(p, -plan[index] if p > 0 else plan[index], params)
        while True:
            sample = sample_for(generator.randrange(model.INT_MIN, model.INT_MAX), params)
            x, _ = model.convert(sample, params.step)
            if model.quantize(x, p, params).outlier:
                return sample

    return bound, design(bound, anchor, entry)


def check_all_escape(tile):
    forms = [e.form for e in tile.entries]
    require(all(form in ("escape", "outlier") for form in forms), "an entry of the tile does not escape")
    for block in range(len(tile.block_ks)):
        escaped = [e for e in tile.entries if e.block == block and e.form == "escape"]
        require(len(escaped) == 3, f"block {block} has {len(escaped)} code escapes")
    require(max(e.code for e in tile.entries) > 65536, "no escaped code above 2^16")


def limit_offset(params, low, high):
    """Smallest j with (128 j) mod W in [low, high]; points near the 32-bit limits lie 128 apart."""
    for j in range(1, 4 * params.width):
        if low <= (128 * j) % params.width <= high:
            return 128 * j
    raise CaseError("no offset near the limit")


def case_outliers():
    bound = fp32(0.11875)
    params = model.derive_parameters(bound)
    background = smooth(21, 20.0, (0.05, 0.2))
    low_offset = limit_offset(params, params.half_width + 1, params.width - 1)
    high_offset = limit_offset(params, params.half_width + 1, params.width - 129)
    low_column, high_column = (5, 5), (9, 3)
    spikes = {40: 65600, 300: -65600, 700: 1 << 17, 1500: -(1 << 17)}

    def anchor(n, params):
        return background[n]

    def entry(index, target, p, params):
        x, y, z = model.coordinates(target.point)
        if (x, y) == low_column:
            return sample_for(model.INT_MIN if z in (1, 3) else model.INT_MIN + low_offset, params)
        if (x, y) == high_column:
            top = model.INT_MAX - 127
            return sample_for(top if z in (1, 5) else top - high_offset, params)
        if index in spikes:
            return sample_for(p + spikes[index] * params.width, params)
        return background[target.point]

    return bound, design(bound, anchor, entry)


def check_outliers(tile):
    reasons = [e.reason for e in tile.entries if e.outlier]
    for reason in ("magnitude", "code", "range"):
        require(reason in reasons, f"no outlier for reason {reason}")
    ranges = [e for e in tile.entries if e.reason == "range"]
    require(any(e.x < 0 for e in ranges) and any(e.x > 0 for e in ranges), "range outliers not on both limits")
    require(not tile.status, "outlier tile saturated")


SPECIAL_VALUES = {
    "nan": [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF],
    "infinity": [0x7F800000, 0xFF800000],
    "zero": [0x00000000, 0x80000000],
    "saturating": [fp32(1.0), fp32(-3.0e38), 0x7F7FFFFF, fp32(2.0 ** -97), fp32(-(2.0 ** -96))],
    "limit": [fp32(-(2.0 ** -97)), fp32((2.0 ** 24 - 1) * 2.0 ** -121)],
}


def case_special():
    # The bound 1.5 * 2^-120 gives s = -128, so subnormals convert to small nonzero points.
    bound = fp32(1.5 * 2.0 ** -120)
    generator = random.Random(9)
    specials = [v for values in SPECIAL_VALUES.values() for v in values]
    samples = []
    for n in range(model.POINTS):
        choice = generator.random()
        if n < len(specials):
            samples.append(specials[n])
        elif choice < 0.15:
            samples.append(generator.choice(specials))
        elif choice < 0.45:
            ties = ((2 * generator.randrange(0, 4) + 1) << 20)
            samples.append((generator.getrandbits(1) << 31) | ties)
        elif choice < 0.75:
            samples.append((generator.getrandbits(1) << 31) | generator.randrange(1, 1 << 23))
        else:
            samples.append((generator.getrandbits(1) << 31) | generator.randrange(1 << 23, 30 << 23))
    return bound, samples


def check_special(tile):
    by_sample = {}
    for sample, x, saturated in zip(tile.samples, tile.points, tile.saturated):
        by_sample[sample] = (x, saturated)
    require(by_sample[0x7FC00000] == (model.INT_MAX, True), "NaN does not saturate high")
    require(by_sample[0xFFC00000] == (model.INT_MIN, True), "negative NaN does not saturate low")
    require(by_sample[0xFF800000] == (model.INT_MIN, True), "-inf does not saturate low")
    require(by_sample[0x80000000] == (0, False), "-0.0 does not give 0")
    require(by_sample[fp32(2.0 ** -97)] == (model.INT_MAX, True), "2^31 does not saturate")
    require(by_sample[fp32(-(2.0 ** -97))] == (model.INT_MIN, False), "-2^31 is not exact")
    ties = [(sample, x) for sample, x in zip(tile.samples, tile.points)
            if (sample >> 23) & 0xFF == 0 and sample & 0xFFFFF == 0 and (sample >> 20) & 1]
    require(any(x < 0 for _, x in ties) and any(x > 0 for _, x in ties), "no subnormal ties of both signs")
    for sample, x in ties:
        halves = (sample & 0x7FFFFF) >> 20
        require(abs(x) == (halves + 1) // 2, f"subnormal tie {sample:08x} gives {x}")
    require(tile.status == 1, "saturation status not set")


def case_noise():
    bound = 0x39FFFFFF
    generator = random.Random(13)
    return bound, [fp32(generator.uniform(-1.0, 1.0)) for _ in range(model.POINTS)]


def check_noise(tile):
    require(tile.params.width == 1023, "noise bound does not give W = 1023")
    require(64 * len(tile.payload) / model.POINTS > OUTPUT_LIMIT_BITS,
            "noise tile is not above the output limit")
    require(not any(e.outlier for e in tile.entries), "noise tile has outliers")


def case_edge_values():
    bound = fp32(1.0)
    params = model.derive_parameters(bound)
    high, low = 0x7F800000, sample_for(model.INT_MIN, params)
    near_high = sample_for(model.INT_MAX - 127, params)
    # Even x run + - + + - + + - along a row, so the cubic at x = 5 and 11 sees a = d = -2^31 and b = c
    # near 2^31. Rows flip sign in pairs to give the negative case too.
    samples = []
    for n in range(model.POINTS):
        x, y, z = model.coordinates(n)
        flip = (y // 2 + z) % 2 == 1
        if x % 2 == 0:
            positive = x % 6 != 2
        else:
            positive = (x // 2) % 2 == 0
        if flip:
            positive = not positive
        samples.append((high if (x + y) % 3 else near_high) if positive else low)
    return bound, samples


def check_edge_values(tile):
    cubic = [e.prediction.total for e in tile.entries if e.prediction.rule == "cubic"]
    require(max(cubic) >= 1 << 35 and min(cubic) < -(1 << 35), "cubic sums stay inside 36 bits")
    predictions = [e.prediction.value for e in tile.entries]
    require(model.INT_MAX in predictions and model.INT_MIN in predictions, "prediction never saturates")
    for rule in ("quadratic_low", "quadratic_high"):
        rule_values = [e.prediction for e in tile.entries if e.prediction.rule == rule]
        require(any(abs(p.total >> 3) > model.INT_MAX for p in rule_values), f"{rule} never saturates")


CASES = [
    ("zero", case_zero, check_zero),
    ("smooth", case_smooth, check_smooth),
    ("smooth_b2", case_smooth_b2, check_smooth),
    ("tie", case_tie, check_tie),
    ("k0_code16", case_k0_code16, check_k0_code16),
    ("zeros_one_large", case_zeros_one_large, check_zeros_one_large),
    ("all_escape", case_all_escape, check_all_escape),
    ("outliers", case_outliers, check_outliers),
    ("special", case_special, check_special),
    ("noise", case_noise, check_noise),
    ("edge_values", case_edge_values, check_edge_values),
]


# FILES
def beat_lines(values):
    lines = []
    for beat in range(model.BEATS):
        word = 0
        for lane in range(8):
            word |= (values[8 * beat + lane] & 0xFFFFFFFF) << (32 * lane)
        lines.append(f"{word:064x}")
    return lines


def write_hex(path, lines):
    path.write_text(f"// Generated by {GENERATOR}\n" + "\n".join(lines) + "\n")


def write_case(directory, name, tile, decoded):
    params = tile.params
    write_hex(directory / f"{name}.samples.hex", beat_lines(tile.samples))
    write_hex(directory / f"{name}.points.hex", beat_lines(tile.points))
    fields = [params.bound, params.step, params.half_width, params.width, params.reciprocal, tile.status]
    write_hex(directory / f"{name}.params.hex", [f"{value & 0xFFFFFFFF:08x}" for value in fields])
    write_hex(directory / f"{name}.payload.hex", [f"{word:016x}" for word in [len(tile.payload)] + tile.payload])
    write_hex(directory / f"{name}.recon.hex", beat_lines(decoded.recon))


def build(make, check):
    bound, samples = make()
    tile = model.compress(samples, bound)
    decoded = model.decode(tile.payload)
    require(decoded.recon == tile.recon, "decoder disagrees with the compressor")
    misses = model.bound_violations(samples, decoded)
    require(not misses, f"{len(misses)} samples miss the bound")
    _, joined = model.reassemble(model.records(tile.payload, 0))
    require(joined == tile.payload, "records do not reassemble")
    check(tile)
    return tile, decoded


def main():
    parser = argparse.ArgumentParser(description="Write the tile vectors into tests/cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failed = False
    print(f"{'case':16s} {'W':>5s} {'s':>5s} {'words':>6s} {'records':>7s} {'last':>5s} {'bits/sample':>11s} "
          f"{'ratio':>6s} {'outliers':>8s} {'escapes':>8s} status")
    for name, make, check in CASES:
        try:
            tile, decoded = build(make, check)
        except (CaseError, AssertionError, model.StreamError) as error:
            print(f"{name:16s} FAIL {error}")
            failed = True
            continue
        write_case(args.out, name, tile, decoded)
        words = len(tile.payload)
        bits = 64 * words / model.POINTS
        records = model.records(tile.payload, 0)
        outliers = sum(e.outlier for e in tile.entries)
        escapes = sum(e.form == "escape" for e in tile.entries)
        print(f"{name:16s} {tile.params.width:5d} {tile.params.step:5d} {words:6d} {len(records):7d} "
              f"{len(records[-1]) - 1:5d} {bits:11.3f} {32 / bits:6.2f} {outliers:8d} {escapes:8d} {tile.status}")
    if failed:
        return 1
    (args.out / "cases.txt").write_text("".join(f"{name}\n" for name, _, _ in CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import random
import sys
import time
import traceback
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))

# Bounds from the arithmetic, not from the model's own results. The vectoring stops
# within atan(2^-9) of the sample's angle, the ten truncating rotation steps lose at
# most about 10 LSB of 16376, and rounding to 12 bits adds half an LSB per component.
PHASOR_RADIUS = 2047
PHASOR_RADIUS_ERROR = 2.0
ANGLE_ERROR = math.atan(2 ** -9) + 10 / 16376 + math.atan(0.5 * math.sqrt(2) / 2046)

# Nine truncating iterations lose at most 2 LSB each, and the unfinished vectoring
# leaves the last vector within atan(2^-8) of the axis.
MAGNITUDE_GAIN = math.prod(math.sqrt(1 + 2 ** (-2 * step)) for step in range(9))
MAGNITUDE_SLACK = 18

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def load_model(path):
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("howrah_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def angle_error(phasor, sample):
    error = math.atan2(phasor[1], phasor[0]) - math.atan2(sample[1], sample[0])
    return abs((error + math.pi) % (2 * math.pi) - math.pi)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


def round_half_away(numerator, denominator):
    value = Fraction(numerator, denominator)
    whole = math.floor(abs(value) + Fraction(1, 2))
    return whole if value >= 0 else -whole


def expected_pixel(coherent_mag, phase_mag, mode, shift):
    a = 131072 if mode & 2 else coherent_mag
    b = 131072 if mode & 1 else phase_mag
    return min(65535, round_half_away(a * b, 2 ** shift))


def random_tile(rng, sample=None):
    residuals = [[rng.randrange(32) for _ in range(16)] for _ in range(256)]
    if sample is None:
        samples = [[[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(64)]
                    for _ in range(16)] for _ in range(16)]
    else:
        samples = [[[sample] * 64 for _ in range(16)] for _ in range(16)]
    return residuals, samples


def tile_stream(model, residuals, samples):
    beats = []
    table = model.table_beats(residuals)
    beats.extend((word, index == 0, index == 511) for index, word in enumerate(table))
    for event in samples:
        words = model.event_beats(event)
        beats.extend((word, False, index == 511) for index, word in enumerate(words))
    return beats


def feed(stream, beats):
    for tdata, tuser, tlast in beats:
        stream.beat(tdata, tuser, tlast)


# NORMALIZATION
@check
def zero_sample(model):
    phasor = model.normalize(0, 0)
    return phasor == (0, 0), f"normalize(0, 0) = {phasor}"


@check
def phasor_radius_and_angle(model):
    rng = random.Random(11)
    samples = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(100000)]
    samples += [(i, q) for i in range(-40, 41) for q in range(-40, 41) if i or q]
    worst_radius = 0.0
    worst_angle = 0.0
    for sample in samples:
        phasor = model.normalize(*sample)
        worst_radius = max(worst_radius, abs(math.hypot(*phasor) - PHASOR_RADIUS))
        worst_angle = max(worst_angle, angle_error(phasor, sample))
    passed = worst_radius <= PHASOR_RADIUS_ERROR and worst_angle <= ANGLE_ERROR
    return passed, (f"{len(samples)} samples, radius error {worst_radius:.3f} (bound {PHASOR_RADIUS_ERROR}), "
                    f"angle error {math.degrees(worst_angle):.4f} deg (bound {math.degrees(ANGLE_ERROR):.4f})")


@check
def full_scale_and_most_negative(model):
    corners = [-32768, -32767, -1, 0, 1, 32767]
    failures = []
    for i in corners:
        for q in corners:
            if i == 0 and q == 0:
                continue
            phasor = model.normalize(i, q)
            in_range = all(-2047 <= part <= 2047 for part in phasor)
            radius = abs(math.hypot(*phasor) - PHASOR_RADIUS)
            if not in_range or radius > PHASOR_RADIUS_ERROR or angle_error(phasor, (i, q)) > ANGLE_ERROR:
                failures.append(f"({i}, {q}) -> {phasor}")
    return not failures, f"{len(corners) ** 2 - 1} corner samples" + (", bad: " + "; ".join(failures[:4]) if failures else "")


@check
def most_negative_sample(model):
    # A 16-bit fold would leave -32768 negative and turn these phasors around.
    cases = [((-32768, 0), (-2049, -2040, -8, 8)), ((0, -32768), (-8, 8, -2049, -2040)),
             ((-32768, -32768), (-1455, -1440, -1455, -1440)), ((-32768, 32767), (-1455, -1440, 1440, 1455))]
    failures = []
    for sample, (i_low, i_high, q_low, q_high) in cases:
        phasor = model.normalize(*sample)
        if not (i_low <= phasor[0] <= i_high and q_low <= phasor[1] <= q_high):
            failures.append(f"{sample} -> {phasor}")
    return not failures, f"{len(cases)} samples with -32768" + (", bad: " + "; ".join(failures) if failures else "")


# PIXEL VALUE
def dropped_magnitude(model, i, q, drop):
    return model.magnitude(abs(i) >> drop, abs(q) >> drop, 9)


@check
def magnitude_hand_traced(model):
    # (1, 0): x = 1 after iteration 0, then y stays -1 and -1 >> i = -1 adds 1 per iteration.
    # (0, 1): x = y = 1 after iteration 0, and 1 >> i = 0 from iteration 1 on.
    cases = {(0, 0): 0, (1, 0): 9, (-1, 0): 9, (0, 1): 1, (0, -1): 1}
    results = {sample: model.magnitude(*sample, 9) for sample in cases}
    return results == cases, f"magnitudes {results}"


@check
def magnitude_bound(model):
    rng = random.Random(12)
    worst = 0.0
    failures = 0
    vectors = [(rng.randrange(-2 ** 23, 2 ** 23), rng.randrange(-2 ** 23, 2 ** 23)) for _ in range(20000)]
    vectors += [(rng.randrange(-2 ** 19, 2 ** 19), rng.randrange(-2 ** 19, 2 ** 19)) for _ in range(20000)]
    vectors += [(-2 ** 23, -2 ** 23), (2 ** 23 - 1, 2 ** 23 - 1), (-2 ** 19, -2 ** 19), (-2 ** 23, 0)]
    for vector in vectors:
        exact = MAGNITUDE_GAIN * math.hypot(*vector)
        result = model.magnitude(*vector, 9)
        low = exact * math.cos(math.atan(2 ** -8)) - MAGNITUDE_SLACK
        high = exact + MAGNITUDE_SLACK
        if not low <= result <= high:
            failures += 1
        worst = max(worst, abs(result - exact))
    return failures == 0, f"{len(vectors)} vectors, {failures} outside the bound, worst |mag - K|v|| {worst:.1f}"


@check
def rounding_ties_away(model):
    # A coherent 64 and a phasor 4 both fold to 1 and give magnitude 9, so
    # modes 1 and 2 give P = 9 * 2^17.
    cases = [
        ((64, 0, 0, 0, 1, 18), 5),   # 4.5
        ((64, 0, 0, 0, 1, 19), 2),   # 2.25
        ((64, 0, 0, 0, 1, 20), 1),   # 1.125
        ((64, 0, 0, 0, 1, 21), 1),   # 0.5625
        ((64, 0, 0, 0, 1, 22), 0),   # 0.28
        ((0, 0, 4, 0, 2, 18), 5),    # 4.5
        ((0, 0, 4, 0, 2, 19), 2),    # 2.25
        ((0, 0, 4, 0, 2, 17), 9),
        ((0, 64, 0, 4, 0, 0), 1),
        ((63, -63, 3, -3, 0, 0), 0), # below one unit after the drop
        ((0, 0, 0, 0, 0, 0), 0),
    ]
    failures = [f"{args} -> {model.pixel_value(*args)}, expected {value}"
                for args, value in cases if model.pixel_value(*args) != value]
    return not failures, f"{len(cases)} hand cases" + (", bad: " + "; ".join(failures) if failures else "")


@check
def rounding_random(model):
    rng = random.Random(13)
    failures = 0
    for _ in range(3000):
        sums = (rng.randrange(-2 ** 23, 2 ** 23), rng.randrange(-2 ** 23, 2 ** 23),
                rng.randrange(-2 ** 19, 2 ** 19), rng.randrange(-2 ** 19, 2 ** 19))
        mode = rng.randrange(4)
        shift = rng.randrange(32)
        expected = expected_pixel(dropped_magnitude(model, sums[0], sums[1], 6),
                                  dropped_magnitude(model, sums[2], sums[3], 2), mode, shift)
        if model.pixel_value(*sums, mode, shift) != expected:
            failures += 1
    return failures == 0, f"3000 random sums against exact rounding, {failures} mismatches"


@check
def saturation(model):
    cases = [
        ((2 ** 23 - 1, 2 ** 23 - 1, 2 ** 19 - 1, 2 ** 19 - 1, 0, 0), 65535),
        ((-2 ** 23, -2 ** 23, -2 ** 19, -2 ** 19, 0, 31), None),
        ((64, 0, 0, 0, 1, 0), 65535),
        ((0, 0, 0, 0, 3, 18), 65535),
        ((0, 0, 0, 0, 3, 19), 32768),
    ]
    failures = []
    for args, value in cases:
        result = model.pixel_value(*args)
        if value is None:
            # P < 2^38 and 2^38 >> 31 is 128, so shift 31 never saturates
            if not 0 <= result < 65535:
                failures.append(f"{args} -> {result}")
        elif result != value:
            failures.append(f"{args} -> {result}, expected {value}")
    return not failures, f"{len(cases)} cases" + (", bad: " + "; ".join(failures) if failures else "")


@check
def mode3_constant(model):
    rng = random.Random(14)
    failures = []
    for shift in range(32):
        expected = 65535 if shift <= 18 else 2 ** (34 - shift)
        for _ in range(4):
            sums = (rng.randrange(-2 ** 23, 2 ** 23), rng.randrange(-2 ** 23, 2 ** 23),
                    rng.randrange(-2 ** 19, 2 ** 19), rng.randrange(-2 ** 19, 2 ** 19))
            result = model.pixel_value(*sums, 3, shift)
            if result != expected:
                failures.append(f"shift {shift}: {result}, expected {expected}")
    return not failures, "shifts 0 to 31" + (", bad: " + "; ".join(failures[:4]) if failures else "")


# TILE
@check
def extreme_tiles(model):
    rng = random.Random(15)
    details = []
    passed = True
    for sample in [(-32768, -32768), (32767, 32767), (-32768, 32767), (-32768, 0), (32767, 0), (0, 0)]:
        residuals, samples = random_tile(rng, sample)
        sums = []
        values = model.image_tile(residuals, samples, 0, 0, sums)
        phasor = model.normalize(*sample)
        expected = (256 * sample[0], 256 * sample[1], 256 * phasor[0], 256 * phasor[1])
        widths_ok = fits_signed(expected[0], 24) and fits_signed(expected[1], 24) \
            and fits_signed(expected[2], 20) and fits_signed(expected[3], 20)
        coherent_mag = dropped_magnitude(model, expected[0], expected[1], 6)
        phase_mag = dropped_magnitude(model, expected[2], expected[3], 2)
        mags_ok = coherent_mag < 2 ** 19 and phase_mag < 2 ** 19
        value = 0 if sample == (0, 0) else 65535
        ok = widths_ok and mags_ok and all(pixel == expected for pixel in sums) and values == [value] * 256
        passed = passed and ok
        details.append(f"{sample}{'' if ok else ' BAD'}")
    return passed, "all-equal tiles " + ", ".join(details)


@check
def tile_addressing(model):
    rng = random.Random(16)
    residuals = [[rng.randrange(32) for _ in range(16)] for _ in range(256)]
    residuals[0] = [31] * 16
    residuals[1] = [0] * 16
    samples = [[[(1024 * event + 64 * element + index - 16384, 37 * index - 1000 * element)
                 for index in range(64)] for element in range(16)] for event in range(16)]
    sums = []
    model.image_tile(residuals, samples, 0, 8, sums)
    failures = 0
    for pixel in range(256):
        coherent_i = 0
        coherent_q = 0
        for event in range(16):
            for element in range(16):
                index = residuals[pixel][event] + residuals[pixel][element]
                coherent_i += 1024 * event + 64 * element + index - 16384
                coherent_q += 37 * index - 1000 * element
        if sums[pixel][:2] != (coherent_i, coherent_q):
            failures += 1
    return failures == 0, f"coherent sums of 256 pixels against res(p, e) + res(p, r), {failures} mismatches"


# STREAM FORMATS
@check
def beat_formats(model):
    residuals = [[(3 * pixel + element) % 32 for element in range(16)] for pixel in range(256)]
    table = model.table_beats(residuals)
    expected_table = []
    for pixel in range(256):
        for half in range(2):
            expected_table.append(sum(residuals[pixel][8 * half + slot] << (5 * slot) for slot in range(8)))
    event = [[(element * 100 + index, -1 - index) for index in range(64)] for element in range(16)]
    event[0][0] = (0x1234, -1)
    event[0][1] = (-32768, 0x7FFF)
    event[1][2] = (-2, 5)
    beats = model.event_beats(event)
    hand = [
        (len(table), 512), (len(beats), 512),
        (table[0], 0 | 1 << 5 | 2 << 10 | 3 << 15 | 4 << 20 | 5 << 25 | 6 << 30 | 7 << 35),
        (beats[0], 0x7FFF8000FFFF1234),
        (beats[33] & 0xFFFFFFFF, 0x0005FFFE),
    ]
    failures = [f"{got:#x} != {want:#x}" for got, want in hand if got != want]
    if table != expected_table:
        failures.append("table words")
    return not failures, "table and event beat layout" + (", bad: " + "; ".join(failures) if failures else "")


# STREAM BEHAVIOUR
def pixel_words(tile, values):
    return [(tile % 256) << 24 | pixel << 16 | value for pixel, value in enumerate(values)]


@check
def stream_clean_tiles(model):
    rng = random.Random(17)
    stream = model.StreamModel()
    tiles = [random_tile(rng) for _ in range(2)]
    settings = [(0, 12), (1, 9)]
    expected = []
    elapsed = 0.0
    for (residuals, samples), control in zip(tiles, settings):
        stream.control = control
        beats = tile_stream(model, residuals, samples)
        start = time.perf_counter()
        feed(stream, beats)
        elapsed += (time.perf_counter() - start) / 2
        expected += pixel_words(len(expected) // 256, model.image_tile(residuals, samples, *control))
    passed = stream.pixels == expected and (stream.frame_errors, stream.tlast_errors, stream.tiles) == (0, 0, 2)
    return passed, (f"2 tiles, counts {stream.frame_errors}/{stream.tlast_errors}/{stream.tiles}, "
                    f"{len(stream.pixels)} pixel words, {elapsed:.2f} s per tile")


@check
def stream_control_at_first_beat(model):
    rng = random.Random(18)
    stream = model.StreamModel()
    residuals, samples = random_tile(rng)
    beats = tile_stream(model, residuals, samples)
    stream.control = (2, 3)
    feed(stream, beats[:1])
    stream.control = (0, 20)
    feed(stream, beats[1:])
    expected = pixel_words(0, model.image_tile(residuals, samples, 2, 3))
    return stream.pixels == expected, "control changed after the first beat, tile uses (2, 3)"


@check
def stream_discard_before_start(model):
    rng = random.Random(19)
    stream = model.StreamModel()
    residuals, samples = random_tile(rng)
    feed(stream, [(rng.getrandbits(64), False, index == 1) for index in range(3)])
    counts_before = (stream.frame_errors, stream.tlast_errors)
    feed(stream, tile_stream(model, residuals, samples))
    feed(stream, [(0, False, True)])
    counts = (stream.frame_errors, stream.tlast_errors, stream.tiles)
    passed = counts_before == (3, 0) and counts == (4, 0, 1) and len(stream.pixels) == 256
    return passed, f"3 beats before the tile, 1 after: frame/tlast/tiles {counts}"


@check
def stream_restart_mid_tile(model):
    rng = random.Random(20)
    stream = model.StreamModel()
    first, second = random_tile(rng), random_tile(rng)
    stream.control = (0, 10)
    beats = tile_stream(model, *first)
    feed(stream, beats[:512 * 4 + 100])
    restart = tile_stream(model, *second)
    restart[0] = (restart[0][0], True, True)
    feed(stream, restart)
    expected = pixel_words(0, model.image_tile(*second, 0, 10))
    counts = (stream.frame_errors, stream.tlast_errors, stream.tiles)
    passed = stream.pixels == expected and counts == (1, 1, 1)
    return passed, f"tuser and a stray tlast at event 3 beat 100, frame/tlast/tiles {counts}, second tile sent"


@check
def stream_tlast_checks(model):
    rng = random.Random(21)
    stream = model.StreamModel()
    residuals, samples = random_tile(rng)
    beats = tile_stream(model, residuals, samples)
    beats[10] = (beats[10][0], False, True)
    beats[511] = (beats[511][0], False, False)
    beats[512 + 511] = (beats[512 + 511][0], False, False)
    beats[8703] = (beats[8703][0], False, False)
    feed(stream, beats)
    counts = (stream.frame_errors, stream.tlast_errors, stream.tiles)
    passed = counts == (0, 4, 1) and len(stream.pixels) == 256
    return passed, f"1 early and 3 missing tlast, segments follow the count: frame/tlast/tiles {counts}"


@check
def stream_counts_wrap(model):
    stream = model.StreamModel()
    feed(stream, [(0, False, False)] * 300)
    frame = stream.frame_errors
    stream.reset()
    after_reset = (stream.frame_errors, stream.tlast_errors, stream.tiles)
    feed(stream, [(0, True, True)] + [(0, False, True)] * 299)
    tlast = stream.tlast_errors
    passed = frame == 300 % 256 and after_reset == (0, 0, 0) and tlast == 300 % 256
    return passed, f"300 errors of each kind read frame {frame}, tlast {tlast}; after reset {after_reset}"


@check
def stream_tile_number_wraps(model):
    stream = model.StreamModel()
    stream.tiles = 255
    residuals = [[0] * 16 for _ in range(256)]
    samples = [[[(0, 0)] * 64 for _ in range(16)] for _ in range(16)]
    beats = tile_stream(model, residuals, samples)
    feed(stream, beats)
    feed(stream, beats)
    tiles = sorted({word >> 24 for word in stream.pixels})
    order = [(word >> 16) & 0xFF for word in stream.pixels[:256]]
    passed = [word >> 24 for word in stream.pixels] == [255] * 256 + [0] * 256 and order == list(range(256)) \
        and stream.tiles == 1
    return passed, f"tile numbers {tiles}, pixel index 0 to 255 in order, count now {stream.tiles}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.environ.get("HOWRAH_MODEL", os.path.join(HERE, "howrah_model.py")))
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    try:
        model = load_model(arguments.model)
    except Exception as error:
        print(f"FAIL load {arguments.model}: {error}")
        print("0 passed, 1 failed")
        return 1

    for function in CHECKS:
        try:
            ok, detail = function(model)
        except Exception as error:
            ok = False
            detail = f"raised {type(error).__name__}: {error}"
            traceback.print_exc(file=sys.stderr)
        print(f"{'PASS' if ok else 'FAIL'} {function.__name__}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

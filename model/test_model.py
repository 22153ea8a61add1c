#!/usr/bin/env python3
"""Self-checks of the reference model and its golden vectors."""

import copy
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fit_matrix import ONE, constant_response, exact_fit, fit_matrix, solve  # noqa: E402
from fit_matrix import WINDOWS as MATRIX_WINDOWS  # noqa: E402
from tfe_model import (  # noqa: E402
    LANES, PHASE_MASK, STATUS_DONE, STATUS_RANGE, WINDOWS, Core, Lane, build_word,
    cordic_angle, history_entry, pack_beat, result_bits, round_sample, signed,
    unpack_entry, write_vectors)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CENTRED = [-3.5, -2.5, -1.5, -0.5, 0.5, 1.5, 2.5, 3.5]
SPREAD = [-2.625, -1.875, -1.125, -0.375, 0.375, 1.125, 1.875, 2.625]
SYMBOL = 1 << 16
DRIFT_200PPM = 0.2048


class CheckError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckError(message)


def symbols(phase):
    return signed(phase, 44) / SYMBOL


def circular(value, turn):
    return (value + turn / 2) % turn - turn / 2


def tones(delay, magnitude=1 << 22):
    angle = 2 * math.pi * delay
    return round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle)), magnitude


def program(core, length, weights=CENTRED, lanes=range(LANES), enable=0xff):
    matrix, quantized = fit_matrix(length, weights, lanes)
    core.write_window(length)
    for row in range(3):
        for column in range(16):
            core.write_matrix(row, column, matrix[row][column])
    for lane in range(LANES):
        core.write_weight(lane, quantized[lane])
    core.write_lane_enable(enable)
    core.commit()
    return matrix, quantized


def run_blocks(core, first, last, delay, skip=None):
    """Feed blocks in round-robin lane order; return {(block, lane): word}."""
    words = {}
    for block in range(first, last):
        for lane in range(LANES):
            if skip and skip(block, lane):
                continue
            words[(block, lane)] = core.apply_result(lane, *tones(delay(block, lane)))
    return words


# Lane arithmetic

def test_round_examples():
    for value, rounded in ((127, 31), (126, 31), (-128, -32), (6, 2), (2, 0), (-2, 0), (-6, -2)):
        expect(round_sample(value, 6) == rounded,
               "round(%d) = %d, expected %d" % (value, round_sample(value, 6), rounded))


def test_round_all_inputs():
    for timing_bits in (5, 6, 7):
        shift = 8 - timing_bits
        for value in range(-128, 128):
            reference = min(round(Fraction(value, 1 << shift)), (1 << (timing_bits - 1)) - 1)
            expect(round_sample(value, timing_bits) == reference,
                   "TIMING_BITS %d: round(%d) = %d, expected %d"
                   % (timing_bits, value, round_sample(value, timing_bits), reference))


def direct_block(beats, timing_bits):
    """Block totals from the flat sample stream of each polarization."""
    tone_re = tone_im = power = 0
    for polarization in range(2):
        stream = [sample for beat in beats for sample in beat[polarization]]
        previous = (0, 0)
        for position, (i_raw, q_raw) in enumerate(stream):
            i_value = round_sample(i_raw, timing_bits)
            q_value = round_sample(q_raw, timing_bits)
            n = position % 8
            sign = 1 if n % 2 == 0 else -1
            power += i_value ** 2 + q_value ** 2
            tone_re += sign * (i_value ** 2 + q_value ** 2)
            tone_im += -sign * (previous[0] * i_value + previous[1] * q_value)
            previous = (i_value, q_value)
    return tone_re, tone_im, power


def test_lane_block_with_gaps():
    generator = random.Random(5)
    for timing_bits in (5, 6, 7):
        lane = Lane(timing_bits)
        valid_beats = []
        results = []
        for _ in range(700):
            beat = [[(generator.randint(-128, 127), generator.randint(-128, 127))
                     for _ in range(8)] for _ in range(2)]
            valid = generator.random() > 0.2
            if valid:
                valid_beats.append(beat)
            result = lane.feed(pack_beat(beat), valid)
            if result is not None:
                results.append(result)
        expect(len(results) == len(valid_beats) // 256,
               "%d blocks from %d valid beats" % (len(results), len(valid_beats)))
        for index, result in enumerate(results):
            reference = direct_block(valid_beats[:256 * (index + 1)], timing_bits)
            earlier = direct_block(valid_beats[:256 * index], timing_bits)
            reference = tuple(a - b for a, b in zip(reference, earlier))
            expect(result == reference, "TIMING_BITS %d block %d: %s, expected %s"
                   % (timing_bits, index, result, reference))


def full_block(timing_bits, beat):
    lane = Lane(timing_bits)
    data = pack_beat(beat)
    for _ in range(255):
        expect(lane.feed(data) is None, "block retired early")
    return lane.feed(data)


def test_full_scale_blocks():
    for timing_bits in (5, 6, 7):
        width = result_bits(timing_bits)
        top = 1 << (timing_bits - 1)

        # every sample at -128
        result = full_block(timing_bits, [[(-128, -128)] * 8] * 2)
        # only the first beat's pair (-1, 0) differs, its neighbour being the reset zero
        expect(result == (0, 2 * 2 * top * top, 2 * top * top * 16 * 256),
               "TIMING_BITS %d: all -128 gives %s" % (timing_bits, result))
        expect(result[2] < 1 << width, "power %d exceeds %d bits" % (result[2], width))

        # largest tone_re and tone_im
        result = full_block(timing_bits, [[(-128, -128), (0, 0)] * 4] * 2)
        expect(result[0] == 2 * top * top * 8 * 256 and result[0] < 1 << (width - 1),
               "TIMING_BITS %d: tone_re %d" % (timing_bits, result[0]))
        signs = (1, 1, -1, -1, 1, 1, -1, -1)
        result = full_block(timing_bits, [[(-128 * s, -128 * s) for s in signs]] * 2)
        expect(0 < result[1] < 1 << (width - 1), "TIMING_BITS %d: tone_im %d" % (timing_bits, result[1]))

        # the overflow case: 24-bit totals wrap at 7 bits
        if timing_bits == 7:
            expect(2 * top * top * 16 * 256 == 1 << 25, "full-scale power at 7 bits is not 2^25")


# Core arithmetic

def test_cordic_against_atan2():
    generator = random.Random(11)
    for timing_bits in (5, 6, 7):
        width = result_bits(timing_bits)
        top = (1 << (width - 1)) - 1
        bottom = -(1 << (width - 1))
        cases = [(top, 0), (0, top), (bottom, 0), (0, bottom), (bottom, bottom), (top, top),
                 (top, bottom), (bottom, top), (1 << 15, 0), (-(1 << 15), 1)]

        # below 2^15 the truncated shifts cost more than 2 LSB, about 2^15 / |v| LSB
        for _ in range(3000):
            magnitude = 2 ** generator.uniform(15, width - 1)
            angle = generator.uniform(0, 2 * math.pi)
            cases.append((max(bottom, min(top, round(magnitude * math.cos(angle)))),
                          max(bottom, min(top, round(magnitude * math.sin(angle))))))
        for re, im in cases:
            angle = cordic_angle(re, im, timing_bits)
            reference = math.atan2(im, re) / (2 * math.pi) * 65536
            error = circular(angle - reference, 65536)
            expect(abs(error) <= 2, "TIMING_BITS %d: angle(%d, %d) = %d, atan2 gives %.2f"
                   % (timing_bits, re, im, angle, reference % 65536))


def test_history_entry_fields():
    width = result_bits(6)
    cases = (
        ((1 << 23) - 1, -(1 << 23), 1 << 23, (4095, -4096, 8192)),
        (1023, 1024, 511, (0, 1, 0)),
        (-1025, -1024, 512, (-1, 0, 1)),
    )
    for tone_re, tone_im, power, fields in cases:
        entry = history_entry(0x123456789ab, tone_re, tone_im, power, 6)
        expect(unpack_entry(entry) == (0x6789ab,) + fields,
               "entry of %d %d %d gives %s" % (tone_re, tone_im, power, unpack_entry(entry)))
    expect(width == 24, "RESULT_BITS at 6 bits")


def test_word_fields():
    quarter = 1 << 38
    cases = (
        ((1 << 39, 0, 0), 0, 0x80000000),
        ((0, round(DRIFT_200PPM * (1 << 40)), 0), 0, 839),
        ((0, -round(DRIFT_200PPM * (1 << 40)) & PHASE_MASK, 0), 0, 4096 - 839),
        ((0, 0, quarter), 0x10, 0x40000 << 12),
        ((0, 0, quarter), 0xf0, 0xc0000 << 12),
        (((1 << 19) - 1, 0, 0), 0, 0),
        ((1 << 19, 0, 0), 0, 1 << 12),
        ((0, (1 << 27) - 1, 0), 0, 0),
        ((0, 1 << 27, 0), 0, 1),
        ((0, (1 << 40) - (1 << 27), 0), 0, 0),
        ((PHASE_MASK, 0, 0), 0, 0),
    )
    for theta, weight, word in cases:
        expect(build_word(theta, weight) == word,
               "word(%s, %d) = %08x, expected %08x" % (theta, weight, build_word(theta, weight), word))


def test_fit_matrix():
    expect(WINDOWS == MATRIX_WINDOWS == (1, 2, 4, 8, 16, 32, 64, 128, 256),
           "window lengths %s in the model, %s in fit_matrix.py" % (WINDOWS, MATRIX_WINDOWS))
    for length in WINDOWS:
        matrix, weights = fit_matrix(length, CENTRED)
        for row in range(3):
            response = constant_response(matrix, length, row)
            expect(response == (ONE if row == 0 else 0),
                   "N %d row %d: constant response %d" % (length, row, response))

        # a known delay, drift and skew come back
        delay, drift, skew = 0.3, 0.01 if length > 1 else 0.0, 0.02
        theta = [0, 0, 0]
        for lane in range(LANES):
            phases = [delay + drift * (i - length + 1) + skew * weights[lane] / 16
                      for i in range(length)]
            s0 = sum(phases)
            s1 = sum(i * p for i, p in enumerate(phases))
            for row in range(3):
                theta[row] += (matrix[row][lane] * s0 + matrix[row][8 + lane] * s1) / ONE
        for row, value in enumerate((delay, drift, skew)):
            expect(abs(theta[row] - value) < 2e-4, "N %d row %d: fit gives %.6f, expected %.6f"
                   % (length, row, theta[row], value))

    exact = exact_fit(4, [16] * LANES, range(LANES))
    expect(all(value == 0 for value in exact[2]), "skew fitted with equal weights")

    # other lengths are refused, by the function and by the script
    script = os.path.join(REPOSITORY, "model", "fit_matrix.py")
    for length in (0, 3, 6, 100, 255, 257):
        try:
            fit_matrix(length, CENTRED)
        except ValueError:
            pass
        else:
            raise CheckError("N %d: fit_matrix gave a matrix" % length)
        run = subprocess.run([sys.executable, script, str(length)] + [str(w) for w in SPREAD],
                             capture_output=True, text=True)
        expect(run.returncode != 0 and not run.stdout and "1, 2, 4, 8, 16, 32, 64, 128, 256" in run.stderr,
               "N %d: fit_matrix.py returned %d, %r" % (length, run.returncode, run.stderr))
    run = subprocess.run([sys.executable, script, "8"] + [str(w) for w in SPREAD],
                         capture_output=True, text=True)
    expect(run.returncode == 0 and run.stdout.startswith("WINDOW     0x0003 0x00000008"),
           "N 8: fit_matrix.py returned %d, %r" % (run.returncode, run.stdout[:40]))


def test_window_lengths():
    def filled():
        core = Core()
        program(core, 4)
        run_blocks(core, 0, 6, lambda block, lane: 0.3 + 0.01 * block + 0.02 * CENTRED[lane])
        return core

    def state(core):
        return copy.deepcopy((core.window, core.fill, core.s0, core.s1, core.started,
                              core.theta, core.phase, core.next_row, core.history))

    core = filled()
    before = state(core)
    accepted = 0
    for value in range(1024):
        status = core.write_window(value)
        if value & 0x1ff in WINDOWS:
            expect(status == STATUS_DONE, "WINDOW 0x%03x gave status %s" % (value, status))
            expect(core.window == value & 0x1ff and not any(core.fill) and not any(core.started),
                   "WINDOW 0x%03x accepted without clearing the lanes" % value)
            accepted += 1
            core = filled()
        else:
            expect(status == STATUS_RANGE, "WINDOW 0x%03x gave status %s" % (value, status))
            expect(state(core) == before, "WINDOW 0x%03x refused but changed the core" % value)
    expect(accepted == 18, "%d WINDOW values accepted" % accepted)


def test_common_phase_every_window():
    # START = 2^36 and angle 0 put every lane and block at 2^20 symbols, which must give word 0
    generator = random.Random(27)
    for length in WINDOWS:
        for start in (1 << 36, generator.getrandbits(44), generator.getrandbits(44)):
            core = Core()
            program(core, length, SPREAD)
            core.write_start(start)
            words = [core.apply_angle(lane, start & 0xffff)
                     for _ in range(length + 2) for lane in range(LANES)]
            sent = [word for word in words if word is not None]
            expected = (start & 0xffff) << 16
            expect(len(sent) == 2 * LANES + 1, "N %d: %d words" % (length, len(sent)))
            expect(all(word == expected for word in sent),
                   "N %d start %011x: words %s, expected %08x"
                   % (length, start, sorted({"%08x" % word for word in sent}), expected))


def error_weights(length, weights):
    """Rounded M's error per block against the exact fit, in LSB of each word field per symbol."""
    matrix, quantized = fit_matrix(length, weights)
    exact = exact_fit(length, quantized, range(LANES))
    error = [[matrix[r][j] - exact[r][j] * ONE for j in range(16)] for r in range(3)]

    def per_block(columns, scale):
        return [[(columns[k] + i * columns[8 + k]) / scale for i in range(length)] for k in range(LANES)]

    delay = [per_block([error[0][j] + Fraction(quantized[lane], 16) * error[2][j] for j in range(16)], 16)
             for lane in range(LANES)]
    return quantized, delay, per_block(error[1], 4096)


def bound_coefficients(weights, quantized):
    """Return (common, bias, lag, q, r) of |error| <= 1/2 + (bias + lag spread) |d| + q |s| + r E."""
    common = sum(map(sum, weights))
    bias = sum(i * value for row in weights for i, value in enumerate(row))
    lag = sum(abs(sum(row)) for row in weights) / 2
    skew = sum(Fraction(w, 16) * sum(row) for w, row in zip(quantized, weights))
    residual = sum(abs(value) for row in weights for value in row)
    return common, float(abs(bias)), float(lag), float(abs(skew)), float(residual)


def least_squares(length, quantized, windows):
    """Exact fit of the windows' phases (integers): delay, drift and skew per unit of WEIGHT."""
    columns = [0, 1, 2] if length > 1 else [0, 2]
    normal = [[0] * len(columns) for _ in columns]
    vector = [0] * len(columns)
    for k in range(LANES):
        for i, phase in enumerate(windows[k]):
            x = [(1, i - length + 1, quantized[k])[c] for c in columns]
            for a in range(len(columns)):
                vector[a] += x[a] * phase
                for b in range(len(columns)):
                    normal[a][b] += x[a] * x[b]
    normal = [[Fraction(value) for value in row] for row in normal]
    theta = dict(zip(columns, solve(normal, [Fraction(value) for value in vector])))
    return theta[0], theta.get(1, Fraction(0)), theta[2]


def test_word_accuracy():
    generator = random.Random(29)
    for length in WINDOWS:
        quantized, delay_weights, rate_weights = error_weights(length, SPREAD)
        delay_bound = [bound_coefficients(weights, quantized) for weights in delay_weights]
        rate_bound = bound_coefficients(rate_weights, quantized)
        expect(rate_bound[0] == 0 and all(bound[0] == 0 for bound in delay_bound),
               "N %d: a common phase moves the word" % length)

        # bound at 200 ppm, with the lanes' blocks up to 1.5 blocks apart
        expect(all(0.5 + DRIFT_200PPM * (bias + 1.5 * lag) <= 1374 and q <= 1653 and r <= 6219
                   for _, bias, lag, q, r in delay_bound)
               and 0.5 + DRIFT_200PPM * (rate_bound[1] + 1.5 * rate_bound[2]) <= 5.5
               and rate_bound[3] <= 11.91 and rate_bound[4] <= 32.01,
               "N %d: delay coefficients %s, rate %s" % (length, delay_bound, rate_bound[1:]))

        # random windows, each result applied up to 0.45 block after its block's end
        for _ in range(2):
            core = Core()
            program(core, length, SPREAD)
            start = generator.getrandbits(44)
            core.write_start(start)
            drift = generator.uniform(-DRIFT_200PPM, DRIFT_200PPM)
            skew = generator.uniform(-0.3, 0.3)
            noise = generator.choice([0, 0.01])
            timing = [generator.random() for _ in range(LANES)]
            for lane in range(LANES):
                core.write_offset(lane, round(quantized[lane] / 16 * skew * SYMBOL) & 0xffffffff)
            events = sorted((block + timing[lane] + generator.uniform(0, 0.45), lane, block)
                            for block in range(length + 2) for lane in range(LANES))
            windows = [[] for _ in range(LANES)]
            residuals = [[] for _ in range(LANES)]
            ends = [0.0] * LANES
            for _, lane, block in events:
                ends[lane] = block + timing[lane]
                line = drift * ends[lane] + quantized[lane] / 16 * skew
                phase = round((line + generator.uniform(-noise, noise)) * SYMBOL)
                windows[lane] = (windows[lane] + [phase])[-length:]
                residuals[lane] = (residuals[lane] + [abs(phase / SYMBOL - line)])[-length:]
                word = core.apply_angle(lane, (start + phase) & 0xffff)
                if word is None:
                    continue

                delay, rate, lane_skew = least_squares(length, quantized, windows)
                exact = (start * 16 + (delay + quantized[lane] * lane_skew) * 16) % (1 << 20)
                error = (circular((word >> 12) - float(exact), 1 << 20),
                         circular(signed(word, 12) - float(rate * 4096 / SYMBOL), 4096))
                spread = max(ends) - min(ends)
                residual = max(map(max, residuals))
                for value, (_, bias, lag, q, r), field in zip(error, (delay_bound[lane], rate_bound),
                                                              ("delay", "rate")):
                    bound = 0.5 + (bias + lag * spread) * abs(drift) + q * abs(skew) + r * residual
                    expect(abs(value) <= bound + 1e-6, "N %d lane %d: %s field off by %.3f LSB, bound %.3f"
                           % (length, lane, field, value, bound))


def test_theta_incremental():
    generator = random.Random(3)
    core = Core()
    program(core, 8)
    phase = [generator.random() for _ in range(LANES)]
    checks = 0
    for step in range(6000):
        choice = generator.random()
        if choice < 0.90:
            lane = generator.randrange(LANES)
            phase[lane] += generator.uniform(-0.45, 0.45)
            core.apply_result(lane, *tones(phase[lane], generator.randint(1 << 12, 1 << 22)))
        elif choice < 0.92:
            core.clear_lane(generator.randrange(LANES))
        elif choice < 0.93:
            core.write_window(generator.choice(WINDOWS + (3, 40, generator.randrange(1024))))
        elif choice < 0.95:
            core.write_matrix(generator.randrange(3), generator.randrange(16), generator.getrandbits(32))
        elif choice < 0.96:
            core.write_weight(generator.randrange(LANES), generator.getrandbits(8))
        else:
            core.commit()
        if not core.dirty:
            checks += 1
            expect(core.theta == core.full_theta(),
                   "step %d: incremental theta %s, recomputed %s" % (step, core.theta, core.full_theta()))
    expect(checks > 1000, "only %d comparisons" % checks)


def test_words_rule():
    core = Core()
    program(core, 2, enable=0x05)

    def run(block):
        return run_blocks(core, block, block + 1, lambda _, lane: 0.1 * lane)

    expect(not any(run(0).values()), "words before any window is full")
    words = run(1)
    expect([lane for lane in range(LANES) if words[(1, lane)] is not None] == [2],
           "words after the fill went to %s" % [k for k, v in words.items() if v is not None])
    expect(core.status_word() == 0xff | 0xff << 16 | 1 << 26, "status %08x" % core.status_word())
    expect(core.hist_register(3) == 2 << 8 | 2, "HIST3 %05x" % core.hist_register(3))

    # a matrix write stops every word until the commit
    core.write_weight(6, 0x11)
    expect(not any(run(2).values()), "words while the matrix is dirty")
    expect(core.status_word() >> 24 & 1, "matrix dirty not shown")
    core.commit()
    words = run(3)
    expect(words[(3, 0)] is not None and words[(3, 2)] is not None and words[(3, 1)] is None,
           "words after the commit: %s" % words)

    # a clear of an enabled lane stops words until it refills
    core.clear_lane(2)
    expect(not any(run(4).values()), "words while lane 2 refills")
    expect(core.hist_register(2) == 1 << 8 | 5, "HIST2 %05x" % core.hist_register(2))
    expect(run(5)[(5, 2)] is not None, "no word once lane 2 is full again")
    core.write_lane_enable(0)
    expect(not any(run(6).values()), "words with no lane enabled")


def test_start_rule():
    for order in (list(range(LANES)), list(reversed(range(LANES)))):
        core = Core()
        program(core, 4)
        words = []
        for _ in range(6):
            for lane in order:
                reading = 0.49 if lane < 4 else 0.51
                word = core.apply_result(lane, *tones(reading))
                if word is not None:
                    words.append(word)
        counts = {math.floor(symbols(core.phase[lane])) for lane in range(LANES)}
        expect(len(counts) == 1, "lanes end on whole-symbol counts %s" % sorted(counts))
        skew = symbols(core.theta[2] >> 24)
        expect(abs(skew) < 0.01, "fitted skew %.4f symbol per weight" % skew)
        expect(words, "no words")
        for word in words:
            delay = (word >> 12) / (1 << 20)
            expect(abs(delay - 0.5) < 0.02, "word delay %.4f symbol" % delay)


def test_lane_reset_gap():
    def delay(block, lane):
        return 0.3 + DRIFT_200PPM * block + 0.01 * CENTRED[lane]

    length = 4
    reference = Core()
    program(reference, length)
    expected = run_blocks(reference, 0, 40, delay)

    core = Core()
    program(core, length)
    run_blocks(core, 0, 20, delay)
    core.clear_lane(3)
    gap = run_blocks(core, 20, 23, delay, skip=lambda block, lane: lane == 3)
    expect(all(word is None for word in gap.values()), "words sent while lane 3 refills")

    refilled = 23 + length - 1
    for block in range(23, 40):
        for lane in range(LANES):
            word = core.apply_result(lane, *tones(delay(block, lane)))
            if block > refilled or (block == refilled and lane >= 3):
                expect(word == expected[(block, lane)], "block %d lane %d: word %s, expected %s"
                       % (block, lane, word, expected[(block, lane)]))
            else:
                expect(word is None, "block %d lane %d: word before lane 3 refilled" % (block, lane))
    for lane in range(LANES):
        expect(core.phase[lane] == reference.phase[lane],
               "lane %d phase %.4f, uninterrupted %.4f"
               % (lane, symbols(core.phase[lane]), symbols(reference.phase[lane])))


def shifted_runs(length, weights, start, shift, delay, blocks):
    runs = []
    for start_phase in (start, (start - shift * SYMBOL) & PHASE_MASK):
        core = Core()
        program(core, length, weights)
        core.write_start(start_phase)
        trace = []
        for block in range(blocks):
            for lane in range(LANES):
                word = core.apply_result(lane, *tones(delay(block, lane)))
                trace.append((block, lane, word, list(core.phase)))
        runs.append(trace)
    return runs


def test_wrap_start_200ppm():
    def delay(block, lane):
        return 0.3 + DRIFT_200PPM * block + 0.02 * CENTRED[lane]

    start = (-3 * SYMBOL) & PHASE_MASK
    near, far = shifted_runs(16, CENTRED, start, 100000001, delay, 60)
    wrapped = any(phase[0] > PHASE_MASK // 2 for *_, phase in near) and \
        any(phase[0] < 1 << 40 for *_, phase in near)
    expect(wrapped, "the phase did not cross 2^28 symbols")

    previous = {}
    sent = 0
    for (block, lane, word, _), (_, _, far_word, _) in zip(near, far):
        expect(word == far_word, "block %d lane %d: word %s near the wrap, %s far from it"
               % (block, lane, word, far_word))
        if word is None:
            continue
        sent += 1
        rate = signed(word, 12)
        expect(abs(rate - DRIFT_200PPM * 4096) < 6, "block %d: rate field %d" % (block, rate))
        if lane in previous:
            step = circular(((word >> 12) - previous[lane]) / (1 << 20), 1.0)
            expect(abs(step - DRIFT_200PPM) < 0.05, "block %d lane %d: delay stepped %.4f symbol"
                   % (block, lane, step))
        previous[lane] = word >> 12
    expect(sent > 300, "only %d words" % sent)


def test_wrap_n1_centred_weights():
    def delay(block, lane):
        return 0.3 + 0.05 * CENTRED[lane] + 0.01 * block

    start = (-1 * SYMBOL) & PHASE_MASK
    near, far = shifted_runs(1, CENTRED, start, 12345677, delay, 100)
    straddled = any(phase[7] < 1 << 40 and phase[0] > PHASE_MASK // 2 for *_, phase in near)
    expect(straddled, "no event with lane 7 wrapped and lane 0 not")

    for (block, lane, word, _), (_, _, far_word, _) in zip(near, far):
        expect(word == far_word, "block %d lane %d: word %s near the wrap, %s far from it"
               % (block, lane, word, far_word))
        if word is None:
            continue
        error = circular((word >> 12) / (1 << 20) - delay(block, lane), 1.0)
        expect(abs(error) < 0.012, "block %d lane %d: word delay off by %.4f symbol"
               % (block, lane, error))


def test_history_window_256():
    generator = random.Random(17)
    core = Core()
    program(core, 256, lanes=(0, 5), enable=0x21)
    start = (-20 * SYMBOL) & PHASE_MASK
    core.write_start(start)
    true_phase = {0: [], 5: []}
    position = {0: generator.randrange(SYMBOL // 4), 5: generator.randrange(SYMBOL // 4)}
    words = 0
    for block in range(600):
        for lane in (0, 5):
            if block:
                position[lane] += round((DRIFT_200PPM + generator.uniform(-0.1, 0.1)) * SYMBOL)
            true_phase[lane].append(start + position[lane])
            angle = position[lane] & 0xffff
            words += core.apply_angle(lane, angle, *tones(position[lane] / SYMBOL)) is not None

            window = true_phase[lane][-256:]
            s0 = sum(window) & PHASE_MASK
            s1 = sum(i * p for i, p in enumerate(window)) & PHASE_MASK
            expect(core.phase[lane] == true_phase[lane][-1] & PHASE_MASK,
                   "block %d lane %d: phase" % (block, lane))
            expect((core.s0[lane], core.s1[lane]) == (s0, s1),
                   "block %d lane %d: sums %x %x, direct %x %x"
                   % (block, lane, core.s0[lane], core.s1[lane], s0, s1))
            expect(core.fill[lane] == len(window), "block %d lane %d: fill" % (block, lane))
            expect(core.theta == core.full_theta(), "block %d: theta" % block)
    expect(words == 2 * (600 - 255) - 1, "%d words" % words)


def test_vectors_current():
    directory = os.path.join(REPOSITORY, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        write_vectors(scratch)
        for name in ("cordic.hex", "round.hex", "word.hex", "lane_block.hex"):
            committed = os.path.join(directory, name)
            expect(os.path.exists(committed), "%s is missing" % name)
            expect(filecmp.cmp(committed, os.path.join(scratch, name), shallow=False),
                   "%s differs from the generator's output" % name)
            expect(os.path.getsize(committed) < 100000, "%s is over 100 kB" % name)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # every crash is a failure
            failed += 1
            print("FAIL %s: %s: %s" % (name[5:], type(error).__name__, error))
        else:
            passed += 1
            print("PASS %s" % name[5:])
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

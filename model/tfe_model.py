#!/usr/bin/env python3
"""Bit-exact reference model of courser-tfe."""

import math
import os
import random
import sys

LANES = 8
POLARIZATIONS = 2
SAMPLES = 8
BLOCK_BEATS = 256
HISTORY_ROWS = 256

PHASE_BITS = 44
PHASE_MASK = (1 << PHASE_BITS) - 1
ENTRY_PHASE_BITS = 24
COEF_BITS = 32
WEIGHT_BITS = 8
WINDOWS = tuple(1 << e for e in range(9))
STATUS_DONE = 0
STATUS_RANGE = 3

CORDIC_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
                326, 163, 81, 41, 20, 10, 5, 3, 1)


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def result_bits(timing_bits):
    return 2 * timing_bits + 12


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Lane arithmetic

def round_sample(value, timing_bits=6):
    shift = 8 - timing_bits
    half = 1 << (shift - 1)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return min(quotient, (1 << (timing_bits - 1)) - 1)


def unpack_beat(data):
    beat = []
    for polarization in range(POLARIZATIONS):
        samples = []
        for n in range(SAMPLES):
            field = (data >> (128 * polarization + 16 * n)) & 0xffff
            samples.append((signed(field >> 8, 8), signed(field, 8)))
        beat.append(samples)
    return beat


def pack_beat(beat):
    data = 0
    for polarization in range(POLARIZATIONS):
        for n, (i_value, q_value) in enumerate(beat[polarization]):
            field = (wrap(i_value, 8) << 8) | wrap(q_value, 8)
            data |= field << (128 * polarization + 16 * n)
    return data


def beat_sums(beat, previous, timing_bits=6):
    """Return (tone_re, tone_im, power) of one beat and the new previous samples."""
    tone_re = 0
    tone_im = 0
    power = 0
    last = []
    for polarization in range(POLARIZATIONS):
        rounded = [(round_sample(i, timing_bits), round_sample(q, timing_bits))
                   for i, q in beat[polarization]]
        before = previous[polarization]
        for n, (i_value, q_value) in enumerate(rounded):
            square = i_value * i_value + q_value * q_value
            cross = before[0] * i_value + before[1] * q_value
            power += square
            tone_re += -square if n & 1 else square
            # pair (n - 1, n) takes the sign of its first sample
            tone_im += cross if n & 1 else -cross
            before = (i_value, q_value)
        last.append(before)
    return (tone_re, tone_im, power), last


class Lane:
    def __init__(self, timing_bits=6):
        self.timing_bits = timing_bits
        self.reset()

    def reset(self):
        self.previous = [(0, 0)] * POLARIZATIONS
        self.count = 0
        self.totals = [0, 0, 0]

    def feed(self, data, valid=True):
        """Feed one beat and return (tone_re, tone_im, power) on the 256th valid beat."""
        if not valid:
            return None
        beat = unpack_beat(data) if isinstance(data, int) else data
        sums, self.previous = beat_sums(beat, self.previous, self.timing_bits)
        self.totals = [total + part for total, part in zip(self.totals, sums)]
        self.count += 1
        if self.count < BLOCK_BEATS:
            return None

        tone_re, tone_im, power = self.totals
        width = result_bits(self.timing_bits)
        if not (fits_signed(tone_re, width) and fits_signed(tone_im, width)
                and 0 <= power < (1 << width)):
            raise OverflowError("block total exceeds %d bits" % width)
        self.count = 0
        self.totals = [0, 0, 0]
        return tone_re, tone_im, power


# Core arithmetic

def cordic_angle(tone_re, tone_im, timing_bits=6):
    width = result_bits(timing_bits) + 2
    x = tone_re
    y = tone_im
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 19

    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = signed(x, width)
        y = signed(y, width)

    return wrap((z + 8) >> 4, 16)


def round_field(value, shift, bits, is_signed):
    value = (value + (1 << (shift - 1))) >> shift
    if is_signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return min(max(value, low), high)


def history_entry(phase, tone_re, tone_im, power, timing_bits=6):
    width = result_bits(timing_bits)
    field_re = round_field(tone_re, width - 13, 13, True)
    field_im = round_field(tone_im, width - 13, 13, True)
    field_power = round_field(power, width - 14, 14, False)
    return (wrap(phase, ENTRY_PHASE_BITS)
            | wrap(field_re, 13) << 24
            | wrap(field_im, 13) << 37
            | field_power << 50)


def unpack_entry(entry):
    return (wrap(entry, 24), signed(entry >> 24, 13), signed(entry >> 37, 13),
            wrap(entry >> 50, 14))


def build_word(theta, weight):
    delay, drift, skew = theta
    u = ((delay << 4) + signed(weight, WEIGHT_BITS) * skew) & PHASE_MASK
    delay_field = wrap((u + (1 << 23)) >> 24, 20)
    rate_field = wrap((drift + (1 << 27)) >> 28, 12)
    return delay_field << 12 | rate_field


class Core:
    """Core state after each applied result, in arbiter order."""

    def __init__(self, timing_bits=6):
        self.timing_bits = timing_bits
        self.history = [[None] * HISTORY_ROWS for _ in range(LANES)]
        self.reset()

    def reset(self):
        self.window = 256
        self.matrix = [[0] * 16 for _ in range(3)]
        self.weights = [0] * LANES
        self.offsets = [0] * LANES
        self.start = 0
        self.lane_enable = 0
        self.dirty = False
        self.phase = [0] * LANES
        self.next_row = [0] * LANES
        self.fill = [0] * LANES
        self.s0 = [0] * LANES
        self.s1 = [0] * LANES
        self.started = [False] * LANES
        self.theta = [0, 0, 0]

    # register writes

    def write_window(self, value):
        length = value & 0x1ff
        if length not in WINDOWS:
            return STATUS_RANGE
        self.window = length
        for lane in range(LANES):
            self.clear_lane(lane)
        return STATUS_DONE

    def write_matrix(self, row, column, value):
        self.matrix[row][column] = signed(value, COEF_BITS)
        self.dirty = True

    def write_weight(self, lane, value):
        self.weights[lane] = signed(value, WEIGHT_BITS)
        self.dirty = True

    def write_offset(self, lane, value):
        self.offsets[lane] = signed(value, 32)

    def write_start(self, value):
        self.start = value & PHASE_MASK

    def write_lane_enable(self, mask):
        self.lane_enable = mask & 0xff

    def commit(self):
        self.recompute()
        self.dirty = False

    def clear_lane(self, lane):
        self.fill[lane] = 0
        self.s0[lane] = 0
        self.s1[lane] = 0
        self.started[lane] = False
        self.recompute()

    # fit

    def full_theta(self):
        theta = [0, 0, 0]
        for lane in range(LANES):
            if self.fill[lane] == self.window:
                for row in range(3):
                    theta[row] += (self.matrix[row][lane] * self.s0[lane]
                                   + self.matrix[row][8 + lane] * self.s1[lane])
        return [value & PHASE_MASK for value in theta]

    def recompute(self):
        self.theta = self.full_theta()

    def words_enabled(self):
        enabled = [lane for lane in range(LANES) if self.lane_enable >> lane & 1]
        if not enabled or self.dirty:
            return False
        return all(self.fill[lane] == self.window for lane in enabled)

    def word(self, lane):
        return build_word(self.theta, self.weights[lane])

    # events

    def start_target(self, lane):
        reference = next((k for k in range(LANES) if self.started[k]), None)
        if reference is None:
            return (self.start + self.offsets[lane]) & PHASE_MASK
        return (self.phase[reference] - self.offsets[reference]
                + self.offsets[lane]) & PHASE_MASK

    def unwrap(self, lane, angle):
        if self.started[lane]:
            base = self.phase[lane]
        else:
            base = self.start_target(lane)
            self.started[lane] = True
        self.phase[lane] = (base + signed(angle - base, 16)) & PHASE_MASK
        return self.phase[lane]

    def apply_result(self, lane, tone_re, tone_im, power):
        """Apply one block result; return the word sent to the lane, or None."""
        angle = cordic_angle(tone_re, tone_im, self.timing_bits)
        return self.apply_angle(lane, angle, tone_re, tone_im, power)

    def apply_angle(self, lane, angle, tone_re=0, tone_im=0, power=0):
        phase = self.unwrap(lane, angle)
        length = self.window
        full_before = self.fill[lane] == length
        old_s0 = self.s0[lane]
        old_s1 = self.s1[lane]

        # window sums
        if full_before:
            row = (self.next_row[lane] - length) % HISTORY_ROWS
            leaving = self.history[lane][row]
            if leaving is None:
                raise RuntimeError("lane %d reads unwritten row %d" % (lane, row))
            previous = (phase - signed(phase - leaving, ENTRY_PHASE_BITS)) & PHASE_MASK
            self.s1[lane] = (old_s1 - (old_s0 - previous) + (length - 1) * phase) & PHASE_MASK
            self.s0[lane] = (old_s0 - previous + phase) & PHASE_MASK
        else:
            self.s1[lane] = (old_s1 + self.fill[lane] * phase) & PHASE_MASK
            self.s0[lane] = (old_s0 + phase) & PHASE_MASK
            self.fill[lane] += 1

        # history write
        entry = history_entry(phase, tone_re, tone_im, power, self.timing_bits)
        self.history[lane][self.next_row[lane]] = entry
        self.next_row[lane] = (self.next_row[lane] + 1) % HISTORY_ROWS

        # incremental theta from the lane's two columns
        if self.fill[lane] == length:
            delta0 = self.s0[lane] - (old_s0 if full_before else 0)
            delta1 = self.s1[lane] - (old_s1 if full_before else 0)
            for row in range(3):
                self.theta[row] = (self.theta[row]
                                   + self.matrix[row][lane] * delta0
                                   + self.matrix[row][8 + lane] * delta1) & PHASE_MASK

        if self.lane_enable >> lane & 1 and self.words_enabled():
            return self.word(lane)
        return None

    # register reads

    def hist_register(self, lane):
        return self.fill[lane] << 8 | self.next_row[lane]

    def status_word(self, applied_select=0, recompute_busy=False):
        full = sum(1 << k for k in range(LANES) if self.fill[k] == self.window)
        started = sum(1 << k for k in range(LANES) if self.started[k])
        return (full | applied_select << 8 | started << 16 | int(self.dirty) << 24
                | int(recompute_busy) << 25 | int(self.words_enabled()) << 26)


# Golden vectors

VECTOR_TIMING_BITS = 6
HEADER = "// Generated by model/tfe_model.py (python3 model/tfe_model.py vectors tests/cases). Do not edit."


def hex_field(value, bits):
    return "%0*x" % ((bits + 3) // 4, wrap(value, bits))


def cordic_cases(generator, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    edges = [0, 1, -1, top, bottom, top // 2, bottom // 2, 2, -2]
    cases = [(re, im) for re in edges for im in edges]
    for _ in range(160):
        cases.append((generator.randint(bottom, top), generator.randint(bottom, top)))
    for _ in range(160):
        magnitude = generator.choice([top, 1 << generator.randint(4, width - 2)])
        angle = generator.random() * 2 * math.pi
        cases.append((max(bottom, min(top, round(magnitude * math.cos(angle)))),
                      max(bottom, min(top, round(magnitude * math.sin(angle))))))
    for k in range(96):
        angle = 2 * math.pi * k / 96
        cases.append((round(top * math.cos(angle)), round(top * math.sin(angle))))
    return cases


def word_cases(generator):
    cases = []
    for weight in (0, 1, -1, 0x7f, -0x80, 0x10, -0x38, 0x38):
        cases.append(((0, 0, 0), weight))
        cases.append(((PHASE_MASK, PHASE_MASK, PHASE_MASK), weight))
        cases.append(((1 << 19, 1 << 27, 1 << 39), weight))
    for delay in ((1 << 19), (1 << 19) - 1, (1 << 20) - 1, 1 << 39, 3 << 38):
        for drift in (1 << 27, (1 << 27) - 1, 1 << 39, (1 << 40) - (1 << 27)):
            cases.append(((delay, drift, 0), 0))
    while len(cases) < 200:
        theta = tuple(generator.getrandbits(PHASE_BITS) for _ in range(3))
        cases.append((theta, generator.randint(-128, 127)))
    return cases


def lane_block_lines(generator, timing_bits):
    width = result_bits(timing_bits)
    lines = []

    def add(start, valid, data, result):
        totals = result or (0, 0, 0)
        lines.append(" ".join([str(int(start)), str(int(valid)), hex_field(data, 256),
                               str(int(result is not None))]
                              + [hex_field(value, width) for value in totals]))

    # random beats with gaps
    lane = Lane(timing_bits)
    for index in range(300):
        valid = index < 3 or generator.random() > 0.1
        data = generator.getrandbits(256)
        add(index == 0, valid, data, lane.feed(data, valid))

    # full scale, every sample at -128
    lane = Lane(timing_bits)
    data = pack_beat([[(-128, -128)] * SAMPLES] * POLARIZATIONS)
    for index in range(BLOCK_BEATS):
        add(index == 0, True, data, lane.feed(data, True))

    # full scale, signs repeating every four samples
    lane = Lane(timing_bits)
    signs = (1, 1, -1, -1, 1, 1, -1, -1)
    beat = [[(127 if s > 0 else -128, -128 if s > 0 else 127) for s in signs]] * POLARIZATIONS
    data = pack_beat(beat)
    for index in range(BLOCK_BEATS):
        add(index == 0, True, data, lane.feed(data, True))
    return lines


def write_vectors(outdir):
    generator = random.Random(20240601)
    timing_bits = VECTOR_TIMING_BITS
    width = result_bits(timing_bits)
    os.makedirs(outdir, exist_ok=True)

    # cordic.hex
    lines = [HEADER,
             "// TIMING_BITS %d. One case per line: tone_re tone_im angle." % timing_bits,
             "// tone_re, tone_im: %d-bit two's complement; angle: 16 bits, one turn per 2^16." % width]
    for re, im in cordic_cases(generator, width):
        lines.append("%s %s %s" % (hex_field(re, width), hex_field(im, width),
                                   hex_field(cordic_angle(re, im, timing_bits), 16)))
    write_lines(os.path.join(outdir, "cordic.hex"), lines)

    # round.hex
    lines = [HEADER,
             "// TIMING_BITS %d. One case per line: sample rounded." % timing_bits,
             "// sample: 8-bit two's complement; rounded: %d-bit two's complement in 2 digits." % timing_bits]
    for value in range(-128, 128):
        lines.append("%s %s" % (hex_field(value, 8),
                                hex_field(round_sample(value, timing_bits), timing_bits)))
    write_lines(os.path.join(outdir, "round.hex"), lines)

    # word.hex
    lines = [HEADER,
             "// One case per line: delay drift skew weight word.",
             "// delay, drift, skew: theta, 44 bits each; weight: 8-bit two's complement; word: 32 bits."]
    for theta, weight in word_cases(generator):
        fields = [hex_field(value, PHASE_BITS) for value in theta]
        fields.append(hex_field(weight, 8))
        fields.append(hex_field(build_word(theta, weight), 32))
        lines.append(" ".join(fields))
    write_lines(os.path.join(outdir, "word.hex"), lines)

    # lane_block.hex
    lines = [HEADER,
             "// TIMING_BITS %d. One beat per line: start valid data done tone_re tone_im power." % timing_bits,
             "// start: 1 resets the lane before this beat; valid: smp_valid; data: smp_data, 256 bits.",
             "// done: 1 when this beat completes a block, with the totals in %d-bit two's complement." % width,
             "// The totals are 0 on lines with done 0."]
    lines += lane_block_lines(generator, timing_bits)
    write_lines(os.path.join(outdir, "lane_block.hex"), lines)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "vectors":
        write_vectors(arguments[1])
        return 0
    sys.stderr.write("usage: tfe_model.py vectors OUTDIR\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

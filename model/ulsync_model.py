#!/usr/bin/env python3
"""ULSYNC reference model"""

import argparse
import math
import pathlib
import sys

import numpy as np

# Number formats
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
ANGLE_MASK = 0xFFFF
COARSE_BITS = 28
ACCUMULATOR_BITS = 40
SEGMENT_TONES = 13
SEGMENT_WORDS = 7
FRAME_CYCLES = 4
RAMP_SCALE = 5041
MAX_USERS = 18
FIFO_DEPTH = 4
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

# RU grid
RU_TONES = (26, 52, 106, 242, 484)
RU_LOW = (
    (-243, -217, -189, -163, -136, -109, -83, -55, -29, 4, 30, 58, 84, 111, 138, 164, 192, 218),
    (-243, -189, -109, -55, 4, 58, 138, 192),
    (-243, -109, 4, 138),
    (-244, 3),
    (-244,),
)

# Interrupt bits
IRQ_DONE = 1
IRQ_OVERRUN = 2
IRQ_NO_ALLOC = 4


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def signed16(angle):
    return wrap(angle, 16)


def sat12(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def negate12(value):
    return sat12(-value)


def pack_sample(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def unpack_sample(field):
    return wrap(field >> 12, 12), wrap(field, 12)


def pack_tag(index, symbol, last):
    return (index & 0x3FF) | (symbol << 10) | (last << 11)


def unpack_tag(tag):
    return wrap(tag, 10), (tag >> 10) & 1, (tag >> 11) & 1


def pack_tone_data(sample0, sample1):
    return pack_sample(sample0) | (pack_sample(sample1) << 24)


# Sine table

def sine_entry(index):
    angle = 2.0 * math.pi * index / 256.0
    return math.floor(511.0 * math.cos(angle) + 0.5), math.floor(511.0 * math.sin(angle) + 0.5)


SINE = tuple(sine_entry(index) for index in range(256))
SINE_COS = np.array([entry[0] for entry in SINE], dtype=np.int64)
SINE_SIN = np.array([entry[1] for entry in SINE], dtype=np.int64)


def phase_index(phase):
    return ((phase + 128) >> 8) & 255


# RU grid lookups

def ru_tones(size_code, index):
    """Tone indices of an RU in offset order (empty for an empty RU)"""
    if size_code > 4 or index >= len(RU_LOW[size_code]):
        return []
    if size_code == 4:
        return list(range(-244, -2)) + list(range(3, 245))
    low = RU_LOW[size_code][index]
    return list(range(low, low + RU_TONES[size_code]))


def grid_index(tone):
    if -244 <= tone <= -3:
        return tone + 244
    if 3 <= tone <= 244:
        return tone + 239
    return None


def decode_alloc(word):
    return {
        "size_code": word & 7,
        "ru_index": (word >> 4) & 31,
        "pcode": (word >> 10) & 3,
        "base": (word >> 16) & 255,
    }


def encode_alloc(size_code, ru_index, pcode, base):
    return (size_code & 7) | ((ru_index & 31) << 4) | ((pcode & 3) << 10) | ((base & 255) << 16)


def decode_reference(entry):
    return {
        "sign": entry & 1,
        "null": (entry >> 1) & 1,
        "cal": ((entry >> 2) & 127, (entry >> 9) & 127),
    }


def encode_reference(sign, null, cal0, cal1):
    return (sign & 1) | ((null & 1) << 1) | ((cal0 & 127) << 2) | ((cal1 & 127) << 9)


# Ingress arithmetic

def calibrate(sample, cal):
    """Rotate a 12-bit sample by +cal (7-bit phase, 2*pi/128)"""
    cosine, sine = SINE[(cal << 1) & 255]
    real, imag = sample
    return (sat12((real * cosine - imag * sine + 256) >> 9),
            sat12((real * sine + imag * cosine + 256) >> 9))


def coarse_product(sample, previous):
    real = sample[0] * previous[0] + sample[1] * previous[1]
    imag = sample[1] * previous[0] - sample[0] * previous[1]
    return (real + 128) >> 8, (imag + 128) >> 8


# Fit arithmetic

def derotate(sample, phase):
    """Multiply a buffer sample by the conjugate phasor of a 16-bit phase"""
    cosine, sine = SINE[phase_index(phase & ANGLE_MASK)]
    real, imag = sample
    return (real * cosine + imag * sine + 256) >> 9, (imag * cosine - real * sine + 256) >> 9


def conj_product(a, b):
    """a * conj(b) with three real multiplies"""
    shared = b[0] * (a[0] + a[1])
    return shared + a[1] * (b[1] - b[0]), shared - a[0] * (b[0] + b[1])


def cordic_vector(x, y):
    """Vectoring CORDIC: (angle, level, exponent) of x + jy, level not clamped"""
    # Force A(0, 0) to zero. The micro-rotations alone would return 18182,
    # because Y >= 0 takes the positive step every time.
    if x == 0 and y == 0:
        return 0, 0, 0

    # Normalize into 16 bits
    exponent = 0
    while not (-32768 <= (x >> exponent) <= 32767 and -32768 <= (y >> exponent) <= 32767):
        exponent += 1
    real = x >> exponent
    imag = y >> exponent

    # Pre-rotate the left half-plane
    angle = 0
    if real < 0:
        real, imag, angle = -real, -imag, 32768

    # Run the micro-rotations
    real *= 4
    imag *= 4
    for i, step in enumerate(ATAN):
        if imag >= 0:
            real, imag, angle = real + (imag >> i), imag - (real >> i), angle + step
        else:
            real, imag, angle = real - (imag >> i), imag + (real >> i), angle - step

    return angle & ANGLE_MASK, real >> 2, exponent


def cordic_angle(x, y):
    """Vectoring CORDIC: (angle, magnitude, exponent) of x + jy"""
    angle, level, exponent = cordic_vector(x, y)

    # Clamp the level mantissa
    # Normalized vectors longer than about 39,800 exceed 16 bits after the CORDIC
    # gain of 1.6468, so the level saturates there (about 6% of random inputs).
    return angle, min(level, 65535), exponent


def segment_count(tone_count):
    return tone_count // SEGMENT_TONES


def segment_sums(samples, tones, ramp, cfo, segments=None):
    """X[segment][antenna][symbol] = (I, Q), 14-bit, for the listed segments

    samples is an integer array (antenna, symbol, offset, I/Q) and tones the true
    tone index per offset.
    """
    samples = np.asarray(samples, dtype=np.int64)
    tones = np.asarray(tones, dtype=np.int64)
    if segments is None:
        segments = range(segment_count(len(tones)))
    segments = np.asarray(list(segments), dtype=np.int64)
    result = np.zeros((len(segments), 2, 2, 2), dtype=np.int64)
    if len(segments) == 0:
        return result

    # Phase per tone
    offsets = (segments[:, None] * SEGMENT_TONES + np.arange(SEGMENT_TONES)[None, :]).ravel()
    theta = (ramp * tones[offsets]) & ANGLE_MASK

    for n in range(2):
        phase = (theta + (cfo if n else 0)) & ANGLE_MASK
        index = ((phase + 128) >> 8) & 255
        cosine = SINE_COS[index]
        sine = SINE_SIN[index]
        for a in range(2):
            # Derotate and sum
            real = samples[a, n, offsets, 0]
            imag = samples[a, n, offsets, 1]
            derotated_real = (real * cosine + imag * sine + 256) >> 9
            derotated_imag = (imag * cosine - real * sine + 256) >> 9
            sum_real = derotated_real.reshape(-1, SEGMENT_TONES).sum(axis=1)
            sum_imag = derotated_imag.reshape(-1, SEGMENT_TONES).sum(axis=1)

            # Round to 14 bits
            result[:, a, n, 0] = (sum_real + 4) >> 3
            result[:, a, n, 1] = (sum_imag + 4) >> 3

            # Check the lane widths
            for values, bits, name in ((derotated_real, 13, "derotated sample"),
                                       (derotated_imag, 13, "derotated sample"),
                                       (sum_real, 17, "segment sum"), (sum_imag, 17, "segment sum")):
                check_range(int(values.min()), bits, name)
                check_range(int(values.max()), bits, name)
    return result


def check_range(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} exceeds {bits} bits")


def combiner(segment_values):
    """Cross-symbol sum C and cross-segment sum T from X in segment order"""
    cfo_sum = [0, 0]
    timing_sum = [0, 0]
    values = [[[tuple(int(v) for v in segment_values[s][a][n]) for n in range(2)]
               for a in range(2)] for s in range(len(segment_values))]
    for s in range(len(values)):
        for a in range(2):
            real, imag = conj_product(values[s][a][1], values[s][a][0])
            cfo_sum[0] += real
            cfo_sum[1] += imag
        if s >= 1:
            for a in range(2):
                for n in range(2):
                    real, imag = conj_product(values[s][a][n], values[s - 1][a][n])
                    timing_sum[0] += real
                    timing_sum[1] += imag
        for value in cfo_sum + timing_sum:
            check_range(value, ACCUMULATOR_BITS, "combiner accumulator")
    return tuple(cfo_sum), tuple(timing_sum)


def lane_segments(segment_total, lanes, lane):
    return [s for s in range(segment_total) if s % lanes == lane]


def pass_schedule(tone_count, base, lanes):
    """Buffer reads of one pass as (cycle, lane, segment, address), and the read time"""
    segment_total = segment_count(tone_count)
    reads = []
    for s in range(segment_total):
        group = s // lanes
        lane = s % lanes
        first_word = (SEGMENT_TONES * s) // 2
        for frame in range(SEGMENT_WORDS):
            cycle = group * SEGMENT_WORDS * FRAME_CYCLES + frame * FRAME_CYCLES + lane
            reads.append((cycle, lane, s, (base + first_word + frame) & 255))
    read_time = -(-segment_total // lanes) * SEGMENT_WORDS * FRAME_CYCLES
    return sorted(reads), read_time


class PassResult:
    __slots__ = ("ramp_in", "cfo_in", "cfo_sum", "timing_sum", "cfo_step", "timing_angle",
                 "ramp", "cfo", "magnitude", "exponent")

    def __init__(self, **fields):
        for name in self.__slots__:
            setattr(self, name, fields[name])

    def __repr__(self):
        return "PassResult(" + ", ".join(f"{name}={getattr(self, name)}" for name in self.__slots__) + ")"


def fit_pass(samples, tones, ramp, cfo, lanes=2):
    """One pass over a user's segments, split over the lanes"""
    segment_total = segment_count(len(tones))

    # Run each lane on its own segments
    per_lane = [segment_sums(samples, tones, ramp, cfo, lane_segments(segment_total, lanes, lane))
                for lane in range(lanes)]

    # Merge in segment order
    ordered = np.zeros((segment_total, 2, 2, 2), dtype=np.int64)
    for lane in range(lanes):
        ordered[lane::lanes] = per_lane[lane]
    cfo_sum, timing_sum = combiner(ordered)

    # Resolve the angles
    cfo_step, magnitude, exponent = cordic_angle(*cfo_sum)
    timing_angle = signed16(cordic_angle(*timing_sum)[0])
    return PassResult(
        ramp_in=ramp & ANGLE_MASK, cfo_in=cfo & ANGLE_MASK,
        cfo_sum=cfo_sum, timing_sum=timing_sum, cfo_step=cfo_step, timing_angle=timing_angle,
        ramp=(ramp + ((timing_angle * RAMP_SCALE + 32768) >> 16)) & ANGLE_MASK,
        cfo=(cfo + cfo_step) & ANGLE_MASK,
        magnitude=magnitude, exponent=exponent)


def fit_user(coarse_sum, samples, tones, lanes=2):
    """Both passes of one user from its coarse sum and buffer samples"""
    start_ramp = cordic_angle(*coarse_sum)[0]
    first = fit_pass(samples, tones, start_ramp, 0, lanes)
    second = fit_pass(samples, tones, first.ramp, first.cfo, lanes)
    return first, second


# Two-lag second pass (study option, not in the RTL)

TWO_LAG_MIN_SEGMENTS = 8
EXTRAPOLATION_SCALE = 13443


def lag_two_sum(segment_values):
    """Timing sum T2 over segments two apart, in segment order"""
    total = [0, 0]
    for s in range(2, len(segment_values)):
        for a in range(2):
            for n in range(2):
                real, imag = conj_product(tuple(int(v) for v in segment_values[s][a][n]),
                                          tuple(int(v) for v in segment_values[s - 2][a][n]))
                total[0] += real
                total[1] += imag
        for value in total:
            check_range(value, ACCUMULATOR_BITS, "two-lag accumulator")
    return tuple(total)


def second_pass_two_lag(samples, tones, first):
    """Pass 2 with the two-lag timing update; returns the result and the update taken"""
    segment_total = segment_count(len(tones))

    # Derotate both symbols by the pass-1 ramp alone
    values = segment_sums(samples, tones, first.ramp, 0)
    cfo_sum, timing_sum = combiner(values)
    cfo_angle, cfo_level, cfo_exponent = cordic_vector(*cfo_sum)
    timing_angle, timing_level, timing_exponent = cordic_vector(*timing_sum)
    timing_angle = signed16(timing_angle)

    # Pick the ramp update
    # T2 alone is taken where the channel stays coherent over 26 tones (|T2|/(S-2) at least 31/32
    # of |T1|/(S-1)). Elsewhere (8*A(T1) - A(T2))/78 per tone, with 13443 = 2^20/78, extrapolates
    # the two lags to zero length and so cancels the bias that delay spread gives the 13-tone lag.
    update = "kept"
    step = 0
    if segment_total >= TWO_LAG_MIN_SEGMENTS:
        lag_angle, lag_level, lag_exponent = cordic_vector(*lag_two_sum(values))
        lag_angle = signed16(lag_angle)
        coherent = (32 * (segment_total - 1) * (lag_level << lag_exponent)
                    >= 31 * (segment_total - 2) * (timing_level << timing_exponent))
        if coherent:
            update = "two lags"
            step = (lag_angle * RAMP_SCALE + 65536) >> 17
        else:
            update = "extrapolated"
            step = ((8 * timing_angle - lag_angle) * EXTRAPOLATION_SCALE + (1 << 19)) >> 20

    # Keep the pass-1 CFO where the pass-1 ramp lowered |C|
    _, first_level, first_exponent = cordic_vector(*first.cfo_sum)
    if (cfo_level << cfo_exponent) >= (first_level << first_exponent):
        cfo, level, exponent = cfo_angle, cfo_level, cfo_exponent
    else:
        cfo, level, exponent = first.cfo, first_level, first_exponent

    result = PassResult(
        ramp_in=first.ramp, cfo_in=0,
        cfo_sum=cfo_sum, timing_sum=timing_sum, cfo_step=cfo_angle, timing_angle=timing_angle,
        ramp=(first.ramp + step) & ANGLE_MASK, cfo=cfo,
        magnitude=min(level, 65535), exponent=exponent)
    return result, update


def pack_result(ramp, cfo, magnitude, exponent, user, bank, number):
    return ((ramp & 0xFFFF)
            | ((cfo & 0xFFFF) << 16)
            | ((magnitude & 0xFFFF) << 32)
            | ((exponent & 63) << 48)
            | ((user & 31) << 54)
            | ((bank & 1) << 59)
            | ((number & 15) << 60))


def unpack_result(beat):
    return {
        "ramp": beat & 0xFFFF,
        "cfo": (beat >> 16) & 0xFFFF,
        "magnitude": (beat >> 32) & 0xFFFF,
        "exponent": (beat >> 48) & 63,
        "user": (beat >> 54) & 31,
        "bank": (beat >> 59) & 1,
        "number": (beat >> 60) & 15,
    }


class UndefinedRead(Exception):
    pass


class ToneStep:
    """What the ingress did with one accepted tone"""
    __slots__ = ("tag", "data", "event", "bank", "reference_read", "user", "offset",
                 "write", "calibrated", "pair")

    def __init__(self, tag, data):
        self.tag = tag
        self.data = data
        self.event = None
        self.bank = None
        self.reference_read = None
        self.user = None
        self.offset = None
        self.write = None
        self.calibrated = None
        self.pair = False

    def format(self):
        index, symbol, last = unpack_tag(self.tag)
        text = f"tone {index:4d} sym {symbol} last {last}"
        if self.event:
            text += f" {self.event}"
        if self.reference_read is not None:
            text += f" ref_rd {self.reference_read:02x}"
        if self.user is not None:
            x0, x1 = self.calibrated
            text += (f" user {self.user} o {self.offset} x0 {pack_sample(x0):06x}"
                     f" x1 {pack_sample(x1):06x} pair {int(self.pair)}")
        if self.write is not None:
            bank, symbol_written, address, word0, word1 = self.write
            text += f" wr bank {bank} sym {symbol_written} addr {address:02x} d0 {word0:012x} d1 {word1:012x}"
        return text


class Ulsync:
    """Block state seen by the tone stream, the fit engine and the registers"""

    def __init__(self, lanes=2, reference=None, strict=False):
        self.lanes = lanes
        self.strict = strict
        self.reference = list(reference) if reference is not None else [0] * 256
        self.buffers = [[[[None] * 256 for _ in range(2)] for _ in range(2)] for _ in range(2)]
        self.result_tables = [[None] * MAX_USERS for _ in range(2)]
        self.responses = []
        self.fit_log = []
        self.core_reset()

    def core_reset(self):
        # Keep the reference store, result tables and buffers
        self.stream_enable = 1
        self.next_alloc = [0] * MAX_USERS
        self.alloc_valid = 0
        self.alloc_users = 0
        self.bank_busy = [False, False]
        self.bound_alloc = [[0] * MAX_USERS, [0] * MAX_USERS]
        self.bound_users = [0, 0]
        self.bound_number = [0, 0]
        self.bound_record = [None, None]
        self.tone_map = [{}, {}]
        self.written = [set(), set()]
        self.coarse = [[(0, 0)] * MAX_USERS for _ in range(2)]
        self.fit_queue = []
        self.response_count = 0
        self.done_count = 0
        self.last_bank = 0
        self.any_done = 0
        self.irq_status = 0
        self.beats = []
        self.state = "idle"
        self.receive_bank = None
        self.held = ((0, 0), (0, 0))
        self.previous = None
        self.cache_address = None
        self.cache_word = 0

    # Register writes

    def write_alloc_ctrl(self, value):
        if not self.alloc_valid:
            self.alloc_users = (value >> 8) & 31
        self.alloc_valid = value & 1

    def write_next_alloc(self, user, value):
        if not self.alloc_valid:
            self.next_alloc[user] = value & 0x00FF0DF7

    def load_allocation(self, ctrl_value, alloc_values):
        """Clear VALID, write the table, then write ALLOC_CTRL"""
        self.write_alloc_ctrl(0)
        for user, value in enumerate(alloc_values):
            self.write_next_alloc(user, value)
        self.write_alloc_ctrl(ctrl_value)

    # Ingress

    def accept(self, tag, data):
        step = ToneStep(tag, data)
        index, symbol, last = unpack_tag(tag)

        # Frame the response
        if self.state == "idle":
            if symbol != 0 or index != -244:
                step.event = "discarded"
                return step
            self.start_response(step)

        if self.state == "receiving":
            step.bank = self.receive_bank
            self.process_tone(step, index, symbol, data)

        if symbol == 1 and last:
            self.end_response(step)
        return step

    def start_response(self, step):
        free = [bank for bank in range(2) if not self.bank_busy[bank]]
        if not free:
            self.irq_status |= IRQ_OVERRUN
            self.state = "dropped"
            step.event = "overrun"
            self.responses.append({"event": "overrun", "beats": []})
            return
        if not self.alloc_valid:
            self.irq_status |= IRQ_NO_ALLOC
            self.state = "dropped"
            step.event = "no_alloc"
            self.responses.append({"event": "no_alloc", "beats": []})
            return

        # Bind the lowest free bank
        bank = free[0]
        self.bank_busy[bank] = True
        self.bound_alloc[bank] = list(self.next_alloc)
        self.bound_users[bank] = min(self.alloc_users, MAX_USERS)
        self.bound_number[bank] = self.response_count
        self.response_count += 1
        self.coarse[bank] = [(0, 0)] * MAX_USERS
        self.tone_map[bank] = self.build_tone_map(bank)
        self.written[bank] = set()
        record = {"event": "bound", "bank": bank, "number": self.bound_number[bank], "beats": []}
        self.bound_record[bank] = record
        self.responses.append(record)

        # Start the response state
        self.receive_bank = bank
        self.state = "receiving"
        self.held = ((0, 0), (0, 0))
        self.previous = None
        step.event = "bind"

    def build_tone_map(self, bank):
        tone_map = {}
        for user in reversed(range(self.bound_users[bank])):
            fields = decode_alloc(self.bound_alloc[bank][user])
            for offset, tone in enumerate(ru_tones(fields["size_code"], fields["ru_index"])):
                tone_map[tone] = (user, offset)
        return tone_map

    def process_tone(self, step, index, symbol, data):
        bank = self.receive_bank

        # Read the reference entry
        grid = grid_index(index)
        entry = 0
        if grid is not None:
            address = grid >> 1
            if grid % 2 == 0 or self.cache_address != address:
                self.cache_word = self.reference[address]
                self.cache_address = address
                step.reference_read = address
            entry = (self.cache_word >> (16 * (grid & 1))) & 0xFFFF

        # Look up the user
        previous = self.previous
        owner = self.tone_map[bank].get(index)
        if owner is None:
            self.previous = (None, symbol, index, None)
            return
        user, offset = owner
        fields = decode_alloc(self.bound_alloc[bank][user])
        reference = decode_reference(entry)

        # Remove sign and P code, null, calibrate
        negate = reference["sign"] ^ ((fields["pcode"] >> symbol) & 1)
        calibrated = []
        for a in range(2):
            sample = unpack_sample((data >> (24 * a)) & 0xFFFFFF)
            if negate:
                sample = (negate12(sample[0]), negate12(sample[1]))
            if reference["null"]:
                sample = (0, 0)
            calibrated.append(calibrate(sample, reference["cal"][a]))
        calibrated = tuple(calibrated)
        step.user = user
        step.offset = offset
        step.calibrated = calibrated

        # Pair and write
        if offset % 2 == 0:
            self.held = calibrated
        else:
            address = (fields["base"] + (offset >> 1)) & 255
            words = [pack_sample(calibrated[a]) << 24 | pack_sample(self.held[a]) for a in range(2)]
            for a in range(2):
                self.buffers[bank][a][symbol][address] = words[a]
            self.written[bank].add((symbol, address))
            step.write = (bank, symbol, address, words[0], words[1])

        # Accumulate the coarse product
        self.previous = (user, symbol, index, calibrated)
        if previous is not None and previous[0] == user and previous[1] == symbol and previous[2] == index - 1:
            step.pair = True
            real, imag = self.coarse[bank][user]
            for a in range(2):
                product = coarse_product(calibrated[a], previous[3][a])
                real += product[0]
                imag += product[1]
            self.coarse[bank][user] = (wrap(real, COARSE_BITS), wrap(imag, COARSE_BITS))

    def end_response(self, step):
        if self.state == "receiving":
            bank = self.receive_bank
            if self.bound_users[bank] == 0:
                self.finish_bank(bank)
            else:
                self.fit_queue.append(bank)
            step.event = (step.event + " " if step.event else "") + "end"
        self.state = "idle"
        self.receive_bank = None

    def finish_bank(self, bank):
        self.bank_busy[bank] = False
        self.done_count = (self.done_count + 1) & 255
        self.last_bank = bank
        self.any_done = 1
        self.irq_status |= IRQ_DONE

    # Fit engine

    def user_samples(self, bank, user):
        """Buffer samples (antenna, symbol, offset, I/Q) and tones of a bound user"""
        fields = decode_alloc(self.bound_alloc[bank][user])
        tones = ru_tones(fields["size_code"], fields["ru_index"])
        used = segment_count(len(tones)) * SEGMENT_TONES
        samples = np.zeros((2, 2, used, 2), dtype=np.int64)
        for a in range(2):
            for n in range(2):
                memory = self.buffers[bank][a][n]
                for offset in range(used):
                    address = (fields["base"] + (offset >> 1)) & 255
                    word = memory[address]
                    # Strict mode refuses words left from an earlier response, because a
                    # testbench that reorders or resets would see other contents there.
                    if word is None or (self.strict and (n, address) not in self.written[bank]):
                        raise UndefinedRead(f"bank {bank} user {user} symbol {n} reads word {address}, "
                                            f"not written by this response")
                    samples[a, n, offset] = unpack_sample((word >> (24 * (offset & 1))) & 0xFFFFFF)
        return samples, tones[:used]

    def complete_fit(self):
        """Fit the oldest queued bank and emit its results"""
        bank = self.fit_queue.pop(0)
        record = self.bound_record[bank]
        for user in range(self.bound_users[bank]):
            samples, tones = self.user_samples(bank, user)
            coarse_sum = self.coarse[bank][user]
            first, second = fit_user(coarse_sum, samples, tones, self.lanes)
            beat = pack_result(second.ramp, second.cfo, second.magnitude, second.exponent,
                               user, bank, self.bound_number[bank])
            self.result_tables[bank][user] = beat
            if self.stream_enable:
                self.beats.append(beat)
                record["beats"].append(beat)
            self.fit_log.append({"bank": bank, "user": user, "coarse_sum": coarse_sum,
                                 "coarse_ramp": cordic_angle(*coarse_sum)[0],
                                 "first": first, "second": second, "beat": beat})
        self.finish_bank(bank)

    def complete_fits(self, keep=0):
        while len(self.fit_queue) > keep:
            self.complete_fit()


# Case replay

SCHEDULES = ("sequential", "alternate", "hold")


def run_case(allocations, reference, tones, schedule, core_reset_before=(), lanes=2,
             trace=None, progress=None, strict=False):
    """Replay a tone stream; returns the per-response records

    Before response i is started, the allocation i is loaded. The schedule says how
    far the fit engine has got by then: sequential (every earlier fit done),
    alternate (all but the latest done) or hold (none, results stalled).
    """
    model = Ulsync(lanes=lanes, reference=reference, strict=strict)
    response = 0
    for tag, data in tones:
        index, symbol, _ = unpack_tag(tag)
        if model.state == "idle" and index == -244 and symbol == 0:
            # Prepare the next response
            if schedule == "sequential" or response in core_reset_before:
                model.complete_fits()
            elif schedule == "alternate":
                model.complete_fits(keep=1)
            if response in core_reset_before:
                model.core_reset()
            if response < len(allocations):
                model.load_allocation(*allocations[response])
            if progress:
                progress(f"response {response}")
            response += 1
        step = model.accept(tag, data)
        if trace is not None:
            trace.append(step.format())
    model.complete_fits()
    return model.responses, model


# Hex files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(directory):
    directory = pathlib.Path(directory)
    alloc = read_hex(directory / "alloc.hex")
    allocations = [(alloc[1 + 19 * i], alloc[2 + 19 * i:20 + 19 * i]) for i in range(alloc[0])]
    reference = read_hex(directory / "ref.hex")
    tone_words = read_hex(directory / "tones.hex")
    tones = [(word >> 48, word & ((1 << 48) - 1)) for word in tone_words[1:1 + tone_words[0]]]
    expect = read_hex(directory / "expect.hex")
    expected = []
    position = 1
    for _ in range(expect[0]):
        count = expect[position]
        expected.append(expect[position + 1:position + 1 + count])
        position += 1 + count
    return allocations, reference, tones, expected


# Self-test

def random_buffer_case(rng, size_code, index):
    tones = ru_tones(size_code, index)
    used = segment_count(len(tones)) * SEGMENT_TONES
    samples = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(2, 2, used, 2))
    coarse_sum = tuple(int(v) for v in rng.integers(-(1 << 27), 1 << 27, size=2))
    return coarse_sum, samples, tones[:used]


def check_sine_table(report):
    rtl = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sine_table.sv"
    if not rtl.exists():
        report("rtl/sine_table.sv is missing")
        return False
    entries = {}
    terms = {}
    for line in rtl.read_text().splitlines():
        line = line.strip()
        if line.startswith("8'd") and "=" in line:
            index = int(line.split(":")[0][3:])
            values = line.split("{")[2].split("}")[0].split(",")
            parsed = tuple((-1 if v.strip().startswith("-") else 1) * int(v.split("'sd")[1])
                           for v in values)
            if "negative_sum_value" in line:
                terms[index] = parsed
            else:
                entries[index] = parsed
    bad = [i for i in range(256) if entries.get(i) != SINE[i]]
    report(f"sine table: {256 - len(bad)} of 256 entries of rtl/sine_table.sv match")
    bad_terms = [i for i in range(256)
                 if terms.get(i) != (-SINE[i][1] - SINE[i][0], SINE[i][0] - SINE[i][1])]
    report(f"sine table: {256 - len(bad_terms)} of 256 derotation terms of rtl/sine_table.sv match")
    return not bad and not bad_terms


def check_cordic(report):
    rng = np.random.default_rng(11)
    worst = 0.0
    worst_input = None
    cases = [(1 << 39) - 1, -(1 << 39)]
    points = [(x, y) for x in cases for y in cases]
    for _ in range(4000):
        exponent = int(rng.integers(15, 40))
        x, y = (int(v) for v in rng.integers(-(1 << exponent), 1 << exponent, size=2))
        points.append((x, y))
    for radius in (40000, 1 << 20, 1 << 35):
        for step in range(64):
            angle = 2 * math.pi * step / 64
            points.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    for x, y in points:
        if math.hypot(x, y) < 32768:
            continue
        angle = cordic_angle(x, y)[0]
        error = abs(signed16(angle - round(math.atan2(y, x) * 32768 / math.pi)))
        if error > worst:
            worst, worst_input = error, (x, y)
    zero = cordic_angle(0, 0)
    report(f"cordic: worst angle error {worst} LSB over {len(points)} inputs (at {worst_input}), A(0,0) = {zero}")
    return worst <= 4 and zero == (0, 0, 0)


def check_lanes(report):
    rng = np.random.default_rng(12)
    mismatches = 0
    checked = 0
    for size_code, count in ((0, 18), (1, 8), (2, 4), (3, 2), (4, 1)):
        for index in range(count):
            coarse_sum, samples, tones = random_buffer_case(rng, size_code, index)
            results = {}
            for lanes in (2, 3):
                first, second = fit_user(coarse_sum, samples, tones, lanes)
                results[lanes] = (repr(first), repr(second))
            mismatches += results[2] != results[3]
            checked += 1

    # Check the read schedule
    collisions = 0
    for lanes in (2, 3):
        for tone_count in RU_TONES:
            reads, read_time = pass_schedule(tone_count, 0, lanes)
            cycles = [read[0] for read in reads]
            collisions += len(cycles) != len(set(cycles))
            collisions += max(cycles, default=-1) >= read_time
    report(f"lanes: {checked} users, {mismatches} differ between LANES=2 and LANES=3; "
           f"{collisions} schedule faults")
    return mismatches == 0 and collisions == 0


def check_arithmetic(report):
    rng = np.random.default_rng(13)
    faults = 0
    extremes = [-8192, -8191, -1, 0, 1, 8191]
    operands = [(a, b) for a in extremes for b in extremes]
    operands += [tuple(int(v) for v in rng.integers(-8192, 8192, size=2)) for _ in range(500)]
    for a in operands:
        for b in operands[:40]:
            expected = (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
            faults += conj_product(a, b) != expected

    # Compare the vector lane path with the scalar derotation
    coarse_sum, samples, tones = random_buffer_case(rng, 4, 0)
    ramp, cfo = 1234, 40000
    vector = segment_sums(samples, tones, ramp, cfo)
    for s in range(len(vector)):
        for a in range(2):
            for n in range(2):
                total = [0, 0]
                for offset in range(s * SEGMENT_TONES, (s + 1) * SEGMENT_TONES):
                    phase = ramp * tones[offset] + (cfo if n else 0)
                    value = derotate(tuple(int(v) for v in samples[a, n, offset]), phase)
                    total[0] += value[0]
                    total[1] += value[1]
                faults += tuple(vector[s, a, n]) != ((total[0] + 4) >> 3, (total[1] + 4) >> 3)
    report(f"arithmetic: three-multiply product and vector lane path, {faults} faults")
    return faults == 0


def check_round_trip(report):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import channel

    rng = np.random.default_rng(14)
    worst_timing = 0.0
    worst_cfo = 0.0
    users = 0
    for size_code, count in ((0, 18), (2, 4), (4, 1)):
        user_channels = [channel.random_user_channel(rng, "flat", snr_db=None) for _ in range(count)]
        allocation = [encode_alloc(size_code, u, 2, u * RU_TONES[size_code] // 2) for u in range(count)]
        calibration = channel.random_calibration(rng)
        reference = channel.reference_words(channel.ltf_signs(), calibration)
        stream = channel.response_stream(user_channels, allocation, calibration, rng)
        records, model = run_case([(1 | (count << 8), allocation + [0] * (MAX_USERS - count))],
                                  reference, stream, "sequential")
        for entry, user_channel in zip(model.fit_log, user_channels):
            timing, cfo = channel.estimate_errors(entry["second"].ramp, entry["second"].cfo, user_channel)
            worst_timing = max(worst_timing, abs(timing))
            worst_cfo = max(worst_cfo, abs(cfo))
            users += 1
    report(f"round trip: {users} clean flat users, worst timing error {worst_timing:.2f} ns, "
           f"worst CFO error {worst_cfo:.4f} rad")
    return worst_timing < 2.0 and worst_cfo < 0.02


def check_two_lag(report):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import channel

    rng = np.random.default_rng(15)
    errors = {"flat": ([], []), "spread": ([], [])}
    updates = {"flat": set(), "spread": set()}
    worst_cfo = 0.0
    for profile in ("flat", "spread"):
        for size_code in (2, 4):
            count = len(RU_LOW[size_code])
            for _ in range(4 if size_code == 4 else 1):
                # Fit clean users with both second passes
                user_channels = [channel.random_user_channel(rng, profile, snr_db=None) for _ in range(count)]
                allocation = [encode_alloc(size_code, u, 2, u * RU_TONES[size_code] // 2) for u in range(count)]
                calibration = channel.random_calibration(rng)
                reference = channel.reference_words(channel.ltf_signs(), calibration)
                stream = channel.response_stream(user_channels, allocation, calibration, rng)
                _, model = run_case([(1 | (count << 8), allocation + [0] * (MAX_USERS - count))],
                                    reference, stream, "sequential")
                for entry, user_channel in zip(model.fit_log, user_channels):
                    samples, tones = model.user_samples(entry["bank"], entry["user"])
                    second, update = second_pass_two_lag(samples, tones, entry["first"])
                    updates[profile].add(update)
                    planned = channel.estimate_errors(entry["second"].ramp, entry["second"].cfo, user_channel)
                    proposed = channel.estimate_errors(second.ramp, second.cfo, user_channel)
                    errors[profile][0].append(planned[0])
                    errors[profile][1].append(proposed[0])
                    worst_cfo = max(worst_cfo, abs(proposed[1]))

    # Compare the timing errors
    rms = {profile: [math.sqrt(float(np.mean(np.square(values)))) for values in pair]
           for profile, pair in errors.items()}
    for profile in ("flat", "spread"):
        report(f"two-lag: {len(errors[profile][0])} clean {profile} users, timing RMS {rms[profile][0]:.2f} ns "
               f"planned, {rms[profile][1]:.2f} ns two-lag, updates {', '.join(sorted(updates[profile]))}")
    report(f"two-lag: worst CFO error {worst_cfo:.4f} rad")
    return (rms["flat"][1] <= rms["flat"][0] and updates["flat"] == {"two lags"}
            and rms["spread"][1] < 0.5 * rms["spread"][0] and "extrapolated" in updates["spread"]
            and worst_cfo < 0.02)


def self_test():
    checks = [check_sine_table, check_cordic, check_lanes, check_arithmetic, check_round_trip, check_two_lag]
    passed = 0
    failed = 0
    for check in checks:
        name = check.__name__.replace("check_", "")
        print(f"self-test: running {name}", flush=True)
        ok = check(lambda text: print(f"  {text}", flush=True))
        print(f"self-test: {name} {'passed' if ok else 'FAILED'}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="ULSYNC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--case", help="replay a case directory and compare with its expect.hex")
    parser.add_argument("--schedule", choices=SCHEDULES, default="sequential")
    parser.add_argument("--core-reset-before", type=int, action="append", default=[],
                        help="apply a core reset before this response (repeatable)")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--trace", help="write the ingress trace to this file")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.case:
        parser.print_help()
        return 2

    # Replay the case
    print(f"ulsync_model: reading {arguments.case}", flush=True)
    allocations, reference, tones, expected = read_case(arguments.case)
    print(f"ulsync_model: {len(tones)} tones, {len(allocations)} responses, schedule {arguments.schedule}, "
          f"LANES={arguments.lanes}", flush=True)
    trace = [] if arguments.trace else None
    records, _ = run_case(allocations, reference, tones, arguments.schedule,
                          set(arguments.core_reset_before), arguments.lanes, trace,
                          progress=lambda text: print(f"ulsync_model: {text}", flush=True))
    if trace is not None:
        pathlib.Path(arguments.trace).write_text("\n".join(trace) + "\n")
        print(f"ulsync_model: trace of {len(trace)} tones written to {arguments.trace}")

    # Compare the beats
    mismatches = 0
    for i, beats in enumerate(expected):
        got = records[i]["beats"] if i < len(records) else []
        same = got == beats
        mismatches += not same
        print(f"ulsync_model: response {i}: {len(got)} beats, expected {len(beats)}, "
              f"{'match' if same else 'MISMATCH'}")
    print(f"ulsync_model: {len(expected) - mismatches} responses match, {mismatches} differ")
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

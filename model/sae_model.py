#!/usr/bin/env python3
"""Bit-exact reference model of the seam alignment engine."""

import math

import numpy as np

A_ROWS = 64
B_ROWS = 96
COLUMNS = 8
RADIAL_CANDIDATES = 32
TANGENTIAL_CANDIDATES = 7
TEMPLATE_SAMPLES = A_ROWS * COLUMNS

SCORE_ONE = 1 << 14

# MAP AND MEASUREMENT WORD FIELDS
FLAG_FLAT = 57
FLAG_LOW_CONFIDENCE = 58
FLAG_OUTLIER = 59
FLAG_EDGE_RADIAL = 60
FLAG_EDGE_TANGENTIAL = 61
FLAG_FRAME_ERROR = 62
FLAG_HISTORY = 63


def rsqrt_table_entry(index):
    return int(math.floor(32768.0 / math.sqrt((index + 0.5) / 16.0) + 0.5))


RSQRT_TABLE = {index: rsqrt_table_entry(index) for index in range(16, 64)}


def rsqrt(value):
    """Return (mantissa, exponent) with 1/sqrt(value) ~ mantissa * 2^-(15 + exponent)."""
    assert 0 < value < (1 << 34)
    exponent = (value.bit_length() - 1) >> 1
    shift = 30 - 2 * exponent
    if shift >= 0:
        normalized = value << shift
    else:
        normalized = value >> (-shift)
    guess = RSQRT_TABLE[normalized >> 26]
    square = guess * guess
    product = ((normalized >> 15) * square) >> 30
    mantissa = (guess * (3 * 32768 - product)) >> 16
    return mantissa, exponent


def template_stats(strip_a):
    total = int(strip_a.sum())
    energy = int((strip_a.astype(np.int64) ** 2).sum())
    return total, energy


def normalize(template_sum, template_variance, template_rsqrt, cross, window_sum, window_energy):
    """Zero-mean normalized score in Q1.14 and its flat flag."""
    window_variance = TEMPLATE_SAMPLES * window_energy - window_sum * window_sum
    if template_variance == 0 or window_variance == 0:
        return 0, 1
    numerator = TEMPLATE_SAMPLES * cross - template_sum * window_sum
    mantissa_a, exponent_a = template_rsqrt
    mantissa_b, exponent_b = rsqrt(window_variance)
    scale = (mantissa_a * mantissa_b) >> 16
    score = (numerator * scale) >> (exponent_a + exponent_b)
    score = max(-SCORE_ONE, min(SCORE_ONE, score))
    return score, 0


def search_window(strip_prev, strip_this, strip_next):
    """Lens-B columns -3 to 10 of one sector, as a 14 x 96 array."""
    return np.concatenate([strip_prev[5:8], strip_this, strip_next[0:3]], axis=0)


def correlate(strip_a, strip_prev, strip_this, strip_next):
    """Return the 224 scores and flat flags, indexed by address i + 32 j."""
    template = strip_a.astype(np.int64)
    window = search_window(strip_prev, strip_this, strip_next).astype(np.int64)
    template_sum, template_energy = template_stats(strip_a)
    template_variance = TEMPLATE_SAMPLES * template_energy - template_sum * template_sum
    template_rsqrt = rsqrt(template_variance) if template_variance > 0 else (0, 0)
    scores = [0] * 256
    flats = [0] * 256
    for j in range(TANGENTIAL_CANDIDATES):
        columns = window[j:j + COLUMNS]
        for i in range(RADIAL_CANDIDATES):
            block = columns[:, i:i + A_ROWS]
            cross = int((template * block).sum())
            window_sum = int(block.sum())
            window_energy = int((block * block).sum())
            score, flat = normalize(template_sum, template_variance, template_rsqrt,
                                    cross, window_sum, window_energy)
            scores[i + 32 * j] = score
            flats[i + 32 * j] = flat
    return scores, flats


def parabolic_offset(minus, centre, plus):
    """Subpixel offset in 1/256 pixel, truncated toward zero."""
    curvature = minus - 2 * centre + plus
    if curvature >= 0:
        return 0
    numerator = 128 * (minus - plus)
    quotient = abs(numerator) // (-curvature)
    return -quotient if numerator > 0 else quotient


def peak_fit(scores, flats, floor, last_good, edge_low=0):
    """Return the raw measurement of one sector and the new last good displacement."""
    best = 0
    for address in range(256):
        if address % 32 >= RADIAL_CANDIDATES or address // 32 >= TANGENTIAL_CANDIDATES:
            continue
        if scores[address] > scores[best]:
            best = address
    i = best % 32
    j = best // 32
    centre = scores[best]
    edge_radial = i == 0 or i == RADIAL_CANDIDATES - 1
    edge_tangential = j == 0 or j == TANGENTIAL_CANDIDATES - 1
    offset_radial = 0
    if not edge_radial:
        offset_radial = parabolic_offset(scores[best - 1], centre, scores[best + 1])
    offset_tangential = 0
    if not edge_tangential:
        offset_tangential = parabolic_offset(scores[best - 32], centre, scores[best + 32])
    radial = ((i - 16) << 8) + offset_radial
    tangential = ((j - 3) << 8) + offset_tangential
    confidence = max(centre, 0)
    flat = flats[best]
    low = confidence < floor or bool(edge_low and (edge_radial or edge_tangential))
    weak = flat or low or confidence == 0
    if weak:
        radial, tangential = last_good
    else:
        last_good = (radial, tangential)
    measurement = {
        "radial": radial,
        "tangential": tangential,
        "confidence": confidence,
        "flat": flat,
        "low": int(low),
        "weak": int(weak),
        "outlier": 0,
        "edge_radial": int(edge_radial),
        "edge_tangential": int(edge_tangential),
    }
    return measurement, last_good


def median9(values):
    """Odd/even transposition sort of nine words; the middle word."""
    work = list(values)
    for stage in range(9):
        for position in range(stage % 2, 8, 2):
            if work[position] > work[position + 1]:
                work[position], work[position + 1] = work[position + 1], work[position]
    return work[4]


def weight_class(measurement):
    if measurement["weak"] or measurement["outlier"]:
        return 1
    return max(1, min(15, measurement["confidence"] >> 10))


def profile_filter(raw, outlier_limit):
    count = len(raw)
    filtered = []
    for sector in range(count):
        window = [raw[(sector + delta) % count] for delta in range(-4, 5)]
        median_radial = median9([m["radial"] for m in window])
        median_tangential = median9([m["tangential"] for m in window])
        own = dict(raw[sector])
        outlier = (abs(own["radial"] - median_radial) > outlier_limit
                   or abs(own["tangential"] - median_tangential) > outlier_limit)
        own["outlier"] = int(outlier)
        if outlier or own["weak"]:
            own["radial"] = median_radial
            own["tangential"] = median_tangential
        filtered.append(own)
    return filtered


def clamp16(value):
    return max(-32768, min(32767, value))


def reciprocals(weight_l, weight_m, history):
    table = {}
    for weight in range(1, 16):
        denominator = weight + 2 * weight_l + weight_m * history
        table[weight] = (1 << 20) // denominator
    return table


def smooth_solve(filtered, sweeps, weight_l, weight_m, history, profile_prev):
    count = len(filtered)
    table = reciprocals(weight_l, weight_m, history)
    state = [[m["radial"], m["tangential"]] for m in filtered]
    for sweep in range(sweeps):
        for colour in (0, 1):
            updated = [list(x) for x in state]
            for sector in range(colour, count, 2):
                weight = weight_class(filtered[sector])
                measured = (filtered[sector]["radial"], filtered[sector]["tangential"])
                for axis in range(2):
                    total = weight * measured[axis]
                    total += weight_l * (state[(sector - 1) % count][axis] + state[(sector + 1) % count][axis])
                    if history:
                        total += weight_m * profile_prev[sector][axis]
                    updated[sector][axis] = clamp16((total * table[weight] + (1 << 19)) >> 20)
            state = updated
    return state


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack_beat(sector, profile, measurement, frame_error, history):
    word = field(profile[0], 16)
    word |= field(profile[1], 16) << 16
    word |= field(measurement["confidence"], 15) << 32
    word |= field(sector, 9) << 48
    word |= measurement["flat"] << FLAG_FLAT
    word |= measurement["low"] << FLAG_LOW_CONFIDENCE
    word |= measurement["outlier"] << FLAG_OUTLIER
    word |= measurement["edge_radial"] << FLAG_EDGE_RADIAL
    word |= measurement["edge_tangential"] << FLAG_EDGE_TANGENTIAL
    word |= int(frame_error) << FLAG_FRAME_ERROR
    word |= int(history) << FLAG_HISTORY
    return word


def pack_measurement(sector, measurement):
    return pack_beat(sector, (measurement["radial"], measurement["tangential"]), measurement, 0, 0)


def strip_beats(strip):
    """Beats of one strip, column by column, eight radial samples a beat."""
    beats = []
    rows = strip.shape[1]
    for column in range(COLUMNS):
        for block in range(rows // 8):
            word = 0
            for k in range(8):
                word |= int(strip[column, 8 * block + k]) << (8 * k)
            beats.append(word)
    return beats


class Engine:
    """Frames in order, with the history that the block keeps between them."""

    def __init__(self):
        self.history_valid = False
        self.history_sectors = 0
        self.history_profile = None

    def core_reset(self):
        self.history_valid = False

    def frame(self, strips_a, strips_b, sectors, sweeps, weight_l, weight_m,
              outlier_limit, floor, frame_error=False, edge_low=0):
        """strips_a[s] is 8 x 64 and strips_b[s] 8 x 96 (column, radial), uint8.
        edge_low is CONTROL bit 0 as the frame took it."""
        raw = [None] * sectors
        last_good = (0, 0)
        order = list(range(1, sectors)) + [0]
        for sector in order:
            scores, flats = correlate(strips_a[sector],
                                      strips_b[(sector - 1) % sectors],
                                      strips_b[sector],
                                      strips_b[(sector + 1) % sectors])
            raw[sector], last_good = peak_fit(scores, flats, floor, last_good, edge_low)
        history = int(self.history_valid and self.history_sectors == sectors)
        filtered = profile_filter(raw, outlier_limit)
        profile = smooth_solve(filtered, sweeps, weight_l, weight_m, history, self.history_profile)
        beats = [pack_beat(s, profile[s], filtered[s], frame_error, history) for s in range(sectors)]
        self.history_valid = True
        self.history_sectors = sectors
        self.history_profile = profile
        measurements = [pack_measurement(s, filtered[s]) for s in range(sectors)]
        return beats, measurements, profile


def history_word(profile, sector):
    """Register-window word of the history macro for one sector."""
    return field(profile[sector][0], 16) | (field(profile[sector][1], 16) << 16)


if __name__ == "__main__":
    import sys
    if "--table" in sys.argv:
        for index in range(16, 64):
            print(f"{index:2d} {RSQRT_TABLE[index]:5d} 0x{RSQRT_TABLE[index]:04x}")

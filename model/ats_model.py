#!/usr/bin/env python3
"""Reference model of the ATS interleaved regulator's formats and eligibility arithmetic.

The functions are bit-exact with the queue-entry formats and the slice's recompute
stage. `--check` runs exact-rate and one-frame-burst flows through the arithmetic and
fails when a flow is served faster than its committed rate or more than 0.01% slower.
It also searches every supported rate and length for the worst LRD rounding, and checks
the largest exponents and the ETF shortfall.
"""

import argparse
import random
import sys
from fractions import Fraction

TIME_BITS = 48
TIME_MASK = (1 << TIME_BITS) - 1
EXT_BITS = 64
EXT_MASK = (1 << EXT_BITS) - 1
FRACTION_BITS = 16
STAMP_BITS = 39
STAMP_MASK = (1 << STAMP_BITS) - 1
EPOCH_BIT = 45
MRT_SCALE = 10
QUEUE_DEPTH = 8
UNITS_PER_NS = 16

# queue-entry durations: LRD in F15 units rounded up, ETF in units of 2^12 F16 rounded down
DURATION_EXPONENT_BITS = 5
LRD_FRACTION_BITS = 14
LRD_SCALE = 1
ETF_FRACTION_BITS = 7
ETF_SCALE = 12

# reciprocal: mantissa times 2^exponent in time units per byte with 27 fraction bits
RECIPROCAL_FRACTION_BITS = 27
MANTISSA_BITS = 28
MANTISSA_MASK = (1 << MANTISSA_BITS) - 1
EXPONENT_MAX = 15
# the products keep this many fraction bits below F16 until they are rounded
EXTRA_BITS = RECIPROCAL_FRACTION_BITS - FRACTION_BITS

# time units per byte at one bit per second, with the reciprocal's fraction bits
BYTE_SECONDS = 8 * 10**9 * UNITS_PER_NS * (1 << RECIPROCAL_FRACTION_BITS)


# Flow-table values

def encode_reciprocal(numerator, denominator=1):
    """Table field for numerator / denominator units per byte (27 fraction bits), rounded up.

    The exponent is the smallest for which the rounded mantissa fits 28 bits.
    """
    for exponent in range(EXPONENT_MAX + 1):
        mantissa = -(-numerator // (denominator << exponent))
        if mantissa <= MANTISSA_MASK:
            return (exponent << MANTISSA_BITS) | mantissa
    raise ValueError("reciprocal above the table's range")


def reciprocal(rate_bps):
    """Reciprocal rate of the flow-table word, rounded up."""
    try:
        return encode_reciprocal(BYTE_SECONDS, rate_bps)
    except ValueError:
        raise ValueError(f"rate {rate_bps} b/s is below the table's range") from None


def reciprocal_value(recip):
    """Units per byte that a table field stands for, with 27 fraction bits."""
    exponent = recip >> MANTISSA_BITS
    return (recip & MANTISSA_MASK) << exponent


def table_word(recip, burst, mrt):
    return (recip << 32) | (burst << 16) | mrt


def unpack_table_word(word):
    return (word >> 32) & 0xFFFFFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF


# Durations

def encode_duration(value, below, fraction_bits, round_up):
    """Exponent and fraction of a duration, as the arrival lane's encoder forms them.

    A value below 2^fraction_bits is kept with exponent 0. A larger one keeps its top bit
    as the hidden bit and the next fraction_bits bits. With round_up, any dropped bit or a
    set `below` raises the mantissa by one, and a carry out moves into the exponent.
    """
    if value < 1 << fraction_bits:
        if round_up and below:
            value += 1
            if value >> fraction_bits:
                return 1, 0
        return 0, value
    msb = value.bit_length() - 1
    shift = msb - fraction_bits
    exponent = shift + 1
    mantissa = value >> shift
    if round_up and (below or value & ((1 << shift) - 1)):
        mantissa += 1
        if mantissa >> (fraction_bits + 1):
            exponent += 1
            mantissa >>= 1
    if exponent >= 1 << DURATION_EXPONENT_BITS:
        raise AssertionError(f"duration exponent {exponent} does not fit")
    return exponent, mantissa & ((1 << fraction_bits) - 1)


def decode_duration(exponent, fraction, fraction_bits, scale):
    if exponent == 0:
        value = fraction
    else:
        value = ((1 << fraction_bits) | fraction) << (exponent - 1)
    return value << scale


def lrd_product(length, recip):
    """Exact length-recovery product, with 27 fraction bits of the time unit."""
    return length * reciprocal_value(recip)


def encode_lrd(length, recip):
    """Smallest value of the entry's LRD format that is not below length times the reciprocal."""
    exact = lrd_product(length, recip)
    dropped = EXTRA_BITS + LRD_SCALE
    below = (exact & ((1 << dropped) - 1)) != 0
    return encode_duration(exact >> dropped, below, LRD_FRACTION_BITS, True)


def decode_lrd(exponent, fraction):
    return decode_duration(exponent, fraction, LRD_FRACTION_BITS, LRD_SCALE)


def encode_etf(burst, recip):
    """Largest value of the entry's ETF format that is not above burst times the reciprocal."""
    scaled = (burst * reciprocal_value(recip)) >> (EXTRA_BITS + ETF_SCALE)
    return encode_duration(scaled, False, ETF_FRACTION_BITS, False)


def decode_etf(exponent, fraction):
    return decode_duration(exponent, fraction, ETF_FRACTION_BITS, ETF_SCALE)


def covers(burst, length):
    return 1 if burst >= length else 0


# Modular time

def later(a, b, bits):
    difference = (a - b) % (1 << bits)
    return 0 < difference < (1 << (bits - 1))


def modular_max(a, b, bits=EXT_BITS):
    return a if later(a, b, bits) else b


def rebuild_arrival(now, stamp):
    """Latest 48-bit time not after now whose low 39 bits equal the stamp."""
    return (now - (((now & STAMP_MASK) - stamp) % (1 << STAMP_BITS))) & TIME_MASK


# Eligibility of one head

class Entry:
    """Queue-entry duration fields of one frame, as the arrival partition writes them."""

    def __init__(self, length, burst, recip, mrt):
        self.lrd_exponent, self.lrd_fraction = encode_lrd(length, recip)
        self.etf_exponent, self.etf_fraction = encode_etf(burst, recip)
        self.covers = covers(burst, length)
        self.mrt = mrt

    @property
    def lrd(self):
        return decode_lrd(self.lrd_exponent, self.lrd_fraction)

    @property
    def etf(self):
        return decode_etf(self.etf_exponent, self.etf_fraction)

    @property
    def etf_effective(self):
        if self.covers:
            return max(self.etf, self.lrd)
        return self.etf


class Result:
    def __init__(self, arrival, eligibility, discard, head_time, bucket_empty):
        self.arrival = arrival
        self.eligibility = eligibility
        self.discard = discard
        self.head_time = head_time
        self.bucket_empty = bucket_empty


def evaluate(now, stamp, entry, group_time, group_valid, bucket_empty, bucket_valid,
             use_covers=True):
    """One recompute: group_time is 48-bit, bucket_empty and the result are F16."""
    arrival = rebuild_arrival(now, stamp)
    lrd = entry.lrd
    etf = entry.etf_effective if use_covers else entry.etf

    eligibility = arrival << FRACTION_BITS
    if group_valid:
        eligibility = modular_max(eligibility, group_time << FRACTION_BITS)
    if bucket_valid:
        scheduler = (bucket_empty + lrd) & EXT_MASK
        eligibility = modular_max(eligibility, scheduler)

    deadline = (arrival + (entry.mrt << MRT_SCALE)) & TIME_MASK
    discard = later(eligibility, deadline << FRACTION_BITS, EXT_BITS)

    head_time = ((eligibility + (1 << FRACTION_BITS) - 1) >> FRACTION_BITS) & TIME_MASK
    emptied = (eligibility - etf) & EXT_MASK
    if bucket_valid:
        emptied = modular_max(bucket_empty, emptied)
    new_bucket = (lrd + emptied) & EXT_MASK
    return Result(arrival, eligibility, discard, head_time, new_bucket)


class AgeBits:
    """Two age bits per stored time, shifted when time-of-day bit 45 changes."""

    def __init__(self, count):
        self.this = [0] * count
        self.last = [0] * count

    def epoch(self):
        self.last = list(self.this)
        self.this = [0] * len(self.this)

    def valid(self, index):
        return bool(self.this[index] or self.last[index])

    def write(self, index):
        self.this[index] = 1


class Slice:
    """Per-frame fates of one slice, evaluated in queue order.

    Timing is not modelled: each frame is evaluated when the caller says it became
    the head, with the time of day at that moment.
    """

    def __init__(self, queues=128, flows=512):
        self.group_time = [0] * queues
        self.bucket_empty = [0] * flows
        self.group_age = AgeBits(queues)
        self.bucket_age = AgeBits(flows)
        self.epoch_bit = 0

    def advance(self, now):
        bit = (now >> EPOCH_BIT) & 1
        if bit != self.epoch_bit:
            self.group_age.epoch()
            self.bucket_age.epoch()
        self.epoch_bit = bit

    def evaluate(self, now, queue, flow, stamp, entry, use_covers=True):
        result = evaluate(now, stamp, entry,
                          self.group_time[queue], self.group_age.valid(queue),
                          self.bucket_empty[flow], self.bucket_age.valid(flow),
                          use_covers)
        if not result.discard:
            self.group_time[queue] = result.head_time
            self.bucket_empty[flow] = result.bucket_empty
            self.group_age.write(queue)
            self.bucket_age.write(flow)
        return result


# Rate accuracy

def committed_spacing(length, rate_bps):
    """Exact time units between frames at the committed rate."""
    return Fraction(length * 8 * 10**9 * UNITS_PER_NS, rate_bps)


def backlogged(rate_bps, length, burst, frames, use_covers=True):
    """Eligibility times (exact, in units) of a flow whose frames all wait in its queue."""
    recip = reciprocal(rate_bps)
    entry = Entry(length, burst, recip, 0xFFFF)
    regulator = Slice()
    times = []
    now = 1 << 20
    for _ in range(frames):
        result = regulator.evaluate(now, 0, 0, now & STAMP_MASK, entry, use_covers)
        if result.discard:
            raise AssertionError("backlogged frame discarded")
        times.append(Fraction(result.eligibility, 1 << FRACTION_BITS))
        # the successor is evaluated once its head has left
        now = max(now, result.head_time)
    return times


def conforms(times, length, burst, rate_bps):
    """True when the release times never take more than a token bucket of the committed rate gives."""
    per_byte = Fraction(8 * 10**9 * UNITS_PER_NS, rate_bps)
    size = Fraction(max(burst, length))
    tokens = size
    previous = times[0]
    for time in times:
        tokens = min(size, tokens + (time - previous) / per_byte)
        previous = time
        if tokens < length:
            return False
        tokens -= length
    return True


def exact_arrivals(rate_bps, length, burst, frames):
    """A flow that sends at exactly its committed rate: worst queue backlog in frames."""
    recip = reciprocal(rate_bps)
    entry = Entry(length, burst, recip, 0xFFFF)
    regulator = Slice()
    spacing = committed_spacing(length, rate_bps)
    start = 1 << 20
    arrivals = [start + int(spacing * index) for index in range(frames)]
    releases = []
    now = start
    for arrival in arrivals:
        now = max(now, arrival)
        result = regulator.evaluate(now, 0, 0, arrival & STAMP_MASK, entry)
        if result.discard:
            raise AssertionError("exact-rate frame discarded")
        releases.append(result.head_time)
        now = max(now, result.head_time)
    backlog = 0
    released = 0
    for index, arrival in enumerate(arrivals):
        while released < index and releases[released] <= arrival:
            released += 1
        backlog = max(backlog, index - released)
    late = max(release - arrival for release, arrival in zip(releases, arrivals))
    return backlog, late


def burst_end_wait(rate_bps, length, burst, frames, gap):
    """Wait in units of the last of a train of frames that arrive gap units apart at an idle flow."""
    entry = Entry(length, burst, reciprocal(rate_bps), 0xFFFF)
    regulator = Slice()
    start = 1 << 30
    now = start
    for index in range(frames):
        arrival = start + gap * index
        now = max(now, arrival)
        result = regulator.evaluate(now, 0, 0, arrival & STAMP_MASK, entry)
        if result.discard:
            raise AssertionError("frame of the train discarded")
        now = max(now, result.head_time)
    return Fraction(result.eligibility, 1 << FRACTION_BITS) - arrival


# Rounding bounds at every supported rate

RATE_MIN = 1_953_126
RATE_MAX = 800 * 10**9
LENGTH_MAX = (1 << 14) - 1
BURST_MAX = (1 << 16) - 1
BOUND = Fraction(1, 10**4)
LRD_DROPPED = EXTRA_BITS + LRD_SCALE
ONE_UNIT = 1 << FRACTION_BITS


def committed_product(length, rate_bps):
    """Exact length-recovery duration at the committed rate, in F16 units."""
    return Fraction(length * BYTE_SECONDS, rate_bps << EXTRA_BITS)


def lrd_slowness(length, rate_bps):
    """LRD of the entry against the committed duration, as a fraction of the latter."""
    value = decode_lrd(*encode_lrd(length, reciprocal(rate_bps)))
    return value / committed_product(length, rate_bps) - 1


def fastest_rate(mantissa):
    """Fastest supported rate whose table word is this exponent-0 mantissa."""
    rate = min((BYTE_SECONDS - 1) // (mantissa - 1), RATE_MAX)
    if reciprocal(rate) != mantissa:
        raise AssertionError(f"mantissa {mantissa} has no rate")
    return rate


def screened(length, mantissa):
    """Rate and slowness of a length at the fastest rate of an exponent-0 mantissa, in floats."""
    rate = fastest_rate(mantissa)
    value = decode_lrd(*encode_lrd(length, mantissa))
    committed = length * BYTE_SECONDS
    return rate, (value * rate * (1 << EXTRA_BITS) - committed) / committed


def step_limit(steps, mantissa):
    """Slowness limit of an LRD at least `steps` rounding steps above a power of two."""
    rounding = Fraction((1 << LRD_FRACTION_BITS) + steps + 1, (1 << LRD_FRACTION_BITS) + steps)
    return rounding * Fraction(mantissa, mantissa - 1) - 1


def lrd_worst_normal(steps=16):
    """Worst LRD slowness where K has at least 15 significant bits, split at one time unit.

    Within the K range of one rounding step the LRD is fixed, so the step is worst at its
    smallest product, at the fastest rate of that mantissa. The search takes the first
    `steps` steps above every power of two that a length's product crosses with an
    exponent-0 reciprocal. A later step or a reciprocal with an exponent (mantissa at least
    2^27) stays below step_limit, which the caller compares with the worst found.
    """
    low = reciprocal(RATE_MAX)
    worst = {}
    for length in range(1, LENGTH_MAX + 1):
        first = max((length * low >> LRD_DROPPED).bit_length() - 1, LRD_FRACTION_BITS)
        last = (length * MANTISSA_MASK >> LRD_DROPPED).bit_length() - 1
        for top in range(first, last + 1):
            above_unit = top + 1 + LRD_SCALE > FRACTION_BITS
            for step in range(steps):
                threshold = ((1 << top) + (step << (top - LRD_FRACTION_BITS))) << LRD_DROPPED
                mantissa = max(threshold // length + 1, low)
                if mantissa > MANTISSA_MASK:
                    break
                rate, slowness = screened(length, mantissa)
                if slowness > worst.get(above_unit, (-1,))[0]:
                    worst[above_unit] = (slowness, rate, length)
    return {key: (lrd_slowness(length, rate), rate, length)
            for key, (_, rate, length) in worst.items()}


def lrd_worst_short():
    """LRD slowness where K is below 2^14, every LRD value at its fastest rate.

    Returns the worst case and, for each length that exceeds BOUND, the slowest rate at
    which it does.
    """
    low = reciprocal(RATE_MAX)
    limit = 1 << (LRD_FRACTION_BITS + LRD_DROPPED)
    worst = (-1, 0, 0)
    exceeded = {}
    length = 1
    while length * low < limit:
        first = -(-length * low >> LRD_DROPPED)
        for count in range(first, (1 << LRD_FRACTION_BITS) + 1):
            mantissa = max(((count - 1) << LRD_DROPPED) // length + 1, low)
            if length * mantissa > limit:
                break
            rate = fastest_rate(mantissa)
            slowness = lrd_slowness(length, rate)
            worst = max(worst, (slowness, rate, length))
            if slowness > BOUND:
                # slowest rate of the same LRD that still exceeds the bound
                slowest = -(-BYTE_SECONDS // ((count << LRD_DROPPED) // length))
                value = count << LRD_SCALE
                onset = int((1 + BOUND) * committed_product(length, 1) / value) + 1
                rate = max(onset, slowest)
                if lrd_slowness(length, rate) <= BOUND:
                    raise AssertionError(f"onset of the bound at {rate} b/s")
                exceeded[length] = min(rate, exceeded.get(length, rate))
        length += 1
    return worst, exceeded


def largest_exponents():
    """Both encoders are monotonic, so the largest products give the largest exponents."""
    lrd = encode_lrd(LENGTH_MAX, 0xFFFF_FFFF)
    etf = encode_etf(BURST_MAX, 0xFFFF_FFFF)
    product = LENGTH_MAX * reciprocal_value(0xFFFF_FFFF) >> LRD_DROPPED
    # a carry out of exponent 31 needs the top 15 bits of K set
    carry = ((1 << (LRD_FRACTION_BITS + 1)) - 1) << (product.bit_length() - 1 - LRD_FRACTION_BITS)
    return lrd, etf, product, carry


def etf_shortfall(samples):
    """Largest (P - V) / P of ETF where Q >= 2^7 over (burst, word) samples, and the first
    sample whose ETF is above its product."""
    worst = Fraction(0)
    above = None
    for burst, recip in samples:
        exact = Fraction(burst * reciprocal_value(recip), 1 << EXTRA_BITS)
        value = decode_etf(*encode_etf(burst, recip))
        if value > exact and above is None:
            above = (burst, recip)
        if exact >= 1 << (ETF_FRACTION_BITS + ETF_SCALE):
            worst = max(worst, (exact - value) / exact)
    return worst, above


def accuracy_rows():
    rows = []
    cases = [
        ("DR-7", 10 * 10**9, 64, 64, 20000),
        ("DR-7", 100 * 10**9, 64, 64, 20000),
        ("DR-7", 400 * 10**9, 64, 64, 20000),
        ("DR-7", 800 * 10**9, 64, 64, 20000),
        ("DR-7", 780 * 10**9, 64, 64, 20000),
        ("DR-7", 800 * 10**9, 64, 1518, 20000),
        ("sweep", 2 * 10**6, 64, 1518, 2000),
        ("sweep", 1 * 10**9, 9000, 9000, 2000),
        ("sweep", 25 * 10**9, 1518, 1518, 2000),
        ("sweep", 800 * 10**9, 1518, 1518, 2000),
        ("sweep", 800 * 10**9, 16383, 65535, 2000),
        ("sweep", 64 * 10**9, 1518, 1518, 2000),
        ("sweep", 1953126, 64, 64, 2000),
        ("SR-5", 1 * 10**9, 1518, 1518, 2000),
        ("P-1", 79998 * 10**7, 12885, 12885, 2000),
        ("worst", 798_875_036_997, 6391, 6391, 2000),
        ("unit", 800 * 10**9, 7, 7, 2000),
        ("short", 800 * 10**9, 6, 6, 2000),
        ("short", 799_981_689_872, 1, 1, 2000),
    ]
    for name, rate, length, burst, frames in cases:
        exact = committed_spacing(length, rate)
        for use_covers in (True, False):
            if not use_covers and name != "SR-5":
                continue
            times = backlogged(rate, length, burst, frames, use_covers)
            skip = max(1, burst // length + 1)
            measured = (times[-1] - times[skip]) / (frames - 1 - skip)
            error = float((measured - exact) / exact)
            fast = not conforms(times, length, burst, rate)
            rows.append((name, rate, length, burst, use_covers, float(exact), float(measured),
                         error, fast))
    return rows


def etf_samples(generator):
    """Random bursts and words, and products just below Q = 2^m + 2^(m-7) at every m."""
    samples = []
    for _ in range(20000):
        exponent = generator.randrange(EXPONENT_MAX + 1)
        samples.append((generator.randrange(BURST_MAX + 1),
                        (exponent << MANTISSA_BITS) | generator.randrange(1, MANTISSA_MASK + 1)))
    for top in range(ETF_FRACTION_BITS, 36):
        target = ((1 << top) + (1 << (top - ETF_FRACTION_BITS))) << (EXTRA_BITS + ETF_SCALE)
        for burst in (1, 3, 1518, BURST_MAX):
            for exponent in range(EXPONENT_MAX + 1):
                mantissa = (target - 1) // (burst << exponent)
                if mantissa <= MANTISSA_MASK:
                    if mantissa > 0:
                        samples.append((burst, (exponent << MANTISSA_BITS) | mantissa))
                    break
    return samples


def check():
    rows = accuracy_rows()
    failed = False
    print(f"{'case':6} {'rate Gb/s':>14} {'length':>6} {'burst':>6} {'covers':>6} "
          f"{'committed':>14} {'measured':>14} {'slower %':>10} {'verdict':>8}")
    for name, rate, length, burst, use_covers, exact, measured, error, fast in rows:
        verdict = "ok"
        if not use_covers:
            verdict = "(no covers)"
        elif exact < 1:
            verdict = "(below one unit)"
        elif fast or error < 0 or error > BOUND:
            verdict = "FAIL"
            failed = True
        print(f"{name:6} {rate / 1e9:14.9f} {length:6d} {burst:6d} {int(use_covers):6d} "
              f"{exact:14.4f} {measured:14.4f} {error * 100:10.5f} {verdict:>8}")

    print()
    print(f"{'rate Gb/s':>10} {'backlog frames':>15} {'worst delay units':>18}")
    for rate in (10, 100, 400, 800):
        backlog, late = exact_arrivals(rate * 10**9, 64, 64, 20000)
        verdict = "ok" if backlog < QUEUE_DEPTH else "FAIL"
        if backlog >= QUEUE_DEPTH:
            failed = True
        print(f"{rate:10d} {backlog:15d} {late:18d} {verdict:>8}")

    # LRD rounding at every supported rate and length
    print()
    normal = lrd_worst_normal()
    (short, short_rate, short_length), exceeded = lrd_worst_short()
    steps_left = step_limit(16, reciprocal(RATE_MAX))
    exponent_words = step_limit(0, 1 << (MANTISSA_BITS - 1))
    slowness, rate, length = normal[True]
    complete = slowness > max(steps_left, exponent_words)
    verdict = "ok" if slowness <= BOUND and complete else "FAIL"
    if verdict != "ok":
        failed = True
    print(f"LRD of one unit or more:   worst {float(slowness) * 100:.7f}% "
          f"({length:,}-byte frames at {rate:,} b/s) {verdict:>8}")
    slowness, rate, length = normal[False]
    print(f"LRD of half a unit to one: worst {float(slowness) * 100:.7f}% "
          f"({length:,}-byte frames at {rate:,} b/s)")
    onset = ", ".join(f"above 0.01% with {length}-byte frames from {rate:,} b/s"
                      for length, rate in sorted(exceeded.items())) or "never above 0.01%"
    print(f"LRD below half a unit:     worst {float(short) * 100:.7f}% "
          f"({short_length:,}-byte frames at {short_rate:,} b/s), {onset}")
    print(f"search {'complete' if complete else 'INCOMPLETE'}: later steps stay below "
          f"{float(steps_left) * 100:.7f}%, reciprocal exponents 1 to 15 below "
          f"{float(exponent_words) * 100:.7f}%")

    # largest exponents
    try:
        (lrd_exponent, lrd_fraction), (etf_exponent, etf_fraction), product, carry = \
            largest_exponents()
    except AssertionError as error:
        print(f"largest durations: {error} FAIL")
        print()
        print("MODEL FAIL")
        return 1
    verdict = "ok" if product < carry else "FAIL"
    if product >= carry:
        failed = True
    print(f"largest LRD: exponent {lrd_exponent}, fraction {lrd_fraction:#06x} ({LENGTH_MAX:,} bytes "
          f"at 0xFFFF_FFFF), K = {product:,}, a carry needs {carry:,} {verdict:>8}")
    print(f"largest ETF: exponent {etf_exponent}, fraction {etf_fraction:#04x} ({BURST_MAX:,} bytes "
          f"at 0xFFFF_FFFF)")

    # ETF rounding
    shortfall, above = etf_shortfall(etf_samples(random.Random(1)))
    verdict = "ok" if shortfall < Fraction(1, 1 << ETF_FRACTION_BITS) and not above else "FAIL"
    if verdict != "ok":
        failed = True
    if above:
        print(f"ETF above the product at burst {above[0]}, word {above[1]:#010x} {verdict:>8}")
    print(f"ETF shortfall: worst seen {float(shortfall) * 100:.5f}% "
          f"(below {100 / (1 << ETF_FRACTION_BITS):.5f}%) {verdict:>8}")

    # end of a conforming burst, review row P-1a
    entry = Entry(1518, BURST_MAX, reciprocal(10**9), 0)
    wait = burst_end_wait(10**9, 1518, BURST_MAX, 43, 247)
    print(f"P-1a: ETF {entry.etf / ONE_UNIT:,.0f} units against "
          f"{float(committed_product(BURST_MAX, 10**9)) / ONE_UNIT:,.0f}; the last of 43 frames "
          f"247 units apart waits {float(wait):,.0f} units")

    # LRD's round-up over a burst of short frames, review row R-1
    recip = reciprocal(1_983_036)
    product = Fraction(65520 * reciprocal_value(recip), 1 << EXTRA_BITS)
    shortfall = (product - decode_etf(*encode_etf(65520, recip))) / ONE_UNIT
    allowance = shortfall + product / ONE_UNIT / (1 << LRD_FRACTION_BITS)
    wait = burst_end_wait(1_983_036, 260, 65520, 252, 95)
    verdict = "ok" if shortfall < wait <= allowance else "FAIL"
    if verdict != "ok":
        failed = True
    mrt = [-(-value // (1 << MRT_SCALE)) for value in (shortfall, wait, allowance)]
    print(f"R-1: ETF {float(shortfall):,.0f} units short (MRT {mrt[0]}), allowance "
          f"{float(allowance):,.0f} (MRT {mrt[2]}); the last of 252 frames of 260 bytes 95 units "
          f"apart waits {float(wait):,.0f} units (MRT {mrt[1]}) {verdict:>8}")

    print()
    print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="print the accuracy table")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

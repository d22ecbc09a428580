#!/usr/bin/env python3
"""Reference model of the ATS interleaved regulator's formats and eligibility arithmetic.

The functions are bit-exact with the queue-entry formats and the slice's recompute
stage. `--check` runs exact-rate and one-frame-burst flows through the arithmetic and
fails when a flow is served faster than its committed rate or more than 0.01% slower.
"""

import argparse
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
ETF_SCALE = 12
MRT_SCALE = 10
QUEUE_DEPTH = 8
UNITS_PER_NS = 16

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

def encode_lrd(length, recip):
    """Smallest value of the entry's LRD format that is not below length times the reciprocal."""
    exact = length * reciprocal_value(recip)
    product = exact >> EXTRA_BITS
    below = (exact & ((1 << EXTRA_BITS) - 1)) != 0
    if product < 1 << 16:
        product += below
        if product >> 16:
            return 1, 0
        return 0, product
    msb = product.bit_length() - 1
    exponent = msb - 15
    fraction = (product >> (msb - 16)) & 0xFFFF
    if below or product & ((1 << (msb - 16)) - 1):
        mantissa = (1 << 16 | fraction) + 1
        if mantissa >> 17:
            exponent += 1
            fraction = 0
        else:
            fraction = mantissa & 0xFFFF
    return exponent, fraction


def decode_lrd(exponent, fraction):
    if exponent == 0:
        return fraction
    return ((1 << 16) | fraction) << (exponent - 1)


def encode_etf(burst, recip):
    scaled = (burst * reciprocal_value(recip)) >> (EXTRA_BITS + ETF_SCALE)
    if scaled < 32:
        return 0, scaled
    msb = scaled.bit_length() - 1
    exponent = msb - 4
    fraction = (scaled >> (msb - 5)) & 0x1F
    return exponent, fraction


def decode_etf(exponent, fraction):
    if exponent == 0:
        value = fraction
    else:
        value = ((1 << 5) | fraction) << (exponent - 1)
    return value << ETF_SCALE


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
        ("worst", 79998 * 10**7, 12803, 12803, 2000),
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


def check():
    rows = accuracy_rows()
    failed = False
    print(f"{'case':6} {'rate Gb/s':>10} {'length':>6} {'burst':>6} {'covers':>6} "
          f"{'committed':>14} {'measured':>14} {'slower %':>10} {'verdict':>8}")
    for name, rate, length, burst, use_covers, exact, measured, error, fast in rows:
        verdict = "ok"
        if use_covers and (fast or error < 0 or error > 1e-4):
            verdict = "FAIL"
            failed = True
        if not use_covers:
            verdict = "(no covers)"
        print(f"{name:6} {rate / 1e9:10.6f} {length:6d} {burst:6d} {int(use_covers):6d} "
              f"{exact:14.4f} {measured:14.4f} {error * 100:10.5f} {verdict:>8}")

    print()
    print(f"{'rate Gb/s':>10} {'backlog frames':>15} {'worst delay units':>18}")
    for rate in (10, 100, 400, 800):
        backlog, late = exact_arrivals(rate * 10**9, 64, 64, 20000)
        verdict = "ok" if backlog < QUEUE_DEPTH else "FAIL"
        if backlog >= QUEUE_DEPTH:
            failed = True
        print(f"{rate:10d} {backlog:15d} {late:18d} {verdict:>8}")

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

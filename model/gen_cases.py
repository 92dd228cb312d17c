#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : generates and checks the testbench vectors
# ---------------------------------------------------------------------------
import os
import sys

# One thread, and no bytecode cache in the checkout
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_variable] = "1"
sys.dont_write_bytecode = True

import argparse
import dataclasses
import math
import pathlib
from dataclasses import dataclass, field

import numpy as np

import coding
import receiver
import transmitter

SLOT_LENGTH = 1150
CHANNELS = 8
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# The correlator's 4-bit products leave the starting estimate up to about 45
# phase units from the true step even without noise
FREQUENCY_TOLERANCE = 56


@dataclass
class Sent:
    """A transmitted burst and what its record must show."""
    burst: transmitter.Burst
    m_estimate_used: bool = False
    rs_errors: int = 0
    rs_erasures: int = 0
    injected: bool = False


@dataclass
class Case:
    name: str
    slots: int
    noise: list
    sent: list = field(default_factory=list)
    rs_max_erasures: int = 4
    length: int = SLOT_LENGTH


def new_burst(rng, channel, slot, burst_class, start, frequency, timing, amplitude=1000.0):
    burst = transmitter.Burst(channel, slot, burst_class, start, amplitude=amplitude,
                              frequency=frequency, timing=timing,
                              phase=float(rng.uniform(0.0, 2 * math.pi)))
    codewords = 1 if burst_class == coding.CLASS_VD else 2
    burst.info = [int(v) for v in rng.integers(0, 4096, codewords)]
    if burst_class == coding.CLASS_VD:
        burst.octets = [int(v) for v in rng.integers(0, 256, coding.RS_K)]
    return burst


def m_then_vd(rng, case, channel, slot, m_class, m_start, vd_start, frequency, timing):
    """An M burst and a V/D burst of one aircraft in one slot."""
    case.sent.append(Sent(new_burst(rng, channel, slot, m_class, m_start, frequency, timing)))
    vd = new_burst(rng, channel, slot, coding.CLASS_VD, vd_start, frequency, timing)
    case.sent.append(Sent(vd, m_estimate_used=True))


# ---------------------------------------------------------------------------
# workload
# ---------------------------------------------------------------------------
# One slot. Every channel carries an M burst (classes 0, 1 and 2 in turn) and
# then a V/D burst from the same aircraft, at up to +/-700 Hz and a random
# fraction of a sample. All V/D bursts start on sample 230 within +/-0.35 of a
# sample, so the eight end together on sample 1106 of the slot.
def workload(rng):
    case = Case("workload", 1, [25.0] * CHANNELS)
    for channel in range(CHANNELS):
        frequency = float(rng.uniform(-700.0, 700.0))
        timing = float(rng.uniform(-0.35, 0.35))
        m_start = int(rng.integers(64, 72))
        m_then_vd(rng, case, channel, 0, channel % 3, m_start, 230, frequency, timing)
    return case


# ---------------------------------------------------------------------------
# classes
# ---------------------------------------------------------------------------
# One slot. Channels 0 to 3 carry one burst each of classes 0 to 3. Channel 4
# carries noise only and must give no record. Channels 5 and 6 carry a poll
# response and a net entry request, each followed by that aircraft's V/D
# burst. Channel 7 carries a lone V/D burst at -500 Hz.
def classes(rng):
    case = Case("classes", 1, [25.0] * CHANNELS)
    for burst_class in range(4):
        start = int(rng.integers(100, 200))
        frequency = float(rng.uniform(-700.0, 700.0))
        timing = float(rng.uniform(-0.5, 0.5))
        burst = new_burst(rng, burst_class, 0, burst_class, start, frequency, timing)
        case.sent.append(Sent(burst))
    m_then_vd(rng, case, 5, 0, coding.CLASS_M_S2_STAR, 80, 240, 420.0, 0.3)
    m_then_vd(rng, case, 6, 0, coding.CLASS_M_S1_STAR, 90, 250, -610.0, -0.45)
    case.sent.append(Sent(new_burst(rng, 7, 0, coding.CLASS_VD, 160, -500.0, 0.1)))
    return case


# ---------------------------------------------------------------------------
# errors
# ---------------------------------------------------------------------------
# One slot, an M and a V/D burst on every channel, light noise and timing
# within 0.1 of a sample, so that clean symbols keep a confidence far above
# the erasure limit and the counts do not hang on rounding. Bits are
# flipped after the scrambler, so they arrive as wrong decisions at full
# confidence. A phase change turned by pi/8 makes its octet an erasure
# candidate (confidence 0), and its decision may fall either way.
#
#   Channel  M flips (word 0, 1)  V/D header flips  RS errors, erasures
#   0        1, 0                 1                 5, 0
#   1        2, 1                 2                 4, 2
#   2        3, 0                 3                 3, 4
#   3        0, 3                 4 (failure)       2, 4
#   4        4 (failure), 0       0                 1, 4
#   5        1, 2                 0                 0, 4
#   6        0, 4 (failure)       1                 2, 2
#   7        2, 2                 0                 6, 0 (failure)
ERROR_PLAN = [
    ((1, 0), 1, 5, 0),
    ((2, 1), 2, 4, 2),
    ((3, 0), 3, 3, 4),
    ((0, 3), 4, 2, 4),
    ((4, 0), 0, 1, 4),
    ((1, 2), 0, 0, 4),
    ((0, 4), 1, 2, 2),
    ((2, 2), 0, 6, 0),
]


def symbol_inside_octet(octet):
    first_bit = 24 + 8 * octet
    return (first_bit + 2) // 3


def errors(rng):
    case = Case("errors", 1, [10.0] * CHANNELS)
    for channel, (m_flips, header_flips, rs_errors, rs_erasures) in enumerate(ERROR_PLAN):
        frequency = float(rng.uniform(-700.0, 700.0))
        timing = float(rng.uniform(-0.1, 0.1))
        m_then_vd(rng, case, channel, 0, channel % 3, 70, 240, frequency, timing)
        m_sent, vd_sent = case.sent[-2], case.sent[-1]

        # Golay words of the M burst
        for word, count in enumerate(m_flips):
            bits = rng.choice(24, count, replace=False)
            m_sent.burst.bit_flips += [24 * word + int(b) for b in bits]
        m_sent.injected = True

        # V/D header
        vd_sent.burst.bit_flips += [int(b) for b in rng.choice(24, header_flips, replace=False)]

        # Payload: wrong octets, then erasure candidates one per group of
        # eight symbols so the frequency loop sees one nudge at a time
        octets = rng.permutation(coding.RS_N)
        for octet in octets[:rs_errors]:
            count = int(rng.integers(1, 4))
            bits = rng.choice(8, count, replace=False)
            vd_sent.burst.bit_flips += [24 + 8 * int(octet) + int(b) for b in bits]
        groups = set()
        for octet in octets[rs_errors:]:
            if len(vd_sent.burst.phase_nudges) == rs_erasures:
                break
            symbol = symbol_inside_octet(int(octet))
            if symbol // 8 in groups:
                continue
            groups.add(symbol // 8)
            vd_sent.burst.phase_nudges.append(symbol)
        vd_sent.rs_errors = rs_errors
        vd_sent.rs_erasures = rs_erasures
        vd_sent.injected = True
    return case


# ---------------------------------------------------------------------------
# erasures
# ---------------------------------------------------------------------------
# One slot with the erasure limit at 10 (RS_CFG 0x80A), a V/D burst on
# channels 0 to 6 and noise only on channel 7. Every erasure candidate also
# has a bit flipped outside its nudged symbol, so each erased octet is wrong
# whichever way the nudged decision falls and needs a nonzero correction.
# Channel 0 has ten corrections, all in data octets.
#
#   Channel  RS errors, erasures  Erased parity octets
#   0        0, 10                0
#   1        0, 10                3
#   2        1, 8                 0
#   3        2, 6                 0
#   4        5, 0                 0
#   5        0, 9                 0
#   6        3, 4                 1
ERASURE_PLAN = [
    (0, 10, 0),
    (0, 10, 3),
    (1, 8, 0),
    (2, 6, 0),
    (5, 0, 0),
    (0, 9, 0),
    (3, 4, 1),
]


def erasures(rng):
    case = Case("erasures", 1, [10.0] * CHANNELS, rs_max_erasures=10)
    for channel, (rs_errors, rs_erasures, parity_erasures) in enumerate(ERASURE_PLAN):
        frequency = float(rng.uniform(-700.0, 700.0))
        timing = float(rng.uniform(-0.1, 0.1))
        burst = new_burst(rng, channel, 0, coding.CLASS_VD, int(rng.integers(200, 240)), frequency, timing)
        sent = Sent(burst, rs_errors=rs_errors, rs_erasures=rs_erasures, injected=True)
        case.sent.append(sent)

        # Erased octets in groups of eight symbols of their own, so that the
        # frequency loop sees one nudge at a time
        data_octets = [int(o) for o in rng.permutation(coding.RS_K)]
        parity_octets = [coding.RS_K + int(o) for o in rng.permutation(coding.RS_PARITY)]
        chosen = []
        groups = set()
        for pool, count in ((parity_octets, parity_erasures), (data_octets, rs_erasures - parity_erasures)):
            taken = 0
            for octet in pool:
                if taken == count:
                    break
                symbol = symbol_inside_octet(octet)
                if symbol // 8 in groups:
                    continue
                groups.add(symbol // 8)
                chosen.append(octet)
                taken += 1
        for octet in chosen:
            symbol = symbol_inside_octet(octet)
            burst.phase_nudges.append(symbol)
            bits = [b for b in range(8) if not 3 * symbol <= 24 + 8 * octet + b <= 3 * symbol + 2]
            burst.bit_flips.append(24 + 8 * octet + int(rng.choice(bits)))

        # Wrong octets away from the erased ones
        wrong = [o for o in data_octets if o not in chosen][:rs_errors]
        for octet in wrong:
            count = int(rng.integers(1, 4))
            bits = rng.choice(8, count, replace=False)
            burst.bit_flips += [24 + 8 * octet + int(b) for b in bits]
    return case


# ---------------------------------------------------------------------------
# weak
# ---------------------------------------------------------------------------
# One slot. Channel 2 carries an M burst at amplitude 1000 and +150 Hz, then a
# V/D burst of another aircraft 12 dB weaker (amplitude 250) at -250 Hz, so
# the M estimate is not combined. The other channels carry noise only.
def weak(rng):
    case = Case("weak", 1, [8.0] * CHANNELS)
    case.sent.append(Sent(new_burst(rng, 2, 0, coding.CLASS_M_S1, 70, 150.0, 0.2)))
    weaker = new_burst(rng, 2, 0, coding.CLASS_VD, 236, -250.0, -0.3, amplitude=250.0)
    case.sent.append(Sent(weaker))
    return case


# ---------------------------------------------------------------------------
# afc
# ---------------------------------------------------------------------------
# One slot. Channel 1 carries an M burst at 0 Hz and then a V/D burst of
# another aircraft at +700 Hz, which must not take the M estimate (flag 0).
# Channel 6 carries both bursts at +300 Hz (flag 1). The other channels carry
# noise only.
def afc(rng):
    case = Case("afc", 1, [25.0] * CHANNELS)
    case.sent.append(Sent(new_burst(rng, 1, 0, coding.CLASS_M_S1, 70, 0.0, 0.25)))
    case.sent.append(Sent(new_burst(rng, 1, 0, coding.CLASS_VD, 240, 700.0, -0.15)))
    m_then_vd(rng, case, 6, 0, coding.CLASS_M_S1, 75, 235, 300.0, 0.4)
    return case


# ---------------------------------------------------------------------------
# slots
# ---------------------------------------------------------------------------
# Three slots with an M burst and a V/D burst on every channel in each, for
# the reset runs. Every M burst starts at sample 80 or later, so a channel
# that restarts at a slot's marker has filled its history before the sync.
def slots(rng):
    case = Case("slots", 3, [25.0] * CHANNELS)
    for slot in range(3):
        for channel in range(CHANNELS):
            frequency = float(rng.uniform(-700.0, 700.0))
            timing = float(rng.uniform(-0.5, 0.5))
            m_start = int(rng.integers(80, 90))
            vd_start = int(rng.integers(m_start + 156, 252))
            m_class = int(rng.integers(0, 3))
            m_then_vd(rng, case, channel, slot, m_class, m_start, vd_start, frequency, timing)
    return case


# ---------------------------------------------------------------------------
# rejoin
# ---------------------------------------------------------------------------
# One short slot of 320 samples with an M burst on every channel starting at
# sample 100, for the lane reset and lane enable steps around a marker.
def rejoin(rng):
    case = Case("rejoin", 1, [25.0] * CHANNELS, length=320)
    for channel in range(CHANNELS):
        frequency = float(rng.uniform(-700.0, 700.0))
        timing = float(rng.uniform(-0.35, 0.35))
        case.sent.append(Sent(new_burst(rng, channel, 0, channel % 3, 100, frequency, timing)))
    return case


# ---------------------------------------------------------------------------
# blank
# ---------------------------------------------------------------------------
# One slot of near silence. Every channel carries a burst whose sync peak is
# sample 160, sent without its ramp-down and followed at once by a second
# burst sent without its ramp-up. The second sync peak then lies 4N + 64
# samples after the first, the first sample that may cross again. Even
# channels carry an M burst and then a V/D burst (peaks 128 apart), odd
# channels a V/D burst and then an M burst (864 apart). Both bursts of a
# channel share frequency and timing, so the seam between them adds no
# intersymbol interference at the symbol centres.
def blank(rng):
    case = Case("blank", 1, [1.0 + 0.5 * (channel % 3) for channel in range(CHANNELS)])
    first_peak = 160
    for channel in range(CHANNELS):
        frequency = float(rng.uniform(-300.0, 300.0))
        if channel % 2 == 0:
            pair = (channel // 2 % 3, coding.CLASS_VD)
        else:
            pair = (coding.CLASS_VD, channel // 2 % 3)
        first = new_burst(rng, channel, 0, pair[0], 0, frequency, 0.0)
        first.start = first_peak - first.peak_offset()
        first.ramp_down = False
        second = new_burst(rng, channel, 0, pair[1], 0, frequency, 0.0)
        second.ramp_up = False
        second_peak = first_peak + 4 * coding.symbols_of_class(pair[0]) + 64
        second.start = second_peak - second.peak_offset()
        case.sent.append(Sent(first))
        case.sent.append(Sent(second, m_estimate_used=pair[1] == coding.CLASS_VD))
    return case


BUILDERS = [(workload, 1), (classes, 2), (errors, 3), (weak, 4), (afc, 5), (slots, 6), (erasures, 7),
            (rejoin, 8), (blank, 9)]


# ---------------------------------------------------------------------------
# Expected content and check
# ---------------------------------------------------------------------------
def expected_header(sent):
    """Information fields, corrections and failure after the Golay decoder."""
    info = []
    corrections = 0
    failure = False
    for word, value in enumerate(sent.burst.info):
        mask = 0
        for position in sent.burst.bit_flips:
            if 24 * word <= position < 24 * word + 24:
                mask ^= 1 << (23 - (position - 24 * word))
        flips = bin(mask).count("1")
        if flips > 3:
            failure = True
            info.append((coding.golay_encode(value) ^ mask) >> 12)
        else:
            corrections += flips
            info.append(value)
    return info, corrections, failure


def expected_payload(sent):
    burst = sent.burst
    failure = 2 * sent.rs_errors + sent.rs_erasures > coding.RS_PARITY
    if not failure:
        return list(burst.octets), False
    octets = coding.rs_encode(burst.octets)
    for position in burst.bit_flips:
        if position >= 24:
            octets[(position - 24) // 8] ^= 0x80 >> ((position - 24) % 8)
    return octets[:coding.RS_K], True


def check(case, records):
    problems = []
    remaining = list(records)
    for sent in case.sent:
        burst = sent.burst
        nominal = burst.start + burst.peak_offset() + burst.timing
        label = f"slot {burst.slot} channel {burst.channel} class {burst.burst_class}"
        matches = [r for r in remaining if r.channel == burst.channel and r.slot == burst.slot
                   and abs(r.position - nominal) <= 1]
        if not matches:
            problems.append(f"{label}: no record near sample {nominal:.2f}")
            continue
        record = matches[0]
        remaining.remove(record)

        info, corrections, header_failure = expected_header(sent)
        if record.burst_class != burst.burst_class:
            problems.append(f"{label}: received as class {record.burst_class}")
        if record.info != info or record.header_failure != header_failure:
            problems.append(f"{label}: header {record.info} failure {record.header_failure}")
        if burst.burst_class == coding.CLASS_VD:
            octets, payload_failure = expected_payload(sent)
            if record.octets[:coding.RS_K] != octets or record.payload_failure != payload_failure:
                problems.append(f"{label}: payload differs, failure {record.payload_failure}")
        if record.m_estimate_used != sent.m_estimate_used:
            problems.append(f"{label}: M estimate flag {int(record.m_estimate_used)}")
        true_step = burst.frequency / transmitter.SYMBOL_RATE * receiver.PHASE_UNITS
        if abs(receiver.wrap_phase(record.frequency - round(true_step))) > FREQUENCY_TOLERANCE:
            problems.append(f"{label}: frequency {record.frequency} for {true_step:.0f}")
        if sent.injected:
            rs_expected = (0, 0)
            if burst.burst_class == coding.CLASS_VD:
                payload_failure = 2 * sent.rs_errors + sent.rs_erasures > coding.RS_PARITY
                corrected = 0 if payload_failure else sent.rs_errors + sent.rs_erasures
                rs_expected = (corrected, sent.rs_erasures)
            counts = (record.golay_corrections, record.rs_corrections, record.erasures)
            wanted = (corrections,) + rs_expected
            if counts != wanted:
                problems.append(f"{label}: counts {counts}, expected {wanted}")
    for record in remaining:
        problems.append(f"slot {record.slot} channel {record.channel}: false detection, "
                        f"class {record.burst_class} at sample {record.position}")
    return problems


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# Line 0 ends in a comment, which $readmemh skips, so that every value keeps
# its line number
GENERATED = "generated by model/gen_cases.py"


def write_samples(path, streams, slot_count, length):
    lines = [f"{length:06x} // {path.parent.name}/{path.name}, {GENERATED}",
             f"{slot_count:06x}"]
    for slot in range(slot_count):
        for in_phase, quadrature in streams:
            span = slice(slot * length, (slot + 1) * length)
            for i, q in zip(in_phase[span], quadrature[span]):
                lines.append(f"{((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF):06x}")
    path.write_text("\n".join(lines) + "\n")


def write_expect(path, records):
    lines = [f"{len(records):08x} // {path.parent.name}/{path.name}, {GENERATED}"]
    for record in records:
        lines += [f"{word:08x}" for word in record.words()]
    path.write_text("\n".join(lines) + "\n")


def describe(record):
    flags = "".join(str(int(flag)) for flag in
                    (record.header_failure, record.payload_failure, record.m_estimate_used))
    return (f"  slot {record.slot} ch {record.channel} class {record.burst_class} "
            f"pos {record.position:4d} freq {record.frequency:+5d} flags {flags} "
            f"golay {record.golay_corrections} rs {record.rs_corrections}/{record.erasures}")


def main():
    parser = argparse.ArgumentParser(description="Generate and check the testbench vectors.")
    parser.add_argument("--as-written", action="store_true",
                        help="only check the cases with the detector numbers of the "
                             "specification text")
    arguments = parser.parse_args()
    settings = receiver.AS_WRITTEN if arguments.as_written else receiver.Settings()

    failed = False
    for builder, seed in BUILDERS:
        rng = np.random.default_rng(seed)
        case = builder(rng)
        streams = []
        for channel in range(CHANNELS):
            bursts = [s.burst for s in case.sent if s.burst.channel == channel]
            streams.append(transmitter.channel_stream(bursts, case.slots, case.length,
                                                      case.noise[channel], rng))
        case_settings = dataclasses.replace(settings, rs_max_erasures=case.rs_max_erasures)
        records = receiver.receive(streams, case.length, case_settings)
        problems = check(case, records)
        failed |= bool(problems)

        print(f"{case.name}: {len(case.sent)} bursts sent, {len(records)} records, "
              f"{len(problems)} problems")
        for record in records:
            print(describe(record))
        for problem in problems:
            print(f"  FAIL {problem}")
        if not arguments.as_written and not problems:
            folder = CASES / case.name
            folder.mkdir(parents=True, exist_ok=True)
            write_samples(folder / "samples.hex", streams, case.slots, case.length)
            write_expect(folder / "expect.hex", records)

    print("model check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# ---------------------------------------------------------------------------
# receiver.py : correlator, demodulator, decoders and record words
# ---------------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

import coding

PHASE_UNITS = 4096


@dataclass
class Settings:
    thresh: int = 0x30
    gain: int = 0x20
    rs_max_erasures: int = 4
    rs_confidence: int = 8
    afc_limit: int = 0x5B
    rounding: str = "zero"
    peak_window: int = 80
    blank_extra: int = 63


# Detector values checked by gen_cases.py --as-written
AS_WRITTEN = Settings(thresh=0x20, rounding="floor", peak_window=4, blank_extra=4)


@dataclass
class Detection:
    peak: int
    burst_class: int
    correlation: complex


@dataclass
class Record:
    channel: int
    burst_class: int
    slot: int
    position: int
    last_sample: int
    frequency: int = 0
    m_estimate_used: bool = False
    header_failure: bool = False
    payload_failure: bool = False
    golay_corrections: int = 0
    rs_corrections: int = 0
    erasures: int = 0
    info: list = field(default_factory=list)
    octets: list = field(default_factory=list)
    triplets: list = field(default_factory=list)
    confidences: list = field(default_factory=list)

    def words(self):
        word0 = (self.burst_class << 30) | (self.channel << 27)
        word0 |= (int(self.header_failure) << 26) | (int(self.payload_failure) << 25)
        word0 |= (int(self.m_estimate_used) << 24) | (((self.slot + 1) & 0xFF) << 16)
        word0 |= self.position & 0xFFFF
        word1 = ((self.frequency & 0xFFF) << 20) | ((self.golay_corrections & 0xF) << 16)
        word1 |= ((self.rs_corrections & 0xFF) << 8) | ((self.erasures & 0xF) << 4)
        if self.burst_class != coding.CLASS_VD:
            return [word0, word1, (self.info[0] << 12) | self.info[1]]
        words = [word0, word1, self.info[0]]
        data = self.octets[:coding.RS_K] + [0, 0]
        for i in range(0, len(data), 4):
            words.append((data[i] << 24) | (data[i + 1] << 16) | (data[i + 2] << 8) | data[i + 3])
        return words


def wrap_phase(value):
    """Signed 12-bit phase."""
    return ((value + PHASE_UNITS // 2) % PHASE_UNITS) - PHASE_UNITS // 2


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------
# Angles in 1/16,384 turn
CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)
CORDIC_LIMIT = 1 << 13


def phase_of(value):
    """Vectoring CORDIC on integer components, phase rounded to 4,096 units
    per turn."""
    x = int(value.real)
    y = int(value.imag)
    if not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
        x >>= 2
        y >>= 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 8192
    for stage, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z + angle
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z - angle
    return ((z + 2) >> 2) % PHASE_UNITS


# ---------------------------------------------------------------------------
# Sample writer gain
# ---------------------------------------------------------------------------
def apply_gain(component, gain):
    return np.clip((component * gain) >> 5, -2048, 2047)


# ---------------------------------------------------------------------------
# Sync correlator
# ---------------------------------------------------------------------------
def quantize_products(in_phase, quadrature, rounding):
    """Differential products d(n) = x(n) conj(x(n-4)) as 4-bit mantissas
    scaled back by their exponent."""
    total = len(in_phase)
    d_i = np.zeros(total, dtype=np.int64)
    d_q = np.zeros(total, dtype=np.int64)
    d_i[4:] = in_phase[4:] * in_phase[:-4] + quadrature[4:] * quadrature[:-4]
    d_q[4:] = quadrature[4:] * in_phase[:-4] - in_phase[4:] * quadrature[:-4]

    largest = np.maximum(np.abs(d_i), np.abs(d_q))
    leading = np.zeros(total, dtype=np.int64)
    nonzero = largest > 0
    leading[nonzero] = np.floor(np.log2(largest[nonzero])).astype(np.int64)
    exponent = np.clip(leading - 14, 0, 7)
    shift = 12 + exponent

    # Shifting towards zero leaves products under one step at zero, so noise
    # well below the signal cannot bias the correlation
    if rounding == "zero":
        m_i = np.sign(d_i) * (np.abs(d_i) >> shift)
        m_q = np.sign(d_q) * (np.abs(d_q) >> shift)
    else:
        m_i = d_i >> shift
        m_q = d_q >> shift
    m_i = np.clip(m_i, -8, 7)
    m_q = np.clip(m_q, -8, 7)
    return m_i << exponent, m_q << exponent


def correlate(tap_i, tap_q, steps):
    """C(n) against one sync over taps 1 to 15."""
    total = len(tap_i)
    even_i = np.zeros(total, dtype=np.int64)
    even_q = np.zeros(total, dtype=np.int64)
    odd_i = np.zeros(total, dtype=np.int64)
    odd_q = np.zeros(total, dtype=np.int64)
    for j in range(1, 16):
        lag = 4 * (15 - j)
        a = np.zeros(total, dtype=np.int64)
        b = np.zeros(total, dtype=np.int64)
        a[lag:] = tap_i[:total - lag]
        b[lag:] = tap_q[:total - lag]
        quarter = (steps[j] // 2) % 4
        rotated = [(a, b), (b, -a), (-a, -b), (-b, a)][quarter]
        if steps[j] % 2 == 0:
            even_i += rotated[0]
            even_q += rotated[1]
        else:
            odd_i += rotated[0]
            odd_q += rotated[1]

    # Odd terms still owe a turn of -pi/4
    c_i = even_i + (((odd_i + odd_q) * 181) >> 8)
    c_q = even_q + (((odd_q - odd_i) * 181) >> 8)
    return c_i, c_q


def magnitude(c_i, c_q):
    high = np.maximum(np.abs(c_i), np.abs(c_q))
    low = np.minimum(np.abs(c_i), np.abs(c_q))
    return high + ((3 * low) >> 3)


def power_sum(in_phase, quadrature):
    energy = in_phase * in_phase + quadrature * quadrature
    running = np.cumsum(energy)
    power = running.copy()
    power[64:] = running[64:] - running[:-64]
    return power


def detect(in_phase, quadrature, settings):
    tap_i, tap_q = quantize_products(in_phase, quadrature, settings.rounding)
    c1_i, c1_q = correlate(tap_i, tap_q, coding.sync_steps(coding.SYNC_S1))
    c2_i, c2_q = correlate(tap_i, tap_q, coding.sync_steps(coding.SYNC_S2))
    magnitude_1 = magnitude(c1_i, c1_q)
    magnitude_2 = magnitude(c2_i, c2_q)
    larger = np.maximum(magnitude_1, magnitude_2)
    crossing = (larger << 20) > settings.thresh * power_sum(in_phase, quadrature)

    # Nothing is declared before 64 samples have filled the history
    detections = []
    blank_until = 62
    span = settings.peak_window
    n = 0
    while n < len(in_phase) - span:
        if n <= blank_until or not crossing[n]:
            n += 1
            continue
        peak = n + int(np.argmax(larger[n:n + span + 1]))
        if magnitude_1[peak] >= magnitude_2[peak]:
            value = complex(c1_i[peak], c1_q[peak])
            burst_class = coding.CLASS_M_S1 if c1_i[peak] >= 0 else coding.CLASS_M_S1_STAR
        else:
            value = complex(c2_i[peak], c2_q[peak])
            burst_class = coding.CLASS_VD if c2_i[peak] >= 0 else coding.CLASS_M_S2_STAR
        detections.append(Detection(peak, burst_class, value))
        blank_until = peak + 4 * coding.symbols_of_class(burst_class) + settings.blank_extra
        n += span + 1
    return detections


# ---------------------------------------------------------------------------
# Burst demodulator
# ---------------------------------------------------------------------------
def interpolate(in_phase, quadrature, tau):
    i = tau >> 2
    u = tau & 3
    y_i = int(in_phase[i]) + ((u * (int(in_phase[i + 1]) - int(in_phase[i]))) >> 2)
    y_q = int(quadrature[i]) + ((u * (int(quadrature[i + 1]) - int(quadrature[i]))) >> 2)
    return complex(y_i, y_q)


def demodulate(in_phase, quadrature, peak, symbols, theta):
    tau_ref = 4 * peak
    previous = phase_of(interpolate(in_phase, quadrature, tau_ref))
    adjust = 0
    early_sum = 0.0
    late_sum = 0.0
    error_sum = 0
    triplets = []
    confidences = []
    for k in range(symbols):
        tau = tau_ref + 16 * (k + 1) + adjust
        phase = phase_of(interpolate(in_phase, quadrature, tau))
        early_sum += abs(interpolate(in_phase, quadrature, tau - 2))
        late_sum += abs(interpolate(in_phase, quadrature, tau + 2))

        # Decision and confidence
        delta = (phase - previous - theta) % PHASE_UNITS
        decision = ((delta + 256) >> 9) & 7
        error = ((delta + 256) & 511) - 256
        triplets.append(coding.STEP_TO_GRAY[decision])
        confidences.append(max(0, 15 - (abs(error) >> 4)))
        error_sum += error
        previous = phase

        # Timing and frequency updates
        if k % 8 == 7:
            if early_sum > late_sum * 9 / 8:
                adjust = max(-8, adjust - 1)
            elif late_sum > early_sum * 9 / 8:
                adjust = min(8, adjust + 1)
            theta = wrap_phase(theta + (error_sum >> 4))
            early_sum = 0.0
            late_sum = 0.0
            error_sum = 0
    return triplets, confidences, theta


# ---------------------------------------------------------------------------
# Frame assembler and decoders
# ---------------------------------------------------------------------------
def octet_confidences(confidences):
    """Lowest confidence of the symbols carrying each payload octet."""
    result = []
    for octet in range(coding.RS_N):
        first = (24 + 8 * octet) // 3
        last = (31 + 8 * octet) // 3
        result.append(min(confidences[first:last + 1]))
    return result


def assemble(record, settings):
    bits = coding.scramble(coding.triplets_to_bits(record.triplets))
    codewords = 1 if record.burst_class == coding.CLASS_VD else 2
    for c in range(codewords):
        word = coding.bits_to_word(bits[24 * c:24 * c + 24])
        info, corrected, failure = coding.golay_decode(word)
        record.info.append(info)
        record.header_failure |= failure
        record.golay_corrections += corrected
    if record.burst_class != coding.CLASS_VD:
        return

    # Erasures: the least confident octets below the limit, earlier first
    received = [coding.bits_to_word(bits[24 + 8 * o:32 + 8 * o]) for o in range(coding.RS_N)]
    confidence = octet_confidences(record.confidences)
    candidates = [o for o in range(coding.RS_N) if confidence[o] < settings.rs_confidence]
    candidates.sort(key=lambda o: (confidence[o], o))
    erasures = sorted(candidates[:settings.rs_max_erasures])
    octets, corrected, failure = coding.rs_decode(received, erasures)
    record.octets = octets
    record.payload_failure = failure
    record.rs_corrections = corrected
    record.erasures = len(erasures)


# ---------------------------------------------------------------------------
# Whole receiver
# ---------------------------------------------------------------------------
def receive(streams, slot_length, settings):
    """streams: (I, Q) of each channel over every slot.  Returns the records
    in the order of the expected-record file."""
    records = []
    for channel, (in_phase, quadrature) in enumerate(streams):
        in_phase = apply_gain(in_phase, settings.gain)
        quadrature = apply_gain(quadrature, settings.gain)
        m_estimates = {}
        for found in detect(in_phase, quadrature, settings):
            symbols = coding.symbols_of_class(found.burst_class)

            # A burst is queued only once its last sample is written
            if found.peak + 4 * symbols + 6 >= len(in_phase):
                continue
            slot = found.peak // slot_length
            record = Record(channel, found.burst_class, slot, found.peak - slot * slot_length,
                            found.peak + 4 * symbols)

            # Starting frequency, with the same slot's M estimate when close
            starred = found.burst_class in (coding.CLASS_M_S1_STAR, coding.CLASS_M_S2_STAR)
            theta = wrap_phase(phase_of(-found.correlation if starred else found.correlation))
            if found.burst_class == coding.CLASS_VD and slot in m_estimates:
                difference = wrap_phase(theta - m_estimates[slot])
                if abs(difference) <= settings.afc_limit:
                    theta = wrap_phase(m_estimates[slot] + (difference >> 1))
                    record.m_estimate_used = True
            record.frequency = theta

            record.triplets, record.confidences, final = demodulate(
                in_phase, quadrature, found.peak, symbols, theta)
            if found.burst_class != coding.CLASS_VD:
                m_estimates[slot] = final
            assemble(record, settings)
            records.append(record)
    records.sort(key=lambda r: (r.slot, r.last_sample, r.channel))
    return records

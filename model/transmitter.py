# ---------------------------------------------------------------------------
# transmitter.py : Mode 3 burst transmitter and channel
# ---------------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

import coding

SAMPLE_RATE = 42000.0
SYMBOL_RATE = 10500.0
SAMPLES_PER_SYMBOL = 4
ROLL_OFF = 0.6
PULSE_SPAN = 8
RAMP_UP = (0.15, 0.4, 0.7, 0.92)
RAMP_DOWN = (0.5, 0.15)
FULL_SCALE = 2047


@dataclass
class Burst:
    """One transmitted burst.  start is the sample of its first symbol within
    the slot, timing a fraction of a sample added to it.  A burst sent without
    its ramp-up starts with the sync, and one without its ramp-down ends with
    its last data symbol."""
    channel: int
    slot: int
    burst_class: int
    start: int
    amplitude: float = 1000.0
    frequency: float = 0.0
    timing: float = 0.0
    phase: float = 0.0
    info: list = field(default_factory=list)
    octets: list = field(default_factory=list)
    bit_flips: list = field(default_factory=list)
    phase_nudges: list = field(default_factory=list)
    ramp_up: bool = True
    ramp_down: bool = True

    def ramp_up_levels(self):
        return RAMP_UP if self.ramp_up else ()

    def ramp_down_levels(self):
        return RAMP_DOWN if self.ramp_down else ()

    def data_bits(self):
        """Unscrambled bits after the sync."""
        bits = []
        for info in self.info:
            bits += coding.word_to_bits(coding.golay_encode(info), 24)
        if self.burst_class == coding.CLASS_VD:
            for octet in coding.rs_encode(self.octets):
                bits += coding.word_to_bits(octet, 8)
        return bits

    def data_triplets(self):
        bits = coding.scramble(self.data_bits())
        for position in self.bit_flips:
            bits[position] ^= 1
        return coding.bits_to_triplets(bits)

    def peak_offset(self):
        """Samples from the first symbol sent to the sync's last symbol."""
        return SAMPLES_PER_SYMBOL * (len(self.ramp_up_levels()) + 15)

    def symbols(self):
        """Complex symbol values, ramp-up to ramp-down."""
        ramp_up = self.ramp_up_levels()
        ramp_down = self.ramp_down_levels()
        steps = [0] * len(ramp_up)
        steps += coding.sync_steps(coding.SYNC_OF_CLASS[self.burst_class])
        steps += [coding.GRAY_TO_STEP[t] for t in self.data_triplets()]
        steps += [0] * len(ramp_down)
        angles = np.cumsum(np.array(steps, dtype=float) * math.pi / 4)

        # A nudge turns one data symbol's phase change by pi/8
        first_data = len(ramp_up) + 16
        for symbol in self.phase_nudges:
            angles[first_data + symbol:] += math.pi / 8

        envelope = np.ones(len(steps))
        envelope[:len(ramp_up)] = ramp_up
        envelope[len(steps) - len(ramp_down):] = ramp_down
        return self.amplitude * envelope * np.exp(1j * (angles + self.phase))


def raised_cosine(t):
    """Raised-cosine pulse, t in symbols."""
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(math.pi * ROLL_OFF * t) / safe
    limit = math.pi / 4 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(singular, limit, pulse)


def add_burst(stream, burst, slot_length):
    """Add one burst's waveform to a channel's complex stream."""
    origin = burst.slot * slot_length + burst.start + burst.timing
    values = burst.symbols()
    reach = PULSE_SPAN * SAMPLES_PER_SYMBOL
    offsets = np.arange(-reach, reach + 1)
    for k, value in enumerate(values):
        centre = origin + SAMPLES_PER_SYMBOL * k
        samples = int(math.floor(centre)) + offsets
        samples = samples[(samples >= 0) & (samples < len(stream))]
        pulse = raised_cosine((samples - centre) / SAMPLES_PER_SYMBOL)
        stream[samples] += value * pulse


def channel_stream(bursts, slots, slot_length, noise, rng):
    """Integer I and Q of one channel over every slot."""
    total = slots * slot_length
    stream = (rng.normal(0.0, noise, total) + 1j * rng.normal(0.0, noise, total))
    time = np.arange(total) / SAMPLE_RATE
    for burst in bursts:
        waveform = np.zeros(total, dtype=complex)
        add_burst(waveform, burst, slot_length)
        stream += waveform * np.exp(2j * math.pi * burst.frequency * time)
    in_phase = np.clip(np.round(stream.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    quadrature = np.clip(np.round(stream.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return in_phase, quadrature

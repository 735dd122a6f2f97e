import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from jiujiang_model import FIR_TAPS, FRAME_CHIPS, PILOT_PATTERN, SLOT_CHIPS, long_code

ROLL_OFF = 0.22
SAMPLES_PER_CHIP = 8
PULSE_SPAN = 6                  # chips either side of the peak
MIXER_GAIN = 127 / 128

# The decimator's 16 taps centre sample 8k + 3 on wideband time 8k - 4.5, so a path
# at delay d half chips puts the peak of chip n at 8n + 4d - 4.5.
PEAK_OFFSET = -4.5


def rrc(t, beta=ROLL_OFF):
    """Root-raised-cosine impulse response, t in chips, peak 1 - beta + 4 beta / pi."""
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    centre = np.isclose(t, 0.0)
    edge = np.isclose(np.abs(t), 1 / (4 * beta))
    other = ~(centre | edge)
    out[centre] = 1 - beta + 4 * beta / np.pi
    out[edge] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                     + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    tt = t[other]
    out[other] = ((np.sin(np.pi * tt * (1 - beta)) + 4 * beta * tt * np.cos(np.pi * tt * (1 + beta)))
                  / (np.pi * tt * (1 - (4 * beta * tt) ** 2)))
    return out


PULSE_FIRST = math.floor(PEAK_OFFSET - PULSE_SPAN * SAMPLES_PER_CHIP) + 1
PULSE_OFFSETS = np.arange(PULSE_FIRST, math.ceil(PEAK_OFFSET + PULSE_SPAN * SAMPLES_PER_CHIP))
PULSE = rrc((PULSE_OFFSETS - PEAK_OFFSET) / SAMPLES_PER_CHIP)
FIR = np.array(FIR_TAPS, dtype=float)
NOISE_GAIN = MIXER_GAIN * math.sqrt(float(np.sum(FIR ** 2))) / 65536


def on_time_gain():
    """Decimated on-time value of one unit chip at delay 0, in wideband units."""
    impulse = np.zeros(64 * SAMPLES_PER_CHIP)
    base = 32 * SAMPLES_PER_CHIP
    impulse[base + PULSE_OFFSETS] = PULSE
    filtered = np.convolve(impulse, FIR)[:len(impulse)]
    return float(filtered[base + 3]) * MIXER_GAIN / 65536


class Stream:
    """Random numbers from the PCG64 bit stream alone, which stays the same across NumPy releases."""

    def __init__(self, *seed):
        self.generator = np.random.PCG64(np.random.SeedSequence(list(seed)))

    def uniform(self, count):
        raw = self.generator.random_raw(count) >> np.uint64(11)
        return raw.astype(np.float64) * 2.0 ** -53

    def signs(self, count):
        return 1 - 2 * (self.generator.random_raw(count) >> np.uint64(63)).astype(np.int64)

    def normal(self, count):
        radius = np.sqrt(-2.0 * np.log(1.0 - self.uniform(count)))
        return radius * np.cos(2 * np.pi * self.uniform(count))

    def complex_normal(self, count):
        return (self.normal(count) + 1j * self.normal(count)) / math.sqrt(2)


@lru_cache(maxsize=None)
def code_values(code_number):
    bits = np.array(long_code(code_number), dtype=np.int64)
    return 1 - 2 * bits[:, 0], 1 - 2 * bits[:, 1]


@dataclass
class Transmission:
    """What a user sends from chip start on (block chip index)."""
    start: int
    enable: bool = True
    code_number: int = 0
    sf_log: int = 0
    frame_offset: int = 0
    beta_c: float = 8.0
    beta_d: float = 15.0

    @property
    def sf(self):
        return 4 << self.sf_log


@dataclass
class Path:
    delay: int                  # half chips, 0 to 127
    gains: tuple                # complex gain per antenna


@dataclass
class UserSignal:
    transmissions: list                         # Transmission, by start
    paths: list                                 # (start chip, [Path]) channel states, by start
    seed: int = 0


@dataclass
class Channel:
    users: list
    noise_rms: float = 6.0                      # per component, decimated chip units
    chip_rms: float = 30.0                      # per component, decimated chip units
    nco_freq: int = 0
    seed: int = 1
    scale: float = field(default=None, init=False)

    def transmission(self, user, n):
        active = None
        for transmission in self.users[user].transmissions:
            if transmission.start <= n:
                active = transmission
        return active

    def transmitted(self, user, num_chips):
        """Complex chips and the sent DPDCH and DPCCH values (+1, -1, 0 when silent)."""
        stream = Stream(self.seed, user, self.users[user].seed)
        data_bits = stream.signs(num_chips)
        control_bits = stream.signs(num_chips)
        chips = np.zeros(num_chips, dtype=complex)
        dpdch = np.zeros(num_chips, dtype=np.int64)
        dpcch = np.zeros(num_chips, dtype=np.int64)
        for n in range(num_chips):
            sent = self.transmission(user, n)
            if sent is None or not sent.enable:
                continue
            m = (n % FRAME_CHIPS - 256 * sent.frame_offset) % FRAME_CHIPS
            sr, si = code_values(sent.code_number)
            d = data_bits[n - m % sent.sf]
            k = (m % SLOT_CHIPS) // 256
            if k < 6:
                c = 1 - 2 * PILOT_PATTERN[m // SLOT_CHIPS][k]
            elif k < 8:
                c = control_bits[n - m % 256]
            else:
                c = control_bits[n - m % SLOT_CHIPS]
            cd = -1 if (m >> 1) & 1 else 1
            chips[n] = (sent.beta_d * d * cd + 1j * sent.beta_c * c) * (sr[m] + 1j * si[m])
            dpdch[n] = d
            dpcch[n] = c
        return chips, dpdch, dpcch

    def received(self, num_chips):
        """Noise-free wideband signal of both antennas in transmitted chip units."""
        length = num_chips * SAMPLES_PER_CHIP
        impulses = np.zeros((2, length + 1024), dtype=complex)
        for user in range(len(self.users)):
            chips, _, _ = self.transmitted(user, num_chips)
            states = self.users[user].paths
            for index, (start, paths) in enumerate(states):
                stop = states[index + 1][0] if index + 1 < len(states) else num_chips
                span = np.arange(start, min(stop, num_chips))
                for path in paths:
                    base = SAMPLES_PER_CHIP * span + 4 * path.delay
                    for antenna in range(2):
                        impulses[antenna, base] += chips[span] * path.gains[antenna]
        signal = np.stack([np.convolve(impulses[antenna], PULSE) for antenna in range(2)])
        return signal[:, -PULSE_FIRST:-PULSE_FIRST + length]

    def wideband(self, num_chips):
        """16-bit samples (ant0 i, ant0 q, ant1 i, ant1 q) for num_chips chips."""
        signal = self.received(num_chips)
        filtered = np.stack([np.convolve(signal[antenna], FIR)[:signal.shape[1]] for antenna in range(2)])
        decimated = filtered[:, 3::4] * MIXER_GAIN / 65536
        signal_rms = math.sqrt(float(np.mean(decimated.real ** 2 + decimated.imag ** 2)) / 2)
        target = math.sqrt(max(self.chip_rms ** 2 - self.noise_rms ** 2, 1.0))
        self.scale = target / signal_rms
        signal *= self.scale

        stream = Stream(self.seed, 99)
        sigma = self.noise_rms / NOISE_GAIN
        for antenna in range(2):
            noise = stream.normal(2 * signal.shape[1])
            signal[antenna] += sigma * (noise[0::2] + 1j * noise[1::2])

        t = np.arange(signal.shape[1], dtype=np.int64)
        phase = (self.nco_freq * t) % (1 << 32)
        signal *= np.exp(2j * np.pi * phase / (1 << 32))

        samples = np.empty((signal.shape[1], 4), dtype=np.int64)
        for antenna in range(2):
            samples[:, 2 * antenna] = np.round(signal[antenna].real)
            samples[:, 2 * antenna + 1] = np.round(signal[antenna].imag)
        return np.clip(samples, -32768, 32767)

    def chip_gain(self):
        """Decimated on-time amplitude per unit of transmitted chip and path gain."""
        return self.scale * on_time_gain()

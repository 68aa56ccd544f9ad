# ============================================================================
# channel.py : multipath channel, noise and receive quantization
# ============================================================================

import math

import numpy as np

from model import formats

SAMPLE_RATE = 30.72e6
ANTENNAS = formats.ANTENNAS
FULL_SCALE = 32768
SAMPLE_MAX = 32767
SAMPLE_MIN = -32768
MAX_TAPS = 256
SINUSOIDS = 8
CONTROL_SPACING = 256


# ============================================================================
# Power-delay profile
# ============================================================================

def _discrete_rms(decay, count):
    delay = np.arange(count)
    power = np.exp(-delay / decay)
    power /= power.sum()
    mean = np.dot(power, delay)
    return math.sqrt(max(np.dot(power, delay ** 2) - mean ** 2, 0.0))


def exponential_profile(rms_delay):
    """Tap powers at whole-sample delays with the given RMS delay spread (s).

    The decay constant is solved so that the RMS spread of the truncated,
    sampled profile equals the target, not only the continuous one.
    """
    target = rms_delay * SAMPLE_RATE
    if target <= 0:
        return np.ones(1)
    count = min(MAX_TAPS, int(math.ceil(6 * target)) + 2)
    low, high = 1e-3, 1e3
    for _ in range(100):
        middle = math.sqrt(low * high)
        if _discrete_rms(middle, count) < target:
            low = middle
        else:
            high = middle
    if abs(_discrete_rms(middle, count) - target) > 0.01 * target:
        raise ValueError(f"delay spread {rms_delay} s needs more than {MAX_TAPS} taps")
    power = np.exp(-np.arange(count) / middle)
    return power / power.sum()


# ============================================================================
# One user
# ============================================================================

class Channel:
    """One user's repetition slots seen through its own channel.

    start_slot is the window slot where the first repetition begins,
    timing_offset a delay in whole samples (negative is early), snr_db the
    average signal power per RE and antenna over the noise power per RE.
    fading is "rayleigh" (independent taps per antenna) or "fixed" (tap
    magnitudes from the profile, random phases). doppler_hz > 0 lets Rayleigh
    taps drift within the window, otherwise they stay constant. rng is a seed
    or numpy Generator and must be given unless taps are.
    """

    def __init__(self, slots, *, start_slot=0, snr_db=0.0, delay_spread=0.0,
                 fading="rayleigh", doppler_hz=0.0, frequency_offset=0.0,
                 timing_offset=0, taps=None, rng=None):
        self.signal = np.concatenate([np.asarray(slot, dtype=np.complex128) for slot in slots])
        self.start_slot = int(start_slot)
        self.snr_db = float(snr_db)
        self.frequency_offset = float(frequency_offset)
        self.timing_offset = int(timing_offset)
        self.doppler_hz = float(doppler_hz)
        self.fading = fading
        if taps is None and rng is None:
            raise ValueError("Channel needs rng (a seed or Generator) for its random taps")
        rng = np.random.default_rng(rng)

        # Tap gains
        if taps is not None:
            self.taps = np.array(taps, dtype=np.complex128).reshape(ANTENNAS, -1)
            self.profile = np.mean(np.abs(self.taps) ** 2, axis=0)
        else:
            self.profile = exponential_profile(delay_spread)
            count = self.profile.size
            if fading == "rayleigh":
                gain = (rng.standard_normal((ANTENNAS, count))
                        + 1j * rng.standard_normal((ANTENNAS, count))) / math.sqrt(2)
            elif fading == "fixed":
                gain = np.exp(2j * np.pi * rng.random((ANTENNAS, count)))
            else:
                raise ValueError(f"fading '{fading}' is not 'rayleigh' or 'fixed'")
            self.taps = gain * np.sqrt(self.profile)[None, :]

        # Drift paths
        self.varying = taps is None and fading == "rayleigh" and self.doppler_hz > 0
        if self.varying:
            shape = (ANTENNAS, self.profile.size, SINUSOIDS)
            self.angles = 2 * np.pi * rng.random(shape)
            self.phases = 2 * np.pi * rng.random(shape)
            self.taps = self._control_points(1)[..., 0]

    @property
    def first_sample(self):
        return self.start_slot * formats.SAMPLES_PER_SLOT + self.timing_offset

    @property
    def length(self):
        return self.signal.size + self.taps.shape[1] - 1

    def _control_points(self, count):
        """Tap gains every CONTROL_SPACING samples, shape (antennas, taps, points)."""
        points = np.arange(0, count + CONTROL_SPACING, CONTROL_SPACING)
        time = points / SAMPLE_RATE
        shift = 2 * np.pi * self.doppler_hz * np.cos(self.angles)[..., None] * time
        paths = np.exp(1j * (shift + self.phases[..., None])).sum(axis=2) / math.sqrt(SINUSOIDS)
        return paths * np.sqrt(self.profile)[None, :, None]

    def output(self):
        """Received signal of this user on each antenna, from first_sample on."""
        count = self.length
        received = np.zeros((ANTENNAS, count), dtype=np.complex128)
        if self.varying:
            control = self._control_points(count)
            block = np.arange(count) // CONTROL_SPACING
            fraction = (np.arange(count) % CONTROL_SPACING) / CONTROL_SPACING
            span = self.signal.size
            for delay in range(self.profile.size):
                gain = control[:, delay, block] * (1 - fraction) + control[:, delay, block + 1] * fraction
                received[:, delay:delay + span] += gain[:, delay:delay + span] * self.signal
        else:
            for antenna in range(ANTENNAS):
                received[antenna] = np.convolve(self.signal, self.taps[antenna])

        # Frequency offset, phase continuous from the first sample
        if self.frequency_offset:
            received *= np.exp(2j * np.pi * self.frequency_offset * np.arange(count) / SAMPLE_RATE)[None, :]
        return received * math.sqrt(10 ** (self.snr_db / 10))


# ============================================================================
# Sum, noise and quantization
# ============================================================================

def quantize(samples):
    """Round half up and saturate to 16 bits, int64 (antennas, n, 2)."""
    parts = np.stack([samples.real, samples.imag], axis=-1)
    return np.clip(np.floor(parts + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def mix(users, noise=1.0, level=-15.0, n_samples=None, rng=None, clean=False):
    """Sum of users plus AWGN, scaled to level dBFS and quantized.

    noise is the noise power per RE and antenna (0 for none). level is the
    RMS of the whole window relative to a full-scale complex tone. The window
    starts at the boundary of window slot 0 and by default ends with the last
    repetition slot of any user, cutting multipath tails and late samples.
    clean=True also returns each user's noise-free signal at the same gain,
    unquantized, and the gain itself.
    """
    if noise and rng is None:
        raise ValueError("mix needs rng (a seed or Generator) when noise is on")
    rng = np.random.default_rng(rng)
    if n_samples is None:
        n_samples = max((user.start_slot * formats.SAMPLES_PER_SLOT + user.signal.size
                         for user in users), default=0)
    total = np.zeros((ANTENNAS, n_samples), dtype=np.complex128)

    alone = []
    for user in users:
        received = user.output()
        first = user.first_sample
        begin = max(first, 0)
        end = min(first + received.shape[1], n_samples)
        own = np.zeros((ANTENNAS, n_samples), dtype=np.complex128) if clean else None
        if end > begin:
            total[:, begin:end] += received[:, begin - first:end - first]
            if clean:
                own[:, begin:end] = received[:, begin - first:end - first]
        alone.append(own)

    if noise:
        sigma = math.sqrt(noise / 2)
        total += sigma * (rng.standard_normal(total.shape) + 1j * rng.standard_normal(total.shape))

    power = np.mean(np.abs(total) ** 2)
    gain = FULL_SCALE * 10 ** (level / 20) / math.sqrt(power) if power > 0 else 1.0
    total *= gain
    if clean:
        return quantize(total), [own * gain for own in alone], gain
    return quantize(total)

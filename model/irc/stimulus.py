import numpy as np

from irc.tsc import TSC

CARRIERS = 3
ANTENNAS = 2
SAMPLES = 156
PULSE = [0.3, 1.0, 0.3]
TAPS = 4
PATHS = 2
FIRST_SAMPLE = 40
STREAM = 160


def burst_bits(rng, tsc):
    bits = np.zeros(SAMPLES, dtype=int)
    bits[3:61] = rng.integers(0, 2, 58)
    bits[61:87] = TSC[tsc]
    bits[87:145] = rng.integers(0, 2, 58)
    return bits


def data_bits(bits):
    return np.concatenate([bits[3:61], bits[87:145]])


def channel(rng):
    power = np.array([1.0, 0.5])
    paths = (rng.normal(size=PATHS) + 1j * rng.normal(size=PATHS)) * np.sqrt(power / 2)
    taps = np.convolve(PULSE, paths)[:TAPS]
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def modulate(bits, taps):
    # symbols outside the burst are guard symbols of bit 0
    c = np.ones(SAMPLES + TAPS, dtype=float)
    c[TAPS:] = 1 - 2 * bits
    rotation = 1j ** (np.arange(-TAPS, SAMPLES) % 4)
    a = c * rotation
    r = np.zeros(SAMPLES, dtype=complex)
    for k, g in enumerate(taps):
        r += g * a[TAPS - k:TAPS - k + SAMPLES]
    return r


def quantize(values):
    i_values = np.clip(np.round(values.real), -32768, 32767).astype(int)
    q_values = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in zip(i_values, q_values)]


class Burst:
    def __init__(self, rng, tsc, amplitude, ci_db=None, snr_db=30.0, interferer_tsc=None, channels=None):
        self.tsc = tsc
        self.bits = burst_bits(rng, tsc)
        self.channels = channels or [channel(rng) for _ in range(ANTENNAS)]
        total = [modulate(self.bits, g) for g in self.channels]

        # co-channel interferer
        if ci_db is not None:
            other = interferer_tsc if interferer_tsc is not None else (tsc + 3) % 8
            interferer_bits = burst_bits(rng, other)
            scale = 10 ** (-ci_db / 20)
            for a in range(ANTENNAS):
                total[a] += scale * modulate(interferer_bits, channel(rng))

        # noise and scaling
        sigma = 10 ** (-snr_db / 20) / np.sqrt(2)
        for a in range(ANTENNAS):
            total[a] += sigma * (rng.normal(size=SAMPLES) + 1j * rng.normal(size=SAMPLES))
        peak = max(np.max(np.abs(np.concatenate([t.real, t.imag]))) for t in total)
        self.samples = [quantize(t * amplitude / peak) for t in total]

    def data(self):
        return data_bits(self.bits)


class TapBurst:
    """Four real streams in the derotated domain, each through its own four taps.

    The main antenna's I taps sum in magnitude to main, or to a value drawn
    from main when it is a range. Its Q taps sum to 0 to 0.3 of that and each
    diversity stream's taps to 0.3 to 1 of it.
    """

    def __init__(self, rng, tsc, main, noise=0.0):
        self.tsc = tsc
        self.bits = burst_bits(rng, tsc)
        if isinstance(main, tuple):
            main = rng.uniform(*main)
        self.sums = [main, main * rng.uniform(0, 0.3), main * rng.uniform(0.3, 1), main * rng.uniform(0.3, 1)]
        self.taps = []
        for total in self.sums:
            magnitude = rng.random(TAPS) + 0.05
            sign = rng.choice([-1, 1], TAPS)
            self.taps.append(sign * magnitude / magnitude.sum() * total)

        # symbols outside the burst are bit 0
        c = np.ones(STREAM + TAPS - 1)
        c[TAPS - 1:TAPS - 1 + SAMPLES] = 1 - 2 * self.bits
        streams = []
        for taps in self.taps:
            r = np.zeros(STREAM)
            for k, g in enumerate(taps):
                r += g * c[TAPS - 1 - k:TAPS - 1 - k + STREAM]
            if noise:
                r = r + rng.normal(scale=noise, size=STREAM)
            streams.append(np.round(r).astype(int))

        # rotate back by j^k, so that the block's derotation restores the streams
        self.samples = []
        for a in range(ANTENNAS):
            samples = []
            for k in range(STREAM):
                i_value, q_value = int(streams[2 * a][k]), int(streams[2 * a + 1][k])
                if max(abs(i_value), abs(q_value)) > 32767:
                    raise ValueError("stream leaves the 16-bit range")
                samples.append([(i_value, q_value), (-q_value, i_value), (-i_value, -q_value), (q_value, -i_value)][k % 4])
            self.samples.append(samples)

    def data(self):
        return data_bits(self.bits)


class Timeslot:
    def __init__(self, rng, tscs, amplitude=2048, ci_db=None, snr_db=30.0, bursts=None):
        amplitudes = amplitude if isinstance(amplitude, (list, tuple)) else [amplitude] * CARRIERS
        self.bursts = bursts or [Burst(rng, tscs[c], amplitudes[c], ci_db, snr_db) for c in range(CARRIERS)]
        self.lengths = {(c, a): len(self.bursts[c].samples[a]) for c in range(CARRIERS) for a in range(ANTENNAS)}
        self.extra = {}

    def stream(self, c, a):
        samples = list(self.bursts[c].samples[a])
        samples += self.extra.get((c, a), [])
        return samples[:self.lengths[(c, a)]]


def place(rng, timeslot, start, spacing):
    # interleave the six streams, one sample per cycle at most
    streams = {(c, a): timeslot.stream(c, a) for c in range(CARRIERS) for a in range(ANTENNAS)}
    longest = max(len(s) for s in streams.values())
    lines = []
    edge = start + FIRST_SAMPLE
    for k in range(longest):
        for c in range(CARRIERS):
            for a in range(ANTENNAS):
                if k >= len(streams[(c, a)]):
                    continue
                i_value, q_value = streams[(c, a)][k]
                lines.append([edge, 1, c, a, i_value, q_value, 0])
                gap = 1 if rng.random() < 0.05 else int(rng.integers(spacing // 2, spacing + spacing // 2 + 1))
                edge += gap
    return lines


def strobe(edge, cycles=1):
    return [[edge + t, 0, 0, 0, 0, 0, 1] for t in range(cycles)]


def merge(lines):
    merged = {}
    for line in lines:
        edge = line[0]
        if edge in merged:
            old = merged[edge]
            if old[1] and line[1]:
                raise ValueError("two samples at edge %d" % edge)
            if line[1]:
                old[1:6] = line[1:6]
            old[6] |= line[6]
        else:
            merged[edge] = list(line)
    return [tuple(merged[edge]) for edge in sorted(merged)]

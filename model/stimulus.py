import cmath
import math

from . import rxc_model as arith

LANE_PERIOD_FS = 8_000_000


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def stream_samples(rng, count, level=0.25, peak=False):
    tones = []
    for _ in range(rng.randint(1, 4)):
        tones.append((rng.uniform(-0.5, 0.5), rng.uniform(0.2, 1.0), rng.uniform(0, 2 * math.pi)))
    total = sum(amplitude for _, amplitude, _ in tones)
    scale = level * 32767 / total
    noise = 0.01 * 32767
    burst = None
    if peak:
        length = rng.randint(8, 48)
        start = rng.randrange(0, max(1, count - length))
        burst = (start, start + length, rng.uniform(0, 2 * math.pi))
    samples = []
    for n in range(count):
        value = sum(amplitude * cmath.exp(1j * (2 * math.pi * frequency * n + phase))
                    for frequency, amplitude, phase in tones) * scale
        if burst and burst[0] <= n < burst[1]:
            value = 0.97 * 32767 * cmath.exp(1j * (burst[2] + 0.3 * n))
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        samples.append((clip16(value.real), clip16(value.imag)))
    return samples


def stream_words(rng, count, level=0.25, peak=False):
    samples = stream_samples(rng, 2 * count, level, peak)
    return [arith.samples_word(samples[2 * m], samples[2 * m + 1]) for m in range(count)]


def random_coefficients(rng):
    def term(magnitude):
        angle = rng.uniform(0, 2 * math.pi)
        value = magnitude * 16384 * cmath.exp(1j * angle)
        return (clip16(value.real), clip16(value.imag))

    return [[[term(rng.uniform(0.4, 1.5)), term(rng.uniform(0, 0.15)),
              term(rng.uniform(0, 0.15)), term(rng.uniform(0, 0.08))]
             for _ in range(arith.BINS)] for _ in range(arith.LANES)]


def random_kernel(rng):
    weights = []
    envelopes = []
    for _ in range(arith.TONES):
        envelopes.append((rng.uniform(8000, 30000), rng.uniform(3, 20), rng.uniform(30, 150), rng.choice((1, 1, 1, -1))))
    for block in range(arith.MAX_WINDOW_BLOCKS):
        row = []
        for tone in range(arith.TONES):
            amplitude, rise, decay, sign = envelopes[tone]
            for m in range(3):
                time = 3 * block + m + 0.5
                shape = (1 - math.exp(-time / rise)) * math.exp(-time / decay)
                row.append(clip16(sign * amplitude * shape + rng.gauss(0, 300)))
        weights.append(row)
    words = arith.kernel_words(weights)
    for address in range(6 * arith.MAX_WINDOW_BLOCKS, arith.KERNEL_WORDS):
        words[address] = rng.getrandbits(64)
    return words


class LaneLines:
    def __init__(self, period_fs=LANE_PERIOD_FS, first_edge_ps=0):
        self.period_fs = period_fs
        self.first_edge_ps = first_edge_ps
        self.lines = []

    def edge_ps(self, index):
        return self.first_edge_ps + index * self.period_fs / 1000

    def line_at(self, time_ps):
        return max(0, math.ceil((time_ps - self.first_edge_ps) * 1000 / self.period_fs))

    def idle(self, count):
        self.lines.extend([(0, 0)] * count)
        return self

    def words(self, words):
        self.lines.extend((1, word) for word in words)
        return self

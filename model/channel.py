import math
import random

from model.ddnp_model import CODEWORD, PATTERNS, TAPS, accumulate, fold, refresh


def transitions(p):
    return ((p ^ (p >> 1)) & 1) + (((p >> 1) ^ (p >> 2)) & 1)


# partial-response channel with autoregressive noise whose sigma and correlation
# follow the detector's pattern of the three newest bits, so that transitions
# can be noisier, as media jitter is
class Channel:
    def __init__(self, seed=1, target=(1, 2, 1), peak=90.0, sigma=None, correlation=None):
        self.rng = random.Random(seed)
        self.target = list(target)
        self.scale = peak / sum(abs(t) for t in target)
        self.sigma = list(sigma) if sigma is not None else [9.0 + 3.0 * transitions(p) for p in range(PATTERNS)]
        self.correlation = (list(correlation) if correlation is not None
                            else [0.1 + 0.2 * transitions(p) for p in range(PATTERNS)])
        self.history = [self.rng.randrange(2) for _ in range(len(self.target) + 2)]
        self.noise = 0.0

    def codeword(self, length=CODEWORD):
        bits = [self.rng.randrange(2) for _ in range(length)]
        stream = self.history + bits
        lead = len(self.history)
        samples = []
        for k in range(length):
            at = lead + k
            ideal = sum(t * (2 * stream[at - i] - 1) for i, t in enumerate(self.target))
            p = 4 * stream[at - 2] + 2 * stream[at - 1] + stream[at]
            rho = self.correlation[p]
            self.noise = rho * self.noise + self.sigma[p] * math.sqrt(1.0 - rho * rho) * self.rng.gauss(0.0, 1.0)
            value = int(math.floor(self.scale * ideal + self.noise + 0.5))
            samples.append(max(-128, min(127, value)))
        self.history = stream[-lead:]
        return bits, samples


def training_st(channel, taps=TAPS, codewords=4):
    # known-bit statistics folded into ST words that start from zero
    words = [(0, 0)] * PATTERNS
    for _ in range(codewords):
        bits, samples = channel.codeword()
        accumulators = accumulate(samples, bits, taps)
        words = [fold(st0, st1, accumulators[p], taps) for p, (st0, st1) in enumerate(words)]
    return words


def initial_pa(channel, taps=TAPS, codewords=4):
    results = [refresh(st0, st1, p, taps) for p, (st0, st1) in enumerate(training_st(channel, taps, codewords))]
    for p, result in enumerate(results):
        if result is None:
            raise ValueError("pattern %d has too few samples for a refresh" % p)
    return results


def load_context(model, context, pa_words):
    for p, (pa0_word, pa1_word) in enumerate(pa_words):
        model.write_mem(2, 8 * context + p, pa0_word)
        model.write_mem(3, 8 * context + p, pa1_word)


def bit_errors(bits, out):
    return sum(1 for b, (d, _) in zip(bits, out) if b != d)

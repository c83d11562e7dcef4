import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import ddnp_model as dm  # noqa: E402
from model.channel import Channel, bit_errors, initial_pa, load_context  # noqa: E402

SIGMA = 3.0
SEED = 5
CONTEXT = 0
ADAPT_CODEWORDS = 8
MEASURE_CODEWORDS = 100
NEWEST_LIMIT = 511
LOSS_BAND_DB = (0.3, 0.6)


# The floating-point path takes the same ST words and the same codewords as the model. It differs
# only in arithmetic: double precision from the decoded statistics on, no 10-bit limit or Q8
# rounding of the coefficients, unrounded means, lv = 32 ln(sigma) in place of the 4-fraction-bit
# log estimate, unrounded filter products, and a branch metric e*e/4 + lv without the floor, the clip
# at 511 or the modulo 4096 of the path metrics. Decisions, survivors, output age and flush are the
# model's own.

def float_refresh(st0_word, st1_word, pattern, taps=dm.TAPS):
    f0, m0, f1, m1 = dm.ST_SHAPE[taps]
    products = dm.st_values(st0_word, f0, m0)
    counts, _, _ = dm.decode_st1(st1_word, f1, m1)
    sums = dm.st_values(st1_word, f1, m1, dm.ST1_SUM_BASE)
    if min(counts) < dm.MIN_COUNT:
        return None

    # moments
    total = sum(counts)
    mu = [[sums[b * taps + i] / counts[b] for i in range(taps)] for b in range(2)]
    pairs = [(i, j) for i in range(taps) for j in range(i, taps)]
    cov = [[0.0] * taps for _ in range(taps)]
    for f, (i, j) in enumerate(pairs):
        means = sum(counts[b] * mu[b][i] * mu[b][j] for b in range(2))
        cov[i][j] = cov[j][i] = (products[f] - means) / total

    # cholesky in time order, oldest sample first
    last = taps - 1
    upper = [[cov[last - max(s, t)][last - min(s, t)] for t in range(taps)] for s in range(taps)]
    chol = [[0.0] * taps for _ in range(taps)]
    for t in range(taps):
        d = upper[t][t] - sum(chol[t][k] ** 2 for k in range(t))
        if d < dm.MIN_PIVOT / 256:
            return None
        chol[t][t] = math.sqrt(d)
        for u in range(t + 1, taps):
            chol[u][t] = (upper[u][t] - sum(chol[u][k] * chol[t][k] for k in range(t))) / chol[t][t]

    # last row of the inverse factor
    inverse = [0.0] * taps
    inverse[last] = 1.0 / chol[last][last]
    for t in range(taps - 2, -1, -1):
        inverse[t] = -sum(inverse[u] * chol[u][t] for u in range(t + 1, taps)) / chol[t][t]

    coefs = [dm.GAIN * inverse[last - i] for i in range(taps)]
    branch_means = [sum(c * (mu[b][i] + dm.reference_level(pattern, b, i)) for i, c in enumerate(coefs))
                    for b in range(2)]
    return dm.PatternParams(coefs, branch_means, 32.0 * math.log(chol[last][last]))


def float_detect(samples, params):
    taps = len(params[0].coefs)
    padded = [0] * (taps - 1) + list(samples)
    pm = [0.0] * dm.STATES
    hard = [0] * dm.STATES
    rel_ages = [[0] * (dm.AGES - 3) for _ in range(dm.STATES)]
    full = [dm.REL_MAX] * dm.STATES
    out = []

    for k in range(len(samples)):
        window = [padded[k + taps - 1 - i] for i in range(taps)]
        bm = [0.0] * 16
        for p, (coefs, means, lv) in enumerate(params):
            w = sum(c * x for c, x in zip(coefs, window))
            for beta in range(2):
                e = w - means[beta]
                bm[8 * beta + p] = e * e / 4 + lv

        new_pm = [0.0] * dm.STATES
        dec = [0] * dm.STATES
        for s in range(dm.STATES):
            cand0 = pm[s >> 1] + bm[s]
            cand1 = pm[4 + (s >> 1)] + bm[8 + s]
            dec[s] = 1 if cand0 - cand1 > 0 else 0
            new_pm[s] = cand1 if dec[s] else cand0
        low = min(new_pm)
        pm = [v - low for v in new_pm]

        # hard bits only, so the reliability update is left out
        hard, rel_ages = dm.sova_step(hard, rel_ages, dec, full)
        if k >= dm.AGES - 1:
            out.append(((hard[0] >> (dm.AGES - 1)) & 1, 0))

    final = min(range(dm.STATES), key=lambda s: (pm[s], s))
    for age in range(dm.AGES - 2, -1, -1):
        out.append((dm.survivor_bit(hard, rel_ages, final, age)[0], 0))
    return out


# mean square error of the filter's prediction of the newest sample, in sample units
def prediction_power(codewords, params, fixed_point):
    totals = [[0.0, 0] for _ in range(dm.PATTERNS)]
    for bits, samples in codewords:
        for k in range(dm.ADAPT_START, len(samples)):
            p = 4 * bits[k - 2] + 2 * bits[k - 1] + bits[k]
            coefs, means, _ = params[p]
            if fixed_point:
                w = sum(dm.rsh(c * samples[k - i], 8) for i, c in enumerate(coefs))
                error = (w - means[bits[k - 3]]) * 256 / coefs[0]
            else:
                w = sum(c * samples[k - i] for i, c in enumerate(coefs))
                error = (w - means[bits[k - 3]]) / coefs[0]
            totals[p][0] += error * error
            totals[p][1] += 1
    return [total / count for total, count in totals]


def test_saturated_newest_coefficient_at_sigma_3():
    channel = Channel(seed=SEED, sigma=[SIGMA] * dm.PATTERNS)
    model = dm.DdnpModel()
    load_context(model, CONTEXT, initial_pa(channel))

    # closed-loop adaptation on the detected bits
    for _ in range(ADAPT_CODEWORDS):
        _, samples = channel.codeword()
        model.process(samples, CONTEXT, True, True)

    # both parameter sets from the same statistics, held for the measurement
    fixed = []
    exact = []
    for p in range(dm.PATTERNS):
        st0_word = model.read_mem(0, 8 * CONTEXT + p)
        st1_word = model.read_mem(1, 8 * CONTEXT + p)
        words = dm.refresh(st0_word, st1_word, p)
        assert words is not None, "pattern %d kept its words" % p
        fixed.append(dm.PatternParams(dm.decode_pa0(words[0]), *dm.decode_pa1(words[1])))
        exact.append(float_refresh(st0_word, st1_word, p))
        assert exact[-1] is not None, "pattern %d has no floating-point refresh" % p

    # error rates on the same codewords
    codewords = [channel.codeword() for _ in range(MEASURE_CODEWORDS)]
    fixed_errors = sum(bit_errors(bits, dm.detect(samples, fixed)) for bits, samples in codewords)
    exact_errors = sum(bit_errors(bits, float_detect(samples, exact)) for bits, samples in codewords)
    total = MEASURE_CODEWORDS * dm.CODEWORD

    fixed_power = prediction_power(codewords, fixed, True)
    exact_power = prediction_power(codewords, exact, False)
    loss_db = [10 * math.log10(a / b) for a, b in zip(fixed_power, exact_power)]

    print()
    print("sigma %.1f, %d codewords adapted, %d bits measured" % (SIGMA, ADAPT_CODEWORDS, total))
    print("fixed point, saturating:   %d errors, bit error rate %.2e" % (fixed_errors, fixed_errors / total))
    print("floating point, unlimited: %d errors, bit error rate %.2e" % (exact_errors, exact_errors / total))
    for p in range(dm.PATTERNS):
        print("pattern %d sigma %.2f, newest coefficient %.3f (unlimited %.3f), "
              "mean square prediction error %.2f and %.2f, %+.2f dB" % (
                  p, dm.GAIN / exact[p].coefs[0], fixed[p].coefs[0] / 256, exact[p].coefs[0],
                  fixed_power[p], exact_power[p], loss_db[p]))

    # every pattern is below the operating range
    assert all(params.coefs[0] == NEWEST_LIMIT for params in fixed)
    assert all(params.coefs[0] > NEWEST_LIMIT / 256 for params in exact)

    assert fixed_errors == 0
    assert exact_errors == 0
    assert all(loss <= LOSS_BAND_DB[1] for loss in loss_db), loss_db
    assert LOSS_BAND_DB[0] <= max(loss_db), loss_db

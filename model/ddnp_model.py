import math
import sys
from collections import namedtuple

CODEWORD = 4096
STATES = 8
PATTERNS = 8
AGES = 25
UPDATE_WINDOW = 8
PM_MOD = 4096
BM_MAX = 511
REL_MAX = 31
ADAPT_START = 64
GAIN = 8
TAPS = 3
MIN_COUNT = 4
MIN_PIVOT = 16

# partial-response target of the reference levels, newest bit first
REFERENCE_TARGET = (22, 44, 22)

# st word shapes per taps: (st0 fields, st0 bits, st1 sum fields, st1 sum bits)
ST_SHAPE = {
    2: (3, 24, 4, 22),
    3: (6, 20, 6, 15),
    4: (10, 12, 8, 11),
}

# release 1.1 cancels a refresh from a PA write that lands while its fold runs
RELEASES = ("1.0", "1.1")

COUNT_BITS = 16
COUNT_MAX = (1 << COUNT_BITS) - 1
ST1_SUM_BASE = 2 * COUNT_BITS

# refresh operation counts per pattern: div, sqrt, mul, add and sub, and the serial sum of their
# latencies over eight patterns, which bounds the engine's count
SCHEDULE = {
    2: {"div": 5, "sqrt": 2, "mul": 29, "add": 12, "serial": 1664},
    3: {"div": 6, "sqrt": 3, "mul": 53, "add": 26, "serial": 2448},
    4: {"div": 7, "sqrt": 4, "mul": 85, "add": 46, "serial": 3408},
}

# cycles of a refresh with no pattern skipped, under the serial sum because
# multiplies overlap the divider, at the package's TAPS
FULL_REFRESH_CYCLES = {3: 2264}

PatternParams = namedtuple("PatternParams", "coefs means lv")


# number helpers

def rsh(v, s):
    if s == 0:
        return v
    if v >= 0:
        return (v + (1 << (s - 1))) >> s
    return -((-v + (1 << (s - 1))) >> s)


def sat(v, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return high if v > high else low if v < low else v


def to_signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def to_field(v, w):
    return v & ((1 << w) - 1)


# parameter words

def encode_pa0(coefs):
    word = 0
    for i, c in enumerate(coefs):
        word |= to_field(c, 10) << (10 * i)
    return word


def decode_pa0(word, taps=TAPS):
    return [to_signed(word >> (10 * i), 10) for i in range(taps)]


def encode_pa1(means, lv):
    return to_field(means[0], 11) | (to_field(means[1], 11) << 11) | ((lv & 0xFF) << 22)


def decode_pa1(word):
    return [to_signed(word, 11), to_signed(word >> 11, 11)], (word >> 22) & 0xFF


def params_from_pa(pa0_words, pa1_words, taps=TAPS):
    params = []
    for p in range(PATTERNS):
        means, lv = decode_pa1(pa1_words[p])
        params.append(PatternParams(decode_pa0(pa0_words[p], taps), means, lv))
    return params


def pa_from_params(params):
    return [(encode_pa0(pp[0]), encode_pa1(pp[1], pp[2])) for pp in params]


# statistics words

def encode_st(fields, exponent, m, base=0):
    word = 0
    for f, v in enumerate(fields):
        word |= to_field(v, m) << (base + m * f)
    return word | ((exponent & 31) << 123)


def decode_st(word, f, m, base=0):
    mantissas = [to_signed(word >> (base + m * i), m) for i in range(f)]
    return mantissas, (word >> 123) & 31


def st_values(word, f, m, base=0):
    mantissas, exponent = decode_st(word, f, m, base)
    return [v << exponent for v in mantissas]


def encode_st1(counts, sums, exponent, m):
    word = encode_st(sums, exponent, m, ST1_SUM_BASE)
    return word | (counts[0] & COUNT_MAX) | ((counts[1] & COUNT_MAX) << COUNT_BITS)


def decode_st1(word, f, m):
    counts = [word & COUNT_MAX, (word >> COUNT_BITS) & COUNT_MAX]
    mantissas, exponent = decode_st(word, f, m, ST1_SUM_BASE)
    return counts, mantissas, exponent


# trellis

def filter_tables(params):
    # rounded products of every pattern and tap, indexed by sample + 128
    tables = []
    for coefs, _, _ in params:
        tables.append([[rsh(c * x, 8) for x in range(-128, 128)] for c in coefs])
    return tables


def filter_step(tables, window):
    return [sum(table[i][window[i] + 128] for i in range(len(table))) for table in tables]


def branch_metrics(w, params):
    bm = [0] * 16
    for p in range(PATTERNS):
        _, means, lv = params[p]
        for beta in range(2):
            e = w[p] - means[beta]
            bm[8 * beta + p] = min(BM_MAX, ((e * e) >> 2) + lv)
    return bm


def modulo_diff(a, b):
    d = (a - b) & (PM_MOD - 1)
    return d - PM_MOD if d >= PM_MOD // 2 else d


def acs_step(pm, bm):
    new_pm = [0] * STATES
    dec = [0] * STATES
    rel = [0] * STATES
    for s in range(STATES):
        half = s >> 1
        cand0 = (pm[half] + bm[s]) & (PM_MOD - 1)
        cand1 = (pm[4 + half] + bm[8 + s]) & (PM_MOD - 1)
        d = modulo_diff(cand0, cand1)
        if d > 0:
            dec[s] = 1
            new_pm[s] = cand1
        else:
            new_pm[s] = cand0
        rel[s] = min(REL_MAX, abs(d) >> 3)
    return new_pm, dec, rel


def best_state(pm):
    best = 0
    for s in range(1, STATES):
        if modulo_diff(pm[s], pm[best]) < 0:
            best = s
    return best


# survivors: hard bits as an integer with bit a holding age a (3..24),
# reliabilities as a list with index a - 3
HARD_MASK = ((1 << AGES) - 1) & ~0xF
WINDOW_BITS = (1 << (UPDATE_WINDOW - 1)) - 1


def sova_step(hard, rel_ages, dec, rel):
    new_hard = [0] * STATES
    new_rel = [None] * STATES
    for s in range(STATES):
        half = s >> 1
        win = 4 * dec[s] + half
        lose = 4 * (1 - dec[s]) + half
        new_hard[s] = ((hard[win] << 1) & HARD_MASK) | (dec[s] << 3)
        r = rel[s]
        ages = [r] + rel_ages[win][:-1]
        # a reliability of 31 can lower nothing, so the window is skipped
        if r < REL_MAX:
            # ages 3 .. U+1 of the predecessors feed ages 4 .. U+2
            diff = ((hard[win] ^ hard[lose]) >> 3) & WINDOW_BITS
            index = 1
            while diff:
                if diff & 1 and ages[index] > r:
                    ages[index] = r
                diff >>= 1
                index += 1
        new_rel[s] = ages
    return new_hard, new_rel


def survivor_bit(hard, rel_ages, s, age):
    if age < 3:
        return (s >> age) & 1, REL_MAX
    return (hard[s] >> age) & 1, rel_ages[s][age - 3]


def llr_of(bit, r):
    return r if bit else -r


def detect(samples, params, trace=None):
    taps = len(params[0][0])
    tables = filter_tables(params)
    padded = [0] * (taps - 1) + list(samples)
    pm = [0] * STATES
    hard = [0] * STATES
    rel_ages = [[0] * (AGES - 3) for _ in range(STATES)]
    out = []
    last = len(samples) - 1

    for k in range(len(samples)):
        window = [padded[k + taps - 1 - i] for i in range(taps)]
        w = filter_step(tables, window)
        bm = branch_metrics(w, params)
        pm, dec, rel = acs_step(pm, bm)
        hard, rel_ages = sova_step(hard, rel_ages, dec, rel)

        step_out = None
        if k >= AGES - 1:
            bit = (hard[0] >> (AGES - 1)) & 1
            r = rel_ages[0][AGES - 4]
            step_out = (bit, llr_of(bit, r))
            out.append(step_out)

        if trace is not None:
            trace.append({"k": k, "x": window, "w": w, "bm": bm, "pm": pm, "dec": dec, "rel": rel,
                          "hard": [hard[s] | s for s in range(STATES)],
                          "reliability": [[REL_MAX] * 3 + rel_ages[s] for s in range(STATES)],
                          "out": step_out})

    # flush from the best final state, oldest age first
    final = best_state(pm)
    flush = []
    for age in range(AGES - 2, -1, -1):
        bit, r = survivor_bit(hard, rel_ages, final, age)
        flush.append((bit, llr_of(bit, r)))
    out.extend(flush)
    if trace is not None:
        trace.append({"k": last, "final": final, "flush": flush})
    return out


def detect_trace(samples, params):
    trace = []
    out = detect(samples, params, trace)
    return out, trace


# adaptation

def reference_level(pattern, beta, tap):
    # bit of age a in the branch: pattern bits 0 to 2, then beta; older bits count as 0
    ages = [pattern & 1, (pattern >> 1) & 1, (pattern >> 2) & 1, beta]
    level = 0
    for lag, weight in enumerate(REFERENCE_TARGET):
        age = tap + lag
        if age <= 3:
            level += weight * (2 * ages[age] - 1)
    return level


def accumulate(samples, bits, taps=TAPS):
    pairs = [(i, j) for i in range(taps) for j in range(i, taps)]
    acc0 = [[0] * len(pairs) for _ in range(PATTERNS)]
    acc1 = [[0] * (2 * taps + 2) for _ in range(PATTERNS)]
    for k in range(ADAPT_START, len(samples)):
        p = 4 * bits[k - 2] + 2 * bits[k - 1] + bits[k]
        beta = bits[k - 3]
        window = [samples[k - i] - reference_level(p, beta, i) for i in range(taps)]
        products = acc0[p]
        for f, (i, j) in enumerate(pairs):
            products[f] += window[i] * window[j]
        sums = acc1[p]
        base = beta * (taps + 1)
        for i in range(taps):
            sums[base + i] += window[i]
        sums[base + taps] += 1
    return list(zip(acc0, acc1))


def fold_fields(old, adds, m):
    new = [o - (o >> 4) + a for o, a in zip(old, adds)]
    low = -(1 << (m - 1))
    high = (1 << (m - 1)) - 1
    exponent = 31
    for e in range(32):
        if all(low <= rsh(v, e) <= high for v in new):
            exponent = e
            break
    return [sat(rsh(v, exponent), m) for v in new], exponent


def fold_count(old, add):
    return min(COUNT_MAX, old - (old >> 4) + add)


def fold(st0_word, st1_word, accumulators, taps=TAPS):
    # acc1 is in the accumulator order: sums of branch 0, count 0, sums of branch 1, count 1
    f0, m0, f1, m1 = ST_SHAPE[taps]
    acc0, acc1 = accumulators
    mantissas, exponent = fold_fields(st_values(st0_word, f0, m0), acc0, m0)
    st0 = encode_st(mantissas, exponent, m0)
    counts, _, _ = decode_st1(st1_word, f1, m1)
    sum_adds = acc1[0:taps] + acc1[taps + 1:2 * taps + 1]
    count_adds = [acc1[taps], acc1[2 * taps + 1]]
    mantissas, exponent = fold_fields(st_values(st1_word, f1, m1, ST1_SUM_BASE), sum_adds, m1)
    new_counts = [fold_count(counts[b], count_adds[b]) for b in range(2)]
    return st0, encode_st1(new_counts, mantissas, exponent, m1)


# refresh engine

class RefreshEngine:
    def __init__(self):
        self.counts = {"div": 0, "sqrt": 0, "mul": 0, "add": 0, "compare": 0, "const_mul": 0}

    def mul(self, a, b, s):
        self.counts["mul"] += 1
        return sat(rsh(a * b, s), 32)

    def div(self, a, b, f):
        self.counts["div"] += 1
        q = (abs(a) << f) // b
        return sat(-q if a < 0 else q, 32)

    def isqrt(self, a):
        self.counts["sqrt"] += 1
        return math.isqrt(a) if a > 0 else 0

    def add(self, a, b):
        self.counts["add"] += 1
        return sat(a + b, 32)

    def sub(self, a, b):
        self.counts["add"] += 1
        return sat(a - b, 32)

    def filtered_mean(self, coefs, mu):
        # products on the shared multiplier, exact sum
        self.counts["mul"] += len(coefs)
        self.counts["add"] += len(coefs) - 1
        return sat(rsh(sum(c * m for c, m in zip(coefs, mu)), 16), 11)

    def log_variance(self, v):
        # the constant multiply by 355 is not a shared multiplier operation
        self.counts["const_mul"] += 1
        self.counts["compare"] += 2
        h = v.bit_length() - 1
        f4 = (v >> (h - 4)) & 15 if h >= 4 else (v << (4 - h)) & 15
        l4 = 16 * (h - 8) + f4
        return min(255, max(0, rsh(l4 * 355, 8)))


def refresh(st0_word, st1_word, pattern, taps=TAPS, engine=None):
    f0, m0, f1, m1 = ST_SHAPE[taps]
    mant0, exp0 = decode_st(st0_word, f0, m0)
    counts, mant1, exp1 = decode_st1(st1_word, f1, m1)
    products = [sat(v << exp0, 32) for v in mant0]
    window = [sat(v << exp1, 32) for v in mant1]
    sums = window[0:taps] + [counts[0]] + window[taps:2 * taps] + [counts[1]]
    return refresh_values(products, sums, pattern, taps, engine)


# None where the pattern keeps its parameter words
def refresh_values(products, sums, pattern, taps=TAPS, engine=None):
    t = taps
    s = [sums[0:t], sums[t + 1:2 * t + 1]]
    n = [sums[t], sums[2 * t + 1]]
    if n[0] < MIN_COUNT or n[1] < MIN_COUNT:
        return None
    eng = engine if engine is not None else RefreshEngine()

    # moments
    total = eng.add(n[0], n[1])
    r = [eng.div(1, n[0], 30), eng.div(1, n[1], 30)]
    r_total = eng.div(1, total, 30)
    mu = [[eng.mul(s[b][i], r[b], 22) for i in range(t)] for b in range(2)]
    raw = [[0] * t for _ in range(t)]
    f = 0
    for i in range(t):
        for j in range(i, t):
            raw[i][j] = eng.mul(products[f], r_total, 22)
            f += 1
    weight = [eng.mul(n[b], r_total, 14) for b in range(2)]
    a = [[eng.mul(mu[b][i], weight[b], 16) for i in range(t)] for b in range(2)]
    cov = [[0] * t for _ in range(t)]
    for i in range(t):
        for j in range(i, t):
            v = eng.sub(raw[i][j], eng.mul(a[0][i], mu[0][j], 8))
            cov[i][j] = eng.sub(v, eng.mul(a[1][i], mu[1][j], 8))
            cov[j][i] = cov[i][j]

    # cholesky in time order, oldest sample first
    cu = [[cov[t - 1 - row][t - 1 - col] for col in range(t)] for row in range(t)]
    chol = [[0] * t for _ in range(t)]
    inv = [0] * t
    for col in range(t):
        d = cu[col][col]
        for k in range(col):
            d = eng.sub(d, eng.mul(chol[col][k], chol[col][k], 8))
        if d < MIN_PIVOT:
            return None
        chol[col][col] = eng.isqrt(sat(d * 256, 32))
        inv[col] = eng.div(1, chol[col][col], 24)
        for row in range(col + 1, t):
            v = cu[row][col]
            for k in range(col):
                v = eng.sub(v, eng.mul(chol[row][k], chol[col][k], 8))
            chol[row][col] = eng.mul(v, inv[col], 16)

    # last row of the inverse factor
    g = [0] * t
    g[t - 1] = inv[t - 1]
    for col in range(t - 2, -1, -1):
        v = 0
        for row in range(col + 1, t):
            v = eng.add(v, eng.mul(g[row], chol[row][col], 8))
        g[col] = eng.sub(0, eng.mul(v, inv[col], 16))

    # parameters
    coefs = [sat(eng.mul(g[t - 1 - i], GAIN, 8), 10) for i in range(t)]
    levels = [[256 * reference_level(pattern, b, i) for i in range(t)] for b in range(2)]
    means = [eng.filtered_mean(coefs, [m + level for m, level in zip(mu[b], levels[b])]) for b in range(2)]
    lv = eng.log_variance(chol[t - 1][t - 1])
    return encode_pa0(coefs), encode_pa1(means, lv)


def refresh_counts(taps):
    # drive one pattern through the engine and tally its operations
    f0, m0, f1, m1 = ST_SHAPE[taps]
    pairs = [(i, j) for i in range(taps) for j in range(i, taps)]
    st0 = encode_st([1000 if i == j else 100 for i, j in pairs], 0, m0)
    st1 = encode_st1([50, 50], [10] * taps + [-10] * taps, 0, m1)
    engine = RefreshEngine()
    assert refresh(st0, st1, 0, taps, engine) is not None
    return engine.counts


def serial_cycles(counts, patterns=PATTERNS, overhead=12):
    per_pattern = 18 * (counts["div"] + counts["sqrt"]) + 2 * counts["mul"] + counts["add"] + overhead
    return patterns * per_pattern


# block model

class DdnpModel:
    def __init__(self, taps=TAPS, release="1.0"):
        if release not in RELEASES:
            raise ValueError("release %r" % release)
        self.taps = taps
        self.release = release
        self.st0 = [0] * 256
        self.st1 = [0] * 256
        self.pa0 = [0] * 256
        self.pa1 = [0] * 256
        self.pending = None
        self.pending_context = None
        self.number = 0

    def memory(self, target):
        if target not in (0, 1, 2, 3):
            raise ValueError("memory target %r" % target)
        return (self.st0, self.st1, self.pa0, self.pa1)[target]

    # a write to the context of a refresh that has not been applied yet cancels it
    def write_mem(self, target, addr, value):
        width = 128 if target < 2 else 64
        self.memory(target)[addr] = value & ((1 << width) - 1)
        if self.pending is not None and addr // PATTERNS == self.pending_context:
            self.pending = None

    def read_mem(self, target, addr):
        return self.memory(target)[addr]

    def shadow(self, context):
        base = 8 * context
        return params_from_pa(self.pa0[base:base + 8], self.pa1[base:base + 8], self.taps)

    # Writes are the APB writes that land once this codeword has started
    # detection and before its fold starts. They wait for the refresh from the
    # fold before, and cancel neither that refresh nor this codeword's own.
    # Fold writes land from the first cycle of the fold until it is done. Release
    # 1.0 takes them as writes, and 1.1 as writes after the fold, which cancel
    # the refresh from it.
    def process(self, samples, context, adapt, refresh, trace=None, writes=(), fold_writes=()):
        base = 8 * context
        params = self.shadow(context)

        if self.pending is not None:
            for addr, (pa0_word, pa1_word) in self.pending:
                self.pa0[addr] = pa0_word
                self.pa1[addr] = pa1_word
            self.pending = None

        early = list(writes)
        if self.release == "1.0":
            early += fold_writes
        for target, addr, value in early:
            self.write_mem(target, addr, value)

        out = detect(samples, params, trace)

        if adapt:
            bits = [bit for bit, _ in out]
            accumulators = accumulate(samples, bits, self.taps)
            for p in range(PATTERNS):
                self.st0[base + p], self.st1[base + p] = fold(
                    self.st0[base + p], self.st1[base + p], accumulators[p], self.taps)
            if refresh:
                self.pending = self.refresh_context(context)
                self.pending_context = context

        if self.release != "1.0":
            for target, addr, value in fold_writes:
                self.write_mem(target, addr, value)

        self.number += 1
        return out

    def refresh_context(self, context):
        results = []
        for addr in range(8 * context, 8 * context + PATTERNS):
            result = refresh(self.st0[addr], self.st1[addr], addr % PATTERNS, self.taps)
            if result is not None:
                results.append((addr, result))
        return results

    def reset_core(self):
        self.pending = None
        self.number = 0


# command line

def format_words(words):
    return " ".join("0x%x" % w for w in words)


def print_trace_step(step):
    x = ",".join(str(v) for v in step["x"])
    w = ",".join(str(v) for v in step["w"])
    bm = ",".join(str(v) for v in step["bm"])
    pm = ",".join(str(v) for v in step["pm"])
    dec = "".join(str(v) for v in step["dec"])
    rel = ",".join(str(v) for v in step["rel"])
    out = "-" if step["out"] is None else "%d,%+d" % step["out"]
    print("k=%d x=%s w=%s bm=%s pm=%s dec=%s rel=%s out=%s" % (step["k"], x, w, bm, pm, dec, rel, out))


def main(argv=None):
    import argparse

    parser = argparse.ArgumentParser(prog="python3 -m model.ddnp_model")
    parser.add_argument("--taps", type=int, default=TAPS, choices=sorted(ST_SHAPE))
    commands = parser.add_subparsers(dest="command", required=True)

    cmd = commands.add_parser("refresh", help="PA words of one pattern from its ST words")
    cmd.add_argument("pattern", type=int, choices=range(PATTERNS))
    cmd.add_argument("st0", type=lambda s: int(s, 16))
    cmd.add_argument("st1", type=lambda s: int(s, 16))

    cmd = commands.add_parser("fold", help="fold accumulators into one pattern's ST words")
    cmd.add_argument("st0", type=lambda s: int(s, 16))
    cmd.add_argument("st1", type=lambda s: int(s, 16))
    cmd.add_argument("acc0", help="ST0 accumulators, comma separated, in word order")
    cmd.add_argument("acc1", help="ST1 accumulators, comma separated: sums of branch 0, count 0, "
                                  "sums of branch 1, count 1")

    cmd = commands.add_parser("detect-trace", help="internals of a synthetic codeword")
    cmd.add_argument("seed", type=int)
    cmd.add_argument("--steps", type=int, default=40)
    cmd.add_argument("--flush", action="store_true", help="also print the final state and the flush")
    cmd.add_argument("--survivors", action="store_true", help="also print the survivors of every state")

    args = parser.parse_args(argv)
    taps = args.taps
    f0, m0, f1, m1 = ST_SHAPE[taps]

    if args.command == "refresh":
        engine = RefreshEngine()
        result = refresh(args.st0, args.st1, args.pattern, taps, engine)
        if result is None:
            print("skip")
            return 0
        pa0_word, pa1_word = result
        means, lv = decode_pa1(pa1_word)
        print("pa0 0x%016x coefs %s" % (pa0_word, decode_pa0(pa0_word, taps)))
        print("pa1 0x%016x means %s lv %d" % (pa1_word, means, lv))
        print("ops " + " ".join("%s=%d" % item for item in engine.counts.items()))
        return 0

    if args.command == "fold":
        acc0 = [int(v, 0) for v in args.acc0.split(",")]
        acc1 = [int(v, 0) for v in args.acc1.split(",")]
        if len(acc0) != f0 or len(acc1) != 2 * taps + 2:
            parser.error("taps %d needs %d and %d accumulators" % (taps, f0, 2 * taps + 2))
        if acc1[taps] < 0 or acc1[2 * taps + 1] < 0:
            parser.error("branch counts must not be negative")
        st0_word, st1_word = fold(args.st0, args.st1, (acc0, acc1), taps)
        mantissas, exponent = decode_st(st0_word, f0, m0)
        print("st0 0x%032x exponent %d mantissas %s" % (st0_word, exponent, mantissas))
        counts, mantissas, exponent = decode_st1(st1_word, f1, m1)
        print("st1 0x%032x counts %s exponent %d sums %s %s" % (
            st1_word, counts, exponent, mantissas[:taps], mantissas[taps:]))
        return 0

    # detect-trace: parameters trained on the first codewords of the same channel
    from model.channel import Channel, initial_pa

    channel = Channel(seed=args.seed)
    pa_words = initial_pa(channel, taps)
    params = params_from_pa([a for a, _ in pa_words], [b for _, b in pa_words], taps)
    bits, samples = channel.codeword()
    out, trace = detect_trace(samples, params)
    for p, (pa0_word, pa1_word) in enumerate(pa_words):
        print("pattern %d pa0 0x%016x pa1 0x%016x %s" % (p, pa0_word, pa1_word, tuple(params[p])))
    for step in trace[:min(args.steps, len(samples))]:
        print_trace_step(step)
        if args.survivors:
            for s in range(STATES):
                print("  s=%d hard=0x%07x rel=%s" % (s, step["hard"][s], ",".join(str(r) for r in step["reliability"][s])))
    if args.flush:
        final = trace[-1]
        print("final state %d flush %s" % (final["final"], " ".join("%d,%+d" % o for o in final["flush"])))
    errors = sum(1 for b, (d, _) in zip(bits, out) if b != d)
    print("bit errors %d of %d" % (errors, len(bits)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

import copy
import functools
import math
import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import ddnp_model as dm  # noqa: E402
from model.channel import Channel, bit_errors, initial_pa, load_context  # noqa: E402

ST0_T3 = (6, 20)
ST1_T3 = (6, 15)
ST0_T4 = (10, 12)
ST1_T4 = (8, 11)


# number helpers

def test_rsh_rounds_ties_away_from_zero():
    assert dm.rsh(3, 1) == 2
    assert dm.rsh(-3, 1) == -2
    assert dm.rsh(6, 2) == 2
    assert dm.rsh(-6, 2) == -2
    assert dm.rsh(5, 2) == 1
    assert dm.rsh(-5, 2) == -1
    assert dm.rsh(-7, 2) == -2
    assert dm.rsh(-128 * 2, 8) == -1
    assert dm.rsh(-128, 8) == -1
    assert dm.rsh(-127, 8) == 0
    assert dm.rsh(7, 0) == 7
    assert dm.rsh(-7, 0) == -7


def test_sat_clamps_to_twos_complement_range():
    assert dm.sat(127, 8) == 127
    assert dm.sat(128, 8) == 127
    assert dm.sat(-128, 8) == -128
    assert dm.sat(-129, 8) == -128
    assert dm.sat(1 << 40, 32) == (1 << 31) - 1
    assert dm.sat(-(1 << 40), 32) == -(1 << 31)
    assert dm.sat(-600, 10) == -512


# memory words

def test_pa_words_have_the_specified_layout():
    assert dm.encode_pa0([1, -1, -512]) == 1 | (0x3FF << 10) | (0x200 << 20)
    assert dm.encode_pa1([-1, 5], 200) == 0x7FF | (5 << 11) | (200 << 22)
    assert dm.decode_pa0(dm.encode_pa0([205, -3, 511, -512]), taps=4) == [205, -3, 511, -512]
    assert dm.decode_pa0(dm.encode_pa0([205, -3, 511]), taps=3) == [205, -3, 511]
    assert dm.decode_pa1(dm.encode_pa1([-1024, 1023], 255)) == ([-1024, 1023], 255)
    assert dm.decode_pa0(0x3FF | (0x155 << 10), taps=2) == [-1, 0x155]


def test_st_words_have_the_specified_layout():
    word = dm.encode_st([-1, 2, 0, 0, 0, 3], 7, 20)
    assert word == 0xFFFFF | (2 << 20) | (3 << 100) | (7 << 123)
    assert dm.decode_st(word, *ST0_T3) == ([-1, 2, 0, 0, 0, 3], 7)
    assert dm.st_values(word, *ST0_T3)[:2] == [-128, 256]


def test_st1_words_hold_plain_counts_below_the_sums():
    word = dm.encode_st1([65535, 2], [-1, 2, 0, 0, 0, 3], 7, 15)
    assert word == 0xFFFF | (2 << 16) | (0x7FFF << 32) | (2 << 47) | (3 << 107) | (7 << 123)
    assert dm.decode_st1(word, *ST1_T3) == ([65535, 2], [-1, 2, 0, 0, 0, 3], 7)
    # the exponent scales the sums only
    assert dm.st_values(word, *ST1_T3, dm.ST1_SUM_BASE)[:2] == [-128, 256]


@pytest.mark.parametrize("taps, top", [(2, 120), (3, 122), (4, 120)])
def test_st1_sums_end_below_the_exponent(taps, top):
    _, _, f1, m1 = dm.ST_SHAPE[taps]
    word = dm.encode_st1([0, 0], [-1] * f1, 0, m1)
    assert word == (1 << top) - (1 << 32)


# fold

def test_fold_decays_old_values_and_adds_accumulators():
    # old fields 160 and -160 at exponent 0, sums 100 and -3 at exponent 2
    st0 = dm.encode_st([160, -160, 0, 0, 0, 0], 0, 20)
    st1 = dm.encode_st1([1000, 7], [100, -3, 0, 0, 0, 0], 2, 15)
    new0, new1 = dm.fold(st0, st1, ([5, 5, 0, 0, 0, 0], [1, 2, 0, 252, 9, 0, 0, 3]), taps=3)
    # 160 - 10 + 5 and -160 + 10 + 5
    assert dm.decode_st(new0, *ST0_T3) == ([155, -145, 0, 0, 0, 0], 0)
    # 400 - 25 + 1, -12 - (-1) + 2 and 9 for branch 1, counts 1000 - 62 + 252 and 7 + 3
    assert dm.decode_st1(new1, *ST1_T3) == ([1190, 10], [376, -9, 0, 9, 0, 0], 0)


def st1_sums_after(sums, taps=3):
    # fold sums into an empty ST1 word, with no counts
    f0, _, f1, m1 = dm.ST_SHAPE[taps]
    acc1 = sums[:taps] + [0] + sums[taps:] + [0]
    _, word = dm.fold(0, 0, ([0] * f0, acc1), taps)
    return dm.decode_st1(word, f1, m1)[1:]


def test_fold_picks_the_smallest_exponent_that_fits():
    def exponent_for(value):
        return st1_sums_after([0, 0, 0, 0, 0, value])

    assert exponent_for(16383) == ([0, 0, 0, 0, 0, 16383], 0)
    assert exponent_for(16384) == ([0, 0, 0, 0, 0, 8192], 1)
    assert exponent_for(-16384) == ([0, 0, 0, 0, 0, -16384], 0)
    assert exponent_for(-16385) == ([0, 0, 0, 0, 0, -8193], 1)
    assert exponent_for(3 << 20) == ([0, 0, 0, 0, 0, 12288], 8)


def test_fold_rounds_to_nearest_with_ties_away_from_zero():
    # at exponent 2: 1.5, -1.5, 0.5, -0.5 and 1.75
    assert st1_sums_after([40000, 6, -6, 2, -2, 7]) == ([10000, 2, -2, 1, -1, 2], 2)
    # -0.25 and 0.25 round to 0, -0.75 to -1
    assert st1_sums_after([40000, -1, 1, -3, 0, 0]) == ([10000, 0, 0, -1, 0, 0], 2)


def test_fold_exponent_grows_where_rounding_leaves_the_range():
    # 32767 >> 1 fits 15 bits, but rounds up to 16384
    assert st1_sums_after([32767, 0, 0, 0, 0, 0]) == ([8192, 0, 0, 0, 0, 0], 2)
    # the other fields are rounded once from the sum: 5 / 4 gives 1, where 5 / 2 = 3 then 3 / 2 gives 2
    assert st1_sums_after([32767, 5, -5, 6, 0, 0]) == ([8192, 1, -1, 2, 0, 0], 2)
    # the same at 4 taps, with the 12-bit products of ST0 and the 11-bit sums of ST1
    st0, st1 = dm.fold(0, 0, ([4095, 3] + [0] * 8, [2047, -3, 0, 0, 0, 0, 0, 0, 0, 0]), taps=4)
    assert dm.decode_st(st0, *ST0_T4) == ([1024, 1] + [0] * 8, 2)
    assert dm.decode_st1(st1, *ST1_T4)[1:] == ([512, -1, 0, 0, 0, 0, 0, 0], 2)


def test_fold_exponent_can_stay_below_the_floor_exponent():
    # -65537 / 4 = -16384.25 fits once rounded, where a floor needs exponent 3
    assert st1_sums_after([-65537, 1, 2, 0, 0, 0]) == ([-16384, 0, 1, 0, 0, 0], 2)
    # -2049 / 2 ties to -1025, out of 11 bits, and -4097 / 4 rounds into range
    _, st1 = dm.fold(0, 0, ([0] * 10, [-2049, 0, 0, 0, 0, 0, 0, 0, 0, 0]), taps=4)
    assert dm.decode_st1(st1, *ST1_T4)[1:] == ([-512, 0, 0, 0, 0, 0, 0, 0], 2)
    _, st1 = dm.fold(0, 0, ([0] * 10, [-4097, 0, 0, 0, 0, 0, 0, 0, 0, 0]), taps=4)
    assert dm.decode_st1(st1, *ST1_T4)[1:] == ([-1024, 0, 0, 0, 0, 0, 0, 0], 2)


def test_repeated_folds_carry_no_standing_bias():
    # a noisy branch sum folded 600 times against the exact recursion, in units of the exponent
    rng = random.Random(7)
    f0, m0, f1, m1 = dm.ST_SHAPE[4]
    st1 = 0
    exact = 0.0
    errors = []
    for n in range(600):
        add = int(rng.gauss(100000, 2000))
        _, st1 = dm.fold(0, st1, ([0] * f0, [add, 0, 0, 0, 100, -add, 0, 0, 0, 100]), taps=4)
        exact += add - exact / 16
        mantissas, exponent = dm.decode_st1(st1, f1, m1)[1:]
        if n >= 100:
            errors.append((mantissas[0] * 2 ** exponent - exact) / 2 ** exponent)
            assert mantissas[4] == -mantissas[0]
    assert exponent == 11
    assert abs(sum(errors) / len(errors)) < 1
    assert max(abs(e) for e in errors) < 4


def test_fold_exponent_saturates_at_31():
    old = dm.encode_st1([0, 0], [16383, -16384, 0, 0, 0, 0], 31, 15)
    _, word = dm.fold(0, old, ([0] * 6, [1 << 46, -(1 << 46), 0, 0, 0, 0, 0, 0]), taps=3)
    assert dm.decode_st1(word, *ST1_T3) == ([0, 0], [16383, -16384, 0, 0, 0, 0], 31)


def test_counts_fold_alone_and_saturate():
    def counts_after(old, adds):
        st1 = dm.encode_st1(old, [0] * 6, 0, 15)
        _, word = dm.fold(0, st1, ([0] * 6, [0, 0, 0, adds[0], 0, 0, 0, adds[1]]), taps=3)
        return dm.decode_st1(word, *ST1_T3)[0]

    # 65535 - 4095 + 4096 saturates, and 64512 - 4032 + 4032 is the steady state
    assert counts_after([65535, 64512], [4096, 4032]) == [65535, 64512]
    assert counts_after([65535, 0], [4094, 65535]) == [65534, 65535]
    # the decay floors: 15 loses nothing, 16 loses 1
    assert counts_after([15, 16], [0, 0]) == [15, 15]


def test_sum_exponent_ignores_the_counts():
    # counts near the limit leave small sums at exponent 0
    _, word = dm.fold(0, 0, ([0] * 6, [-5, 7, 0, 65535, 3, 0, 0, 40000]), taps=3)
    assert dm.decode_st1(word, *ST1_T3) == ([65535, 40000], [-5, 7, 0, 3, 0, 0], 0)
    # and sums at exponent 8 keep the counts exact
    _, word = dm.fold(0, 0, ([0] * 6, [3 << 20, 0, 0, 4031, -129, 0, 0, 1]), taps=3)
    assert dm.decode_st1(word, *ST1_T3) == ([4031, 1], [12288, 0, 0, -1, 0, 0], 8)


# add-compare-select

def test_acs_tie_keeps_the_upper_predecessor():
    pm = [100, 0, 0, 0, 90, 0, 0, 0]
    bm = [0] * 16
    bm[0] = 10
    bm[8] = 20
    new_pm, dec, rel = dm.acs_step(pm, bm)
    assert (new_pm[0], dec[0], rel[0]) == (110, 0, 0)


def test_acs_decides_for_the_smaller_candidate_with_reliability():
    pm = [100, 0, 0, 0, 50, 0, 0, 0]
    bm = [0] * 16
    bm[1] = 3
    bm[9] = 2
    new_pm, dec, rel = dm.acs_step(pm, bm)
    # state 1 compares 103 against 52
    assert (new_pm[1], dec[1], rel[1]) == (52, 1, 6)
    # state 0 compares 100 against 50 with no metric
    assert (new_pm[0], dec[0], rel[0]) == (50, 1, 6)
    # states 2 and 3 compare 0 against 0
    assert (dec[2], rel[2]) == (0, 0)


def test_acs_compares_modulo_4096_across_the_wrap():
    pm = [4090, 0, 0, 0, 4000, 0, 0, 0]
    bm = [0] * 16
    bm[0] = 10
    new_pm, dec, rel = dm.acs_step(pm, bm)
    # 4100 wraps to 4, which is still 100 above 4000
    assert (new_pm[0], dec[0], rel[0]) == (4000, 1, 12)
    pm = [4000, 0, 0, 0, 4090, 0, 0, 0]
    bm[0] = 0
    bm[8] = 10
    new_pm, dec, rel = dm.acs_step(pm, bm)
    assert (new_pm[0], dec[0], rel[0]) == (4000, 0, 12)


def test_acs_reliability_saturates_at_31():
    pm = [0, 0, 0, 0, 2000, 0, 0, 0]
    new_pm, dec, rel = dm.acs_step(pm, [0] * 16)
    assert (dec[0], rel[0]) == (0, 31)


def test_best_state_uses_the_modulo_order_and_lowest_index():
    assert dm.best_state([10, 4090, 20, 4095, 4090, 30, 40, 50]) == 1
    assert dm.best_state([5, 7, 5, 9, 8, 6, 5, 5]) == 0
    assert dm.best_state([9, 7, 5, 9, 8, 6, 5, 5]) == 2


# soft output

def test_sova_exchange_on_a_hand_case():
    hard = [0] * 8
    rel_ages = [[20] * 22 for _ in range(8)]
    # state 4 differs from state 0 at ages 5, 9 and 10
    hard[4] = (1 << 5) | (1 << 9) | (1 << 10)
    rel_ages[0][5 - 3] = 3
    dec = [0] * 8
    rel = [7] * 8
    new_hard, new_rel = dm.sova_step(hard, rel_ages, dec, rel)

    # state 0 keeps predecessor 0 and loses against predecessor 4
    assert new_hard[0] == 0
    assert new_rel[0][0] == 7
    # age 6 had reliability 3, below the decision's 7
    assert new_rel[0][6 - 3] == 3
    # age 10 is the last one in the update window
    assert new_rel[0][10 - 3] == 7
    # age 11 lies beyond the window
    assert new_rel[0][11 - 3] == 20
    assert new_rel[0][4 - 3] == 20

    # state 1 takes predecessor 4, whose bits move one age up
    dec[1] = 1
    rel[1] = 31
    new_hard, new_rel = dm.sova_step(hard, rel_ages, dec, rel)
    assert new_hard[1] == (1 << 3) | (1 << 6) | (1 << 10) | (1 << 11)
    assert new_rel[1][:9] == [31] + [20] * 8


def test_sova_drops_the_oldest_age():
    hard = [1 << 24] * 8
    rel_ages = [[5] * 22 for _ in range(8)]
    new_hard, _ = dm.sova_step(hard, rel_ages, [0] * 8, [31] * 8)
    assert new_hard == [0] * 8


def test_first_steps_of_a_codeword_by_hand():
    params = [dm.PatternParams([256, 100, 64], [10 * p, -10 * p], p) for p in range(8)]
    _, trace = dm.detect_trace([20, -40, -2] + [0] * 30, params)
    # window 20, 0, 0 gives w = 20 for every pattern
    assert trace[0]["w"] == [20] * 8
    # pattern 3: e = 20 - 30 gives 25 + 3, and e = 20 + 30 saturates
    assert trace[0]["bm"][3] == 28
    assert trace[0]["bm"][11] == 511
    assert trace[0]["bm"][9] == ((20 + 10) ** 2 >> 2) + 1
    assert trace[0]["pm"][3] == 28
    assert (trace[0]["dec"][3], trace[0]["rel"][3]) == (0, 31)
    # -40 + rsh(2000, 8), then -2 + rsh(-4000, 8) + rsh(1280, 8)
    assert trace[1]["w"] == [-32] * 8
    assert trace[2]["w"] == [-13] * 8
    # rsh(-200, 8) + rsh(-2560, 8), then a tie at rsh(-128, 8)
    assert trace[3]["w"] == [-11] * 8
    assert trace[4]["w"] == [-1] * 8


def test_detect_output_order_and_flush():
    rng = random.Random(5)
    bits = [rng.randrange(2) for _ in range(40)]
    samples = [30 * (2 * b - 1) for b in bits]
    # one tap and means of +/-30 by the newest bit
    params = [dm.PatternParams([256, 0, 0], [30 * (2 * (p & 1) - 1)] * 2, 0) for p in range(8)]
    out, trace = dm.detect_trace(samples, params)
    assert len(out) == 40
    assert [b for b, _ in out] == bits
    assert all(llr == (31 if b else -31) for b, llr in out)
    assert trace[23]["out"] is None
    assert trace[24]["out"] == out[0]
    assert trace[-1]["flush"] == out[-24:]


def reference_detect(samples, params):
    # the soft output written out plainly, with survivors of all 25 ages
    taps = len(params[0][0])
    pm = [0] * 8
    hard = [[(s >> a) & 1 if a < 3 else 0 for a in range(25)] for s in range(8)]
    rel_ages = [[31 if a < 3 else 0 for a in range(25)] for _ in range(8)]
    out = []
    for k in range(len(samples)):
        x = [samples[k - i] if k - i >= 0 else 0 for i in range(taps)]
        w = [sum(dm.rsh(c * xi, 8) for c, xi in zip(params[p][0], x)) for p in range(8)]
        bm = [min(511, ((w[j % 8] - params[j % 8][1][j // 8]) ** 2 >> 2) + params[j % 8][2]) for j in range(16)]
        new_pm, new_hard, new_rel = [], [], []
        for s in range(8):
            cand = [(pm[4 * x + (s >> 1)] + bm[8 * x + s]) % 4096 for x in (0, 1)]
            d = (cand[0] - cand[1]) % 4096
            d = d - 4096 if d >= 2048 else d
            dec = 1 if d > 0 else 0
            r = min(31, abs(d) >> 3)
            win = 4 * dec + (s >> 1)
            lose = 4 * (1 - dec) + (s >> 1)
            h = [(s >> a) & 1 for a in range(3)] + [dec] + hard[win][3:24]
            rr = [31, 31, 31, r]
            for a in range(4, 25):
                older = rel_ages[win][a - 1]
                if a <= 10 and hard[win][a - 1] != hard[lose][a - 1]:
                    older = min(older, r)
                rr.append(older)
            new_pm.append(cand[dec])
            new_hard.append(h)
            new_rel.append(rr)
        pm, hard, rel_ages = new_pm, new_hard, new_rel
        if k >= 24:
            out.append((hard[0][24], rel_ages[0][24] if hard[0][24] else -rel_ages[0][24]))
    f = min(range(8), key=lambda s: (sum(1 for t in range(8) if dm.modulo_diff(pm[t], pm[s]) < 0), s))
    out += [(hard[f][a], rel_ages[f][a] if hard[f][a] else -rel_ages[f][a]) for a in range(23, -1, -1)]
    return out


def test_detect_matches_a_plain_reading_on_noisy_samples():
    channel = Channel(seed=9)
    params = dm.params_from_pa(*zip(*initial_pa(channel)))
    noisy = Channel(seed=10, sigma=[24.0] * 8)
    _, samples = noisy.codeword(300)
    out = dm.detect(samples, params)
    assert out == reference_detect(samples, params)
    assert len(set(llr for _, llr in out)) > 20


# adaptation

def test_accumulate_from_step_64_with_detected_patterns():
    samples = [0] * 64 + [3, -2, 5, 1]
    bits = [0] * 63 + [1, 1, 0, 1, 1]
    acc = dm.accumulate(samples, bits, 3)
    # steps 64 to 67 have patterns 3, 6, 5, 3 and branch bits 0, 0, 1, 1, so their
    # windows lose the levels (44, -44, -66), (44, 44, -22), (0, 44, 66) and (44, 0, 22)
    # and leave (-41, 44, 66), (-46, -41, 22), (5, -46, -63) and (-43, 5, -24)
    assert acc[3][1] == [-41, 44, 66, 1, -43, 5, -24, 1]
    assert acc[3][0] == [3530, -2019, -1674, 1961, 2784, 4932]
    assert acc[6][1] == [-46, -41, 22, 1, 0, 0, 0, 0]
    assert acc[6][0] == [2116, 1886, -1012, 1681, -902, 484]
    assert acc[5][1] == [0, 0, 0, 0, 5, -46, -63, 1]
    assert acc[5][0] == [25, -230, -315, 2116, 2898, 3969]
    assert all(acc[p] == ([0] * 6, [0] * 8) for p in (0, 1, 2, 4, 7))


def test_reference_levels_follow_the_target():
    assert dm.REFERENCE_TARGET == (22, 44, 22)
    for pattern in range(8):
        for beta in range(2):
            signs = [2 * ((pattern >> age) & 1) - 1 for age in range(3)] + [2 * beta - 1]
            for tap in range(4):
                level = sum(h * signs[tap + lag] for lag, h in enumerate((22, 44, 22)) if tap + lag <= 3)
                assert dm.reference_level(pattern, beta, tap) == level, (pattern, beta, tap)
    assert [dm.reference_level(7, 1, i) for i in range(4)] == [88, 88, 66, 22]
    assert [dm.reference_level(0, 0, i) for i in range(4)] == [-88, -88, -66, -22]
    assert [dm.reference_level(2, 0, i) for i in range(4)] == [0, -44, -66, -22]
    assert [dm.reference_level(5, 1, i) for i in range(4)] == [0, 44, 66, 22]
    assert [dm.reference_level(6, 0, i) for i in range(4)] == [44, 44, -22, -22]
    # levels within +/-88 keep the deviations of 8-bit samples in -216 .. 215
    levels = [dm.reference_level(p, b, i) for p in range(8) for b in range(2) for i in range(4)]
    assert (min(levels), max(levels)) == (-88, 88)


# refresh

def test_refresh_engine_operations():
    engine = dm.RefreshEngine()
    assert engine.div(1, 3, 4) == 5
    assert engine.div(-1, 3, 4) == -5
    assert engine.div(1, 1, 31) == (1 << 31) - 1
    assert engine.mul(3, 1, 1) == 2
    assert engine.mul(-3, 1, 1) == -2
    assert engine.mul(1 << 20, 1 << 20, 0) == (1 << 31) - 1
    assert engine.mul(-(1 << 20), 1 << 20, 8) == -(1 << 31)
    assert [engine.isqrt(v) for v in (-5, 0, 15, 16)] == [0, 0, 3, 4]
    assert engine.add((1 << 31) - 1, 1) == (1 << 31) - 1
    assert engine.sub(-(1 << 31), 1) == -(1 << 31)


def test_log_variance_estimate():
    engine = dm.RefreshEngine()
    # h = 11, f4 = 4, L4 = 52: rsh(52 * 355, 8) = 72
    assert engine.log_variance(2560) == 72
    # h = 12, f4 = 3, L4 = 67: 93
    assert engine.log_variance(5000) == 93
    # the largest square root of a 32-bit value
    assert engine.log_variance(46340) == 164
    # h = 15, f4 = 3, L4 = 115: 40825 / 256 = 159.47
    assert engine.log_variance(40000) == 159
    assert engine.log_variance(300) == 3
    assert engine.log_variance(256) == 0
    assert engine.log_variance(1) == 0


def white_noise_words(sigma_squared=100, count=1000, mean=10):
    # exact statistics of white noise with branch means of +mean and -mean
    total = 2 * count
    pairs = [(i, j) for i in range(3) for j in range(i, 3)]
    products = [total * sigma_squared * (i == j) + total * mean * mean for i, j in pairs]
    sums = [count * mean] * 3 + [-count * mean] * 3
    return dm.encode_st(products, 0, 20), dm.encode_st1([count, count], sums, 0, 15)


@pytest.mark.parametrize("pattern, means", [(2, [8, -8]), (7, [78, 62]), (0, [-62, -78])])
def test_refresh_of_white_noise(pattern, means):
    pa0_word, pa1_word = dm.refresh(*white_noise_words(), pattern, taps=3)
    # C = 25600 on the diagonal gives L = 2560 and inv = 6553, so c[0] = 8 / sigma in Q8,
    # and lv = 16 ln(sigma^2) = 74 within the log2 estimate
    assert dm.decode_pa0(pa0_word, taps=3) == [205, 0, 0]
    # rsh(205 * (+/-2560 + 256 * level), 16) with a newest level of 0, 88 and -88
    assert dm.decode_pa1(pa1_word) == (means, 72)


@pytest.mark.parametrize("taps", [2, 3, 4])
def test_refresh_of_sampled_white_noise_after_a_fold(taps):
    rng = random.Random(11)
    samples = [int(round(rng.gauss(0, 10))) for _ in range(4096)]
    bits = [rng.randrange(2) for _ in range(4096)]
    acc = dm.accumulate(samples, bits, taps)
    for p in range(8):
        pa0_word, pa1_word = dm.refresh(*dm.fold(0, 0, acc[p], taps), p, taps)
        coefs = dm.decode_pa0(pa0_word, taps)
        means, lv = dm.decode_pa1(pa1_word)
        assert abs(coefs[0] - 205) <= 25
        assert all(abs(c) <= 30 for c in coefs[1:])
        assert abs(lv - 72) <= 6
        assert abs(means[0]) <= 4 and abs(means[1]) <= 4


def correlated_words():
    # mean deviations (20, 10) and (-20, 10), covariance 100 and 64 with 40 between the
    # newest sample and the one before
    st0 = dm.encode_st([1000000, 80000, 328000], 0, 24)
    st1 = dm.encode_st1([1000, 1000], [20000, 10000, -20000, 10000], 0, 22)
    return st0, st1


def test_refresh_of_correlated_noise_with_two_taps():
    pa0_word, pa1_word = dm.refresh(*correlated_words(), 2, taps=2)
    # C = 25600, 10240 and 16384 in Q8, L = 2048, 1280 and 2217, g = (-4729, 7567)
    assert dm.decode_pa0(pa0_word, taps=2) == [236, -148]
    # pattern 2 has levels (0, -44) on branch 0 and (0, 0) on branch 1:
    # rsh(236 * 5120 - 148 * (2560 - 256 * 44), 16) and rsh(-236 * 5120 - 148 * 2560, 16)
    assert dm.decode_pa1(pa1_word) == ([38, -24], 68)


def pivot_words(products):
    # 1024 samples a branch and zero sums make C = P / 8 exactly, in Q8
    return dm.encode_st(products, 0, 24), dm.encode_st1([1024, 1024], [0] * 4, 0, 22)


def test_refresh_keeps_the_words_below_a_first_pivot_of_16():
    engine = dm.RefreshEngine()
    assert dm.refresh(*pivot_words([8 * 25600, 0, 8 * 15]), 2, taps=2, engine=engine) is None
    assert engine.counts["sqrt"] == 0
    pa0_word, pa1_word = dm.refresh(*pivot_words([8 * 25600, 0, 8 * 16]), 2, taps=2)
    # the older sample gives L = 64, and the newest one 2560 and c[0] = 205
    assert dm.decode_pa0(pa0_word, taps=2) == [205, 0]
    assert dm.decode_pa1(pa1_word) == ([0, 0], 72)


def test_refresh_keeps_the_words_below_a_last_pivot_of_16():
    # the newest sample repeats the older one, plus a variance of 15/256 or 16/256
    engine = dm.RefreshEngine()
    assert dm.refresh(*pivot_words([8 * 25615, 8 * 25600, 8 * 25600]), 2, taps=2, engine=engine) is None
    assert engine.counts["sqrt"] == 1
    pa0_word, pa1_word = dm.refresh(*pivot_words([8 * 25616, 8 * 25600, 8 * 25600]), 2, taps=2)
    # L = 2560, 2560 and 64, inv = 6553 and 262144, g = (-262120, 262144) saturate
    assert dm.decode_pa0(pa0_word, taps=2) == [511, -512]
    # rsh(-512 * 256 * -44, 16) for the older level of pattern 2, branch 0, and
    # L4 = -32 clamps lv to 0
    assert dm.decode_pa1(pa1_word) == ([88, 0], 0)


def test_refresh_keeps_the_words_of_a_negative_variance():
    _, st1 = white_noise_words()
    # E = 24320 less 25600 for the branch means leaves -1280 everywhere
    st0 = dm.encode_st([190000] * 6, 0, 20)
    assert dm.refresh(st0, st1, 2, taps=3) is None


def test_refresh_saturates_decoded_statistics_to_32_bits():
    # P[0][0] = 524287 * 2^13 decodes to 2^31 - 1, P[1][1] = P[2][2] = 2^13, and
    # n = 40000 in both branches
    st0 = dm.encode_st([(1 << 19) - 1, 0, 0, 1, 0, 1], 13, 20)
    st1 = dm.encode_st1([40000, 40000], [0] * 6, 20, 15)
    pa0_word, pa1_word = dm.refresh(st0, st1, 2, taps=3)
    # rN = 13421, the older pivots are rsh(8192 * 13421, 22) = 26, and
    # E = rsh((2^31 - 1) * 13421, 22) = 6871552 gives L = 41941 and inv = 400
    assert dm.decode_pa0(pa0_word, taps=3) == [13, 0, 0]
    # h = 15, f4 = 4, L4 = 116
    assert dm.decode_pa1(pa1_word) == ([0, 0], 161)


def test_refresh_decodes_the_counts_unscaled():
    st0, _ = white_noise_words()
    # the sums of the white noise case as 625 and -625 at exponent 4
    st1 = dm.encode_st1([1000, 1000], [625] * 3 + [-625] * 3, 4, 15)
    assert dm.refresh(st0, st1, 7, taps=3) == dm.refresh(*white_noise_words(), 7, taps=3)


def test_refresh_saturates_decoded_sums_to_32_bits():
    # the pattern is kept for its negative variance, so the sums are caught as operands
    operands = []

    class Recorder(dm.RefreshEngine):
        def mul(self, a, b, s):
            operands.append(a)
            return super().mul(a, b, s)

    st0, _ = white_noise_words()
    st1 = dm.encode_st1([1000, 1000], [16383, 1, 0, -16384, 0, 0], 20, 15)
    assert dm.refresh(st0, st1, 2, taps=3, engine=Recorder()) is None
    top = (1 << 31) - 1
    assert operands[:6] == [top, 1 << 20, 0, -top - 1, 0, 0]


def test_refresh_skips_a_pattern_with_a_small_branch_count():
    st0, _ = white_noise_words()
    for counts, skipped in (((3, 100), True), ((100, 3), True), ((4, 4), False), ((0, 0), True)):
        st1 = dm.encode_st1(counts, [0] * 6, 0, 15)
        assert (dm.refresh(st0, st1, 2, taps=3) is None) == skipped


@pytest.mark.parametrize("taps", [2, 3, 4])
def test_refresh_of_exact_statistics_ignores_the_reference_levels(taps, monkeypatch):
    bits, samples = Channel(seed=4).codeword()

    def refreshed():
        accumulators = dm.accumulate(samples, bits, taps)
        results = [dm.refresh_values(*accumulators[p], p, taps) for p in range(8)]
        return [(dm.decode_pa0(pa0, taps), *dm.decode_pa1(pa1)) for pa0, pa1 in results]

    levelled = refreshed()
    # the engine rounds its Q8 moments, so a coefficient or a mean can move by one
    for target in ((0, 0, 0), (25, 40, 20)):
        monkeypatch.setattr(dm, "REFERENCE_TARGET", target)
        for p, (coefs, means, lv) in enumerate(refreshed()):
            assert max(abs(a - b) for a, b in zip(coefs, levelled[p][0])) <= 1, (target, p)
            assert max(abs(a - b) for a, b in zip(means, levelled[p][1])) <= 1, (target, p)
            assert lv == levelled[p][2], (target, p)


# statistics precision

QUIET_CODEWORDS = 32
QUIET_TOLERANCE = 0.1


@functools.lru_cache(maxsize=None)
def quiet_codewords():
    # levels up to +/-100 and a noise variance of 16 on every pattern
    channel = Channel(seed=3, peak=100.0, sigma=[4.0] * 8, correlation=[0.0] * 8)
    return [channel.codeword() for _ in range(QUIET_CODEWORDS)]


def time_order_pivots(cov):
    taps = len(cov)
    upper = [[cov[taps - 1 - max(s, t)][taps - 1 - min(s, t)] for t in range(taps)] for s in range(taps)]
    chol = [[0.0] * taps for _ in range(taps)]
    pivots = []
    for t in range(taps):
        d = upper[t][t] - sum(chol[t][k] ** 2 for k in range(t))
        pivots.append(d)
        chol[t][t] = math.sqrt(d)
        for u in range(t + 1, taps):
            chol[u][t] = (upper[u][t] - sum(chol[u][k] * chol[t][k] for k in range(t))) / chol[t][t]
    return pivots


@functools.lru_cache(maxsize=None)
def exact_pivots(taps):
    # raw samples in floating point, decayed by exactly 1/16 at every fold
    pairs = [(i, j) for i in range(taps) for j in range(i, taps)]
    products = [[0.0] * len(pairs) for _ in range(8)]
    sums = [[[0.0] * taps for _ in range(2)] for _ in range(8)]
    counts = [[0.0, 0.0] for _ in range(8)]
    for bits, samples in quiet_codewords():
        for p in range(8):
            products[p] = [v * 15 / 16 for v in products[p]]
            sums[p] = [[v * 15 / 16 for v in branch] for branch in sums[p]]
            counts[p] = [v * 15 / 16 for v in counts[p]]
        for k in range(dm.ADAPT_START, len(samples)):
            p = 4 * bits[k - 2] + 2 * bits[k - 1] + bits[k]
            beta = bits[k - 3]
            window = [samples[k - i] for i in range(taps)]
            for f, (i, j) in enumerate(pairs):
                products[p][f] += window[i] * window[j]
            for i in range(taps):
                sums[p][beta][i] += window[i]
            counts[p][beta] += 1

    pivots = []
    for p in range(8):
        cov = [[0.0] * taps for _ in range(taps)]
        for f, (i, j) in enumerate(pairs):
            means = sum(sums[p][b][i] * sums[p][b][j] / counts[p][b] for b in range(2))
            cov[i][j] = cov[j][i] = (products[p][f] - means) / sum(counts[p])
        pivots.append(time_order_pivots(cov))
    return pivots


class PivotRecorder(dm.RefreshEngine):
    def __init__(self):
        super().__init__()
        self.pivots = []

    def isqrt(self, a):
        self.pivots.append(a / 65536)
        return super().isqrt(a)


def quiet_misses(taps):
    words = [(0, 0)] * 8
    for bits, samples in quiet_codewords():
        accumulators = dm.accumulate(samples, bits, taps)
        words = [dm.fold(st0, st1, accumulators[p], taps) for p, (st0, st1) in enumerate(words)]

    misses = []
    for p, (st0, st1) in enumerate(words):
        engine = PivotRecorder()
        if dm.refresh(st0, st1, p, taps, engine) is None:
            misses.append((p, "kept"))
            continue
        for t, (model, exact) in enumerate(zip(engine.pivots, exact_pivots(taps)[p])):
            if abs(model - exact) > QUIET_TOLERANCE * exact:
                misses.append((p, t, round(model, 2), round(exact, 2)))
    return misses


# At TAPS 4 the oldest taps carry the signal of bits older than the branch, about 150 times the noise
# of the newest sample, so its second moment keeps a few mantissa bits of ST0, and rounding under 1/16
# forgetting holds it anywhere within 8 steps of its true value. The block therefore uses TAPS 3.
@pytest.mark.parametrize("taps", [3, pytest.param(4, marks=pytest.mark.xfail(
    strict=True, reason="12-bit ST0 fields lose the newest sample's noise at TAPS 4"))])
def test_quiet_patterns_keep_their_covariance_through_the_statistics_store(taps):
    # every pivot within 10% of the exact one, the last being the variance of 16 left
    # in the newest sample
    assert quiet_misses(taps) == []


@pytest.mark.parametrize("taps", [3, 4])
def test_quiet_patterns_lose_their_covariance_without_reference_levels(taps, monkeypatch):
    monkeypatch.setattr(dm, "REFERENCE_TARGET", (0, 0, 0))
    assert quiet_misses(taps) != []


@pytest.mark.parametrize("taps", [2, 3, 4])
def test_refresh_operation_counts_match_the_schedule(taps):
    counts = dm.refresh_counts(taps)
    expected = dm.SCHEDULE[taps]
    assert (counts["div"], counts["sqrt"], counts["mul"], counts["add"]) == (
        expected["div"], expected["sqrt"], expected["mul"], expected["add"])
    assert dm.serial_cycles(counts) == expected["serial"]


# block model

def test_default_taps_is_the_package_value():
    package = Path(__file__).resolve().parents[1] / "rtl" / "ddnp_pkg.sv"
    found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", package.read_text())
    assert int(found.group(1)) == dm.TAPS == 3
    channel = Channel(seed=21)
    model = dm.DdnpModel()
    assert model.taps == 3
    assert len(dm.decode_pa0(initial_pa(channel)[0][0])) == 3


def make_model(seed=21, context=5, release="1.0"):
    channel = Channel(seed=seed)
    model = dm.DdnpModel(release=release)
    load_context(model, context, initial_pa(channel))
    return channel, model


def context_words(model, context):
    return [(model.read_mem(2, 8 * context + p), model.read_mem(3, 8 * context + p)) for p in range(8)]


def test_write_and_read_mask_to_the_memory_width():
    model = dm.DdnpModel()
    model.write_mem(0, 3, (1 << 130) - 1)
    model.write_mem(3, 255, (1 << 70) - 1)
    assert model.read_mem(0, 3) == (1 << 128) - 1
    assert model.read_mem(3, 255) == (1 << 64) - 1
    with pytest.raises(ValueError):
        model.write_mem(4, 0, 1)


def test_refresh_reaches_pa_two_codewords_later():
    channel, model = make_model()
    initial = context_words(model, 5)
    _, samples0 = channel.codeword()
    _, samples1 = channel.codeword()

    model.process(samples0, 5, True, True)
    folded = [(model.read_mem(0, 40 + p), model.read_mem(1, 40 + p)) for p in range(8)]
    assert folded != [(0, 0)] * 8
    assert context_words(model, 5) == initial

    model.process(samples1, 5, False, False)
    expected = [dm.refresh(st0, st1, p) or initial[p] for p, (st0, st1) in enumerate(folded)]
    assert context_words(model, 5) == expected
    assert expected != initial


def test_codeword_detects_with_the_snapshot_before_the_pending_refresh():
    channel, model = make_model()
    codewords = [channel.codeword()[1] for _ in range(3)]
    initial = dm.params_from_pa(model.pa0[40:48], model.pa1[40:48])

    model.process(codewords[0], 5, True, True)
    trace = []
    model.process(codewords[1], 5, False, False, trace)
    assert trace == dm.detect_trace(codewords[1], initial)[1]

    refreshed = model.shadow(5)
    assert refreshed != initial
    trace = []
    model.process(codewords[2], 5, False, False, trace)
    assert trace == dm.detect_trace(codewords[2], refreshed)[1]


def test_no_refresh_without_adaptation_and_reset_drops_a_pending_one():
    channel, model = make_model()
    initial = context_words(model, 5)
    _, samples = channel.codeword()
    model.process(samples, 5, False, True)
    model.process(samples, 5, False, False)
    assert context_words(model, 5) == initial
    assert model.read_mem(0, 40) == 0

    model.process(samples, 5, True, True)
    model.reset_core()
    model.process(samples, 5, False, False)
    assert context_words(model, 5) == initial
    assert model.read_mem(0, 40) != 0


def test_adaptation_without_refresh_keeps_pa():
    channel, model = make_model()
    initial = context_words(model, 5)
    for _ in range(3):
        model.process(channel.codeword()[1], 5, True, False)
    assert context_words(model, 5) == initial


@pytest.mark.parametrize("taps", [2, 3, 4])
def test_closed_loop_adaptation_stays_stable(taps):
    channel = Channel(seed=1)
    model = dm.DdnpModel(taps)
    load_context(model, 5, initial_pa(channel, taps))
    initial = context_words(model, 5)
    errors = []
    for _ in range(12):
        bits, samples = channel.codeword()
        errors.append(bit_errors(bits, model.process(samples, 5, True, True)))
    assert context_words(model, 5) != initial
    assert max(errors) < 20, errors


def test_a_pattern_with_a_noiseless_newest_sample_keeps_its_words():
    # a target of exactly 22, 44 and 22 and no noise on pattern 5, whose newest sample
    # then sits on its reference level
    sigma = [4.0] * 8
    sigma[5] = 0.0
    channel = Channel(seed=8, peak=88.0, sigma=sigma, correlation=[0.0] * 8)
    model = dm.DdnpModel()
    load_context(model, 5, initial_pa(Channel(seed=21)))
    initial = context_words(model, 5)
    bits, samples = channel.codeword()
    assert bit_errors(bits, model.process(samples, 5, True, True)) == 0

    st0, st1 = model.read_mem(0, 45), model.read_mem(1, 45)
    counts, sums, _ = dm.decode_st1(st1, *ST1_T4)
    assert min(counts) >= dm.MIN_COUNT
    assert dm.decode_st(st0, *ST0_T4)[0][:4] == [0] * 4
    assert (sums[0], sums[4]) == (0, 0)
    assert dm.refresh(st0, st1, 5) is None

    model.process(channel.codeword()[1], 5, False, False)
    words = context_words(model, 5)
    assert words[5] == initial[5]
    assert all(words[p] != initial[p] for p in range(8) if p != 5)


# refresh cancel

@functools.lru_cache(maxsize=None)
def cancel_snapshot(release="1.0"):
    # short codewords keep these quick; the refresh of the first fold is pending
    channel, model = make_model(release=release)
    initial = context_words(model, 5)
    codewords = [channel.codeword(1024)[1] for _ in range(3)]
    unfolded = copy.deepcopy(model)
    model.process(codewords[0], 5, True, True)
    st = [(model.read_mem(0, 40 + p), model.read_mem(1, 40 + p)) for p in range(8)]
    refreshed = [dm.refresh(st0, st1, p) or initial[p] for p, (st0, st1) in enumerate(st)]
    assert all(refreshed[p] != initial[p] for p in range(8))
    return unfolded, model, initial, refreshed, codewords


def folded_model():
    _, model, initial, refreshed, codewords = cancel_snapshot()
    return copy.deepcopy(model), initial, refreshed, codewords


def with_write(words, target, address, value):
    words = list(words)
    if target >= 2:
        pair = list(words[address - 40])
        pair[target - 2] = value
        words[address - 40] = tuple(pair)
    return words


# one address of context 5 for each memory and the word written there, where ST0 gets
# its folded word back unchanged
CANCEL_WRITES = [
    (0, 40, None),
    (1, 47, 0),
    (2, 43, dm.encode_pa0([256, 0, 0, 0])),
    (3, 47, dm.encode_pa1([40, -40], 60)),
]
CANCEL_IDS = ["st0", "st1", "pa0", "pa1"]


@pytest.mark.parametrize("target, address, value", CANCEL_WRITES, ids=CANCEL_IDS)
def test_write_after_the_fold_cancels_the_refresh(target, address, value):
    model, initial, _, codewords = folded_model()
    if value is None:
        value = model.read_mem(target, address)
    model.write_mem(target, address, value)
    expected = with_write(initial, target, address, value)
    for samples in codewords[1:]:
        model.process(samples, 5, False, False)
        assert context_words(model, 5) == expected
    assert model.read_mem(target, address) == value


def test_reads_and_writes_of_other_contexts_leave_the_refresh():
    model, _, refreshed, codewords = folded_model()
    for target in range(4):
        for p in range(8):
            model.read_mem(target, 40 + p)
        for address in (39, 48):
            model.write_mem(target, address, 0)
    model.process(codewords[1], 5, False, False)
    assert context_words(model, 5) == refreshed


def test_write_before_the_fold_leaves_the_refresh():
    unfolded, _, initial, refreshed, codewords = cancel_snapshot()
    model = copy.deepcopy(unfolded)
    model.write_mem(2, 43, initial[3][0])
    model.process(codewords[0], 5, True, True)
    model.process(codewords[1], 5, False, False)
    assert context_words(model, 5) == refreshed


@pytest.mark.parametrize("target, address, value", CANCEL_WRITES, ids=CANCEL_IDS)
def test_write_after_the_next_codeword_starts_lands_on_the_refresh(target, address, value):
    model, _, refreshed, codewords = folded_model()
    if value is None:
        value = model.read_mem(target, address)
    model.process(codewords[1], 5, False, False, writes=[(target, address, value)])
    expected = with_write(refreshed, target, address, value)
    assert context_words(model, 5) == expected
    model.process(codewords[2], 5, False, False)
    assert context_words(model, 5) == expected
    assert model.read_mem(target, address) == value


def test_write_during_the_next_detection_keeps_the_refresh_of_that_codeword():
    model, _, refreshed, codewords = folded_model()
    value = dm.encode_pa1([40, -40], 60)
    model.process(codewords[1], 5, True, True, writes=[(3, 47, value)])
    assert context_words(model, 5) == with_write(refreshed, 3, 47, value)
    assert model.pending_context == 5 and 47 in dict(model.pending)

    st = [(model.read_mem(0, 40 + p), model.read_mem(1, 40 + p)) for p in range(8)]
    model.process(codewords[2], 5, False, False)
    later = with_write(refreshed, 3, 47, value)
    for p, (st0, st1) in enumerate(st):
        later[p] = dm.refresh(st0, st1, p) or later[p]
    assert context_words(model, 5) == later
    assert model.read_mem(3, 47) != value


def test_pa_write_during_the_fold_reaches_the_next_codeword_and_then_yields_to_the_refresh():
    unfolded, _, initial, refreshed, codewords = cancel_snapshot()
    model = copy.deepcopy(unfolded)
    value = dm.encode_pa1([40, -40], 60)
    model.process(codewords[0], 5, True, True, writes=[(3, 47, value)])
    written = with_write(initial, 3, 47, value)
    assert context_words(model, 5) == written

    trace = []
    model.process(codewords[1], 5, False, False, trace)
    params = dm.params_from_pa([w[0] for w in written], [w[1] for w in written])
    assert trace == dm.detect_trace(codewords[1], params)[1]
    assert context_words(model, 5) == refreshed


def test_st_write_during_the_fold_lands_ahead_of_it():
    unfolded, _, _, _, codewords = cancel_snapshot()
    during = copy.deepcopy(unfolded)
    during.process(codewords[0], 5, True, True, writes=[(1, 47, 0)])
    ahead = copy.deepcopy(unfolded)
    ahead.write_mem(1, 47, 0)
    ahead.process(codewords[0], 5, True, True)
    assert during.st1 == ahead.st1 and during.pending == ahead.pending
    assert during.read_mem(1, 47) != 0


def test_cancel_covers_only_the_refresh_of_that_fold():
    model, initial, _, codewords = folded_model()
    # an unchanged word written back still cancels
    model.write_mem(1, 47, model.read_mem(1, 47))
    model.process(codewords[1], 5, True, True)
    assert context_words(model, 5) == initial
    st = [(model.read_mem(0, 40 + p), model.read_mem(1, 40 + p)) for p in range(8)]
    model.process(codewords[2], 5, False, False)
    assert context_words(model, 5) == [dm.refresh(st0, st1, p) or initial[p] for p, (st0, st1) in enumerate(st)]
    assert context_words(model, 5) != initial


# writes during the fold, by release

def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        dm.DdnpModel(release="1.2")


@pytest.mark.parametrize("release", dm.RELEASES)
def test_fold_write_to_its_context(release):
    unfolded, _, initial, refreshed, codewords = cancel_snapshot(release)
    model = copy.deepcopy(unfolded)
    value = dm.encode_pa1([40, -40], 60)
    model.process(codewords[0], 5, True, True, fold_writes=[(3, 47, value)])
    written = with_write(initial, 3, 47, value)
    assert context_words(model, 5) == written
    assert (model.pending is None) == (release == "1.1")

    # the next codeword is loaded with the written word in both releases
    trace = []
    model.process(codewords[1], 5, False, False, trace)
    params = dm.params_from_pa([w[0] for w in written], [w[1] for w in written])
    assert trace == dm.detect_trace(codewords[1], params)[1]
    assert context_words(model, 5) == (written if release == "1.1" else refreshed)


@pytest.mark.parametrize("release", dm.RELEASES)
def test_fold_write_to_another_context_leaves_the_refresh(release):
    unfolded, _, _, refreshed, codewords = cancel_snapshot(release)
    model = copy.deepcopy(unfolded)
    value = dm.encode_pa1([40, -40], 60)
    model.process(codewords[0], 5, True, True, fold_writes=[(3, 48, value), (0, 39, 0)])
    assert model.pending_context == 5 and len(model.pending) == 8
    model.process(codewords[1], 5, False, False)
    assert context_words(model, 5) == refreshed
    assert model.read_mem(3, 48) == value


@pytest.mark.parametrize("release", dm.RELEASES)
def test_fold_write_without_refresh_lands_and_stands(release):
    unfolded, _, initial, _, codewords = cancel_snapshot(release)
    model = copy.deepcopy(unfolded)
    value = dm.encode_pa0([256, 0, 0, 0])
    model.process(codewords[0], 5, True, False, fold_writes=[(2, 43, value)])
    assert model.pending is None
    written = with_write(initial, 2, 43, value)
    assert context_words(model, 5) == written
    model.process(codewords[1], 5, False, False)
    assert context_words(model, 5) == written


def test_fold_write_to_st_lands_after_the_fold_in_1_1():
    models = {}
    for release in dm.RELEASES:
        model = copy.deepcopy(cancel_snapshot(release)[0])
        model.process(cancel_snapshot(release)[4][0], 5, True, True, fold_writes=[(1, 47, 0)])
        models[release] = model
    assert models["1.1"].read_mem(1, 47) == 0 and models["1.1"].pending is None
    assert models["1.0"].read_mem(1, 47) != 0 and models["1.0"].pending is not None


def test_synthetic_channel_detects_with_few_errors():
    channel, model = make_model(seed=3)
    bits, samples = channel.codeword()
    out = model.process(samples, 5, False, False)
    assert len(out) == 4096
    assert bit_errors(bits, out) < 20
    assert all(-31 <= llr <= 31 for _, llr in out)


# command line

def test_fold_command_takes_the_accumulators_in_their_own_order(capsys):
    assert dm.main(["--taps", "2", "fold", "0", "0", "1,2,3", "100,-50,252,-100,40,260"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[1].endswith("counts [252, 260] exponent 0 sums [100, -50] [-100, 40]")
    for acc1 in ("100,-50,252,-100,40", "1,2,3,4,5,6,7,8"):
        with pytest.raises(SystemExit):
            dm.main(["--taps", "2", "fold", "0", "0", "1,2,3", acc1])


def test_refresh_command_takes_the_pattern(capsys):
    st0, st1 = correlated_words()
    assert dm.main(["--taps", "2", "refresh", "2", "%x" % st0, "%x" % st1]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0].endswith("coefs [236, -148]")
    assert lines[1].endswith("means [38, -24] lv 68")
    st0, st1 = pivot_words([8 * 25600, 0, 8 * 15])
    assert dm.main(["--taps", "2", "refresh", "2", "%x" % st0, "%x" % st1]) == 0
    assert capsys.readouterr().out == "skip\n"

#!/usr/bin/env python3
# ==============================================================================
# test_model.py : unit tests of the reference model
# ==============================================================================

import os
import random
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# MODEL_DIR points the tests at another copy of the model (for mutation runs).
MODEL_DIR = Path(os.environ.get("MODEL_DIR", ROOT / "model"))
sys.path.insert(0, str(MODEL_DIR))

import channel  # noqa: E402
import code_tables  # noqa: E402
import encoder  # noqa: E402
import gf64  # noqa: E402
import ldpc_model as model  # noqa: E402
import make_cases  # noqa: E402


# ------------------------------------------------------------------------------
# Independent reference, written from the algorithm text with tuples
# ------------------------------------------------------------------------------

SPEC_COLUMN = [
    [2, 3, 8, 13, 14, 15, 16, 17, 18, 19],
    [1, 2, 5, 6, 8, 10, 12, 15, 17, 19],
    [0, 1, 4, 5, 7, 9, 10, 11, 12, 18],
    [0, 3, 4, 6, 7, 9, 11, 13, 14, 16],
]
SPEC_SHIFT = [
    [38, 2, 36, 42, 37, 21, 14, 33, 18, 17],
    [9, 25, 11, 17, 15, 28, 1, 31, 15, 26],
    [5, 23, 13, 30, 7, 24, 33, 37, 46, 13],
    [47, 28, 5, 0, 39, 7, 4, 15, 21, 34],
]
SPEC_COEF = [
    [36, 2, 38, 7, 20, 37, 25, 55, 22, 7],
    [50, 54, 18, 24, 42, 14, 36, 55, 27, 12],
    [33, 38, 25, 13, 36, 3, 41, 62, 38, 1],
    [16, 11, 29, 23, 58, 60, 53, 20, 33, 21],
]


def slow_mul(a, b):
    product = 0
    for i in range(6):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(10, 5, -1):
        if (product >> i) & 1:
            product ^= 0x43 << (i - 6)
    return product


def slow_inv(a):
    return next(b for b in range(1, 64) if slow_mul(a, b) == 1)


def spec_rows():
    rows = []
    for layer in range(4):
        for check in range(48):
            rows.append([(48 * SPEC_COLUMN[layer][j] + (check + SPEC_SHIFT[layer][j]) % 48, SPEC_COEF[layer][j])
                         for j in range(10)])
    return rows


def by_key(entries):
    return sorted(entries, key=lambda entry: (entry[1], entry[0]))


def ref_intrinsic(llrs6):
    entries = []
    for symbol in range(64):
        metric = 0
        for bit, llr in enumerate(llrs6):
            if ((symbol >> bit) & 1) != (1 if llr < 0 else 0):
                metric += abs(llr)
        entries.append((symbol, metric))
    return by_key(entries)[:12]


def ref_cn_lane(P, R_old, h, first_iter, offset_c):
    def r_of(x):
        if first_iter:
            return 0
        for symbol, llr in R_old:
            if symbol == x:
                return llr
        return R_old[7][1] + offset_c

    # sorted on the signed q, then saturated
    q = [llr - r_of(symbol) for symbol, llr in P]
    least = min(q)
    V = by_key([(symbol, value - least) for (symbol, _), value in zip(P, q)])
    U = by_key([(slow_mul(h, symbol), value - least) for (symbol, _), value in zip(P, q)])[:8]
    return [(symbol, min(llr, 255)) for symbol, llr in V], [(symbol, min(llr, 255)) for symbol, llr in U]


def ref_ecn(A, B):
    pointer = [0, 0]
    C = []
    for _ in range(8):
        candidates = []
        for row in (0, 1):
            if pointer[row] < 8:
                b = B[pointer[row]]
                candidates.append((min(A[row][1] + b[1], 255), A[row][0] ^ b[0], row))
        llr, symbol, row = min(candidates)
        C.append((symbol, llr))
        pointer[row] += 1
    return C


def ref_network(U):
    F = {0: U[0]}
    for k in range(1, 9):
        F[k] = ref_ecn(U[k], F[k - 1])
    B = {9: U[9]}
    for k in range(8, 0, -1):
        B[k] = ref_ecn(U[k], B[k + 1])
    W = [B[1]] + [ref_ecn(F[j - 1], B[j + 1]) for j in range(1, 9)] + [F[8]]
    return W


def ref_new_message(W, h):
    inverse = slow_inv(h)
    return [(slow_mul(inverse, symbol), min(llr, 63)) for symbol, llr in W]


def ref_post(V, R, offset_v, offset_c):
    def v_of(x):
        for symbol, llr in V:
            if symbol == x:
                return llr
        return min(V[11][1] + offset_v, 255)

    candidates = [(symbol, llr + v_of(symbol)) for symbol, llr in R]
    message_symbols = {symbol for symbol, _ in R}
    candidates += [(symbol, llr + R[7][1] + offset_c) for symbol, llr in V if symbol not in message_symbols]
    best = {}
    for symbol, llr in candidates:
        assert llr < 512
        best[symbol] = min(llr, best.get(symbol, llr))
    top = by_key(best.items())[:12]
    return [(symbol, min(llr - top[0][1], 255)) for symbol, llr in top]


def ref_decode(llrs, max_iter, offset_v, offset_c):
    rows = spec_rows()
    P = [ref_intrinsic(llrs[6 * i:6 * i + 6]) for i in range(960)]
    R = {}
    limit = 4 * max(max_iter, 1)
    history = []
    while True:
        layer = len(history) % 4
        clean = True
        for check in range(48):
            edges = rows[48 * layer + check]
            read = [P[symbol] for symbol, _ in edges]
            syndrome = 0
            for (_, h), entries in zip(edges, read):
                syndrome ^= slow_mul(h, entries[0][0])
            clean = clean and syndrome == 0
            lanes = [ref_cn_lane(entries, R.get((48 * layer + check, j)), h, len(history) < 4, offset_c)
                     for j, ((_, h), entries) in enumerate(zip(edges, read))]
            W = ref_network([U for _, U in lanes])
            for j, ((symbol, h), (V, _)) in enumerate(zip(edges, lanes)):
                message = ref_new_message(W[j], h)
                R[(48 * layer + check, j)] = message
                P[symbol] = ref_post(V, message, offset_v, offset_c)
                clean = clean and P[symbol][0][0] == read[j][0][0]
        history.append(clean)
        if len(history) >= 4 and all(history[-4:]):
            return [entries[0][0] for entries in P], True, len(history)
        if len(history) >= limit:
            return [entries[0][0] for entries in P], False, len(history)


# ------------------------------------------------------------------------------
# Random list inputs
# ------------------------------------------------------------------------------

def random_posterior(rng, top):
    symbols = rng.sample(range(64), 12)
    llrs = sorted([0] + [rng.randint(0, top) for _ in range(11)])
    return by_key(list(zip(symbols, llrs)))


def random_message(rng, top, symbols=64):
    llrs = sorted(rng.randint(0, top) for _ in range(8))
    return [(rng.randrange(symbols), llr) for llr in llrs]


def random_ecn_list(rng, top):
    llrs = sorted(rng.randint(0, top) for _ in range(8))
    return [(rng.randrange(64), llr) for llr in llrs]


def first_difference(first, second):
    """Index of the first differing element, or None. Long lists are
    compared this way because the difflib report of unittest takes minutes."""
    if len(first) != len(second):
        return min(len(first), len(second))
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            return index
    return None


def codeword_llrs(word, magnitude=7):
    return channel.noiseless(word, magnitude)


def syndromes(word):
    result = []
    for edges in spec_rows():
        total = 0
        for symbol, h in edges:
            total ^= slow_mul(h, word[symbol])
        result.append(total)
    return result


# ------------------------------------------------------------------------------
# Field and tables
# ------------------------------------------------------------------------------

class FieldTest(unittest.TestCase):
    def test_multiply_matches_polynomial_product(self):
        for a in range(64):
            for b in range(64):
                self.assertEqual(gf64.mul(a, b), slow_mul(a, b), (a, b))
                self.assertEqual(model.MUL[a][b], slow_mul(a, b), (a, b))

    def test_inverse(self):
        for a in range(1, 64):
            self.assertEqual(slow_mul(a, gf64.inv(a)), 1, a)
            self.assertEqual(model.INV[a], slow_inv(a), a)

    def test_reordering_example(self):
        self.assertEqual(gf64.mul(32, 1), 32)
        self.assertEqual(gf64.mul(32, 2), 3)

    def test_tables_match_specification(self):
        self.assertEqual(code_tables.check_rows(code_tables.tables()), spec_rows())
        self.assertEqual(code_tables.tables()["parity"], [0, 1, 2, 3])

    def test_every_symbol_has_degree_two(self):
        degree = [0] * 960
        for edges in spec_rows():
            for symbol, _ in edges:
                degree[symbol] += 1
        self.assertEqual(set(degree), {2})


# ------------------------------------------------------------------------------
# Intrinsic list
# ------------------------------------------------------------------------------

class IntrinsicTest(unittest.TestCase):
    def test_against_full_sort(self):
        rng = random.Random(11)
        for _ in range(2000):
            llrs = [rng.randint(-8, 7) for _ in range(6)]
            self.assertEqual(model.intrinsic_list(llrs), ref_intrinsic(llrs), llrs)

    def test_all_zero_gives_lowest_symbols(self):
        self.assertEqual(model.intrinsic_list([0] * 6), [(s, 0) for s in range(12)])

    def test_minus_eight_has_magnitude_eight(self):
        result = model.intrinsic_list([-8, 7, 7, 7, 7, 7])
        self.assertEqual(result[0], (1, 0))
        self.assertEqual(result[1], (3, 7))
        self.assertIn((0, 8), result)

    def test_hand_example(self):
        # hard symbol 18 (bits 1 and 4), magnitudes 3 2 0 7 8 1
        result = model.intrinsic_list([3, -2, 0, 7, -8, 1])
        self.assertEqual(result[:4], [(18, 0), (22, 0), (50, 1), (54, 1)])

    def test_range_is_checked(self):
        with self.assertRaises(ValueError):
            model.intrinsic_list([8, 0, 0, 0, 0, 0])


# ------------------------------------------------------------------------------
# Edge lane
# ------------------------------------------------------------------------------

class EdgeLaneTest(unittest.TestCase):
    def test_against_reference(self):
        rng = random.Random(12)
        for trial in range(3000):
            P = random_posterior(rng, rng.choice((3, 20, 255)))
            R = random_message(rng, rng.choice((2, 63)), rng.choice((12, 64)))
            h = rng.randrange(1, 64)
            first = trial % 5 == 0
            offset_c = rng.randrange(64)
            self.assertEqual(model.cn_lane(P, R, h, first, offset_c), ref_cn_lane(P, R, h, first, offset_c))

    def test_ties_sort_before_and_after_multiplication(self):
        # 36 * 1 = 36 and 36 * 2 = 11, so U reverses the tie of V
        P = [(0, 0), (1, 3), (2, 3)] + [(s, 9) for s in range(3, 12)]
        V, U = model.cn_lane(P, None, 36, True, 4)
        self.assertEqual(V[:3], [(0, 0), (1, 3), (2, 3)])
        self.assertEqual(U[:3], [(0, 0), (11, 3), (36, 3)])

    def test_first_iteration_ignores_message(self):
        P = [(s, 2 * s) for s in range(12)]
        R = [(s, 63) for s in range(8)]
        V, _ = model.cn_lane(P, R, 1, True, 4)
        self.assertEqual(V, P)

    def test_missing_symbol_and_signed_difference(self):
        P = [(5, 0), (6, 10), (7, 20)] + [(s, 30) for s in range(20, 29)]
        R = [(6, 2), (40, 3), (6, 3), (41, 3), (42, 3), (43, 4), (44, 4), (45, 6)]
        V, _ = model.cn_lane(P, R, 1, False, 4)
        values = dict(V)

        # 5 is missing: q = 0 - (6 + 4) = -10 is the least, and 7 and 20
        # miss as well
        self.assertEqual(values[5], 0)
        self.assertEqual(values[7], 20)
        self.assertEqual(values[20], 30)

        # 6 uses the first of its two entries
        self.assertEqual(values[6], 18)

    def test_clipped_difference_option(self):
        P = [(5, 0), (6, 10), (7, 20)] + [(s, 30) for s in range(20, 29)]
        R = [(6, 2), (40, 3), (6, 3), (41, 3), (42, 3), (43, 4), (44, 4), (45, 6)]
        V, _ = model._cn_lane(model._pack(P), model._pack(R), 1, 4, model.MSG_LEN, clipped=True)
        values = dict(model._unpack(V))
        self.assertEqual((values[5], values[6], values[7], values[20]), (0, 8, 10, 20))

    def test_least_need_not_be_p0(self):
        # P[0] hits an LLR of 0 and P[1] misses at 63 + 63, so q_1 = -116
        # leads and P[0] ends at 116
        P = [(0, 0), (1, 10)] + [(s, 200) for s in range(2, 12)]
        R = [(0, 0)] + [(s, 20) for s in range(2, 8)] + [(40, 63)]
        V, U = model.cn_lane(P, R, 1, False, 63)
        self.assertEqual(V[0], (1, 0))
        self.assertEqual(dict(V)[0], 116)
        self.assertEqual(U[:2], [(1, 0), (0, 116)])

    def test_saturated_entries_keep_order_of_q(self):
        # P[0] misses at 63 + 63 = 126, and 2 and 1 hit an LLR of 0, so they
        # reach 366 and 376 and both end at 255. They keep the order of q,
        # 2 ahead of 1.
        P = [(0, 0)] + [(s, 100) for s in range(3, 12)] + [(2, 240), (1, 250)]
        R = [(1, 0), (2, 0)] + [(40 + k, 63) for k in range(6)]
        V, U = model.cn_lane(P, R, 1, False, 63)
        self.assertEqual(V, [(0, 0)] + [(s, 100) for s in range(3, 12)] + [(2, 255), (1, 255)])
        self.assertEqual(U, [(0, 0)] + [(s, 100) for s in range(3, 10)])
        self.assertEqual((V, U), ref_cn_lane(P, R, 1, False, 63))

    def test_missing_lookup_is_not_saturated_at_63(self):
        # R[7] + OFFSET_C = 126 is used whole
        P = [(0, 0)] + [(s, 200) for s in range(1, 12)]
        R = [(0, 0)] + [(40, 63)] * 7
        V, _ = model.cn_lane(P, R, 1, False, 63)
        self.assertEqual(dict(V)[1], 74)


# ------------------------------------------------------------------------------
# Elementary check node and network
# ------------------------------------------------------------------------------

class CheckNodeTest(unittest.TestCase):
    def test_hand_example_with_ties(self):
        A = [(0, 0), (1, 1), (2, 1), (3, 2), (4, 3), (5, 3), (6, 4), (7, 5)]
        expected = [(0, 0), (1, 1), (1, 1), (2, 1), (0, 2), (3, 2), (3, 2), (2, 3)]
        self.assertEqual(model.ecn(A, A), expected)

    def test_against_reference_and_order(self):
        rng = random.Random(13)
        for _ in range(3000):
            top = rng.choice((4, 60, 255))
            A = random_ecn_list(rng, top)
            B = random_ecn_list(rng, top)
            C = model.ecn(A, B)
            self.assertEqual(C, ref_ecn(A, B))
            self.assertEqual([llr for _, llr in C], sorted(llr for _, llr in C))

    def test_only_two_rows(self):
        # every A entry at 0: row 2 of A never contributes
        A = [(s, 0) for s in range(8)]
        B = [(0, 0)] + [(32 + s, 1) for s in range(7)]
        C = model.ecn(A, B)
        self.assertEqual({symbol for symbol, _ in C if symbol < 32}, {0, 1})

    def test_saturation(self):
        A = [(1, 200)] * 8
        B = [(2, 100)] * 8
        self.assertEqual(model.ecn(A, B), [(3, 255)] * 8)

    def test_network_against_reference(self):
        rng = random.Random(14)
        for _ in range(300):
            U = [random_ecn_list(rng, rng.choice((3, 40))) for _ in range(10)]
            self.assertEqual(model.check_network(U), ref_network(U))

    def test_partial_list_on_rows_option(self):
        rng = random.Random(19)
        U = [random_ecn_list(rng, 20) for _ in range(10)]
        F = [U[0]]
        for k in range(1, 9):
            F.append(ref_ecn(F[k - 1], U[k]))
        packed = model._check_network([model._pack(u) for u in U], partial_on_rows=True)
        self.assertEqual(model._unpack(packed[9]), F[8])
        self.assertNotEqual(model.check_network(U)[9], F[8])

    def test_network_excludes_own_edge(self):
        rng = random.Random(15)
        U = [random_ecn_list(rng, 20) for _ in range(10)]
        before = model.check_network(U)
        for j in range(10):
            changed = list(U)
            changed[j] = [((symbol + 1) % 64, llr) for symbol, llr in U[j]]
            after = model.check_network(changed)
            self.assertEqual(after[j], before[j], j)
            self.assertNotEqual(after, before, j)

    def test_new_message(self):
        W = [(11, 0), (36, 0), (5, 62), (6, 63), (7, 64), (8, 100), (9, 255), (10, 255)]
        R = model.new_message(W, 36)
        self.assertEqual(R[:2], [(2, 0), (1, 0)])
        self.assertEqual([llr for _, llr in R], [0, 0, 62, 63, 63, 63, 63, 63])
        self.assertEqual(R, ref_new_message(W, 36))


# ------------------------------------------------------------------------------
# Posterior update
# ------------------------------------------------------------------------------

class PosteriorTest(unittest.TestCase):
    def test_against_reference(self):
        rng = random.Random(16)
        for _ in range(3000):
            V = random_posterior(rng, rng.choice((3, 30, 255)))
            R = random_message(rng, rng.choice((2, 63)), rng.choice((16, 64)))
            offset_v = rng.randrange(64)
            offset_c = rng.randrange(64)
            self.assertEqual(model.post_lane(V, R, offset_v, offset_c), ref_post(V, R, offset_v, offset_c))

    def test_disjoint_symbols(self):
        V = [(s, s) for s in range(12)]
        R = [(20 + k, k) for k in range(8)]
        result = model.post_lane(V, R, 4, 4)

        # R candidates at k + 11 + 4, V candidates at s + 7 + 4
        expected = [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (20, 4),
                    (5, 5), (21, 5), (6, 6), (22, 6), (7, 7), (23, 7)]
        self.assertEqual(result, expected)

    def test_duplicates_in_message(self):
        V = [(s, 2 * s) for s in range(12)]
        R = [(5, 0), (30, 1), (5, 2), (30, 3), (31, 4), (32, 4), (33, 5), (34, 6)]
        result = model.post_lane(V, R, 4, 4)

        # 5 and 30 keep their least candidates, and V entry 5 is not added again
        expected = [(0, 0), (5, 0), (1, 2), (2, 4), (3, 6), (4, 8),
                    (6, 12), (7, 14), (8, 16), (30, 17), (9, 18), (10, 20)]
        self.assertEqual(result, expected)

    def test_saturation_at_255(self):
        V = [(0, 0)] + [(s, 250) for s in range(1, 12)]
        R = [(40, 0)] + [(41 + k, 63) for k in range(7)]
        result = model.post_lane(V, R, 63, 63)

        # 0 at 0 + 63 + 63 = 126, 40 at 0 + 255, 41 to 47 at 63 + 255 and
        # V entries at 250 + 126, all reduced by 126 without saturating
        expected = [(0, 0), (40, 129)] + [(41 + k, 192) for k in range(7)] + [(s, 250) for s in range(1, 4)]
        self.assertEqual(result, expected)

    def test_saturated_entries_keep_sum_order(self):
        V = [(0, 0)] + [(s, 250) for s in range(1, 12)]
        R = [(0, 0)] + [(41 + k, 63) for k in range(7)]
        result = model.post_lane(V, R, 63, 63)

        # 41 to 47 at 318 lead 1 to 4 at 376, though all end at 255
        expected = [(0, 0)] + [(41 + k, 255) for k in range(7)] + [(s, 255) for s in range(1, 5)]
        self.assertEqual(result, expected)

    def test_order_of_v_kept_beyond_255(self):
        # No message symbol is in V, so every V entry moves by 63 + 40 and P
        # equals V. Entries 9 and 3 reach 303 and 304 before normalisation;
        # saturating them there would tie them at 255 and put 3 first.
        V = [(0, 0), (1, 1), (2, 2), (4, 3), (5, 4), (6, 5), (7, 6), (8, 7), (10, 8), (11, 9), (9, 200), (3, 201)]
        R = [(40 + k, 63) for k in range(8)]
        self.assertEqual(model.post_lane(V, R, 63, 40), V)
        self.assertEqual(ref_post(V, R, 63, 40), V)

    def test_coefficient_reordering_tie(self):
        # The check node sees 36 * 2 = 11 ahead of 36 * 1 = 36, so R lists 2
        # first. The posterior must still order the tie by 1 before 2.
        W = [(0, 0), (11, 5), (36, 5)] + [(50 + k, 9) for k in range(5)]
        R = model.new_message(W, 36)
        self.assertEqual(R[1:3], [(2, 5), (1, 5)])
        V = [(0, 0), (1, 0), (2, 0)] + [(s, 6) for s in range(3, 12)]
        result = model.post_lane(V, R, 4, 4)
        self.assertEqual(result[:3], [(0, 0), (1, 5), (2, 5)])

    def test_saturation_at_63(self):
        W = [(s, 255) for s in range(8)]
        self.assertEqual([llr for _, llr in model.new_message(W, 1)], [63] * 8)


# ------------------------------------------------------------------------------
# Encoder and channel
# ------------------------------------------------------------------------------

class EncoderTest(unittest.TestCase):
    def test_encoded_words_are_codewords(self):
        rng = random.Random(17)
        coder = encoder.default_encoder()
        for _ in range(5):
            info = [rng.randrange(64) for _ in range(coder.info_length)]
            word = coder.encode(info)
            self.assertEqual(syndromes(word).count(0), 192)
            self.assertIsNone(first_difference([word[s] for s in coder.info_symbols], info))
            self.assertTrue(encoder.is_codeword(word))

    def test_non_codeword_is_rejected(self):
        word = encoder.random_codeword(3)
        word[700] ^= 5
        self.assertFalse(encoder.is_codeword(word))
        self.assertNotEqual(syndromes(word), [0] * 192)

    def test_singular_part_fails(self):
        import numpy as np
        matrix = np.array([[1, 2], [2, 4]], dtype=np.uint8)
        with self.assertRaises(encoder.SingularParityError):
            encoder._invert(matrix)

    def test_parity_symbols(self):
        self.assertEqual(encoder.default_encoder().parity_symbols, list(range(192)))


class ChannelTest(unittest.TestCase):
    def test_seeded_and_in_range(self):
        word = encoder.random_codeword(4)
        first = channel.transmit(word, 9, ebn0_db=6.0)
        self.assertIsNone(first_difference(first, channel.transmit(word, 9, ebn0_db=6.0)))
        self.assertNotEqual(first, channel.transmit(word, 10, ebn0_db=6.0))
        self.assertTrue(all(-8 <= llr <= 7 for llr in first))
        self.assertEqual(len(first), 5760)

    def test_sign_convention(self):
        llrs = channel.noiseless([1] + [0] * 959, 7)
        self.assertEqual(llrs[:7], [-7, 7, 7, 7, 7, 7, 7])
        self.assertEqual(channel.quantize(2.5), 3)
        self.assertEqual(channel.quantize(-30.0), -8)
        self.assertEqual(channel.quantize(30.0), 7)

    def test_error_rate_follows_noise(self):
        word = encoder.random_codeword(4)
        low = channel.hard_errors(word, channel.transmit(word, 1, ebn0_db=9.0))
        high = channel.hard_errors(word, channel.transmit(word, 1, ebn0_db=3.0))
        self.assertLess(low, high)


# ------------------------------------------------------------------------------
# Decode
# ------------------------------------------------------------------------------

class DecodeTest(unittest.TestCase):
    def test_noiseless_codeword_in_one_iteration(self):
        word = encoder.random_codeword(21)
        result = model.decode(codeword_llrs(word))
        self.assertTrue(result["converged"])
        self.assertEqual(result["iterations"], 1)
        self.assertEqual(result["layers"], 4)
        self.assertEqual(result["per_layer_clean"], [True] * 4)
        self.assertIsNone(first_difference(result["hard"], word))

    def test_converged_word_satisfies_every_check(self):
        llrs = make_cases.codeword_frame(104, 1104, 8.0)
        result = model.decode(llrs)
        self.assertTrue(result["converged"])
        self.assertGreater(result["iterations"], 1)
        self.assertEqual(syndromes(result["hard"]).count(0), 192)
        self.assertEqual(result["per_layer_clean"][-4:], [True] * 4)
        self.assertNotIn([True] * 4, [result["per_layer_clean"][k:k + 4] for k in range(result["layers"] - 4)])

    def test_limit(self):
        llrs = make_cases.codeword_frame(200, 1200, 5.0)
        for max_iter, layers in ((3, 12), (1, 4), (0, 4)):
            result = model.decode(llrs, max_iter, 7, 2)
            self.assertFalse(result["converged"])
            self.assertEqual(result["layers"], layers)
            self.assertEqual(result["iterations"], max(max_iter, 1))

    def test_changed_hard_decision_is_not_clean(self):
        # every syndrome of layers 4 to 7 is zero, but hard decisions change
        # in layer 7
        llrs = make_cases.codeword_frame(692, 1692, 7.0)
        result = model.decode(llrs, 3, 4, 4)
        self.assertFalse(result["converged"])
        self.assertEqual(result["layers"], 12)
        self.assertEqual(result["per_layer_clean"][3:7], [True, True, True, False])
        hard, converged, layers = ref_decode(llrs, 3, 4, 4)
        self.assertEqual(layers, 12)
        self.assertIsNone(first_difference(result["hard"], hard))

    def test_iterations_round_up(self):
        llrs = make_cases.codeword_frame(699, 1699, 6.5)
        result = model.decode(llrs)
        self.assertTrue(result["converged"])
        self.assertEqual(result["iterations"], (result["layers"] + 3) // 4)
        self.assertNotEqual(result["layers"] % 4, 0)

    def test_against_reference(self):
        frames = [
            (make_cases.codeword_frame(104, 1104, 8.0), 10, 4, 4),
            (make_cases.disjoint_frame(1), 1, 7, 2),
            (make_cases.codeword_frame(200, 1200, 5.0), 2, 62, 63),
        ]
        for llrs, max_iter, offset_v, offset_c in frames:
            result = model.decode(llrs, max_iter, offset_v, offset_c)
            hard, converged, layers = ref_decode(llrs, max_iter, offset_v, offset_c)
            self.assertIsNone(first_difference(result["hard"], hard))
            self.assertEqual(result["converged"], converged)
            self.assertEqual(result["layers"], layers)


# ------------------------------------------------------------------------------
# Frames and streams
# ------------------------------------------------------------------------------

class FrameTest(unittest.TestCase):
    def test_input_bit_order(self):
        llrs = [0] * 5760
        llrs[16 * 7 + 5] = -3
        beats = model.frame_to_beats(llrs)
        self.assertEqual(beats[7], 0xD << 20)
        self.assertEqual(sum(1 for beat in beats if beat), 1)
        self.assertIsNone(first_difference(model.beats_to_frame(beats), llrs))

    def test_round_trip(self):
        rng = random.Random(18)
        llrs = [rng.randint(-8, 7) for _ in range(5760)]
        self.assertIsNone(first_difference(model.beats_to_frame(model.frame_to_beats(llrs)), llrs))

    def test_output_bit_order(self):
        symbols = [0] * 960
        symbols[10] = 63
        beats = model.hard_to_beats(symbols)
        self.assertEqual(beats[0], 0xF << 60)
        self.assertEqual(beats[1], 0x3)
        symbols = [0] * 960
        symbols[959] = 1
        self.assertEqual(model.hard_to_beats(symbols)[89], 1 << 58)

    def test_status_byte(self):
        self.assertEqual(model.status_byte(True, False, 3), 0x19)
        self.assertEqual(model.status_byte(False, True, 0), 0x02)
        self.assertEqual(model.status_byte(False, False, 31), 0xF8)

    def test_framing(self):
        word = encoder.random_codeword(22)
        good = model.frame_to_beats(codeword_llrs(word))
        stream = []
        for frame in ([1] * 200, [2] * 400, [3], good, [4] * 361, [5] * 359):
            stream += [(data, k == len(frame) - 1) for k, data in enumerate(frame)]
        out = model.run_stream(stream)
        self.assertEqual([frame["status"] for frame in out], [2, 2, 2, 0x09, 2, 2])
        for index in (0, 1, 2, 4, 5):
            self.assertEqual(out[index]["data"], [0] * 90)
        self.assertIsNone(first_difference(out[3]["data"], model.hard_to_beats(word)))


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------

class CasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            for make in make_cases.CASE_MAKERS:
                summary = make(folder)
                for name in ("in.hex", "out.hex", "info.hex"):
                    fresh = (Path(folder) / summary["name"] / name).read_text().splitlines()
                    stored = (ROOT / "tests" / "cases" / summary["name"] / name).read_text().splitlines()
                    self.assertIsNone(first_difference(fresh, stored), f"{summary['name']}/{name}")

    def test_disjoint_frame_reaches_worst_case(self):
        events = make_cases.disjoint_events(make_cases.disjoint_frame(1), 4, 4, 4)
        self.assertGreater(events, 500)

    def test_case_files_agree(self):
        for name in make_cases.CONTENTS:
            folder = ROOT / "tests" / "cases" / name
            words = {}
            for name in ("in.hex", "out.hex", "info.hex"):
                lines = (folder / name).read_text().splitlines()
                self.assertTrue(lines[0].startswith("//"))
                words[name] = [int(line, 16) for line in lines[1:]]
            info = words["info.hex"]
            self.assertEqual(len(info), 8)
            self.assertEqual(len(words["in.hex"]), info[0])
            self.assertEqual(sum(word >> 64 for word in words["in.hex"]), info[1])
            self.assertEqual(words["in.hex"][-1] >> 64, 1)
            self.assertEqual(len(words["out.hex"]), 90 * info[2])
            statuses = [words["out.hex"][90 * k] >> 64 for k in range(info[2])]
            self.assertEqual(sum(status >> 3 for status in statuses), info[6])
            self.assertEqual(max(status >> 3 for status in statuses), info[7])


if __name__ == "__main__":
    unittest.main()

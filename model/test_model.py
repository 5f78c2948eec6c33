import pathlib
import random
import re
import unittest

import cycle_model
import fri
import gen_cases
import gen_rtl_constants
import koalabear as kb
import poseidon2 as p2
import stream

REPO = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = REPO / "tests" / "cases"

BN254 = 21888242871839275222246405745257275088548364400416034343698204186575808495617


def determinant(matrix, prime):
    rows = [list(row) for row in matrix]
    size = len(rows)
    result = 1
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column] % prime), None)
        if pivot is None:
            return 0
        if pivot != column:
            rows[column], rows[pivot] = rows[pivot], rows[column]
            result = -result
        result = result * rows[column][column] % prime
        scale = pow(rows[column][column], prime - 2, prime)
        for r in range(column + 1, size):
            factor = rows[r][column] * scale % prime
            rows[r] = [(a - factor * b) % prime for a, b in zip(rows[r], rows[column])]
    return result % prime


def poly_trim(poly):
    while poly and poly[-1] == 0:
        poly = poly[:-1]
    return poly


def poly_gcd(a, b, prime):
    a, b = poly_trim(a), poly_trim(b)
    while b:
        remainder = list(a)
        lead_inverse = pow(b[-1], prime - 2, prime)
        while len(remainder) >= len(b) and remainder:
            factor = remainder[-1] * lead_inverse % prime
            shift = len(remainder) - len(b)
            for k, coefficient in enumerate(b):
                remainder[shift + k] = (remainder[shift + k] - factor * coefficient) % prime
            remainder = poly_trim(remainder)
        a, b = b, remainder
    return a


def is_probable_prime(n):
    # Bases 2, 7 and 61 decide every n below 2^32.
    d, s = n - 1, 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for base in (2, 7, 61):
        x = pow(base, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


# FIELD

class FieldTest(unittest.TestCase):
    def test_published_constants(self):
        # NVIDIA cuPQC documentation, NTT library, "Prime Field Constants": KoalaBear = 2130706433.
        self.assertEqual(kb.P, 2130706433)
        self.assertEqual(kb.P, 2 ** 31 - 2 ** 24 + 1)
        # Plonky3 KoalaBear crate documentation, koala_bear module: P = 0x7f000001, MONTY_MU = p^-1 mod 2^32 = 0x81000001.
        self.assertEqual(kb.P, 0x7F000001)
        self.assertEqual(kb.P * 0x81000001 % 2 ** 32, 1)
        self.assertEqual(kb.MONT_NPRIME, 2 ** 32 - 0x81000001)

    def test_published_root_of_unity(self):
        # NVIDIA cuPQC documentation, "Prime Field Constants": KoalaBear_primitive_root_14 = 1047035213.
        root = 1047035213
        self.assertEqual(kb.power(root, 1 << 14), 1)
        self.assertEqual(kb.power(root, 1 << 13), kb.P - 1)

    def test_prime_and_generator(self):
        self.assertTrue(is_probable_prime(kb.P))
        self.assertEqual(kb.P - 1, kb.ODD_FACTOR << kb.TWO_ADICITY)
        self.assertTrue(kb.is_generator(kb.GENERATOR))
        for log_size in range(kb.TWO_ADICITY + 1):
            omega = kb.root_of_unity(log_size)
            self.assertEqual(kb.power(omega, 1 << log_size), 1)
            if log_size:
                self.assertEqual(kb.power(omega, 1 << (log_size - 1)), kb.P - 1)

    def test_montgomery_constant(self):
        self.assertEqual((kb.P * kb.MONT_NPRIME + 1) % kb.MONT_R, 0)

    def test_montgomery_product(self):
        rng = random.Random(11)
        r_inverse = kb.inverse(kb.MONT_R)
        samples = [0, 1, 2, kb.P - 1, kb.P - 2] + [rng.randrange(kb.P) for _ in range(2000)]
        for a in samples:
            b = rng.choice(samples)
            product = kb.mont_mul(a, b)
            self.assertLess(product, kb.P)
            self.assertEqual(product, a * b * r_inverse % kb.P)
        for a in samples[:100]:
            self.assertEqual(kb.from_mont(kb.to_mont(a)), a)
            self.assertEqual(kb.mont_mul(kb.to_mont(a), 1), a)
        with self.assertRaises(ValueError):
            kb.mont_mul(kb.P, 1)

    def test_bit_reverse(self):
        self.assertEqual(kb.bit_reverse(1, 20), 1 << 19)
        self.assertEqual(kb.bit_reverse(0b1011, 4), 0b1101)


# EXTENSION

class ExtensionTest(unittest.TestCase):
    def test_w_is_non_residue(self):
        self.assertEqual(kb.power(kb.EXT_W, (kb.P - 1) // 2), kb.P - 1)
        # X^4 - W is irreducible when p = 1 mod 4 and W is a non-square (Lidl and Niederreiter, Finite Fields, Theorem 3.75).
        self.assertTrue(kb.extension_is_field())

    def test_rabin_irreducibility(self):
        x = kb.ext(0, 1)
        self.assertEqual(kb.ext_power(x, kb.P ** 4), x)
        frobenius_twice = kb.ext_sub(kb.ext_power(x, kb.P ** 2), x)
        modulus = [(-kb.EXT_W) % kb.P, 0, 0, 0, 1]
        self.assertEqual(len(poly_gcd(modulus, list(frobenius_twice), kb.P)), 1)

    def test_arithmetic(self):
        rng = random.Random(12)
        for _ in range(200):
            a, b, c = (gen_cases.random_ext(rng) for _ in range(3))
            self.assertEqual(kb.ext_mul(a, kb.ext_mul(b, c)), kb.ext_mul(kb.ext_mul(a, b), c))
            self.assertEqual(kb.ext_mul(a, kb.ext_add(b, c)),
                             kb.ext_add(kb.ext_mul(a, b), kb.ext_mul(a, c)))
        for _ in range(20):
            a = gen_cases.random_ext(rng)
            self.assertEqual(kb.ext_mul(a, kb.ext_inverse(a)), kb.EXT_ONE)
        x = kb.ext(0, 1)
        self.assertEqual(kb.ext_power(x, 4), kb.ext(kb.EXT_W))


# POSEIDON2

class GrainTest(unittest.TestCase):
    def test_bn254_reference_constants(self):
        # Reference implementation of "Poseidon2: A Faster Version of the Poseidon Hash Function",
        # BN254 instance with t = 3, R_F = 8, R_P = 56, round-constant table RC3 (rows 0, 3, 4, 59, 60, 63).
        initial, internal, final = p2.grain_round_constants(BN254, 254, 3, 8, 56)
        self.assertEqual(initial[0][0], 0x1D066A255517B7FD8BDDD3A93F7804EF7F8FCDE48BB4C37A59A09A1A97052816)
        self.assertEqual(initial[3][2], 0x274982444157B86726C11B9A0F5E39A5CC611160A394EA460C63F0B2FFE5657E)
        self.assertEqual(internal[0], 0x1A1D063E54B1E764B63E1855BFF015B8CEDD192F47308731499573F23597D4B5)
        self.assertEqual(internal[55], 0x268076B0054FB73F67CEE9EA0E51E3AD50F27A6434B5DCEB5BDDE2299910A4C9)
        self.assertEqual(final[0][0], 0x1ACD63C67FBC9AB1626ED93491BDA32E5DA18EA9D8E4F10178D04AA6F8747AD0)
        self.assertEqual(final[3][2], 0x0FC1BBCEBA0590F5ABBDFFA6D3B35E3297C021A3A409926D0E2D54DC1C84FDA6)

    def test_bn254_reference_permutation(self):
        # Same reference implementation, BN254 t = 3 test vector for the input [0, 1, 2].
        constants = p2.grain_round_constants(BN254, 254, 3, 8, 56)

        def external(state):
            total = sum(state)
            return [(x + total) % BN254 for x in state]

        def internal(state):
            total = sum(state)
            return [(total + d * x) % BN254 for d, x in zip((1, 1, 2), state)]

        output = p2.permutation([0, 1, 2], BN254, 5, constants, external, internal)
        self.assertEqual(output, [
            0x0BB61D24DACA55EEBCB1929A82650F328134334DA98EA4F847F760054F4A3033,
            0x303B6F7C86D043BFCBCC80214F26A30277A15D3F74CA654992DEFE7FF8D03570,
            0x1ED25194542B12EEF8617361C3BA7C52E660B145994427CC86296242CF766EC8,
        ])

    def test_babybear_reference_first_row(self):
        # Reference implementation above, BabyBear t = 16 instance (R_F = 8, R_P = 13), first row of RC16.
        # That table was drawn with S-box code 1 in the seed, which only changes the seed bits.
        initial, _, _ = p2.grain_round_constants(2013265921, 31, 16, 8, 13, sbox=1)
        self.assertEqual(initial[0][:2], [0x22D14FC7, 0x47743D29])

    def test_koalabear_constants_shape(self):
        self.assertEqual(len(p2.EXTERNAL_INITIAL), 4)
        self.assertEqual(len(p2.INTERNAL), 20)
        self.assertEqual(len(p2.EXTERNAL_FINAL), 4)
        for row in p2.EXTERNAL_INITIAL + p2.EXTERNAL_FINAL:
            self.assertEqual(len(row), 16)
            self.assertTrue(all(kb.is_canonical(c) for c in row))
        self.assertTrue(all(kb.is_canonical(c) for c in p2.INTERNAL))


class LinearLayerTest(unittest.TestCase):
    def test_internal_diagonal(self):
        expected = [kb.P - 2, 1, 2, kb.inverse(2), 3, 4, kb.P - kb.inverse(2), kb.P - 3,
                    kb.P - 4, kb.inverse(256), kb.inverse(8), kb.inverse(1 << 24),
                    kb.P - kb.inverse(256), kb.P - kb.inverse(8), kb.P - kb.inverse(16),
                    kb.P - kb.inverse(1 << 24)]
        self.assertEqual(list(p2.INTERNAL_DIAGONAL), expected)

    def test_internal_matrix_invertible(self):
        matrix = p2.internal_matrix()
        value = determinant(matrix, kb.P)
        self.assertNotEqual(value, 0)
        # Matrix determinant lemma for J + diag(V).
        product = 1
        total = 1
        for d in p2.INTERNAL_DIAGONAL:
            product = product * d % kb.P
            total = (total + kb.inverse(d)) % kb.P
        self.assertEqual(value, product * total % kb.P)

    def test_external_matrix_blocks(self):
        matrix = p2.external_matrix()
        for r in range(16):
            for c in range(16):
                factor = 2 if r // 4 == c // 4 else 1
                self.assertEqual(matrix[r][c], factor * p2.M4[r % 4][c % 4])
        self.assertNotEqual(determinant(matrix, kb.P), 0)

    def test_layers_match_matrices(self):
        rng = random.Random(13)
        for _ in range(20):
            state = [rng.randrange(kb.P) for _ in range(16)]
            for layer, matrix in ((p2.external_layer, p2.external_matrix()),
                                  (p2.internal_layer, p2.internal_matrix())):
                product = [sum(m * x for m, x in zip(row, state)) % kb.P for row in matrix]
                self.assertEqual(layer(state), product)

    def test_hash_use(self):
        rng = random.Random(14)
        e0, e1 = gen_cases.random_ext(rng), gen_cases.random_ext(rng)
        self.assertEqual(p2.leaf_hash(e0, e1), tuple(p2.permute(list(e0 + e1) + [0] * 8)[:8]))
        left, right = gen_cases.random_digest(rng), gen_cases.random_digest(rng)
        self.assertEqual(p2.compress(left, right), tuple(p2.permute(list(left + right))[:8]))
        self.assertNotEqual(p2.compress(left, right), p2.compress(right, left))


# FRI

class FriTest(unittest.TestCase):
    def test_inverse_points_match_definition(self):
        rng = random.Random(21)
        queries = [0, (1 << 20) - 1, 1 << 19, 1] + [rng.randrange(1 << 20) for _ in range(60)]
        for query in queries:
            points = fri.inverse_points(query)
            for layer in range(fri.LAYERS):
                x = fri.pair_point(layer, fri.pair_index(query, layer))
                self.assertEqual(kb.mul(points[layer], x), 1)
                partner = fri.domain_point(layer, 2 * fri.pair_index(query, layer) + 1)
                self.assertEqual(partner, kb.neg(x))

    def test_initial_point_from_table(self):
        table = fri.inverse_root_table()
        omega = kb.root_of_unity(20)
        for k in range(19):
            self.assertEqual(kb.mul(table[k], kb.power(omega, 1 << k)), 1)
        self.assertEqual(kb.mul(table[19], kb.GENERATOR), 1)

    def test_fold_of_low_degree_polynomial(self):
        rng = random.Random(22)
        coefficients = [gen_cases.random_ext(rng) for _ in range(16)]

        def evaluate(coeffs, point):
            value = kb.EXT_ZERO
            for coefficient in reversed(coeffs):
                value = kb.ext_add(kb.ext_scale(value, point), coefficient)
            return value

        for _ in range(10):
            query = rng.randrange(1 << 20)
            inverse_x = fri.inverse_points(query)
            current = coefficients
            for layer in range(fri.LAYERS):
                beta = gen_cases.random_ext(rng)
                pair = fri.pair_index(query, layer)
                e0 = evaluate(current, fri.domain_point(layer, 2 * pair))
                e1 = evaluate(current, fri.domain_point(layer, 2 * pair + 1))
                even = current[0::2]
                odd = current[1::2] + [kb.EXT_ZERO] * (len(current) % 2)
                folded = [kb.ext_add(a, kb.ext_mul(beta, b)) for a, b in zip(even, odd)]
                result = fri.fold(e0, e1, beta, inverse_x[layer])
                if layer + 1 < fri.LAYERS:
                    point = fri.domain_point(layer + 1, fri.queried_position(query, layer + 1))
                else:
                    point = kb.mul(fri.pair_point(layer, pair), fri.pair_point(layer, pair))
                self.assertEqual(result, evaluate(folded, point))
                current = folded

    def test_fold_coefficients(self):
        rng = random.Random(23)
        for _ in range(20):
            e0, e1, beta = (gen_cases.random_ext(rng) for _ in range(3))
            inverse_x = rng.randrange(1, kb.P)
            a, b = fri.fold_coefficients(beta, inverse_x)
            self.assertEqual(fri.fold(e0, e1, beta, inverse_x),
                             kb.ext_add(kb.ext_mul(e0, a), kb.ext_mul(e1, b)))

    def test_verdict_word(self):
        self.assertEqual(fri.verdict_word((1 << 15) - 1, (1 << 15) - 1, True), 0xFFFFFFFF)
        self.assertEqual(fri.verdict_word((1 << 15) - 1, (1 << 15) - 2, True), 0x7FFF7FFF)
        self.assertEqual(fri.verdict_word(0, 0, True), 0x40000000)
        self.assertEqual(fri.verdict_word(0, 0, False), 0)


# STREAM MODEL

def one_query_case(proof_number=4, seed=31):
    proof = gen_cases.Proof(proof_number, seed)
    query = proof.new_query()
    proof.commit()
    return proof, query


class StreamTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.proof, cls.query = one_query_case()
        cls.load = stream.null_record() + cls.proof.load_records()

    def run_model(self, beats):
        return stream.run_stream(beats)

    def test_valid_query_accepts(self):
        model = self.run_model(self.load + gen_cases.query_records(self.query))
        self.assertEqual(model.verdicts, [0xFFFFFFFF])
        self.assertEqual(model.counts()[1:], (1, 1, 0))

    def test_reset_discards_through_tlast(self):
        # Without the leading NULL the first ROOT record is swallowed, so root 0 is never loaded.
        beats = self.proof.load_records() + gen_cases.query_records(self.query)
        model = self.run_model(beats)
        self.assertEqual(model.verdicts, [0x7FFFFFFE])

    def test_short_and_long_records(self):
        short_root = stream.frame([stream.header(stream.KIND_ROOT, 4, 0)])
        long_descriptor = stream.frame([stream.header(stream.KIND_DESCRIPTOR, 4, 0, 5), 0, 0])
        model = self.run_model(stream.null_record() + short_root + long_descriptor + stream.null_record())
        self.assertEqual(model.malformed, 2)
        self.assertFalse(model.unbound)
        self.assertFalse(model.discarding)

    def test_long_record_discards_next_record(self):
        # The long CHALLENGE has no tlast on beat 2, so the beats up to the next tlast go with it.
        long_challenge = [(stream.header(stream.KIND_CHALLENGE, 4, 0), False),
                          (stream.pack([1, 2, 3, 4]), False)]
        descriptor = stream.descriptor_record(4, self.query.index)
        model = self.run_model(stream.null_record() + long_challenge + descriptor)
        self.assertEqual(model.malformed, 1)
        self.assertFalse(model.unbound)
        self.assertNotIn((4, 0), model.challenges)

    def test_invalid_kinds(self):
        beats = stream.null_record()
        for kind in range(5, 16):
            beats += stream.frame([stream.header(kind)])
        model = self.run_model(beats)
        self.assertEqual(model.malformed, 11)

    def test_non_canonical_root_not_written(self):
        beats = stream.null_record() + stream.root_record(4, 0, [kb.P] + [0] * 7)
        model = self.run_model(beats)
        self.assertEqual(model.malformed, 1)
        self.assertNotIn((4, 0), model.roots)

    def test_challenge_ignores_upper_words(self):
        beats = stream.null_record()
        beats += stream.frame([stream.header(stream.KIND_CHALLENGE, 4, 15), stream.pack([1, 2, 3, 4] + [0xFFFFFFFF] * 4)])
        model = self.run_model(beats)
        self.assertEqual(model.malformed, 0)
        self.assertEqual(model.challenges[(4, 15)], (1, 2, 3, 4))

    def test_openings_without_descriptor(self):
        model = self.run_model(self.load + stream.openings_record(self.query.openings))
        self.assertEqual(model.malformed, 1)
        self.assertEqual(model.verdicts, [])
        self.assertFalse(model.discarding)

    def test_malformed_openings_gives_zero_verdict(self):
        beats = self.load + stream.descriptor_record(4, self.query.index)
        beats += gen_cases.non_canonical_beats(self.query.openings, 14, 4, 0)
        beats += gen_cases.query_records(self.query)
        model = self.run_model(beats)
        self.assertEqual(model.verdicts, [0, 0xFFFFFFFF])
        self.assertEqual(model.malformed, 1)

    def test_long_openings_discards_through_tlast(self):
        record = stream.openings_record(self.query.openings)
        long_record = record[:-1] + [(record[-1][0], False), (0, False), (0, True)]
        beats = self.load + stream.descriptor_record(4, self.query.index) + long_record
        beats += gen_cases.query_records(self.query)
        model = self.run_model(beats)
        self.assertEqual(model.verdicts, [0, 0xFFFFFFFF])
        self.assertEqual(model.malformed, 1)

    def test_descriptors_bind_in_order(self):
        proof = gen_cases.Proof(8, 32)
        first, second = proof.new_query(), proof.new_query()
        proof.commit()
        beats = stream.null_record() + proof.load_records()
        beats += stream.descriptor_record(8, first.index) + stream.descriptor_record(8, second.index)
        beats += stream.openings_record(first.openings)
        beats += stream.openings_record(second.openings)
        self.assertEqual(self.run_model(beats).verdicts, [0xFFFFFFFF, 0xFFFFFFFF])

        # Openings sent in the other order bind to the wrong descriptors, so both reject.
        swapped = stream.null_record() + proof.load_records()
        swapped += stream.descriptor_record(8, first.index) + stream.descriptor_record(8, second.index)
        swapped += stream.openings_record(second.openings)
        swapped += stream.openings_record(first.openings)
        self.assertEqual([v >> 31 for v in self.run_model(swapped).verdicts], [0, 0])

    def test_ring_limit(self):
        beats = stream.null_record()
        for index in range(stream.DESCRIPTORS_AHEAD):
            beats += stream.descriptor_record(0, index)
        model = self.run_model(beats)
        self.assertEqual(len(model.unbound), stream.DESCRIPTORS_AHEAD)
        with self.assertRaises(stream.SenderRuleError):
            model.run(stream.descriptor_record(0, 0))

    def test_beat_line_format(self):
        line = stream.beat_line((1 << 256) - 1, True)
        self.assertEqual(len(line), 65)
        self.assertEqual(stream.parse_beat_line(line), ((1 << 256) - 1, True))
        self.assertEqual(stream.beat_line(5, False)[0], "0")
        with self.assertRaises(ValueError):
            stream.parse_beat_line("2" + "0" * 64)
        with self.assertRaises(ValueError):
            stream.parse_beat_line("0" * 64)


class StopOnRejectTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.proof, cls.query = one_query_case()
        cls.load = stream.null_record() + cls.proof.load_records()
        # A descriptor and a one-beat OPENINGS record: malformed, so its verdict is 0.
        cls.reject = stream.descriptor_record(4, cls.query.index) + stream.frame([stream.header(stream.KIND_OPENINGS)])

    def armed(self):
        model = stream.SliceModel().run(self.load)
        model.write_control(stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
        return model

    def test_reset_values(self):
        model = stream.SliceModel()
        self.assertTrue(model.ingest_enable)
        self.assertFalse(model.stop_on_reject)
        self.assertFalse(model.stopped)
        self.assertTrue(model.ready)

    def test_rejected_verdict_stops(self):
        model = self.armed().run(self.reject)
        self.assertFalse(model.stopped)
        self.assertEqual(model.take_verdict(), 0)
        self.assertTrue(model.stopped)
        self.assertFalse(model.ready)
        with self.assertRaises(stream.NotReadyError):
            model.run(stream.null_record())

    def test_accepted_verdict_does_not_stop(self):
        model = self.armed().run(gen_cases.query_records(self.query))
        self.assertEqual(model.take_verdict(), 0xFFFFFFFF)
        self.assertFalse(model.stopped)

    def test_disabled_does_not_stop(self):
        model = stream.SliceModel().run(self.load + self.reject)
        self.assertEqual(model.take_verdict(), 0)
        self.assertFalse(model.stopped)
        model.run(stream.null_record())

    def test_any_control_write_clears(self):
        for value in (0x0, 0x1, 0x2, 0x3, 0xFFFFFFFF):
            with self.subTest(value=value):
                model = self.armed().run(self.reject)
                model.take_verdict()
                model.write_control(value)
                self.assertFalse(model.stopped)
                self.assertEqual(model.stop_on_reject, bool(value & 2))
                self.assertEqual(model.ready, bool(value & 1))

    def test_write_and_rejection_at_one_edge(self):
        model = self.armed().run(self.reject)
        self.assertEqual(model.take_verdict(control=stream.CONTROL_INGEST_ENABLE), 0)
        self.assertTrue(model.stopped)
        self.assertFalse(model.stop_on_reject)

        # With STOP_ON_REJECT at 0 before the write, a write that sets it does not stop on this verdict.
        model = stream.SliceModel().run(self.load + self.reject)
        model.take_verdict(control=stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
        self.assertFalse(model.stopped)
        self.assertTrue(model.stop_on_reject)

    def test_apb_reset_keeps_stopped(self):
        model = self.armed().run(self.reject)
        model.take_verdict()
        model.apb_reset()
        self.assertTrue(model.stopped)
        self.assertFalse(model.stop_on_reject)
        self.assertTrue(model.ingest_enable)
        self.assertFalse(model.ready)

    def test_core_reset_clears(self):
        model = self.armed().run(self.reject)
        model.take_verdict()
        model.reset()
        self.assertFalse(model.stopped)
        self.assertFalse(model.stop_on_reject)

    def test_stopped_run_gives_the_case_verdicts(self):
        # Each verdict is taken as soon as its record ends, and a CONTROL write resumes the stream after a stop.
        beats = stream.read_stream(CASE_DIR / "mixed.stream.hex")
        model = stream.SliceModel()
        model.write_control(stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
        stops = 0
        for tdata, tlast in beats:
            if not model.ready:
                stops += 1
                model.write_control(stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
            model.beat(tdata, tlast)
            while model.sent < len(model.verdicts):
                model.take_verdict()
        self.assertEqual(stops, 2)
        self.assertEqual(model.verdicts, read_words(CASE_DIR / "mixed.verdicts.hex"))


# GENERATED FILES

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


class GeneratedCaseTest(unittest.TestCase):
    def test_cases_match_model(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                beats = stream.read_stream(CASE_DIR / ("%s.stream.hex" % name))
                model = stream.run_stream(beats)
                self.assertEqual(model.verdicts, read_words(CASE_DIR / ("%s.verdicts.hex" % name)))
                self.assertEqual(list(model.counts()), read_words(CASE_DIR / ("%s.counts.hex" % name)))
                self.assertIsNone(model.record)
                self.assertFalse(model.discarding)

    def test_cases_are_current(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                beats, intent = gen_cases.BUILDERS[name]()
                self.assertEqual(beats, stream.read_stream(CASE_DIR / ("%s.stream.hex" % name)))
                self.assertEqual(stream.run_stream(beats).verdicts, intent)

    def test_case_contents(self):
        workload = read_words(CASE_DIR / "workload.verdicts.hex")
        self.assertEqual(workload, [0xFFFFFFFF] * 8)
        mixed = read_words(CASE_DIR / "mixed.verdicts.hex")
        self.assertEqual([v >> 31 for v in mixed], [0, 1, 0, 1])
        corrupt_counts = read_words(CASE_DIR / "corrupt.counts.hex")
        self.assertEqual(corrupt_counts[3], 6)


class RomTest(unittest.TestCase):
    def test_round_rom_file_is_current(self):
        text = (REPO / "rtl" / gen_rtl_constants.ROUND_FILE).read_text()
        self.assertEqual(text, gen_rtl_constants.round_constants_text())

    def test_fold_rom_file_is_current(self):
        text = (REPO / "rtl" / gen_rtl_constants.FOLD_FILE).read_text()
        self.assertEqual(text, gen_rtl_constants.fold_constants_text())

    def test_round_rom_values(self):
        text = (REPO / "rtl" / gen_rtl_constants.ROUND_FILE).read_text()
        table = [[0] * 16 for _ in range(32)]
        index = None
        for line in text.splitlines():
            label = re.match(r"\s*5'd(\d+):", line)
            if label:
                index = int(label.group(1))
            for lane, value in re.findall(r"round_constant\[(\d+)\] = 31'h([0-9a-f]+);", line):
                table[index][int(lane)] = kb.from_mont(int(value, 16))
        self.assertEqual(table[:28], p2.rom_rows())
        self.assertEqual(table[28:], [[0] * 16] * 4)
        self.assertEqual(table[4][1:], [0] * 15)

    def test_fold_rom_values(self):
        text = (REPO / "rtl" / gen_rtl_constants.FOLD_FILE).read_text()
        entries = dict((int(k), int(v, 16)) for k, v in re.findall(r"5'd(\d+): inverse_root = 31'h([0-9a-f]+);", text))
        self.assertEqual(sorted(entries), list(range(20)))
        omega = kb.root_of_unity(20)
        for k in range(19):
            self.assertEqual(kb.mul(kb.from_mont(entries[k]), kb.power(omega, 1 << k)), 1)
        self.assertEqual(kb.mul(kb.from_mont(entries[19]), kb.GENERATOR), 1)

    def test_first_line(self):
        for name in (gen_rtl_constants.ROUND_FILE, gen_rtl_constants.FOLD_FILE):
            first = (REPO / "rtl" / name).read_text().splitlines()[0]
            self.assertTrue(first.startswith("// Generated by model/gen_rtl_constants.py"))


class CycleModelTest(unittest.TestCase):
    def test_lane_bound(self):
        for lanes, contexts in ((2, 8), (3, 8)):
            per_permutation, lane_use = cycle_model.cycles_per_permutation(lanes, contexts, 60000, 10000)
            self.assertGreaterEqual(per_permutation, 296 / lanes)
            self.assertLessEqual(lane_use, 1.0)

    def test_three_lane_goal(self):
        per_permutation, _ = cycle_model.cycles_per_permutation(3, 8, 60000, 10000)
        self.assertLessEqual(per_permutation * 195 * 3, 66000)


if __name__ == "__main__":
    unittest.main()

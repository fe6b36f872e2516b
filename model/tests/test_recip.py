import random

from ine_model import VAR_MAX, recip


def test_every_mantissa_within_one_and_a_quarter_lsb():
    worst = 0.0
    for m in range(32768, 65536):
        y, e, mantissa = recip(m)
        assert e == 15 and mantissa == m
        worst = max(worst, abs(y - 2**31 / m))
    assert worst < 1.25


def test_sampled_24_bit_inputs():
    rng = random.Random(11)
    values = [rng.randint(1, VAR_MAX) for _ in range(20000)]
    values += [1 << k for k in range(24)] + [(1 << k) - 1 for k in range(1, 25)]
    for v in values:
        y, e, m = recip(v)
        assert e == v.bit_length() - 1
        assert 32768 <= m <= 65535 and 32768 <= y <= 65535
        # the low bits of a long v are dropped by the normalization
        assert abs(y * v / 2 ** (16 + e) - 1) < 2**-14, v


def test_powers_of_two_saturate_the_mantissa():
    for k in range(24):
        assert recip(1 << k) == (65535, k, 32768)

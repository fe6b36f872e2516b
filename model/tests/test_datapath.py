import itertools

from ine_model import (IneModel, TONES, Terms, pack_dec_in, pack_dec_out, pack_eq, posterior,
                       prefetch, rescale, soft_mean, unpack_dec_in, unpack_eq)
from tables import TANH


def terms_with_rho(rho):
    return Terms(rho=rho, a=0, bm=0, be=4, vb=16, q=0, pi=1)


def test_unit_scale_at_zero_posterior():
    out, scale = rescale(terms_with_rho(65535), 0, list(range(-32, -22)), llr_negate=0)
    assert scale == 65535
    assert out == list(range(-32, -22))


def test_most_negative_code_with_negate_saturates():
    out, _ = rescale(terms_with_rho(128), 0, [-32, 31, -31, 0, 1, -1, -32, 31, 5, -5], llr_negate=1)
    assert out == [31, -31, 31, 0, -1, 1, 31, -31, -5, 5]


def test_outputs_stay_in_range_for_every_code_and_posterior():
    for rho, p in itertools.product((128, 1000, 65535), range(256)):
        for negate in (0, 1):
            out, _ = rescale(terms_with_rho(rho), p, list(range(-32, 32, 7)) + [-32, 31], negate)
            assert all(-32 <= o <= 31 for o in out)


def test_scale_halves_when_excess_equals_background():
    # rho = 16 is vx' = vb, so a certain impulse doubles the effective variance.
    _, scale = rescale(terms_with_rho(16), 255, [0] * 10, 0)
    assert abs(scale / 65536 - 1 / (1 + 255 / 256)) < 1e-4
    _, scale = rescale(terms_with_rho(16 * 16), 128, [0] * 10, 0)
    assert abs(scale / 65536 - 1 / 9) < 1e-4


def test_soft_mean_reaches_the_stated_range():
    assert soft_mean(127, -127, -127, -127, -127) == 3914
    assert soft_mean(-127, -127, -127, -127, -127) == -3915
    assert soft_mean(0, 0, 0, 0, 0) == 0


def test_soft_mean_near_grid_points():
    for bits in itertools.product((0, 1), repeat=5):
        signs = [1 - 2 * b for b in bits]
        point = signs[0] * (16 - signs[1] * (8 - signs[2] * (4 - signs[3] * (2 - signs[4]))))
        x = soft_mean(*[TANH[127 * s] for s in signs])
        assert abs(x / 128 - point) < 0.5


def test_qpsk_uses_the_outer_level():
    assert abs(soft_mean(TANH[127], 0, 0, 0, 0) / 128 - 16) < 0.2


def test_floor_of_rho_still_detects_strong_residual():
    # Group model at its floors: vx = 16, t01 = t11 = 1, so rho clamps to 8 times the background.
    vb = 16
    terms = prefetch(vb, 0, 16, 1, 1)
    assert terms.rho == 128 and terms.pi == 1
    residual = 100 * vb
    sample = round((residual / 2) ** 0.5)
    p, r = posterior(terms, sample, sample, 64, [0] * 10)
    assert abs(r - residual) < 0.1 * residual
    assert p >= 250


def test_floor_of_rho_at_large_background():
    vb = 100000
    terms = prefetch(vb, 0, 16, 1, 1)
    assert terms.rho == 128
    sample = round((100 * vb / 2) ** 0.5)
    p, _ = posterior(terms, sample, sample, 64, [0] * 10)
    assert p >= 250


def test_background_residual_gives_low_posterior():
    terms = prefetch(1024, 0, 65536, 8, 128)
    p, _ = posterior(terms, 22, 22, 64, [0] * 10)
    assert p <= 8


def test_word_packing():
    ch = [-32, 31, 0, 1, -1, 5, -5, 17, -17, 2]
    ap = [-128, 127, 0, 1, -1, 50, -50, 99, -99, 8]
    assert unpack_dec_in(pack_dec_in(ch, ap)) == (ch, ap)
    assert pack_dec_in(ch, ap) < 1 << 140
    assert unpack_eq(pack_eq(-2048, 2047, 255)) == (-2048, 2047, 255)
    assert pack_eq(-1, 1, 64) == 0x40001FFF
    word = pack_dec_out([-32] + [0] * 9, 255)
    assert word == (0xF << 60) | 0x20


def test_register_reset_values_and_clamps():
    model = IneModel()
    assert model.read(0x0000) == 0xFF000041
    assert model.read(0x0010) == 0x400
    assert model.read(0x0014) == (32 << 8) | 28
    assert model.read(0x0100) == 0x010000 and model.read(0x0104) == 0x088008
    model.write(0x0000, 0x00FFFFFF)
    assert model.read(0x0000) == 0xFF0000F3
    model.write(0x0100 + 8 * 27, 3)
    model.write(0x0104 + 8 * 27, 0x00FF0000)
    assert model.read(0x0100 + 8 * 27) == 16
    assert model.read(0x0104 + 8 * 27) == 0x080101
    assert all(word == (0 << 24) | 0x400 for word in model.param_words())
    assert len(model.param_words()) == TONES


def test_group_sizes():
    for groups in range(16, 33):
        model = IneModel(groups)
        assert sum(model.group_tones) == TONES
        assert model.group_tones[:-1] == [model.group_size] * (groups - 1)

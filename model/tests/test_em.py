import numpy as np

from ine_model import IneModel, TONES
from mixture import residual_samples, run

BACKGROUND = 1000.0


def test_clean_group_detects_returning_impulses_and_all_hit_group_holds():
    rng = np.random.default_rng(7)
    model = IneModel()
    clean = list(range(0, 32))
    all_hit = list(range(32, 64))
    variance = np.full(TONES, BACKGROUND)
    variance[all_hit] = 101 * BACKGROUND

    # long clean stretch
    for _ in range(200):
        run(model, residual_samples(rng, variance))
    group = model.groups[0]
    assert group.t01 == 1 and group.t11 >= 1 and group.vx >= 16
    assert all(500 <= model.params[n][1] <= 2000 for n in clean)

    # every fourth tone hit at 20 dB over background
    hit = clean[::4]
    missed = [n for n in clean if n not in hit]
    variance[hit] = 101 * BACKGROUND
    posteriors = [run(model, residual_samples(rng, variance)) for _ in range(4)]

    first = [posteriors[0][n] for n in hit]
    assert np.mean(first) >= 192
    for symbol in posteriors[1:]:
        assert sum(symbol[n] >= 224 for n in hit) >= len(hit) - 1
        assert np.mean([symbol[n] for n in missed]) < 16

    # all-hit group keeps its model
    group = model.groups[1]
    assert group.t11 >= 224 and group.prior >= 224
    assert 0.5 * 100 * BACKGROUND <= group.vx <= 2 * 100 * BACKGROUND
    assert np.mean([posteriors[-1][n] for n in all_hit]) >= 224
    assert all(model.params[n][1] >= 16 for n in all_hit)


def test_em_estimate_of_impulse_excess():
    # Tolerance 10% on the pooled estimate. Accumulating p r instead of the excess would
    # read at least 12% high here, the background variance added once more.
    rng = np.random.default_rng(4)
    model = IneModel()
    excess = 8 * BACKGROUND
    probability = 0.25
    estimates = []
    backgrounds = []
    for symbol in range(30):
        hit = rng.random(TONES) < probability
        run(model, residual_samples(rng, np.where(hit, BACKGROUND + excess, BACKGROUND)))
        if symbol >= 10:
            estimates.append(np.mean([group.vx for group in model.groups]))
            backgrounds.append(np.mean([vb for _, vb in model.params]))

    assert abs(np.mean(estimates) / excess - 1) < 0.10
    assert abs(np.mean(backgrounds) / BACKGROUND - 1) < 0.10
    prior = np.mean([group.prior for group in model.groups])
    assert abs(prior - 256 * probability) < 16

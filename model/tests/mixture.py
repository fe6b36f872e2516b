import numpy as np

from ine_model import PASSES, TONES

SILENT_TONE = ([0] * 10, [0] * 10)


def residual_samples(rng, variance, gain=64):
    """Samples of a tone that carries no point, so the residual is the noise itself."""
    sigma = np.sqrt(np.asarray(variance, dtype=float) / 2)
    i_part = np.clip(np.rint(rng.normal(0.0, sigma)), -2048, 2047).astype(int)
    q_part = np.clip(np.rint(rng.normal(0.0, sigma)), -2048, 2047).astype(int)
    return [(int(i), int(q), gain) for i, q in zip(i_part, q_part)]


def run(model, samples):
    passes = [[SILENT_TONE] * TONES for _ in range(PASSES)]
    outputs = model.run_symbol(samples, passes)
    return [p for _, p in outputs[-TONES:]]

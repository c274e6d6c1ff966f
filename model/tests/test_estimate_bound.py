import random

import pytest

import mrc_model as mrc


def unsaturated_update(estimates, derotated, modulation, mu):
    y_i, y_q, g = mrc.combiner(estimates, derotated)
    a_i, _ = mrc.demapper(y_i, g, modulation)
    a_q, _ = mrc.demapper(y_q, g, modulation)
    updated = []
    for estimate, sample in zip(estimates, derotated):
        _, _, (e_i, e_q) = mrc.lms(estimate, sample, (a_i, a_q), mu)
        updated.append((estimate[0] + mrc.rnd(e_i * a_i + e_q * a_q, mu),
                        estimate[1] + mrc.rnd(e_q * a_i - e_i * a_q, mu)))
    return updated


def random_sample(rng):
    if rng.random() < 0.5:
        return rng.choice((-512, 511)), rng.choice((-512, 511))
    return rng.randint(-512, 511), rng.randint(-512, 511)


def largest_component(estimates):
    return max(abs(value) for estimate in estimates for value in estimate)


# The 14-bit saturation of h is never reached at MU = 5 and 6, so the overflow mask of
# the update needs no test there. Each step keeps, of some random samples at a random
# phase, the one that drives h furthest out.
@pytest.mark.parametrize("mu", [5, 6])
@pytest.mark.parametrize("modulation", [mrc.QPSK, mrc.QAM16, mrc.QAM64])
def test_estimate_far_from_saturation(mu, modulation):
    rng = random.Random(10 * mu + modulation)
    largest = 0
    for trial in range(8):
        start = 3 if trial % 4 == 0 else 1022
        estimates = [(rng.randint(-start, start), rng.randint(-start, start)) for _ in range(2)]
        for _ in range(40):
            candidates = []
            for _ in range(16):
                theta = rng.randrange(1 << 16)
                derotated = [mrc.derotator(random_sample(rng), theta) for _ in range(2)]
                candidates.append(unsaturated_update(estimates, derotated, modulation, mu))
            estimates = max(candidates, key=largest_component)
            largest = max(largest, largest_component(estimates))
    assert largest < 1 << 12

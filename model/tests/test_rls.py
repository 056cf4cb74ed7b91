import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from irc.rls import Q0, SLOT, TAPS, W0_INDEX, Rls, banks, schedule  # noqa: E402
from gen_unit_rls import interferer_burst  # noqa: E402

LAMBDA = 0xFAE1


@pytest.mark.parametrize("multipliers", [4, 5, 6])
def test_schedule_fits_slot(multipliers):
    plan = schedule(multipliers)
    # update starts at seq_cycle 17; select cycle c runs at seq_cycle 18 + c
    assert 18 + plan["finish"] <= 17 + SLOT - 1
    assert 18 + plan["weight_written"] <= SLOT + 15
    # weights change outside seq_cycle 17..36
    assert 18 + plan["weight"] + 3 > 36
    # d arrives at seq_cycle 64
    assert 18 + plan["error_ready"] >= 65
    assert sum(plan["depth"]) == TAPS * (TAPS + 1) // 2


@pytest.mark.parametrize("multipliers", [4, 5, 6])
def test_banks_hold_every_entry_once(multipliers):
    seen = set()
    for lane, bank in enumerate(banks(multipliers)):
        for own, other in bank:
            assert own % multipliers == lane
            key = (min(own, other), max(own, other))
            assert key not in seen
            seen.add(key)
    assert len(seen) == 78


def exponential_least_squares(regressors, targets, lam):
    x = np.array(regressors, dtype=float) / 2 ** 15
    d = np.array(targets, dtype=float) / 2 ** 15
    count = len(d)
    weights = lam ** np.arange(count - 1, -1, -1)
    # the seed acts as a prior that decays with the data
    prior = lam ** count / Q0
    start = np.zeros(TAPS)
    start[W0_INDEX] = 1.0
    a = (x * weights[:, None]).T @ x + prior * np.eye(TAPS)
    b = (x * weights[:, None]).T @ d + prior * start
    return np.linalg.solve(a, b)


@pytest.mark.parametrize("inr_db", [10.0, 15.0, 20.0])
def test_converges_with_interferer(inr_db):
    rng = np.random.default_rng(7)
    regressors, targets = interferer_burst(rng, 150, inr_db)
    model = Rls(4)
    errors = np.array([model.update(x, d, LAMBDA) for x, d in zip(regressors, targets)], dtype=float)
    early = np.mean(errors[:25] ** 2)
    late = np.mean(errors[-50:] ** 2)
    assert late < 0.5 * early

    reference = exponential_least_squares(regressors, targets, LAMBDA / 2 ** 16)
    weights = np.array(model.w, dtype=float) / 2 ** 20
    assert np.linalg.norm(weights - reference) < 0.02 * np.linalg.norm(reference)

    x = np.array(regressors[-50:], dtype=float)
    d = np.array(targets[-50:], dtype=float)
    residual = np.mean((d - x @ weights) ** 2)
    optimum = np.mean((d - x @ reference) ** 2)
    assert residual < 1.1 * optimum


def test_multiplier_counts_agree_where_orientation_agrees():
    rng = np.random.default_rng(3)
    regressors, targets = interferer_burst(rng, 40, 15.0)
    four = Rls(4)
    six = Rls(6)
    for x, d in zip(regressors, targets):
        assert four.update(x, d, LAMBDA) == six.update(x, d, LAMBDA)
    assert four.w == six.w

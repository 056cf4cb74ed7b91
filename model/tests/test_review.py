import numpy as np
import pytest

import gen_cases
from irc import buffer
from irc import combiner
from irc import schedule
from irc import training
from irc.combiner import Burst
from irc.combiner import Combiner
from irc.rls import TAPS
from irc.rls import Rls
from irc.st_filter import filter_output
from irc.stimulus import Burst as SentBurst

LAMBDA = 0xFAE1


def dot(w, x):
    return sum(a * b for a, b in zip(w, x)) >> 20


# rls lag after an interferer onset

def onset_regression(seed, count, onset):
    rng = np.random.default_rng(seed)
    signal = rng.normal(size=(TAPS, 5))
    signal /= np.abs(signal).max()

    # interferer direction outside the signal space, so Q is still large there
    basis, _ = np.linalg.qr(signal)
    direction = np.zeros(TAPS)
    direction[1] = 1.0
    direction += 0.5 * rng.normal(size=TAPS)
    direction -= basis @ (basis.T @ direction)
    direction /= np.abs(direction).max()

    clean = rng.choice([-1, 1], size=(count, 5)) @ signal.T * 3000
    interferer = rng.choice([-1, 1], size=count)[:, None] * direction * 8000
    interferer[:onset] = 0
    x = np.round(clean + interferer + 20 * rng.normal(size=(count, TAPS))).astype(int)
    d = np.round(clean[:, 1]).astype(int)
    return [[int(v) for v in row] for row in x], [int(v) for v in d], direction


def run_lagged(x, d, stale):
    rls = Rls(4)
    y = []
    weights = []
    for n in range(len(x)):
        y.append(filter_output(rls.w, x[n]))
        k = n - schedule.D
        if k >= 0:
            target = d[k]
            if stale:
                # feed the error of the stored output, formed with older weights
                target = d[k] - y[k] + dot(rls.w, x[k])
            e = rls.update(x[k], target, LAMBDA)
            if stale:
                assert e == d[k] - y[k]
        weights.append(list(rls.w))
    return weights


def residual(w, x, d, symbols):
    return float(np.mean([(d[k] - dot(w, x[k])) ** 2 for k in symbols]))


@pytest.mark.parametrize("seed", [0, 1, 2, 4])
def test_lagged_update_after_onset(seed):
    onset = 60
    x, d, direction = onset_regression(seed, onset + 40, onset)
    later = range(onset + 5, onset + 35)
    result = {}
    for stale in (False, True):
        weights = run_lagged(x, d, stale)

        # weights before and after the five updates that see the onset
        before = weights[onset + schedule.D - 1]
        after = weights[onset + schedule.D + 4]
        leak_before = np.dot(before, direction)
        leak_after = np.dot(after, direction)
        result[stale] = {
            "none": residual(before, x, d, later),
            "after": residual(after, x, d, later),
            "correction": 1 - leak_after / leak_before,
        }
    design = result[False]
    faulty = result[True]
    print("seed %d: residual %.0f without update, %.0f after (current weights); %.0f without, %.0f after (stale error); "
          "correction %.2f and %.2f" % (seed, design["none"], design["after"], faulty["none"], faulty["after"],
                                        design["correction"], faulty["correction"]))

    assert design["after"] < 0.01 * design["none"]
    assert design["after"] < 0.01 * faulty["after"]
    assert abs(design["correction"] - 1) < 0.05

    # the stale error over-corrects
    assert faulty["after"] > 1.2 * faulty["none"]
    assert faulty["correction"] > 2.0


# burst level and input shift

def stored(sent):
    timeslot = buffer.Timeslot()
    for a, samples in enumerate(sent.samples):
        for i, q in samples:
            timeslot.add(0, a, i, q)
    return timeslot


def level_errors(peak, seeds):
    errors = 0
    bits = 0
    shifts = set()
    for seed in seeds:
        rng = np.random.default_rng(seed)
        sent = SentBurst(rng, 3, peak, ci_db=5.0, snr_db=15.0)
        burst = Burst(stored(sent), 0, 3, LAMBDA).run()
        errors += sum(int(soft < 0) != int(bit) for soft, bit in zip(burst.soft, sent.data()))
        bits += len(sent.data())
        shifts.add(burst.shift)
    return errors, bits, shifts


def test_burst_level_does_not_change_errors(monkeypatch):
    seeds = range(20)
    reference, bits, reference_shifts = level_errors(1 << 12, seeds)
    weak, _, weak_shifts = level_errors(1 << 6, seeds)
    strong, _, strong_shifts = level_errors(1 << 14, seeds)

    # shift forced to 0
    monkeypatch.setattr(training, "level_shift", lambda values: 0)
    monkeypatch.setattr(combiner, "level_shift", lambda values: 0)
    unshifted, _, _ = level_errors(1 << 6, seeds)

    print("bit errors of %d: peak 2^6 %d (shift %s), 2^12 %d (shift %s), 2^14 %d (shift %s), 2^6 unshifted %d"
          % (bits, weak, sorted(weak_shifts), reference, sorted(reference_shifts), strong, sorted(strong_shifts), unshifted))
    assert weak_shifts <= {6, 7}
    assert strong_shifts == {0}
    assert abs(weak - reference) <= 0.015 * bits
    assert abs(strong - reference) <= 0.015 * bits
    assert reference < 0.05 * bits
    assert unshifted > 0.3 * bits


# configuration written during a timeslot

class SingleShadow(Combiner):
    def process(self, timeslot):
        timeslot.shadow = self.shadow()
        super().process(timeslot)


def test_tsc_change_case_needs_both_shadows():
    case = gen_cases.tsc_change()
    model, expected = case.run()
    single = SingleShadow([(address, data) for address, data in case.writes])
    faulty = single.run(case.stimulus(), case.resets, case.timed)
    assert [line[0] for line in faulty] == [line[0] for line in expected]

    differing = {}
    for good, bad in zip(expected, faulty):
        if good != bad:
            differing[good[3]] = differing.get(good[3], 0) + 1
    print("soft bits that differ with a single shadow, by burst tag:", differing)
    assert list(differing) == [1]
    assert differing[1] > 300

    errors, bits = gen_cases.bit_errors(case, single)
    good_errors, _ = gen_cases.bit_errors(case, model)
    print("bit errors %d of %d, with a single shadow %d" % (good_errors, bits, errors))
    assert errors > good_errors + 100


def test_tsc_change_case_matches_model(tmp_path):
    case = gen_cases.tsc_change()
    gen_cases.write_case(case, tmp_path)
    for name in ("config.txt", "stimulus.txt", "expected.txt", "writes.txt"):
        committed = gen_cases.CASES_DIR / case.name / name
        assert (tmp_path / case.name / name).read_text() == committed.read_text(), committed
    assert not (gen_cases.CASES_DIR / case.name / "resets.txt").exists()


def test_write_near_strobe_refused():
    case = gen_cases.tsc_change()
    edge = case.strobes[2]
    for t in (edge - 199, edge - combiner.AXI_WRITE_EDGES - 199):
        case.timed = [(t, 0x0C, 0)]
        with pytest.raises(ValueError):
            case.run()
    case.timed = [(edge - combiner.AXI_WRITE_EDGES - 200, 0x0C, 0)]
    case.run()


def test_write_applies_at_handshake():
    model = Combiner()
    stimulus = [(1000, 0, 0, 0, 0, 0, 1), (30000, 0, 0, 0, 0, 0, 1)]
    model.run(stimulus, (), [(20001, 0x0C, 0x123), (25000, 0x10, 5)])
    assert model.receiving.shadow["tsc"] == [3, 2, 1]
    assert model.count == 5
    assert combiner.write_edge(20001) == 20008
    assert combiner.write_edge(20000) == 20006

import random

from irc.regenerator import History, accumulate, target
from irc.trellis import Trellis
from irc.tsc import TSC

CHANNEL = [4000, 2500, -1200, 600]
SOFT_SYMBOLS = list(range(3, 61)) + list(range(87, 145))


def burst(seed, sigma, h=CHANNEL):
    rng = random.Random(seed)
    tsc = rng.randrange(8)
    bits = [0] * 151
    for n in SOFT_SYMBOLS:
        bits[n] = rng.randint(0, 1)
    for i in range(26):
        bits[61 + i] = TSC[tsc][i]
    samples = []
    for n in range(151):
        value = sum(h[k] * (1 - 2 * bits[n - k]) for k in range(4) if n >= k)
        value += rng.gauss(0, sigma)
        samples.append(max(-32768, min(32767, round(value))))
    return tsc, bits, samples


def equalize(h, tsc, samples):
    decisions = {}
    soft = {}
    trellis = Trellis(h)
    for first, last in ((3, 66), (87, 150)):
        trellis.start(first, tsc)
        for n in range(first, last + 1):
            dec, value = trellis.step(n, samples[n])
            if dec is not None:
                decisions[n - 4] = dec
            if value is not None:
                soft[n - 6] = value
    return decisions, soft


def test_moderate_noise_decodes_without_error():
    for seed in range(10):
        tsc, bits, samples = burst(seed, 800)
        decisions, soft = equalize(CHANNEL, tsc, samples)
        assert sorted(soft) == SOFT_SYMBOLS
        assert [1 if soft[m] < 0 else 0 for m in SOFT_SYMBOLS] == [bits[m] for m in SOFT_SYMBOLS]
        assert all(decisions[m] == bits[m] for m in decisions)
        assert sorted(decisions) == list(range(3, 63)) + list(range(87, 147))


def test_soft_magnitude_grows_with_snr():
    means = []
    for sigma in (300, 1200, 2500):
        total = 0
        for seed in range(10):
            tsc, _, samples = burst(100 + seed, sigma)
            _, soft = equalize(CHANNEL, tsc, samples)
            total += sum(abs(v) for v in soft.values())
        means.append(total / (10 * len(SOFT_SYMBOLS)))
    assert means[0] > means[1] > means[2]
    assert all(0 <= m <= 31 for m in means)


def test_soft_values_saturate_to_six_bits():
    tsc, _, samples = burst(7, 0, h=[32767, 32767, 32767, 32767])
    _, soft = equalize([32767] * 4, tsc, samples)
    assert all(-31 <= v <= 31 for v in soft.values())


def test_regenerated_target_follows_decisions():
    h = [1000, -300, 200, -50]
    history = History()
    history.preload(87, 3)
    code = TSC[3]
    assert history.bits[:3] == [code[25], code[24], code[23]]
    history.push(1)
    expected = -h[0] + sum(h[k] * (1 - 2 * code[26 - k]) for k in range(1, 4))
    assert target(h, history.symbols()) == expected


def test_residual_saturates():
    total = accumulate(0, -(1 << 23))
    assert total == 1 << 23
    assert accumulate((1 << 32) - 5, 100) == (1 << 32) - 1

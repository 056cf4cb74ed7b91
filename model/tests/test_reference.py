import numpy as np

from irc.reference import receive
from irc.reference import stored
from irc.reference import wrong_decisions
from irc.stimulus import STREAM
from irc.stimulus import TapBurst


def test_derotation_restores_the_streams():
    sent = TapBurst(np.random.default_rng(3), 0, 5000.0)
    timeslot = stored(sent)
    c = np.ones(STREAM + 3)
    c[3:159] = 1 - 2 * sent.bits
    for stream, taps in enumerate(sent.taps):
        a, part = divmod(stream, 2)
        wanted = np.round(sum(g * c[3 - k:3 - k + STREAM] for k, g in enumerate(taps))).astype(int)
        got = [timeslot.stored(0, a, k)[part] for k in range(STREAM)]
        assert got == list(wanted)


def test_tap_sums():
    sent = TapBurst(np.random.default_rng(4), 0, (3000, 8000))
    sums = [np.sum(np.abs(taps)) for taps in sent.taps]
    assert 3000 <= sums[0] <= 8000
    assert sums[1] <= 0.3 * sums[0]
    assert all(0.3 * sums[0] <= total <= sums[0] for total in sums[2:])


def test_reference_decides_noiseless_bursts():
    for seed in range(4):
        sent = TapBurst(np.random.default_rng(seed), 0, (3000, 8000))
        assert wrong_decisions(receive(sent, 0xFAE1), sent.data()) == []


def test_zero_soft_bit_decides_nothing():
    assert wrong_decisions([5, -5, 0, 0], [0, 1, 0, 1]) == [2, 3]
    assert wrong_decisions([-5, 5], [0, 1]) == [0, 1]

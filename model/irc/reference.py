"""Receiver with the RLS recursion in floating point and every other unit bit-exact."""

import numpy as np

from irc import buffer
from irc import schedule
from irc.combiner import Burst
from irc.rls import Q0
from irc.rls import TAPS
from irc.rls import W0_INDEX

SAMPLE_SCALE = 2 ** 15
W_SCALE = 2 ** 20


class FloatRls:
    # the bit-exact seed: P = Q0 I, and the weights pass the main antenna's I sample
    def __init__(self):
        self.p = np.eye(TAPS) * Q0
        self.weights = np.zeros(TAPS)
        self.weights[W0_INDEX] = 1.0

    @property
    def w(self):
        return [int(np.floor(value * W_SCALE)) for value in self.weights]

    def update(self, x_lag, d, lam):
        x = np.array(x_lag, dtype=float) / SAMPLE_SCALE
        forget = lam / 65536
        e = d / SAMPLE_SCALE - self.weights @ x
        px = self.p @ x
        gain = px / (forget + x @ px)
        self.weights = self.weights + gain * e
        self.p = (self.p - np.outer(gain, px)) / forget
        self.p = (self.p + self.p.T) / 2
        return int(round(e * SAMPLE_SCALE))


class ReferenceBurst(Burst):
    def slot(self, k):
        super().slot(k)
        if schedule.phase_of_slot(k) == schedule.SEED and k == 2:
            self.rls = FloatRls()


def stored(burst):
    timeslot = buffer.Timeslot()
    for a, samples in enumerate(burst.samples):
        for i_value, q_value in samples:
            timeslot.add(0, a, i_value, q_value)
    return timeslot


def receive(burst, lam, reference=True):
    """soft bits of a sent burst, as carrier 0 of a timeslot"""
    kind = ReferenceBurst if reference else Burst
    return kind(stored(burst), 0, burst.tsc, lam).run().soft


def wrong_decisions(soft, bits):
    """soft bits whose sign does not give the sent bit; 0 gives none"""
    return [j for j, (value, bit) in enumerate(zip(soft, bits)) if (value > 0) == bool(bit) or value == 0]

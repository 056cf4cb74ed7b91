"""Counts bursts with a wrong decision, by LAMBDA and noise, for the bit-exact
model and for the same receiver with a floating-point RLS.

Bursts are GSM normal bursts through four-tap channels given per real stream
in the derotated domain: main-antenna I taps summing in magnitude to the
chosen total, Q taps 0 to 0.3 of it, diversity taps 0.3 to 1 of it, and
Gaussian noise in LSB rms on every sample.

usage: sweep_bursts.py [--bursts N] [--multipliers M] [--float] [--jobs J]
"""
import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from irc import buffer  # noqa: E402
from irc import rls  # noqa: E402
from irc.combiner import Burst  # noqa: E402
from irc.stimulus import burst_bits  # noqa: E402
from irc.stimulus import data_bits  # noqa: E402

LAMBDAS = [0x8000, 0xC000, 0xE000, 0xF000, 0xF400, 0xF800, 0xFA00, 0xFAE1, 0xFC00, 0xFFFF]
CLASSES = [(3000, 8000, 0), (3000, 8000, 50), (3000, 8000, 150), (3000, 8000, 300), (20000, 29000, 150)]


def stream_taps(rng, total):
    magnitudes = rng.random(4)
    return magnitudes / magnitudes.sum() * total * rng.choice([-1, 1], 4)


def stream(bits, taps):
    symbols = np.ones(len(bits) + 4)
    symbols[4:] = 1 - 2 * bits
    return sum(taps[l] * symbols[4 - l:4 - l + len(bits)] for l in range(4))


def make_burst(rng, tsc, low, high, noise):
    bits = burst_bits(rng, tsc)
    total = rng.uniform(low, high)
    taps = [stream_taps(rng, total), stream_taps(rng, total * rng.uniform(0, 0.3)),
            stream_taps(rng, total * rng.uniform(0.3, 1)), stream_taps(rng, total * rng.uniform(0.3, 1))]
    stored = buffer.Timeslot()
    rotation = 1j ** (np.arange(len(bits)) % 4)
    for antenna in range(2):
        i_part = np.clip(np.round(stream(bits, taps[2 * antenna]) + noise * rng.normal(size=len(bits))), -32768, 32767)
        q_part = np.clip(np.round(stream(bits, taps[2 * antenna + 1]) + noise * rng.normal(size=len(bits))), -32768, 32767)
        for value in (i_part + 1j * q_part) * rotation:
            stored.add(0, antenna, int(round(value.real)), int(round(value.imag)))
    return bits, stored


class FloatRls(rls.Rls):
    """The same recursion in double precision, P seeded with Q0 I"""

    def seed(self):
        super().seed()
        self.p = np.eye(rls.TAPS) * rls.Q0
        self.weights = np.array(self.w, dtype=float) / 2 ** 20

    def update(self, x_lag, d, lam):
        x = np.array(x_lag, dtype=float) / 2 ** 15
        forget = lam / 2 ** 16
        px = self.p @ x
        gain = px / (forget + x @ px)
        e = d - float(self.weights @ x) * 2 ** 15
        self.weights = self.weights + gain * e / 2 ** 15
        self.p = (self.p - np.outer(gain, px)) / forget
        self.w = [rls.sat(int(np.floor(v * 2 ** 20)), 24) for v in self.weights]
        return rls.sat(int(np.floor(e)), 18)


def count(job):
    lam, (low, high, noise), bursts, multipliers, floating = job
    if floating:
        import irc.combiner
        irc.combiner.Rls = FloatRls
    failed = 0
    for seed in range(bursts):
        rng = np.random.default_rng(seed)
        bits, stored = make_burst(rng, 0, low, high, noise)
        burst = Burst(stored, 0, 0, lam, multipliers).run()
        wrong = sum(int(soft < 0) != bit for soft, bit in zip(burst.soft, data_bits(bits)))
        failed += wrong > 0
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=60)
    parser.add_argument("--multipliers", type=int, default=4)
    parser.add_argument("--float", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    jobs = [(lam, c, args.bursts, args.multipliers, args.float) for lam in LAMBDAS for c in CLASSES]
    with Pool(args.jobs) as pool:
        results = pool.map(count, jobs)
    print("bursts with a wrong decision, of %d (%s, M = %d)" % (
        args.bursts, "floating-point RLS" if args.float else "bit-exact model", args.multipliers))
    print("%-8s" % "LAMBDA" + "".join("%16s" % ("%d-%d/%d" % c) for c in CLASSES))
    for row, lam in enumerate(LAMBDAS):
        cells = results[row * len(CLASSES):(row + 1) * len(CLASSES)]
        print("0x%04X  " % lam + "".join("%16d" % n for n in cells))


if __name__ == "__main__":
    main()

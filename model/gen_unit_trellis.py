"""Generates tests/cases/unit_trellis/ for the irc_trellis and irc_regenerator unit bench."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from irc.regenerator import History, accumulate, target  # noqa: E402
from irc.trellis import Trellis  # noqa: E402
from irc.tsc import TSC  # noqa: E402

SEED = 20240611
TRAIN_SLOTS = range(4, 27)
LEFT_SLOTS = range(27, 91)
RIGHT_SLOTS = range(91, 155)
E_WIDTH = 24


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def symbol_of(slot):
    if slot in TRAIN_SLOTS:
        return slot + 60
    if slot in LEFT_SLOTS:
        return slot - 24
    return slot - 4


def burst_bits(rng, tsc):
    bits = [0] * 151
    for n in list(range(3, 61)) + list(range(87, 145)):
        bits[n] = rng.randint(0, 1)
    for i in range(26):
        bits[61 + i] = TSC[tsc][i]
    return bits


def channel_samples(rng, h, bits, sigma):
    samples = {}
    for n in range(151):
        value = sum(h[k] * (1 - 2 * bits[n - k]) for k in range(4) if n - k >= 0)
        samples[n] = clamp16(value + rng.gauss(0, sigma))
    return samples


def random_samples(rng, low, high):
    return {n: rng.randint(low, high) for n in range(151)}


def make_bursts(rng):
    bursts = []
    for carrier, sigma in ((0, 300), (1, 2500), (2, 900)):
        tsc = rng.randrange(8)
        h = [rng.randint(1500, 4500), rng.randint(-2500, 2500), rng.randint(-1500, 1500), rng.randint(-800, 800)]
        bits = burst_bits(rng, tsc)
        bursts.append((tsc, carrier, h, channel_samples(rng, h, bits, sigma)))
    for carrier in range(3):
        tsc = rng.randrange(8)
        h = [rng.randint(-32768, 32767) for _ in range(4)]
        bursts.append((tsc, carrier, h, random_samples(rng, -32768, 32767)))
    extreme = [-32768, -32768, -32768, -32768]
    bursts.append((7, 0, extreme, {n: rng.choice((-32768, 32767)) for n in range(151)}))
    bursts.append((rng.randrange(8), 1, [rng.randint(-300, 300) for _ in range(4)], random_samples(rng, -600, 600)))

    # equal metrics everywhere exercise every tie rule
    bursts.append((rng.randrange(8), 2, [0, 0, 0, 0], {n: 0 for n in range(151)}))
    bursts.append((rng.randrange(8), 0, [8, 8, 0, 0], random_samples(rng, -24, 24)))
    return bursts


def error_value(rng):
    low = -(1 << (E_WIDTH - 1))
    return rng.choice((low, low + 1, (1 << (E_WIDTH - 1)) - 1, rng.randint(low, -low - 1)))


def expected_burst(burst, rng):
    tsc, carrier, h, samples = burst
    rows = []
    errors = []
    total = 0
    wide = 0
    history = History()
    trellis = Trellis(h)
    for slot in range(4, 155):
        n = symbol_of(slot)
        if slot == TRAIN_SLOTS[0]:
            history.preload(64, tsc)
        if slot in (LEFT_SLOTS[0], RIGHT_SLOTS[0]):
            trellis.start(n, tsc)
            history.preload(n, tsc)
        dec = None
        soft = None
        if slot in TRAIN_SLOTS:
            history.push(TSC[tsc][n - 61])
            d = target(h, history.symbols())
        else:
            dec, soft = trellis.step(n, samples[n])
            d = None
            if dec is not None:
                history.push(dec)
                d = target(h, history.symbols())
        error = error_value(rng) if d is not None else None
        if error is not None:
            total = accumulate(total, error)
            wide = accumulate(wide, error * 256)
        errors.append(error)
        rows.append((slot, samples.get(n, 0), dec, soft, d))
    return rows, errors, total, wide


def field(value):
    return (0, 0) if value is None else (1, value)


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit_trellis")
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(SEED)
    bursts = make_bursts(rng)
    header = "# written by model/gen_unit_trellis.py\n"
    residual = [0, 0, 0]
    residual_wide = [0, 0, 0]
    with open(os.path.join(out_dir, "bursts.txt"), "w") as bursts_file, \
            open(os.path.join(out_dir, "slots.txt"), "w") as slots_file, \
            open(os.path.join(out_dir, "expected.txt"), "w") as expected_file:
        bursts_file.write(header + "# TSC CARRIER H0 H1 H2 H3 RESIDUAL0 RESIDUAL1 RESIDUAL2 WIDE0 WIDE1 WIDE2 (after the burst; WIDE for e * 256 on 32 bits)\n")
        slots_file.write(header + "# BURST SLOT Y E_VALID E\n")
        expected_file.write(header + "# BURST SLOT DEC_VALID DEC SOFT_VALID SOFT D_VALID D\n")
        for index, burst in enumerate(bursts):
            tsc, carrier, h, _ = burst
            rows, errors, total, wide = expected_burst(burst, rng)
            residual[carrier] = total
            residual_wide[carrier] = wide
            bursts_file.write(" ".join(str(v) for v in [tsc, carrier] + h + residual + residual_wide) + "\n")
            for (slot, y, dec, soft, d), error in zip(rows, errors):
                slots_file.write("%d %d %d %d %d\n" % ((index, slot, y) + field(error)))
                expected_file.write("%d %d %d %d %d %d %d %d\n" % ((index, slot) + field(dec) + field(soft) + field(d)))


if __name__ == "__main__":
    main()

import numpy as np

import gen_cases
from irc import buffer
from irc import schedule
from irc.combiner import Burst
from irc.stimulus import Burst as SentBurst
from irc.stimulus import Timeslot


def stored(burst):
    timeslot = buffer.Timeslot()
    for a, samples in enumerate(burst.samples):
        for i, q in samples:
            timeslot.add(0, a, i, q)
    return timeslot


def test_residual_falls_with_interferer():
    first = []
    last = []
    for seed in range(8):
        rng = np.random.default_rng(seed)
        sent = Timeslot(rng, [2, 2, 2], 2048, ci_db=3.0, snr_db=25.0).bursts[0]
        burst = Burst(stored(sent), 0, 2, 0xFAE1).run()
        errors = [e for _, e in burst.errors]
        first += errors[:8]
        last += errors[-40:]
    ratio = np.mean(np.square(first)) / np.mean(np.square(last))
    print("residual energy falls by %.1f" % ratio)
    assert ratio > 4


def test_known_channel_decodes():
    rng = np.random.default_rng(7)
    channels = [np.array([0.3, 1.0, 0.3, 0.0]) * (0.8 - 0.4j), np.array([0.0, 0.4, 1.0, 0.4]) * 0.8j]
    for tsc in range(8):
        sent = SentBurst(rng, tsc, 2048, snr_db=40.0, channels=channels)
        burst = Burst(stored(sent), 0, tsc, 0xFAE1).run()
        assert [int(soft < 0) for soft in burst.soft] == list(sent.data())


def test_soft_bit_timing():
    case = gen_cases.workload()
    model, expected = case.run()
    processing = case.strobes[1:]
    counts = [(6 + k) % 8 for k in range(len(processing))]
    edges = []
    for edge, count in zip(processing, counts):
        for c in range(3):
            for j in range(116):
                slot = 33 + j if j < 58 else 39 + j
                edges.append((edge + schedule.SB_OFFSET + 14976 * c + 96 * slot, c, count))
    assert [(t, c, b) for t, _, c, b in expected] == edges
    slot_cycles = max(t - max(e for e in processing if e <= t) for t, _, _, _ in expected)
    print("slot_cycles", slot_cycles)
    assert slot_cycles == model.slot_cycles
    assert slot_cycles <= schedule.TIMESLOT


def test_workload_ber():
    case = gen_cases.workload()
    model, _ = case.run()
    errors, bits = gen_cases.bit_errors(case, model)

    case.lines = [line for line in case.lines if not (line[1] and line[3] == 1)]
    single, _ = case.run()
    single_errors, _ = gen_cases.bit_errors(case, single)

    print("ber irc %.4f (%d of %d)" % (errors / bits, errors, bits))
    print("ber main antenna %.4f (%d of %d)" % (single_errors / bits, single_errors, bits))
    assert errors < single_errors
    assert errors / bits < 0.05


def test_committed_cases_match_model(tmp_path):
    for case in gen_cases.all_cases():
        gen_cases.write_case(case, tmp_path)
        for name in ("config.txt", "stimulus.txt", "expected.txt", "resets.txt", "writes.txt", "registers.txt"):
            made = tmp_path / case.name / name
            committed = gen_cases.CASES_DIR / case.name / name
            assert made.exists() == committed.exists()
            if made.exists():
                assert made.read_text() == committed.read_text(), committed


def test_strobe_overrun_and_reset_cuts():
    case = gen_cases.strobes()
    model, expected = case.run()
    third = case.strobes[-1]
    assert model.status["early_strobe"] and model.status["overrun"]
    abandoned = [line for line in expected if line[3] == 0]
    assert len(abandoned) == 116 + 51
    assert all(line[0] < third + schedule.ABANDON_DELAY for line in abandoned)
    assert len(expected) - len(abandoned) == 3 * 116

    case = gen_cases.reset_case("reset_core", 106, False)
    model, expected = case.run()
    start = case.resets[0][0]
    assert [line[3] for line in expected] == [0] * (116 + 3 * 116)
    assert all(line[0] < start for line in expected[:116])
    assert expected[116][0] == schedule.soft_edge(case.strobes[3], 0, 0)

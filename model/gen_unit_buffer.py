"""Generate tests/cases/unit_buffer for the sequencer, burst buffer and soft-bit output bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from irc import buffer, schedule  # noqa: E402

CONTROL_ENABLE = 0
CONTROL_TS_LOAD = 1
CONTROL_SHIFT = 2
CONTROL_SOFT = 3

EVENT_ACCEPTED = 0
EVENT_EARLY = 1
EVENT_OVERRUN = 2
EVENT_BAD_CARRIER = 3
EVENT_OVERFLOW = 4

STROBE_LATENCY = schedule.STROBE_ACCEPT_DELAY
SAMPLE_FLAG_LATENCY = 3

FIRST_STROBE = 300
EARLY_STROBE = FIRST_STROBE + 10000
LATE_EARLY_STROBE = FIRST_STROBE + schedule.STROBE_GUARD - 2
SECOND_STROBE = FIRST_STROBE + schedule.STROBE_GUARD
# abandons timeslot 0 at burst 2, slot 50, cycle 70: after its soft value, before its output
THIRD_STROBE = schedule.cycle_edge(SECOND_STROBE, 2, 50, 70) - STROBE_LATENCY
# one cycle inside the guard
GUARD_EDGE_STROBE = THIRD_STROBE + schedule.STROBE_GUARD - 1
FOURTH_STROBE = THIRD_STROBE + schedule.TIMESLOT
END = FOURTH_STROBE + 2000


def sample_value(rng, amplitude):
    return rng.randint(-amplitude, amplitude)


def timeslot_zero(rng):
    streams = {}
    counts = {(0, 0): 163, (0, 1): 100, (1, 0): 160, (1, 1): 155, (2, 0): 68, (2, 1): 0}
    amplitudes = {0: 3000, 1: 300, 2: 20}
    for (c, a), n in counts.items():
        values = []
        for k in range(n):
            values.append((sample_value(rng, amplitudes[c]), sample_value(rng, amplitudes[c])))
        streams[(c, a)] = values
    # saturation in derotation and in the level shift
    streams[(0, 0)][0:4] = [(-32768, -32768), (-32768, 32767), (-32768, 100), (16384, -32768)]
    streams[(0, 0)][150:154] = [(32767, -32768), (-32768, 0), (20000, -20000), (-16385, 16384)]
    streams[(1, 0)][10:14] = [(2047, -2048), (2048, -2049), (-32768, 32767), (-2048, 2047)]
    streams[(1, 0)][100:102] = [(4000, -4000), (-1, 1)]
    streams[(2, 0)][4:7] = [(-32768, 32767), (128, -129), (127, -128)]
    return streams


def timeslot_one(rng):
    counts = {(0, 0): 160, (0, 1): 160, (1, 0): 30, (1, 1): 161, (2, 0): 160, (2, 1): 5}
    amplitudes = {0: 32767, 1: 1000, 2: 7}
    return {(c, a): [(sample_value(rng, amplitudes[c]), sample_value(rng, amplitudes[c])) for _ in range(n)]
            for (c, a), n in counts.items()}


def timeslot_two(rng):
    return {(0, 0): [(sample_value(rng, 500), sample_value(rng, 500)) for _ in range(40)],
            (2, 1): [(sample_value(rng, 500), sample_value(rng, 500)) for _ in range(20)]}


def interleave(rng, streams, start, bad_carrier=0):
    """one sample per cycle at most, random gaps, stream order random"""
    pending = {key: list(values) for key, values in streams.items() if values}
    pending_bad = bad_carrier
    records = []
    t = start
    while pending or pending_bad:
        choices = list(pending.keys()) + (["bad"] if pending_bad else [])
        key = rng.choice(choices)
        if key == "bad":
            records.append((t, 1, 3, rng.randint(0, 1), rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
            pending_bad -= 1
        else:
            i, q = pending[key].pop(0)
            records.append((t, 1, key[0], key[1], i, q))
            if not pending[key]:
                del pending[key]
        t += rng.choice([1, 1, 2, 3])
    return records


def build_stimulus(rng):
    samples = []
    # dropped before the first strobe, carrier 3 still flagged
    for t in range(250, 262):
        samples.append((t, 1, t % 4, t % 2, rng.randint(-32768, 32767), rng.randint(-32768, 32767)))

    zero = timeslot_zero(rng)
    tail = zero[(2, 0)][-2:]
    zero[(2, 0)] = zero[(2, 0)][:-2]
    samples += interleave(rng, zero, FIRST_STROBE, bad_carrier=3)
    # last samples of timeslot 0 just before the strobe
    samples.append((SECOND_STROBE - 2, 1, 2, 0, tail[0][0], tail[0][1]))
    samples.append((SECOND_STROBE - 1, 1, 2, 0, tail[1][0], tail[1][1]))
    samples += interleave(rng, timeslot_one(rng), SECOND_STROBE, bad_carrier=1)
    samples += interleave(rng, timeslot_two(rng), THIRD_STROBE + 5000)

    stimulus = {}
    for t, valid, c, a, i, q in samples:
        assert t not in stimulus
        stimulus[t] = [valid, c, a, i, q, 0]
    strobes = [FIRST_STROBE, FIRST_STROBE + 1, EARLY_STROBE, LATE_EARLY_STROBE,
               SECOND_STROBE, THIRD_STROBE, GUARD_EDGE_STROBE, FOURTH_STROBE]
    for t in strobes:
        stimulus.setdefault(t, [0, 0, 0, 0, 0, 0])[5] = 1
    return stimulus


def rising_edges(stimulus):
    return [t for t in sorted(stimulus) if stimulus[t][5] and not (t - 1 in stimulus and stimulus[t - 1][5])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "unit_buffer"))
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stimulus = build_stimulus(rng)
    controls = [(1, CONTROL_ENABLE, 1), (SECOND_STROBE + 1000, CONTROL_TS_LOAD, 5),
                (THIRD_STROBE + 40000, CONTROL_ENABLE, 0)]
    events = []
    reads = []
    soft = []

    decisions = schedule.strobe_decisions(rising_edges(stimulus))
    accepted = [edge for edge, ok in decisions if ok]
    for edge, ok in decisions:
        if not ok:
            events.append((edge + STROBE_LATENCY, EVENT_EARLY, 0))

    def control_value(kind, edge, default):
        value = default
        for t, k, v in controls:
            if k == kind and t <= edge:
                value = v
        return value

    # reception
    timeslots = []
    counts = []
    count = 0
    for n, edge in enumerate(accepted):
        load = [t for t, k, v in controls if k == CONTROL_TS_LOAD and t <= edge + STROBE_LATENCY
                and (n == 0 or t > accepted[n - 1] + STROBE_LATENCY)]
        if load:
            count = control_value(CONTROL_TS_LOAD, edge + STROBE_LATENCY, 0)
        elif n > 0:
            count = (count + 1) % 8
        counts.append(count)
        events.append((edge + STROBE_LATENCY, EVENT_ACCEPTED, count))
        timeslots.append(buffer.Timeslot())

    for t in sorted(stimulus):
        valid, c, a, i, q, _ = stimulus[t]
        if not valid:
            continue
        owners = [n for n, edge in enumerate(accepted) if edge <= t]
        if not owners:
            if c >= buffer.CARRIERS:
                events.append((t + SAMPLE_FLAG_LATENCY, EVENT_BAD_CARRIER, 0))
            continue
        result = timeslots[owners[-1]].add(c, a, i, q)
        if result == "bad_carrier":
            events.append((t + SAMPLE_FLAG_LATENCY, EVENT_BAD_CARRIER, 0))
        elif result == "overflow":
            events.append((t + SAMPLE_FLAG_LATENCY, EVENT_OVERFLOW, 0))

    # processing
    for n in range(1, len(accepted)):
        edge = accepted[n]
        if not control_value(CONTROL_ENABLE, edge + schedule.S0, 1):
            continue
        end = schedule.processing_end(edge)
        if n + 1 < len(accepted):
            abandon = accepted[n + 1] + STROBE_LATENCY
            if abandon < end:
                events.append((abandon, EVENT_OVERRUN, 0))
                end = abandon
        store = timeslots[n - 1]
        tag = counts[n - 1]
        for c in range(schedule.CARRIERS):
            shift = store.level(c)
            for k in range(schedule.SLOTS):
                for q, window, antenna, tap, sample in schedule.reads_of_slot(k):
                    issue = schedule.cycle_edge(edge, c, k, q)
                    if issue >= end:
                        continue
                    i, qv = store.read(c, antenna, sample, 0 if k == 0 else shift)
                    reads.append((issue + schedule.READ_LATENCY, buffer.read_tag(window, antenna, tap), i, qv))
            shift_cycle = schedule.cycle_edge(edge, c, 0, 60)
            if shift_cycle < end:
                controls.append((shift_cycle + 1, CONTROL_SHIFT, shift))
            for j in range(schedule.SOFT_BITS):
                slot = schedule.slot_of_soft_bit(j)
                value = (7 * j + 13 * c + 5 * tag) % 64 - 32
                produced = schedule.cycle_edge(edge, c, slot, 60)
                if produced < end:
                    controls.append((produced + 1, CONTROL_SOFT, value))
                if schedule.cycle_edge(edge, c, slot, 79) < end:
                    assert schedule.soft_edge(edge, c, j) == schedule.cycle_edge(edge, c, slot, schedule.SB_CYCLE)
                    soft.append((schedule.soft_edge(edge, c, j), value, c, tag))

    os.makedirs(args.out, exist_ok=True)
    header = "# generated by model/gen_unit_buffer.py --seed %d\n" % args.seed

    def write(name, comment, rows):
        with open(os.path.join(args.out, name), "w") as f:
            f.write(header)
            f.write("# " + comment + "\n")
            for row in sorted(rows):
                f.write(" ".join(str(x) for x in row) + "\n")

    write("stimulus.txt", "T VALID CARRIER ANTENNA I Q SLOT",
          [(t,) + tuple(v) for t, v in stimulus.items()])
    write("control.txt", "T KIND VALUE, sampled at edge T; kind 0 proc_enable level, 1 ts_load pending with value, "
          "2 level_shift_valid pulse, 3 soft_valid pulse", controls)
    write("events.txt", "T KIND VALUE, pulse register loaded at edge T; kind 0 strobe_accepted (value ts_count), "
          "1 strobe_early, 2 overrun, 3 bad_carrier, 4 stream_overflow", events)
    write("reads.txt", "T TAG I Q, staging register loaded at edge T", reads)
    write("expected.txt", "T SOFT CARRIER BURST", soft)
    print("stimulus %d, reads %d, soft bits %d, events %d, end %d" % (len(stimulus), len(reads), len(soft), len(events), END))
    with open(os.path.join(args.out, "end.txt"), "w") as f:
        f.write(header)
        f.write("%d\n" % END)


if __name__ == "__main__":
    main()

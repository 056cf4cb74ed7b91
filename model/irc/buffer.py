from . import schedule

CARRIERS = 3
ANTENNAS = 2


def sat16(v):
    return max(-32768, min(32767, v))


def derotate(k, i, q):
    m = k % 4
    if m == 0:
        return i, q
    if m == 1:
        return q, sat16(-i)
    if m == 2:
        return sat16(-i), sat16(-q)
    return sat16(-q), i


def level_shift(v, sh):
    return sat16(v << sh)


def level_of(magnitude):
    """shift for the largest level-sample magnitude"""
    msb = magnitude.bit_length() - 1
    return max(0, min(8, 12 - msb))


def read_tag(window, antenna, tap):
    if window == "level":
        return 4 * antenna + 3
    if window == "corr":
        return 11
    return (8 if window == "lag" else 0) + 4 * antenna + tap


class Timeslot:
    """streams of one timeslot as stored, derotated"""

    def __init__(self):
        self.streams = {(c, a): [] for c in range(CARRIERS) for a in range(ANTENNAS)}

    def add(self, carrier, antenna, i, q):
        if carrier >= CARRIERS:
            return "bad_carrier"
        stream = self.streams[(carrier, antenna)]
        if len(stream) >= schedule.WORDS_PER_CARRIER:
            return "overflow"
        stream.append(derotate(len(stream), i, q))
        return "stored"

    def count(self, carrier, antenna):
        return len(self.streams[(carrier, antenna)])

    def stored(self, carrier, antenna, k):
        stream = self.streams[(carrier, antenna)]
        if k < 0 or k >= len(stream):
            return 0, 0
        return stream[k]

    def read(self, carrier, antenna, k, sh=0):
        i, q = self.stored(carrier, antenna, k)
        return level_shift(i, sh), level_shift(q, sh)

    def level(self, carrier):
        """shift training sets from the slot 0 reads"""
        largest = 0
        for _, _, antenna, _, k in schedule.reads_of_slot(0):
            i, q = self.stored(carrier, antenna, k)
            largest = max(largest, abs(i), abs(q))
        return level_of(largest)

from irc.tsc import TSC

CORR_FIRST = 66
CORR_TERMS = 16
TAPS = 4


def msb(value):
    return value.bit_length() - 1


def level_shift(values):
    largest = max((abs(v) for v in values), default=0)
    return min(max(12 - msb(largest), 0), 8)


def regressor_shift(values):
    largest = max((abs(v) for v in values), default=0)
    return min(max(msb(largest) - 12, 0), 2)


def midamble_symbol(tsc, n):
    return 1 - 2 * TSC[tsc][n - 61]


def channel_estimate(r19, tsc):
    taps = []
    for k in range(TAPS):
        total = 0
        for i in range(CORR_TERMS):
            total += midamble_symbol(tsc, CORR_FIRST + i) * r19[i + k]
        taps.append(total >> 4)
    return taps

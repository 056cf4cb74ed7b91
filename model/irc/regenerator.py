from irc.tsc import TSC

RESIDUAL_MAX = (1 << 32) - 1


def symbol(bit):
    return 1 - 2 * bit


def target(h, symbols):
    # symbols c(m), c(m-1), c(m-2), c(m-3), each +1 or -1
    return sum(tap * c for tap, c in zip(h, symbols))


class History:
    def __init__(self):
        self.bits = [0, 0, 0, 0]

    def preload(self, n0, tsc):
        # known bits of symbols n0-1, n0-2, n0-3
        code = TSC[tsc]
        if n0 == 3:
            known = [0, 0, 0]
        elif n0 == 64:
            known = [code[2], code[1], code[0]]
        else:
            known = [code[25], code[24], code[23]]
        self.bits = known + [0]

    def push(self, bit):
        self.bits = [bit] + self.bits[:3]

    def symbols(self):
        return [symbol(bit) for bit in self.bits]


def accumulate(total, error):
    return min(total + abs(error), RESIDUAL_MAX)

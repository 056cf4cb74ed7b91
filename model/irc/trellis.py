from irc.tsc import TSC

STATES = 8
DEPTH = 4
HYP_SHIFT = 7
BM_MAX = 127
PM_MAX = 511
SOFT_SHIFT = 2
SOFT_MAX = 31

LEFT_FIRST = 3
LEFT_LAST = 66
LEFT_SOFT_LAST = 60
LEFT_KNOWN = 61
RIGHT_FIRST = 87
RIGHT_LAST = 150
RIGHT_SOFT_LAST = 144
RIGHT_KNOWN = 145
RIGHT_FLUSH = 148


def ones_magnitude(value):
    return ~value if value < 0 else value


def hypotheses(h):
    # entry p: b(n) = 0 and predecessor state p = (b(n-1), b(n-2), b(n-3))
    table = []
    for p in range(8):
        bits = [0, (p >> 2) & 1, (p >> 1) & 1, p & 1]
        total = sum(tap * (1 - 2 * bit) for tap, bit in zip(h, bits))
        table.append(total >> HYP_SHIFT)
    return table


def branch_metrics(y, table):
    # index b(n) * 8 + p; hypothesis (1, p) is the negated entry 7 - p
    y_coarse = y >> HYP_SHIFT
    zero = [min(ones_magnitude(y_coarse - s), BM_MAX) for s in table]
    one = [min(ones_magnitude(y_coarse + s), BM_MAX) for s in reversed(table)]
    return zero + one


def start_state(n0, tsc):
    if n0 == LEFT_FIRST:
        return 0
    code = TSC[tsc]
    return code[25] * 4 + code[24] * 2 + code[23]


def known_bit(n0, tsc, m):
    # bit of symbol m when the half fixes it, else None
    code = TSC[tsc]
    if n0 == LEFT_FIRST:
        if m < LEFT_FIRST:
            return 0
        if LEFT_KNOWN <= m <= LEFT_LAST:
            return code[m - 61]
        return None
    if m < RIGHT_FIRST:
        return code[m - 61]
    if m >= RIGHT_KNOWN:
        return 0
    return None


class Trellis:
    def __init__(self, h):
        self.h = list(h)
        self.s = hypotheses(self.h)
        self.metric = [PM_MAX] * STATES
        self.bits = [[0] * DEPTH for _ in range(STATES)]
        self.reliability = [[0] * DEPTH for _ in range(STATES)]
        self.n0 = LEFT_FIRST
        self.tsc = 0
        self.best = 0

    def start(self, n0, tsc):
        self.n0 = n0
        self.tsc = tsc
        self.metric = [PM_MAX] * STATES
        self.metric[start_state(n0, tsc)] = 0

    def step(self, n, y):
        if self.n0 == RIGHT_FIRST and n >= RIGHT_FLUSH:
            bm = [0] * 16
        else:
            bm = branch_metrics(y, self.s)
        newest = known_bit(self.n0, self.tsc, n)
        oldest = known_bit(self.n0, self.tsc, n - 3)

        # add compare select
        raw = [0] * STATES
        choice = [0] * STATES
        delta = [0] * STATES
        for state in range(STATES):
            bit = state >> 2
            p0 = (state & 3) << 1
            p1 = p0 + 1
            sum0 = self.metric[p0] + bm[bit * 8 + p0]
            sum1 = self.metric[p1] + bm[bit * 8 + p1]
            diff = sum1 - sum0
            if oldest is None:
                choice[state] = 1 if diff < 0 else 0
                delta[state] = min(ones_magnitude(diff) >> SOFT_SHIFT, SOFT_MAX)
            else:
                choice[state] = oldest
                delta[state] = SOFT_MAX
            raw[state] = min(sum1 if choice[state] else sum0, PM_MAX)
            if newest is not None and bit != newest:
                raw[state] = PM_MAX

        # register exchange, entry k is symbol n-3-k
        bits = []
        reliability = []
        for state in range(STATES):
            p0 = (state & 3) << 1
            survivor = p0 + choice[state]
            competitor = p0 + 1 - choice[state]
            new_bits = [choice[state]]
            new_reliability = [delta[state]]
            for k in range(DEPTH - 1):
                own = self.reliability[survivor][k]
                if self.bits[survivor][k] != self.bits[competitor][k]:
                    other = delta[state]
                else:
                    other = delta[state] + self.reliability[competitor][k]
                new_bits.append(self.bits[survivor][k])
                new_reliability.append(min(own, other))
            bits.append(new_bits)
            reliability.append(new_reliability)
        self.bits = bits
        self.reliability = reliability

        # best state and normalization
        low = min(raw)
        self.best = raw.index(low)
        self.metric = [PM_MAX if m == PM_MAX else m - low for m in raw]

        dec = None
        soft = None
        if n - 4 >= self.n0:
            dec = self.bits[self.best][1]
        m = n - 6
        last = LEFT_SOFT_LAST if self.n0 == LEFT_FIRST else RIGHT_SOFT_LAST
        if self.n0 <= m <= last:
            magnitude = self.reliability[self.best][3]
            soft = -magnitude if self.bits[self.best][3] else magnitude
        return dec, soft


def run_half(h, tsc, n0, samples):
    trellis = Trellis(h)
    trellis.start(n0, tsc)
    last = LEFT_LAST if n0 == LEFT_FIRST else RIGHT_LAST
    return [trellis.step(n, samples[n]) for n in range(n0, last + 1)]

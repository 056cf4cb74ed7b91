TIMESLOT = 46150
STROBE_GUARD = 23075
SLOT = 96
SLOTS = 156
BURST = SLOT * SLOTS
CARRIERS = 3
S0 = 8
SB_CYCLE = 80
SB_OFFSET = S0 + SB_CYCLE
D = 4
SOFT_DELAY = 6
WORDS_PER_CARRIER = 160
READ_LATENCY = 4
# strobe_accepted, overrun and early flags load at E + 2; soft bits of an
# abandoned timeslot still leave at edges below E + ABANDON_DELAY
STROBE_ACCEPT_DELAY = 2
ABANDON_DELAY = 3

IDLE = 0
LEVEL = 1
CORR = 2
SEED = 3
TRAIN = 4
LEFT = 5
RIGHT = 6

SOFT_BITS = 116


def phase_of_slot(k):
    if k == 0:
        return LEVEL
    if k == 1:
        return CORR
    if k <= 3:
        return SEED
    if k <= 26:
        return TRAIN
    if k <= 90:
        return LEFT
    if k <= 154:
        return RIGHT
    return IDLE


def symbol_of_slot(k):
    phase = phase_of_slot(k)
    if phase == TRAIN:
        return k + 60
    if phase == LEFT:
        return k - 24
    if phase == RIGHT:
        return k - 4
    return None


def lag_of_slot(k):
    return 0 if phase_of_slot(k) == TRAIN else D


def slot_of_soft_bit(j):
    return 33 + j if j < 58 else 39 + j


def symbol_of_soft_bit(j):
    return j + 3 if j < 58 else j + 29


def cycle_edge(E, c, k, q):
    """edge that starts cycle (c, k, q) of the timeslot whose strobe was captured at E"""
    return E + S0 + BURST * c + SLOT * k + q


def soft_edge(E, c, j):
    return E + SB_OFFSET + BURST * c + SLOT * slot_of_soft_bit(j)


def reads_of_slot(k):
    """list of (q, window, antenna, tap, sample); window is main, lag, level or corr"""
    phase = phase_of_slot(k)
    reads = []
    if phase == LEVEL:
        for q in range(52):
            antenna = q // 26
            reads.append((q, "level", antenna, None, 61 + q % 26))
    elif phase == CORR:
        for q in range(19):
            reads.append((q, "corr", 0, None, 66 + q))
    elif phase in (TRAIN, LEFT, RIGHT):
        n = symbol_of_slot(k)
        lag = lag_of_slot(k)
        for q in range(12):
            window = "lag" if q >= 6 else "main"
            antenna = (q % 6) // 3
            tap = q % 3
            centre = n - lag if window == "lag" else n
            reads.append((q, window, antenna, tap, centre - 1 + tap))
    return reads


def strobe_decisions(rises):
    """rising strobe edges -> list of (edge, accepted)"""
    decisions = []
    last = None
    for edge in rises:
        accepted = last is None or edge - last >= STROBE_GUARD
        if accepted:
            last = edge
        decisions.append((edge, accepted))
    return decisions


def processing_end(E):
    """first edge after the last cycle of a timeslot's processing"""
    return E + S0 + BURST * CARRIERS

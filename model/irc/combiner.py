from irc import buffer
from irc import schedule
from irc.regenerator import History
from irc.regenerator import accumulate
from irc.regenerator import target
from irc.rls import Rls
from irc.st_filter import filter_output
from irc.st_filter import x_vector
from irc.training import channel_estimate
from irc.training import level_shift
from irc.training import regressor_shift
from irc.trellis import Trellis
from irc.tsc import TSC

CARRIERS = 3
COUNT_MODULO = 8

# rst_n low at edges t_start .. t_end - 1 holds the core at edges
# t_start + CORE_ASSERT .. t_end + CORE_RELEASE - 1. It asserts without a
# clock, and the release passes the two stages of irc_reset_sync.
CORE_ASSERT = 0
CORE_RELEASE = 2

# a write started at edge T raises its valids in the axi_clk cycle from the
# first axi edge at or after T; the register changes at the handshake, three
# axi_clk cycles later
AXI_WRITE_EDGES = 6

TRAIN_FIRST = 64
LEFT_FIRST = 3
RIGHT_FIRST = 87
SOFT_LEFT = 3
SOFT_RIGHT = 87
SOFT_RIGHT_INDEX = 58

REGISTER_DEFAULTS = {
    0x04: 0x1,
    0x08: 0xFAE1,
    0x0C: 0x0,
    0x10: 0x0,
}

REGISTER_MASKS = {
    0x04: 0x1,
    0x08: 0xFFFF,
    0x0C: 0x777,
    0x10: 0x7,
}


def write_edge(t):
    return t + t % 2 + AXI_WRITE_EDGES


def soft_index(m):
    return m - SOFT_LEFT if m < SOFT_RIGHT else m - SOFT_RIGHT + SOFT_RIGHT_INDEX


class Burst:
    def __init__(self, stored, carrier, tsc, lam, multipliers=4):
        self.stored = stored
        self.multipliers = multipliers
        self.carrier = carrier
        self.tsc = tsc
        self.lam = lam
        self.soft = [0] * schedule.SOFT_BITS
        self.errors = []
        self.residual = 0
        self.shift = 0
        self.x_shift = 0
        self.h = [0] * 4

    def read(self, read, sh):
        _, _, antenna, _, k = read
        return self.stored.read(self.carrier, antenna, k, sh)

    def windows(self, reads):
        main = [self.read(read, self.shift) for read in reads if read[1] == "main"]
        lag = [self.read(read, self.shift) for read in reads if read[1] == "lag"]
        return [v >> self.x_shift for v in x_vector(main)], [v >> self.x_shift for v in x_vector(lag)]

    def update(self, n, x_lag, d):
        e = self.rls.update(x_lag, d, self.lam)
        self.errors.append((n, e))
        self.residual = accumulate(self.residual, e)

    def slot(self, k):
        phase = schedule.phase_of_slot(k)
        reads = schedule.reads_of_slot(k)

        if phase == schedule.LEVEL:
            values = []
            for read in reads:
                values.extend(self.read(read, 0))
            self.shift = level_shift(values)
            self.x_shift = regressor_shift(values)
        elif phase == schedule.CORR:
            r19 = [self.read(read, self.shift)[0] for read in reads]
            self.h = channel_estimate(r19, self.tsc)
        elif phase == schedule.SEED and k == 2:
            self.rls = Rls(self.multipliers)
            self.rls.seed()
            self.history = History()
            self.history.preload(TRAIN_FIRST, self.tsc)
        elif phase == schedule.TRAIN:
            n = schedule.symbol_of_slot(k)
            _, x_lag = self.windows(reads)
            self.history.push(TSC[self.tsc][n - 61])
            self.update(n, x_lag, target(self.h, self.history.symbols()))
        elif phase in (schedule.LEFT, schedule.RIGHT):
            n = schedule.symbol_of_slot(k)
            first = LEFT_FIRST if phase == schedule.LEFT else RIGHT_FIRST
            if n == first:
                self.trellis = Trellis(self.h)
                self.trellis.start(first, self.tsc)
                self.history.preload(first, self.tsc)
            x, x_lag = self.windows(reads)

            # filter, trellis, regenerator, rls
            y = filter_output(self.rls.w, x)
            dec, soft = self.trellis.step(n, y)
            if soft is not None:
                self.soft[soft_index(n - schedule.SOFT_DELAY)] = soft
            if n - schedule.D >= first:
                self.history.push(dec)
                self.update(n - schedule.D, x_lag, target(self.h, self.history.symbols()))

    def run(self):
        for k in range(schedule.SLOTS):
            self.slot(k)
        return self


class Timeslot:
    def __init__(self, start, count, shadow):
        self.start = start
        self.edge = None
        self.count = count
        self.shadow = shadow
        self.stored = buffer.Timeslot()


class Combiner:
    def __init__(self, writes=(), multipliers=4):
        self.multipliers = multipliers
        self.registers = dict(REGISTER_DEFAULTS)
        self.pending_load = False
        for address, data in writes:
            self.write(address, data)
        self.events = []
        self.bursts = []
        self.cuts = []
        self.slot_cycles = 0
        self.clear_core()

    def write(self, address, data):
        if address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]
            if address == 0x10:
                self.pending_load = True

    def reset_axi(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.pending_load = False

    def clear_core(self):
        self.receiving = None
        self.processing = None
        self.last_accepted = None
        self.last_capture = None
        self.last_slot = 0
        self.count = 0
        self.status = {"overrun": 0, "early_strobe": 0, "bad_carrier": 0, "stream_overflow": 0}

    def cut(self, edge):
        if self.processing is None:
            return
        self.cuts.append((edge, self.processing))
        self.events = [event for event in self.events if event[0] < edge or event[4] is not self.processing]
        self.processing = None

    def shadow(self):
        return {
            "enable": self.registers[0x04] & 1,
            "lambda": self.registers[0x08],
            "tsc": [(self.registers[0x0C] >> (4 * c)) & 7 for c in range(CARRIERS)],
        }

    def strobe(self, edge):
        if self.receiving is not None and edge - self.last_accepted < schedule.STROBE_GUARD:
            self.status["early_strobe"] = 1
            return
        if self.processing is not None and edge < schedule.processing_end(self.processing.edge):
            self.status["overrun"] = 1
            self.cut(edge + schedule.ABANDON_DELAY)
        self.processing = None

        if self.pending_load:
            self.count = self.registers[0x10]
            self.pending_load = False
        elif self.receiving is not None:
            self.count = (self.count + 1) % COUNT_MODULO

        received = self.receiving
        self.receiving = Timeslot(edge, self.count, self.shadow())
        self.last_accepted = edge
        if received is not None and received.shadow["enable"]:
            received.edge = edge
            self.process(received)

    def process(self, timeslot):
        self.processing = timeslot
        shadow = timeslot.shadow
        for c in range(CARRIERS):
            burst = Burst(timeslot.stored, c, shadow["tsc"][c], shadow["lambda"], self.multipliers).run()
            self.bursts.append((timeslot, c, burst))
            for j in range(schedule.SOFT_BITS):
                edge = schedule.soft_edge(timeslot.edge, c, j)
                self.events.append((edge, burst.soft[j], c, timeslot.count, timeslot))
                self.slot_cycles = max(self.slot_cycles, edge - timeslot.edge)

    def sample(self, carrier, antenna, i_value, q_value):
        if self.receiving is None:
            if carrier >= CARRIERS:
                self.status["bad_carrier"] = 1
            return
        result = self.receiving.stored.add(carrier, antenna, i_value, q_value)
        if result == "bad_carrier":
            self.status["bad_carrier"] = 1
        elif result == "overflow":
            self.status["stream_overflow"] = 1

    def capture(self, line):
        edge, valid, carrier, antenna, i_value, q_value, slot = line
        previous = self.last_slot if self.last_capture == edge - 1 else 0
        self.last_capture = edge
        self.last_slot = slot
        if slot and not previous:
            self.strobe(edge)
        if valid:
            self.sample(carrier, antenna, i_value, q_value)

    def run(self, stimulus, resets=(), writes=()):
        actions = []
        for line in stimulus:
            actions.append((line[0], 2, line))
        for start, end, which in resets:
            if which == "core":
                start += CORE_ASSERT
            actions.append((start, 0, (end, which)))
        for t, address, data in writes:
            actions.append((write_edge(t), 1, (address, data)))
        actions.sort(key=lambda action: (action[0], action[1]))

        core_hold = None
        for edge, kind, data in actions:
            if kind == 0:
                end, which = data
                if which == "axi":
                    self.reset_axi()
                    continue
                self.cut(edge)
                self.clear_core()
                core_hold = end + CORE_RELEASE
                continue
            if kind == 1:
                self.write(*data)
                continue
            if core_hold is not None and edge < core_hold:
                continue
            self.capture(data)
        return self.expected()

    def expected(self):
        events = sorted(self.events, key=lambda event: event[0])
        return [(edge, soft, carrier, burst) for edge, soft, carrier, burst, _ in events]

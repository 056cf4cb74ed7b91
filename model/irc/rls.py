"""RLS engine of irc_rls, bit-exact with the RTL."""

TAPS = 12
SLOT = 96

# pair orientation: bit k set means pair k (i < j, row-major) is owned by j
ORIENTATION = {
    4: 0x3FFFBE7C7C3E0F81F,
    5: 0x352FF0D48862E89FD,
    6: 0x3FFFBE7C7C3E0F81F,
}

FRAC_Q = 12
Q0 = 256
# an update whose Q holds a diagonal entry of 1,024 or more does not forget
Q_LIMIT = 1 << 22
LAMBDA_ONE = 1 << 16
W0_INDEX = 1
W0 = 1 << 20

SEED_TABLE = [round(1024 * 128 / (129 + 2 * i)) for i in range(64)]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def pairs():
    return [(i, j) for i in range(TAPS) for j in range(i + 1, TAPS)]


def entries(multipliers):
    """(own, other) of every stored entry; the owner's lane holds it."""
    mask = ORIENTATION[multipliers]
    result = [(i, i) for i in range(TAPS)]
    for k, (i, j) in enumerate(pairs()):
        result.append((j, i) if mask >> k & 1 else (i, j))
    return result


def lane_of(index, multipliers):
    return index % multipliers


def banks(multipliers):
    """ring order of each lane: by other index (window), then own index"""
    lanes = [[] for _ in range(multipliers)]
    for own, other in entries(multipliers):
        lanes[lane_of(own, multipliers)].append((own, other))
    return [sorted(bank, key=lambda e: (e[1], e[0])) for bank in lanes]


def schedule(multipliers):
    """select cycle of each step; select cycle c is seq_cycle 18 + c"""
    m = multipliers
    bank = banks(m)
    depth = [len(b) for b in bank]
    own_count = len(range(0, TAPS, m))
    windows = []
    for p in range(TAPS):
        windows.append(max(sum(1 for e in b if e[1] == p) for b in bank))
    pass_a = sum(windows)
    decay = pass_a
    error_start = pass_a + 4 - own_count
    h_saturate = pass_a + 4
    xv_start = pass_a + 5
    beta = xv_start + 2 * own_count + 5
    seed = beta + 3
    newton = [seed + 2, seed + 6, seed + 10]
    recip_ready = seed + 14
    helper_a = min(range(m), key=lambda lane: (depth[lane], lane))
    helper_b = min((lane for lane in range(m) if lane != helper_a),
                   key=lambda lane: (depth[lane], lane))
    holes = {helper_a: {newton[0], newton[1]}, helper_b: {newton[1], newton[2]}}
    pass_b = xv_start + 2 * own_count
    lane_end = []
    for lane in range(m):
        step = pass_b
        done = 0
        while done < depth[lane]:
            if step not in holes.get(lane, set()):
                done += 1
            step += 1
        lane_end.append(step)
    pass_b_end = max(lane_end)
    v_saturate = pass_b_end + 3
    gain = max(v_saturate + 1, recip_ready)
    error_ready = max(error_start + own_count + 4, 47)
    weight = max(gain + 4, error_ready + 1)
    covariance = weight + own_count
    finish = covariance + max(depth) + 2
    return {
        "depth": depth,
        "windows": windows,
        "pass_a": pass_a,
        "decay": decay,
        "error_start": error_start,
        "h_saturate": h_saturate,
        "xv_start": xv_start,
        "beta": beta,
        "seed": seed,
        "newton": newton,
        "helpers": (helper_a, helper_b),
        "recip_ready": recip_ready,
        "pass_b": pass_b,
        "pass_b_end": pass_b_end,
        "v_saturate": v_saturate,
        "gain": gain,
        "error_ready": error_ready,
        "weight": weight,
        "weight_written": weight + own_count + 2,
        "covariance": covariance,
        "finish": finish,
        "done_cycle": 18 + finish + 1,
    }


class Rls:
    def __init__(self, multipliers=4):
        self.multipliers = multipliers
        self.entries = entries(multipliers)
        self.seed()

    def seed(self):
        self.q = {}
        for own, other in self.entries:
            self.q[(own, other)] = Q0 << FRAC_Q if own == other else 0
        self.sinv = 1 << 22
        self.w = [0] * TAPS
        self.w[W0_INDEX] = W0

    def update(self, x_lag, d, lam):
        x = list(x_lag)
        q = self.q

        # decay and renormalization
        if any(q[(i, i)] >= Q_LIMIT for i in range(TAPS)):
            lam = LAMBDA_ONE
        decay = (lam * self.sinv) >> 16
        renorm = decay <= 1 << 21
        sinv_next = decay << 1 if renorm else decay

        # v = Q x in two passes
        h = [0] * TAPS
        b = [0] * TAPS
        for (own, other), value in q.items():
            shift = 8 if own == other else 7
            h[other] += (value * x[own]) >> shift
            b[own] += (value * x[other]) >> shift
        full = [(h[i] + b[i]) >> 4 for i in range(TAPS)]
        v = [sat(value, 24) for value in full]
        # an update whose v leaves its range halves Q and keeps w
        clipped = v != full

        # beta and reciprocal, on the full pass-a sums
        xv = sum(x[i] * (h[i] >> 4) for i in range(TAPS))
        beta = (decay << 9) + (2 * xv if xv > 0 else 0)
        beta = max(beta, 1 << 22)
        top = beta.bit_length() - 1
        mant = beta >> (top - 22)
        r0 = SEED_TABLE[(mant >> 16) & 63] << 12
        e0 = ((1 << 44) - 1 - mant * r0) >> 15
        assert -(1 << 23) <= e0 < 1 << 23
        p1 = (r0 * ((1 << 22) + (e0 >> 7))) >> 22
        square = (e0 * e0) >> 36
        r2 = (p1 * ((1 << 22) + square)) >> 22
        g = [0 if clipped else sat((r2 * v[i]) >> (top - 9), 24) for i in range(TAPS)]

        # error with the current weights
        acc = sum(self.w[i] * x[i] for i in range(TAPS))
        e = sat(d - (acc >> 20), 18)

        # weights and covariance
        self.w = [sat(((self.w[i] << 11) + g[i] * e) >> 11, 24) for i in range(TAPS)]
        for (own, other), value in q.items():
            new = sat(((value << 20) - g[own] * v[other]) >> (21 if clipped else 20), 24)
            q[(own, other)] = sat(new * 2, 24) if renorm else new
        self.sinv = sinv_next
        return e

    def p_matrix(self):
        """P = s Q as floats, for tests"""
        s = (1 << 22) / self.sinv
        p = [[0.0] * TAPS for _ in range(TAPS)]
        for (own, other), value in self.q.items():
            p[own][other] = p[other][own] = s * value / (1 << FRAC_Q)
        return p

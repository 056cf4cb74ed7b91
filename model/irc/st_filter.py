WEIGHTS = 12
W_FRAC = 20


def sat16(value):
    return max(-32768, min(32767, value))


def x_vector(reads):
    # reads: six (i, q) pairs, antenna 0 samples n-1, n, n+1 then antenna 1
    x = [0] * WEIGHTS
    for a in range(2):
        for t in range(3):
            i_value, q_value = reads[3 * a + t]
            x[6 * a + t] = i_value
            x[6 * a + 3 + t] = q_value
    return x


def filter_output(w, x):
    return sat16(sum(wi * xi for wi, xi in zip(w, x)) >> W_FRAC)

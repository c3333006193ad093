# ============================================================================
# carrier_router_model.py : bit-exact reference model of the router
# ============================================================================

STREAMS       = 4
CHANNELS      = 16
SLOTS         = STREAMS * CHANNELS
FRAME_SAMPLES = 8
TAPS          = 128
SAMPLE_MIN    = -32768
SAMPLE_MAX    = 32767
SUM_BITS      = 18
ACC_BITS      = 40

ZERO = (0, 0)

# Twiddle table: exponent e, round(32768 cos), round(32768 sin)
TWIDDLE_TABLE = {
    1: ( 30274,  12540),
    2: ( 23170,  23170),
    3: ( 12540,  30274),
    6: (-23170,  23170),
    9: (-30274, -12540),
}

# Branch order of the analysis filter
BRANCH_ORDER = (0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15)

IDENTITY_MAP = tuple(range(SLOTS))


# ----------------------------------------------------------------------------
# Rounding operators
# ----------------------------------------------------------------------------

def rnd(a, s):
    return (a + (1 << (s - 1))) >> s


def sat(a):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, a))


def neg(a):
    return (sat(-a[0]), sat(-a[1]))


def check_width(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{value} does not fit {bits} bits")
    return value


# ----------------------------------------------------------------------------
# Sample packing
# ----------------------------------------------------------------------------

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(word):
    return ((word[1] & 0xFFFF) << 16) | (word[0] & 0xFFFF)


def unpack(value):
    return (to_signed16(value), to_signed16(value >> 16))


# ----------------------------------------------------------------------------
# Analysis filter
# ----------------------------------------------------------------------------

def delay_line_sample(x, n):
    # The clear pass leaves zeros in front of sample 0.
    if n < 0:
        return ZERO
    return x[n]


def analysis_filter(h, x, k):
    u = [None] * CHANNELS
    for p in BRANCH_ORDER:
        acc_re = 0
        acc_im = 0
        for t in range(8):
            coefficient = h[p + 16 * t]
            sample = delay_line_sample(x, 8 * k - 120 + p + 16 * t)
            acc_re += coefficient * sample[0]
            acc_im += coefficient * sample[1]
        check_width(acc_re, ACC_BITS)
        check_width(acc_im, ACC_BITS)
        u[p] = (sat(rnd(acc_re, 15)), sat(rnd(acc_im, 15)))
    return u


# ----------------------------------------------------------------------------
# Radix-4 butterfly and twiddle step
# ----------------------------------------------------------------------------

def butterfly_output(re, im):
    check_width(re, SUM_BITS)
    check_width(im, SUM_BITS)
    return (sat(rnd(re, 2)), sat(rnd(im, 2)))


def bfly4(a0, a1, a2, a3, inverse):
    # s is the sign of j a1 in y1, -1 forward and +1 inverse
    s = 1 if inverse else -1
    y0 = butterfly_output(a0[0] + a1[0] + a2[0] + a3[0],
                          a0[1] + a1[1] + a2[1] + a3[1])
    y1 = butterfly_output(a0[0] - s * a1[1] - a2[0] + s * a3[1],
                          a0[1] + s * a1[0] - a2[1] - s * a3[0])
    y2 = butterfly_output(a0[0] - a1[0] + a2[0] - a3[0],
                          a0[1] - a1[1] + a2[1] - a3[1])
    y3 = butterfly_output(a0[0] + s * a1[1] - a2[0] - s * a3[1],
                          a0[1] - s * a1[0] - a2[1] + s * a3[0])
    return (y0, y1, y2, y3)


def twiddle(a, e, inverse):
    if e == 0:
        return a

    if e == 4:
        if inverse:
            return (sat(-a[1]), a[0])
        return (a[1], sat(-a[0]))

    cos, sin = TWIDDLE_TABLE[e]
    w_re = cos
    w_im = sin if inverse else -sin

    # First cycle broadcasts w.re, second cycle w.im
    acc_re = a[0] * w_re
    acc_im = a[1] * w_re
    acc_re -= a[1] * w_im
    acc_im += a[0] * w_im

    return (sat(rnd(acc_re, 15)), sat(rnd(acc_im, 15)))


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

def transform(a, inverse):
    b = [bfly4(a[n1], a[n1 + 4], a[n1 + 8], a[n1 + 12], inverse)
         for n1 in range(4)]

    c = [[twiddle(b[n1][k1], n1 * k1, inverse) for k1 in range(4)]
         for n1 in range(4)]

    result = [None] * CHANNELS
    for k1 in range(4):
        y = bfly4(c[0][k1], c[1][k1], c[2][k1], c[3][k1], inverse)
        for k2 in range(4):
            result[k1 + 4 * k2] = y[k2]
    return result


def forward_transform(u):
    return transform(u, inverse=False)


def inverse_transform(y):
    return transform(y, inverse=True)


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

def map_for_frame(active_maps, k):
    """Return the map that routes frame k.

    active_maps holds {period: map} for the map that becomes active at the
    start of that period. Before the first entry the map is the identity,
    its reset value.
    """
    period = k + 2
    in_force = IDENTITY_MAP
    for start in sorted(active_maps):
        if start <= period:
            in_force = active_maps[start]
    return in_force


def route(x_slots, slot_map, k, sign_correction=True):
    y = [None] * SLOTS
    for o in range(SLOTS):
        i = slot_map[o]
        m_in = i % CHANNELS
        m_out = o % CHANNELS
        if sign_correction and (m_in - m_out) % 2 == 1 and k % 2 == 1:
            y[o] = neg(x_slots[i])
        else:
            y[o] = x_slots[i]
    return y


# ----------------------------------------------------------------------------
# Synthesis filter
# ----------------------------------------------------------------------------

def synthesis_filter(g, v, J, r):
    acc_re = 0
    acc_im = 0
    for i in range(16):
        frame = J - i
        coefficient = g[r + 8 * i]
        word = v[frame][(r + 8 * i) % CHANNELS] if frame >= 0 else ZERO
        acc_re += coefficient * word[0]
        acc_im += coefficient * word[1]
    check_width(acc_re, ACC_BITS)
    check_width(acc_im, ACC_BITS)
    return (sat(rnd(acc_re, 11)), sat(rnd(acc_im, 11)))


# ----------------------------------------------------------------------------
# Whole router
# ----------------------------------------------------------------------------

def run(coefficients, inputs, active_maps, frames, missing=(),
        sign_correction=True):
    """Run frames 0 to frames-1 and return z[0 .. 8*frames-1] of each output.

    coefficients holds h[0..127] then g[0..127]. inputs holds one list of
    (I, Q) words per input stream. missing holds (stream, sample) pairs that
    underrun and are written as zero.
    """
    h = coefficients[:TAPS]
    g = coefficients[TAPS:2 * TAPS]
    length = FRAME_SAMPLES * frames

    # Delay line contents
    lines = []
    for s in range(STREAMS):
        line = list(inputs[s][:length])
        if len(line) < length:
            raise ValueError(f"stream {s} holds fewer than {length} samples")
        lines.append(line)
    for s, n in missing:
        lines[s][n] = ZERO

    v = [[] for _ in range(STREAMS)]
    z = [[] for _ in range(STREAMS)]

    for k in range(frames):
        x_slots = []
        for s in range(STREAMS):
            u = analysis_filter(h, lines[s], k)
            x_slots.extend(forward_transform(u))

        y = route(x_slots, map_for_frame(active_maps, k), k, sign_correction)

        for s in range(STREAMS):
            v[s].append(inverse_transform(y[CHANNELS * s:CHANNELS * (s + 1)]))
            for r in range(FRAME_SAMPLES):
                z[s].append(synthesis_filter(g, v[s], k, r))

    return z

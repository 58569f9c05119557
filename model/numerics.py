"""Bit-exact arithmetic of the Ghaghara-FDP engine datapath and solver."""

import math

POINTS = 128
HALF = POINTS // 2


def rs(v, s, w):
    """Divide by 2**s, round half to even, saturate to w-bit signed."""
    if s > 0:
        q = v >> s
        rem = v - (q << s)
        half = 1 << (s - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
    else:
        q = v
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    return max(bottom, min(top, q))


def crs(v, s, w):
    return (rs(v[0], s, w), rs(v[1], s, w))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def twiddle(e, n):
    angle = 2.0 * math.pi * e / n
    return (round(math.cos(angle) * 16384), round(-math.sin(angle) * 16384))


W64 = [twiddle(e, 64) for e in range(64)]
W128 = [twiddle(k, 128) for k in range(65)]


def bitrev6(x):
    return int(format(x, "06b")[::-1], 2)


def signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


# forward transform

def _butterfly(v, h, s, w):
    for i in range(64):
        if i & h:
            continue
        a, b = v[i], v[i + h]
        v[i] = crs(cadd(a, b), s, w)
        v[i + h] = crs(csub(a, b), s, w)


def _rotate(v, mask, sign, w):
    for i in range(64):
        if (i & mask) == mask:
            r, q = v[i]
            if sign < 0:
                v[i] = (rs(q, 0, w), rs(-r, 0, w))
            else:
                v[i] = (rs(-q, 0, w), rs(r, 0, w))


def _twiddle_big(i):
    b5 = (i >> 5) & 1
    b4 = (i >> 4) & 1
    return (i % 16) * (b5 + 2 * b4)


def _twiddle_small(i):
    b3 = (i >> 3) & 1
    b2 = (i >> 2) & 1
    return 4 * (i % 4) * (b3 + 2 * b2)


def _twiddle_step(v, exponent, conjugate, w):
    for i in range(64):
        t = W64[exponent(i) % 64]
        if conjugate:
            t = conj(t)
        v[i] = crs(cmul(v[i], t), 14, w)


def fft64(z):
    """z: 64 complex 12-bit samples in natural order.
    Returns the 64 outputs in emission order (position p holds Z[bitrev6(p)])."""
    v = [(a, b) for a, b in z]
    _butterfly(v, 32, 1, 13)
    _rotate(v, 0b110000, -1, 13)
    _butterfly(v, 16, 1, 13)
    _twiddle_step(v, _twiddle_big, False, 13)
    _butterfly(v, 8, 1, 13)
    _rotate(v, 0b001100, -1, 13)
    _butterfly(v, 4, 1, 13)
    _twiddle_step(v, _twiddle_small, False, 13)
    _butterfly(v, 2, 1, 13)
    _rotate(v, 0b000011, -1, 13)
    _butterfly(v, 1, 1, 13)
    return [crs(x, 0, 12) for x in v]


def ifft64(u):
    """u: 64 complex 12-bit values in emission order (position p holds Z'[bitrev6(p)]).
    Returns z'[n] in natural order, 14-bit."""
    v = [(a, b) for a, b in u]
    _butterfly(v, 1, 0, 14)
    _rotate(v, 0b000011, 1, 14)
    _butterfly(v, 2, 0, 14)
    _twiddle_step(v, _twiddle_small, True, 14)
    _butterfly(v, 4, 0, 14)
    _rotate(v, 0b001100, 1, 14)
    _butterfly(v, 8, 0, 14)
    _twiddle_step(v, _twiddle_big, True, 14)
    _butterfly(v, 16, 0, 14)
    _rotate(v, 0b110000, 1, 14)
    _butterfly(v, 32, 0, 14)
    return v


# pair processing

def split_fwd(zk, zm, k):
    c, s = W128[k]
    a = cadd(zk, conj(zm))
    b = csub(zk, conj(zm))
    t = cmul((s, -c), b)
    a14 = cscale(a, 1 << 14)
    xk = crs(cadd(a14, t), 15, 13)
    xm = crs(conj(csub(a14, t)), 15, 13)
    return xk, xm


def split_inv(yk, ym, k):
    c, s = W128[k]
    cc = cadd(yk, conj(ym))
    d = csub(yk, conj(ym))
    u = cmul((s, c), d)
    c14 = cscale(cc, 1 << 14)
    zk = crs(cadd(c14, u), 15, 12)
    zm = crs(conj(csub(c14, u)), 15, 12)
    return zk, zm


def unpack_coef(word):
    fields = [signed(word >> (16 * i), 16) for i in range(4)]
    return fields


def pack_words(fields):
    word = 0
    for i, f in enumerate(fields):
        word |= (f & 0xFFFF) << (16 * i)
    return word


def precode_row(word, x, xo):
    re_a, im_a, re_b, im_b = unpack_coef(word)
    p = cadd(cmul((re_a, im_a), x), cmul((re_b, im_b), conj(xo)))
    return crs(p, 14, 13)


def precode_dc(word, x0, x64):
    m00, m01, m10, m11 = unpack_coef(word)
    y0 = rs(m00 * x0[0] + m01 * x64[0], 14, 13)
    y64 = rs(m10 * x0[0] + m11 * x64[0], 14, 13)
    return (y0, 0), (y64, 0)


PAIR_SEQUENCE = [
    (0, 32), (16, 48), (8, 56), (24, 40), (4, 60), (28, 36), (20, 44), (12, 52),
    (2, 62), (30, 34), (18, 46), (14, 50), (10, 54), (22, 42), (26, 38), (6, 58),
    (3, 61), (19, 45), (11, 53), (27, 37), (7, 57), (23, 41), (15, 49), (31, 33),
    (1, 63), (17, 47), (9, 55), (25, 39), (5, 59), (21, 43), (13, 51), (29, 35),
]


def pair_of_row(r):
    return min(r, 64 - r)


def process_entries(entries, words):
    """entries: Z[e] for e in 0..63 (12-bit complex); words: active coefficient word per row 0..63.
    Returns Z'[e] for e in 0..63."""
    out = [None] * 64
    z0 = entries[0]
    x0, x64 = split_fwd(z0, z0, 0)
    y0, y64 = precode_dc(words[0], x0, x64)
    out[0] = split_inv(y0, y64, 0)[0]
    z32 = entries[32]
    x32, _ = split_fwd(z32, z32, 32)
    y32 = precode_row(words[32], x32, x32)
    out[32] = split_inv(y32, y32, 32)[0]
    for k in range(1, 32):
        m = 64 - k
        xk, xm = split_fwd(entries[k], entries[m], k)
        yk = precode_row(words[k], xk, xm)
        ym = precode_row(words[m], xm, xk)
        out[k], out[m] = split_inv(yk, ym, k)
    return out


def frame_beats(samples, words):
    """samples: 128 signed 12-bit input samples; words: active coefficient word of rows 0..63.
    Returns 24 (even, odd) 16-bit beat pairs as unsigned integers."""
    z = [(samples[2 * n], samples[2 * n + 1]) for n in range(64)]
    emitted = fft64(z)
    entries = [None] * 64
    for p in range(64):
        entries[bitrev6(p)] = emitted[p]
    back = process_entries(entries, words)
    u = [back[bitrev6(p)] for p in range(64)]
    zp = ifft64(u)
    y = []
    for re, im in zp:
        y.extend([re, im])
    o = [rs(v, 4, 8) & 0xFF for v in y]
    beats = []
    for j in range(24):
        base = 16 + 4 * j
        even = o[base] | (o[base + 2] << 8)
        odd = o[base + 1] | (o[base + 3] << 8)
        beats.append((even, odd))
    return beats


PASS_WORD0 = 0x4000_0000_0000_4000
PASS_WORD = 0x0000_0000_0000_4000


def pass_through_words():
    return [PASS_WORD0] + [PASS_WORD] * 63


# solver

def _pilot_pair(pilots, p):
    """Returns H0_k, H1_k, H0_m, H1_m for pair p (complex 16-bit values)."""
    if p == 0:
        h00, h01, h10, h11 = unpack_coef(pilots[0])
        return (h00, 0), (h01, 0), (h11, 0), (h10, 0)
    def split(word):
        f = unpack_coef(word)
        return (f[0], f[1]), (f[2], f[3])
    h0k, h1k = split(pilots[p])
    h0m, h1m = split(pilots[64 - p])
    return h0k, h1k, h0m, h1m


def solve_pair(pilots, p, threshold):
    """Returns None for an ill-conditioned pair, else a dict row -> word."""
    h0k, h1k, h0m, h1m = _pilot_pair(pilots, p)
    d1 = crs(cmul(h0k, conj(h0m)), 14, 18)
    d2 = crs(cmul(h1k, conj(h1m)), 14, 18)
    det = crs(csub(d1, d2), 0, 18)
    n = rs(det[0] * det[0] + det[1] * det[1], 14, 18)
    if n < threshold or n == 0:
        return None
    r = 131071 if n <= 2048 else (1 << 28) // n
    s = crs(cscale(conj(det), r), 14, 18)
    a_k = crs(cmul(conj(h0m), s), 14, 16)
    p_bk = cmul(h1k, s)
    b_k = crs((-p_bk[0], -p_bk[1]), 14, 16)
    a_m = crs(cmul(conj(h0k), conj(s)), 14, 16)
    p_bm = cmul(h1m, conj(s))
    b_m = crs((-p_bm[0], -p_bm[1]), 14, 16)
    if p == 0:
        return {0: pack_words([a_k[0], b_k[0], b_m[0], a_m[0]])}
    if p == 32:
        return {32: pack_words([a_k[0], a_k[1], b_k[0], b_k[1]])}
    return {
        p: pack_words([a_k[0], a_k[1], b_k[0], b_k[1]]),
        64 - p: pack_words([a_m[0], a_m[1], b_m[0], b_m[1]]),
    }


def solve(pilots, threshold):
    """pilots: 64-bit pilot words 0..63. Returns (well pairs set, dict row -> word)."""
    well = set()
    rows = {}
    for p in range(33):
        result = solve_pair(pilots, p, threshold)
        if result is not None:
            well.add(p)
            rows.update(result)
    return well, rows

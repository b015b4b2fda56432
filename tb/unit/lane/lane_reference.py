import math


def round_k(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def check_width(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value


def bitrev5(q):
    return int(format(q, "05b")[::-1], 2)


def bitlen(value):
    return value.bit_length()


def mag(value):
    return value if value >= 0 else -value - 1


COS = [round(32768 * math.cos(2 * math.pi * e / 32)) for e in range(22)]
SIN = [round(-32768 * math.sin(2 * math.pi * e / 32)) for e in range(22)]
K8 = 23170


def minus_j(point):
    re, im = point
    return (im, -re)


def cmul(point, e):
    re, im = point
    return (round_k(re * COS[e] - im * SIN[e], 15), round_k(re * SIN[e] + im * COS[e], 15))


def rot8(point, e):
    re, im = point
    if e == 0:
        return (re, im)
    if e == 1:
        return (round_k(K8 * (re + im), 15), round_k(K8 * (im - re), 15))
    if e == 2:
        return (im, -re)
    return (round_k(K8 * (im - re), 15), round_k(-K8 * (re + im), 15))


def butterfly(a, u, v):
    (ur, ui), (vr, vi) = a[u], a[v]
    a[u] = (ur + vr, ui + vi)
    a[v] = (ur - vr, ui - vi)


def checked(a, width):
    for re, im in a:
        check_width(re, width)
        check_width(im, width)


def fft32(points, inverse=False):
    """Forward core of the flow graph; returns X[k] in natural order k."""
    a = [(im, re) if inverse else (re, im) for re, im in points]
    checked(a, 18)
    for n in range(16):
        butterfly(a, n, n + 16)
    for q in range(24, 32):
        a[q] = minus_j(a[q])
    checked(a, 19)
    for h in range(2):
        for n in range(8):
            butterfly(a, 16 * h + n, 16 * h + n + 8)
    checked(a, 20)
    for h in range(2):
        for b in range(2):
            for n in range(8):
                q = 16 * h + 8 * b + n
                a[q] = cmul(a[q], n * (h + 2 * b))
    checked(a, 21)
    for g in range(4):
        for m in range(4):
            butterfly(a, 8 * g + m, 8 * g + m + 4)
        for i in range(2):
            a[8 * g + 6 + i] = minus_j(a[8 * g + 6 + i])
    checked(a, 22)
    for g in range(4):
        for c in range(2):
            for i in range(2):
                butterfly(a, 8 * g + 4 * c + i, 8 * g + 4 * c + i + 2)
    checked(a, 23)
    for g in range(4):
        for c in range(2):
            for d in range(2):
                for i in range(2):
                    q = 8 * g + 4 * c + 2 * d + i
                    a[q] = rot8(a[q], i * (c + 2 * d))
    checked(a, 23)
    for r in range(16):
        butterfly(a, 2 * r, 2 * r + 1)
    checked(a, 24)
    out = [None] * 32
    for q in range(32):
        re, im = a[q]
        out[bitrev5(q)] = (im, re) if inverse else (re, im)
    return out


def align(value, shift, zero):
    return 0 if zero else round_k(value, shift)


def headroom(values):
    """values: list of (re, im); returns (bits_re, bits_im, bits)."""
    peak_re = 0
    peak_im = 0
    for re, im in values:
        peak_re |= mag(re)
        peak_im |= mag(im)
    return bitlen(peak_re), bitlen(peak_im), bitlen(peak_re | peak_im)


def normalise_value(value, s):
    if s >= 0:
        return saturate(value << s, 17)
    return saturate(round_k(value, -s), 17)


def separate(z):
    words = []
    for k in range(16):
        kk = (32 - k) % 32
        words.append((z[k][0] + z[kk][0], z[k][1] - z[kk][1]))
        words.append((z[k][1] + z[kk][1], z[kk][0] - z[k][0]))
    return words


def lane_output(values, exponent, fx=False, raw=False):
    """values: the 32 points entering the reorder buffer in natural order.
    Returns (tag, words, bits_re, bits_im) with words in output order."""
    bits_re, bits_im, bits = headroom(values)
    words = separate(values) if fx else list(values)
    if raw:
        return None, words, bits_re, bits_im
    if bits == 0:
        return -128, [(0, 0)] * 32, bits_re, bits_im
    if fx:
        bits += 1
    s = 16 - bits
    tag = exponent - s - (1 if fx else 0)
    out = [(normalise_value(re, s), normalise_value(im, s)) for re, im in words]
    return tag, out, bits_re, bits_im


def coefficient_address(kx, ky, kz):
    kyf = min(ky, 32 - ky)
    kzf = min(kz, 32 - kz)
    return ((kx >> 3) & 1) << 10 | (kx & 3) << 8 | (kyf & 15) << 4 | (kzf & 15), kyf, kzf


def influence(value, coefficient, maxexp, kyf, kzf):
    e = coefficient >> 14
    f = coefficient & 0x3FFF
    if e == 0 or kyf == 16 or kzf == 16:
        return 0
    return round_k(value * ((1 << 14) + f), 14 + max(maxexp - e, 0))


def scramble(x, y):
    """x, y: 16 aligned words each; returns the 32-point lane input."""
    z = [None] * 32
    z[0] = (x[0][0], y[0][0])
    z[16] = (0, 0)
    for k in range(1, 16):
        z[k] = (x[k][0] - y[k][1], x[k][1] + y[k][0])
        z[32 - k] = (x[k][0] + y[k][1], y[k][0] - x[k][1])
    return z

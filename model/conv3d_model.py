from collections import namedtuple

# FORMATS

SIZE = 32
HALF = 16
ZERO_TAG = -128
MANTISSA_BITS = 17
POTENTIAL_BITS = 16
COEF_WORDS = 2048

TWIDDLE = (
    (32768, 0), (32138, -6393), (30274, -12540), (27246, -18205),
    (23170, -23170), (18205, -27246), (12540, -30274), (6393, -32138),
    (0, -32768), (-6393, -32138), (-12540, -30274), (-18205, -27246),
    (-23170, -23170), (-27246, -18205), (-30274, -12540), (-32138, -6393),
    (-32768, 0), (-32138, 6393), (-30274, 12540), (-27246, 18205),
    (-23170, 23170), (-18205, 27246),
)
ROT8 = 23170

PASSES = ("FX", "FY", "FZ", "IZ", "IY", "IX")


class WidthError(ArithmeticError):
    """A value left the width that the specification gives for its step."""


def round_shift(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def bitrev5(index):
    return int(format(index, "05b")[::-1], 2)


def magnitude(value):
    return value if value >= 0 else -value - 1


# FFT CORE

def _check(re, im, width, step):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for value in re + im:
        if value < low or value > high:
            raise WidthError("%s: %d does not fit %d bits" % (step, value, width))


def _butterfly(re, im, u, v):
    ur, ui, vr, vi = re[u], im[u], re[v], im[v]
    re[u], im[u] = ur + vr, ui + vi
    re[v], im[v] = ur - vr, ui - vi


def _minus_j(re, im, q):
    re[q], im[q] = im[q], -re[q]


def cmul(point, exponent):
    """Multiply by W32^exponent with the rounded constants, exponent 0..21."""
    re, im = point
    c, d = TWIDDLE[exponent]
    return (round_shift(re * c - im * d, 15), round_shift(re * d + im * c, 15))


def rot8(point, exponent):
    """Multiply by W8^exponent, exponent 0..3."""
    re, im = point
    if exponent == 0:
        return (re, im)
    if exponent == 1:
        return (round_shift(ROT8 * (re + im), 15), round_shift(ROT8 * (im - re), 15))
    if exponent == 2:
        return (im, -re)
    return (round_shift(ROT8 * (im - re), 15), round_shift(-ROT8 * (re + im), 15))


def fft32_bitrev(points, inverse=False):
    """Run the lane's core on 32 points in natural order.

    Returns the array after stage 5: position q holds frequency bitrev5(q).
    """
    if len(points) != SIZE:
        raise ValueError("a pencil has 32 points")
    if inverse:
        re = [p[1] for p in points]
        im = [p[0] for p in points]
    else:
        re = [p[0] for p in points]
        im = [p[1] for p in points]
    _check(re, im, 18, "input")

    # stage 1
    for n in range(16):
        _butterfly(re, im, n, n + 16)
    for q in range(24, 32):
        _minus_j(re, im, q)
    _check(re, im, 19, "stage 1")

    # stage 2
    for h in range(2):
        for n in range(8):
            _butterfly(re, im, 16 * h + n, 16 * h + n + 8)
    _check(re, im, 20, "stage 2")

    # W32
    for h in range(2):
        for b in range(2):
            for n in range(8):
                q = 16 * h + 8 * b + n
                re[q], im[q] = cmul((re[q], im[q]), n * (h + 2 * b))
    _check(re, im, 21, "W32")

    # stage 3
    for g in range(4):
        for m in range(4):
            _butterfly(re, im, 8 * g + m, 8 * g + m + 4)
        for i in range(2):
            _minus_j(re, im, 8 * g + 6 + i)
    _check(re, im, 22, "stage 3")

    # stage 4
    for g in range(4):
        for c in range(2):
            for i in range(2):
                _butterfly(re, im, 8 * g + 4 * c + i, 8 * g + 4 * c + i + 2)
    _check(re, im, 23, "stage 4")

    # W8 (the even positions are not rotated)
    for g in range(4):
        for c in range(2):
            for d in range(2):
                q = 8 * g + 4 * c + 2 * d + 1
                re[q], im[q] = rot8((re[q], im[q]), c + 2 * d)
    _check(re, im, 23, "W8")

    # stage 5
    for r in range(16):
        _butterfly(re, im, 2 * r, 2 * r + 1)
    _check(re, im, 24, "stage 5")

    if inverse:
        return tuple(zip(im, re))
    return tuple(zip(re, im))


def fft32(points, inverse=False):
    """Core outputs in frequency order (X[0] .. X[31])."""
    return from_bitrev(fft32_bitrev(points, inverse))


def to_bitrev(values):
    return tuple(values[bitrev5(q)] for q in range(SIZE))


def from_bitrev(values):
    return tuple(values[bitrev5(k)] for k in range(SIZE))


# ALIGNMENT, HEADROOM AND NORMALISATION

def align(value, shift):
    """Lane input of a stored component read with S - tag = shift."""
    return round_shift(value, min(shift, 31))


def align_point(point, shift):
    return (align(point[0], shift), align(point[1], shift))


def headroom(points, fx=False):
    """Bit count b of a pencil: bitlen of the OR of mag, one higher in FX.

    Returns 0 for a zero pencil.
    """
    combined = 0
    for re, im in points:
        combined |= magnitude(re) | magnitude(im)
    if combined == 0:
        return 0
    return combined.bit_length() + (1 if fx else 0)


def store_shift(value, shift):
    if shift >= 0:
        return saturate(value << shift, MANTISSA_BITS)
    return saturate(round_shift(value, -shift), MANTISSA_BITS)


def normalise(points, exponent):
    """Normalise a middle-pass pencil: returns (tag, stored mantissas)."""
    bits = headroom(points)
    if bits == 0:
        return ZERO_TAG, tuple((0, 0) for _ in points)
    shift = 16 - bits
    mantissas = tuple((store_shift(re, shift), store_shift(im, shift)) for re, im in points)
    return exponent - shift, mantissas


def separate_pair(spectrum):
    """Separation sums of an FX pair: X2[0], Y2[0], X2[1], ... Y2[15]."""
    words = []
    for k in range(HALF):
        zr, zi = spectrum[k]
        mr, mi = spectrum[(SIZE - k) % SIZE]
        words.append((zr + mr, zi - mi))
        words.append((zi + mi, mr - zr))
    return tuple(words)


def normalise_fx(spectrum, exponent=0):
    """Headroom on the core outputs Z, then the separated words, shifted.

    Returns (tag, 32 stored words in the order X2[0], Y2[0], ...).
    """
    bits = headroom(spectrum, fx=True)
    if bits == 0:
        return ZERO_TAG, tuple((0, 0) for _ in range(SIZE))
    shift = 16 - bits
    words = tuple((store_shift(re, shift), store_shift(im, shift))
                  for re, im in separate_pair(spectrum))
    return exponent - shift - 1, words


# SCRAMBLE BEFORE IX

def scramble(x_half, y_half):
    """Lane inputs Z[0..31] of IX from aligned X[0..15] and Y[0..15]."""
    z = [(0, 0)] * SIZE
    z[0] = (x_half[0][0], y_half[0][0])
    for k in range(1, HALF):
        xr, xi = x_half[k]
        yr, yi = y_half[k]
        z[k] = (xr - yi, xi + yr)
        z[SIZE - k] = (xr + yi, yr - xi)
    return tuple(z)


# INFLUENCE COEFFICIENTS

def fold(index):
    return min(index, SIZE - index)


def coef_address(kx, ky_folded, kz_folded):
    """Word address {kx[3], kx[1:0], ky'[3:0], kz'[3:0]} of kx and kx + 4."""
    return (((kx >> 3) & 1) << 10) | ((kx & 3) << 8) | ((ky_folded & 15) << 4) | (kz_folded & 15)


def coefficient(table, kx, ky, kz):
    """19-bit code used for frequency (kx, ky, kz), or None where forced to zero."""
    ky_folded = fold(ky)
    kz_folded = fold(kz)
    if ky_folded == HALF or kz_folded == HALF:
        return None
    word = int(table[coef_address(kx, ky_folded, kz_folded)])
    if kx & 4:
        return (word >> 19) & 0x7FFFF
    return word & 0x7FFFF


def coef_value(code):
    """Real value of a 19-bit coefficient (for checks, not for the datapath)."""
    exponent = code >> 14
    if exponent == 0:
        return 0.0
    return (16384 + (code & 0x3FFF)) / 16384.0 * 2.0 ** (exponent - 16)


def pack_table(codes):
    """u_coef words from codes[kx][ky'][kz'] (kx 0..15, ky' and kz' 0..15)."""
    table = [0] * COEF_WORDS
    for kx in (0, 1, 2, 3, 8, 9, 10, 11):
        for ky in range(HALF):
            for kz in range(HALF):
                low = int(codes[kx][ky][kz]) & 0x7FFFF
                high = int(codes[kx + 4][ky][kz]) & 0x7FFFF
                table[coef_address(kx, ky, kz)] = (high << 19) | low
    return table


def multiply(point, code, maxexp):
    """Influence product of one core output; code None or exponent 0 gives 0."""
    if code is None or code >> 14 == 0:
        return (0, 0)
    exponent = code >> 14
    factor = 16384 + (code & 0x3FFF)
    shift = 14 + max(maxexp - exponent, 0)
    product = (round_shift(point[0] * factor, shift), round_shift(point[1] * factor, shift))
    _check(list(product), [], 24, "influence product")
    return product


def influence(values, kx, ky, table, maxexp):
    """Products of an FZ pencil at (kx, ky); values are X[kz] for kz = 0..31."""
    return tuple(multiply(values[kz], coefficient(table, kx, ky, kz), maxexp)
                 for kz in range(SIZE))


# POTENTIAL OUTPUT

def natural_exponent(values, shared_exp, maxexp):
    """Unclamped potential exponent of a real pencil, None for a zero pencil.

    Taken as S + maxexp + b - 30, which puts the largest mantissa in the
    16-bit range (see the Accuracy section of the specification).
    """
    combined = 0
    for value in values:
        combined |= magnitude(value)
    if combined == 0:
        return None
    return shared_exp + maxexp + combined.bit_length() - 30


def potential_output(values, shared_exp, maxexp):
    """One real x-pencil of IX: returns (pot_exp, 32 mantissas)."""
    natural = natural_exponent(values, shared_exp, maxexp)
    if natural is None:
        return 0, tuple(0 for _ in values)
    pot_exp = min(max(natural, 1), 31)
    shift = shared_exp + maxexp - 15 - pot_exp
    if shift >= 0:
        mantissas = tuple(saturate(v << shift, POTENTIAL_BITS) for v in values)
    else:
        mantissas = tuple(saturate(round_shift(v, -shift), POTENTIAL_BITS) for v in values)
    return pot_exp, mantissas


# STREAMS AND WORDS

def grid_index(i, j, k):
    """Index of stored point (i, j, k) in a pass's grid list."""
    return i + HALF * j + HALF * SIZE * k


def charge_index(x, y, z):
    return x + SIZE * y + SIZE * SIZE * z


def pack_lanes(values, width=16):
    mask = (1 << width) - 1
    word = 0
    for position, value in enumerate(values):
        word |= (value & mask) << (width * position)
    return word


def unpack_lanes(word, count=4, width=16):
    mask = (1 << width) - 1
    values = []
    for position in range(count):
        value = (word >> (width * position)) & mask
        if value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return tuple(values)


def charge_beats(charge):
    """West-stream chg_data words of a grid given in stream order."""
    return [pack_lanes(charge[4 * beat:4 * beat + 4]) for beat in range(len(charge) // 4)]


def charge_from_beats(beats):
    charge = []
    for word in beats:
        charge.extend(unpack_lanes(word))
    return charge


def pack_word(point):
    """39-bit grid word: re in [17:0], im in [35:18]."""
    return (point[0] & 0x3FFFF) | ((point[1] & 0x3FFFF) << 18)


def unpack_word(word):
    re = word & 0x3FFFF
    im = (word >> 18) & 0x3FFFF
    if re >> 17:
        re -= 1 << 18
    if im >> 17:
        im -= 1 << 18
    return (re, im)


def bank(i, j, k):
    return (i + j + k) % 8


def address(i, j, k):
    return (k << 6) | (j << 1) | ((i >> 3) & 1)


# PASSES

Stage = namedtuple("Stage", "grid tags shared")
Convolution = namedtuple("Convolution", "beats shared ix_natural stages potential")


def _shared(tags):
    live = [t for t in tags.values() if t != ZERO_TAG]
    return max(live) if live else ZERO_TAG


def pass_fx(charge):
    """FX over a grid in stream order. Tags are keyed (p, z)."""
    grid = [None] * (HALF * SIZE * SIZE)
    tags = {}
    for z in range(SIZE):
        for p in range(HALF):
            pair = tuple((charge[charge_index(n, 2 * p, z)], charge[charge_index(n, 2 * p + 1, z)])
                         for n in range(SIZE))
            tag, words = normalise_fx(fft32(pair), 0)
            tags[(p, z)] = tag
            for kx in range(HALF):
                grid[grid_index(kx, 2 * p, z)] = words[2 * kx]
                grid[grid_index(kx, 2 * p + 1, z)] = words[2 * kx + 1]
    return Stage(grid, tags, _shared(tags))


def _pencil_points(axis, first, second):
    """Stored coordinates of a middle-pass pencil along axis 'y' or 'z'."""
    if axis == "y":
        return [(first, j, second) for j in range(SIZE)]
    return [(first, second, k) for k in range(SIZE)]


def _middle_pass(previous, axis, source_key, inverse, table=None, maxexp=0):
    grid = list(previous.grid)
    tags = {}
    for kx in range(HALF):
        for second in range(SIZE):
            points = _pencil_points(axis, kx, second)
            lane_input = []
            for point in points:
                shift = previous.shared - previous.tags[source_key(*point)]
                lane_input.append(align_point(previous.grid[grid_index(*point)], shift))
            values = fft32(lane_input, inverse)
            if table is not None:
                values = influence(values, kx, second, table, maxexp)
            tag, mantissas = normalise(values, previous.shared)
            tags[(kx, second)] = tag
            for point, mantissa in zip(points, mantissas):
                grid[grid_index(*point)] = mantissa
    return Stage(grid, tags, _shared(tags))


def pass_fy(fx):
    """FY: y-pencils at (kx, z), sources are the FX pairs (y div 2, z)."""
    return _middle_pass(fx, "y", lambda i, j, k: (j // 2, k), False)


def pass_fz(fy, table, maxexp):
    """FZ with the influence multiply: z-pencils at (kx, ky)."""
    return _middle_pass(fy, "z", lambda i, j, k: (i, k), False, table, maxexp)


def pass_iz(fz):
    return _middle_pass(fz, "z", lambda i, j, k: (i, j), True)


def pass_iy(iz):
    """IY: y-pencils at (kx, z), sources are the IZ pencils (kx, ky)."""
    return _middle_pass(iz, "y", lambda i, j, k: (i, j), True)


def ix_pair(iy, p, z):
    """Inverse x transform of pair (p, z): 32 complex core outputs in x order."""
    x_half = []
    y_half = []
    for k in range(HALF):
        shift = iy.shared - iy.tags[(k, z)]
        x_half.append(align_point(iy.grid[grid_index(k, 2 * p, z)], shift))
        y_half.append(align_point(iy.grid[grid_index(k, 2 * p + 1, z)], shift))
    return fft32(scramble(x_half, y_half), inverse=True)


def pass_ix(iy, maxexp):
    """IX: returns {(y, z): (pot_exp, mantissas)} and the largest natural exponent."""
    pencils = {}
    largest = None
    for z in range(SIZE):
        for p in range(HALF):
            values = ix_pair(iy, p, z)
            for y, part in ((2 * p, 0), (2 * p + 1, 1)):
                real = tuple(v[part] for v in values)
                pencils[(y, z)] = potential_output(real, iy.shared, maxexp)
                natural = natural_exponent(real, iy.shared, maxexp)
                if natural is not None and (largest is None or natural > largest):
                    largest = natural
    return pencils, largest


def east_stream(pencils):
    """8,192 beats of (pot_data, pot_exp) in stream order."""
    beats = []
    for z in range(SIZE):
        for y in range(SIZE):
            pot_exp, mantissas = pencils[(y, z)]
            for beat in range(8):
                beats.append((pack_lanes(mantissas[4 * beat:4 * beat + 4]), pot_exp))
    return beats


def potential_values(pencils):
    """Potentials mant * 2^(pot_exp - 16) in stream order, as floats."""
    values = [0.0] * (SIZE * SIZE * SIZE)
    for (y, z), (pot_exp, mantissas) in pencils.items():
        for x, mantissa in enumerate(mantissas):
            values[charge_index(x, y, z)] = mantissa * 2.0 ** (pot_exp - 16)
    return values


def convolve(charge, table, maxexp):
    """Run all six passes.

    charge: 32,768 charge values in stream order (x fastest, then y, then z).
    table: 2,048 u_coef words. Returns a Convolution with the east-stream
    beats, the shared exponents of FX to IY, the largest natural potential
    exponent of IX (None for an all-zero output), the five stored stages and
    the IX pencils.
    """
    charge = [int(value) for value in charge]
    if len(charge) != SIZE * SIZE * SIZE:
        raise ValueError("a grid has 32,768 values")
    for value in charge:
        if not fits(value, 16):
            raise ValueError("charge value %d does not fit 16 bits" % value)
    fx = pass_fx(charge)
    fy = pass_fy(fx)
    fz = pass_fz(fy, table, maxexp)
    iz = pass_iz(fz)
    iy = pass_iy(iz)
    pencils, largest = pass_ix(iy, maxexp)
    stages = (fx, fy, fz, iz, iy)
    shared = tuple(stage.shared for stage in stages)
    return Convolution(east_stream(pencils), shared, largest, stages, pencils)

import math
import os
import sys

import numpy as np

import conv3d_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
SIZE = model.SIZE
HALF = model.HALF


# COEFFICIENT ENCODING

def encode(value):
    """19-bit code of a non-negative coefficient, rounded to nearest."""
    if value <= 0.0:
        return 0
    fraction, power = math.frexp(value)
    exponent = power + 15
    mantissa = math.floor((2.0 * fraction - 1.0) * 16384.0 + 0.5)
    if mantissa == 16384:
        mantissa = 0
        exponent += 1
    if exponent < 1:
        return 0
    if exponent > 31:
        raise ValueError("coefficient %g is above the format" % value)
    return (exponent << 14) | mantissa


def largest_exponent(codes):
    return max(int(code) >> 14 for code in np.asarray(codes).ravel())


def random_codes(rng, maxexp, lowest=0):
    exponents = rng.integers(lowest, maxexp + 1, size=(HALF, HALF, HALF))
    fractions = rng.integers(0, 16384, size=(HALF, HALF, HALF))
    codes = (exponents << 14) | fractions
    codes[codes >> 14 == 0] = 0
    codes[0, 0, 0] = (maxexp << 14) | int(fractions[0, 0, 0])
    return codes


# PME INFLUENCE TABLE

def spline_modulus(index):
    weights = (1.0 / 6.0, 4.0 / 6.0, 1.0 / 6.0)
    total = sum(w * complex(math.cos(2 * math.pi * index * k / SIZE), math.sin(2 * math.pi * index * k / SIZE))
                for k, w in enumerate(weights))
    return 1.0 / abs(total) ** 2


def pme_codes(lengths, beta, maxexp=31):
    """exp(-pi^2 m^2 / beta^2) / (pi V m^2) times the order-4 spline moduli.

    The table is scaled by a power of two that makes its largest exponent
    maxexp.
    """
    volume = lengths[0] * lengths[1] * lengths[2]
    values = np.zeros((HALF, HALF, HALF))
    for kx in range(HALF):
        for ky in range(HALF):
            for kz in range(HALF):
                if kx == ky == kz == 0:
                    continue
                m2 = (kx / lengths[0]) ** 2 + (ky / lengths[1]) ** 2 + (kz / lengths[2]) ** 2
                values[kx, ky, kz] = (math.exp(-math.pi ** 2 * m2 / beta ** 2) / (math.pi * volume * m2)
                                      * spline_modulus(kx) * spline_modulus(ky) * spline_modulus(kz))
    top_power = math.frexp(values.max())[1]
    scale = 2.0 ** (maxexp - 15 - top_power)
    return np.vectorize(encode)(values * scale)


# CHARGE GRIDS (indexed [z, y, x], so ravel() gives stream order)

def spline_weights(t):
    return ((1 - t) ** 3 / 6, (3 * t ** 3 - 6 * t ** 2 + 4) / 6, (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6, t ** 3 / 6)


def pme_grid(rng, count, peak):
    """Point charges of both signs spread by order-4 B-splines, neutral."""
    positions = rng.random((count, 3)) * SIZE
    charges = rng.choice((-1.0, 1.0), count) * (0.5 + rng.random(count))
    charges -= charges.mean()
    grid = np.zeros((SIZE, SIZE, SIZE))
    for position, charge in zip(positions, charges):
        base = np.floor(position).astype(int)
        wx, wy, wz = (spline_weights(position[a] - base[a]) for a in range(3))
        for a in range(4):
            for b in range(4):
                for c in range(4):
                    grid[(base[2] - 1 + c) % SIZE, (base[1] - 1 + b) % SIZE, (base[0] - 1 + a) % SIZE] += (
                        charge * wx[a] * wy[b] * wz[c])
    grid = np.rint(grid * (peak / np.abs(grid).max())).astype(np.int64)

    # rounding leaves a few LSB of net charge, taken off the smallest point
    residue = int(grid.sum())
    flat = grid.reshape(-1)
    flat[np.argmin(np.abs(flat))] -= residue
    return grid


def nyquist_grid():
    z, y, x = np.meshgrid(np.arange(SIZE), np.arange(SIZE), np.arange(SIZE), indexing="ij")
    sign = lambda e: 1 - 2 * (e % 2)
    grid = (10000 * sign(x + y + z) + 5000 * sign(y) + 4000 * sign(z) + 3000 * sign(x)
            + 2000 * sign(y + z) * np.cos(2 * np.pi * 5 * x / SIZE)
            + 3000 * np.cos(2 * np.pi * (x + 2 * y + 3 * z) / SIZE) + 3000)
    return np.rint(grid).astype(np.int64)


# CASES

BOX = (32.0, 36.0, 40.0)
EWALD_BETA = 0.34


def case_workload():
    rng = np.random.default_rng(2101)
    return pme_grid(rng, 400, 30000), pme_codes(BOX, EWALD_BETA)


def case_random1():
    rng = np.random.default_rng(2102)
    grid = rng.integers(-32768, 32768, size=(SIZE, SIZE, SIZE))
    return grid, random_codes(rng, 20)


def case_random2():
    rng = np.random.default_rng(2103)
    grid = np.clip(np.rint(rng.normal(0.0, 8000.0, size=(SIZE, SIZE, SIZE))), -32768, 32767).astype(np.int64)
    return grid, random_codes(rng, 5)


def case_zero():
    return np.zeros((SIZE, SIZE, SIZE), dtype=np.int64), pme_codes(BOX, EWALD_BETA)


def case_single():
    grid = np.zeros((SIZE, SIZE, SIZE), dtype=np.int64)
    grid[27, 19, 5] = -32768
    return grid, pme_codes(BOX, EWALD_BETA, 14)


def full_codes():
    # DC at exactly 2^15, so a uniform grid lands on the top of the output format
    codes = random_codes(np.random.default_rng(2104), 31)
    codes[0, 0, 0] = 31 << 14
    return codes


def case_fullscale():
    return np.full((SIZE, SIZE, SIZE), 32767, dtype=np.int64), full_codes()


def case_negfull():
    return np.full((SIZE, SIZE, SIZE), -32768, dtype=np.int64), full_codes()


def case_overrange():
    rng = np.random.default_rng(2107)
    grid = 16000 + rng.integers(-8000, 8001, size=(SIZE, SIZE, SIZE))
    codes = random_codes(rng, 31)
    codes[0, 0, 0] = (31 << 14) | 0x3FFF
    return grid, codes


def case_nyquist():
    return nyquist_grid(), random_codes(np.random.default_rng(2105), 16, lowest=1)


def case_sparse_table():
    rng = np.random.default_rng(2106)
    grid = pme_grid(rng, 300, 32000)
    maxexp = 28
    codes = random_codes(rng, 18, lowest=6)
    codes[rng.random((HALF, HALF, HALF)) < 0.7] = 0
    codes[rng.random((HALF, HALF)) < 0.25, :] = 0
    codes[12] = 0
    peaks = rng.integers(0, HALF, size=(8, 3))
    for kx, ky, kz in peaks:
        if kx != 12:
            codes[kx, ky, kz] = (maxexp << 14) | int(rng.integers(0, 16384))
    codes[0, 0, 0] = (maxexp << 14) | 1234
    return grid, codes


CASES = (
    ("workload", case_workload),
    ("random1", case_random1),
    ("random2", case_random2),
    ("zero", case_zero),
    ("single", case_single),
    ("fullscale", case_fullscale),
    ("negfull", case_negfull),
    ("overrange", case_overrange),
    ("nyquist", case_nyquist),
    ("sparse_table", case_sparse_table),
)


# FILES

def write_case(name, grid, codes):
    charge = [int(v) for v in grid.reshape(-1)]
    table = model.pack_table(codes)
    maxexp = largest_exponent(codes)
    result = model.convolve(charge, table, maxexp)

    directory = os.path.join(CASES_DIR, name)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "charge.hex"), "w") as out:
        out.writelines("%016x\n" % word for word in model.charge_beats(charge))
    with open(os.path.join(directory, "coef.hex"), "w") as out:
        out.writelines("%010x\n" % word for word in table)
    with open(os.path.join(directory, "scale.hex"), "w") as out:
        out.write("%02x\n" % maxexp)
    with open(os.path.join(directory, "potential.hex"), "w") as out:
        out.writelines("%02x %016x\n" % (pot_exp, data) for data, pot_exp in result.beats)
    with open(os.path.join(directory, "shared.txt"), "w") as out:
        for pass_name, shared in zip(model.PASSES, result.shared):
            out.write("%s %d\n" % (pass_name, shared))
        out.write("IX %s\n" % ("none" if result.ix_natural is None else result.ix_natural))

    iy = result.stages[-1]
    clamped = 0
    for z in range(SIZE):
        for p in range(HALF):
            values = model.ix_pair(iy, p, z)
            for part in (0, 1):
                natural = model.natural_exponent([v[part] for v in values], iy.shared, maxexp)
                if natural is not None and not 1 <= natural <= 31:
                    clamped += 1
    exponents = [e for e, _ in result.potential.values()]
    print("%-12s maxexp %2d  shared %s  IX %s  pot_exp %d..%d  clamped pencils %d" % (
        name, maxexp, " ".join("%d" % s for s in result.shared), result.ix_natural,
        min(exponents), max(exponents), clamped))


def main(names):
    known = dict(CASES)
    for name in names:
        if name not in known:
            sys.exit("unknown case %s" % name)
    for name, build in CASES:
        if names and name not in names:
            continue
        grid, codes = build()
        write_case(name, grid, codes)


if __name__ == "__main__":
    main(sys.argv[1:])

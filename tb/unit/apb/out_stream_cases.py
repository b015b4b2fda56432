"""Random IX lane outputs for the output stream bench, with the beats the specification expects.

Writes, for each grid g, grid<g>_params.hex (S and maxexp), grid<g>_bits.hex (b of the real and
imaginary pencil of each pair), grid<g>_points.hex (the 24-bit real and imaginary lane outputs) and
grid<g>_beats.hex (pot_exp and pot_data of each beat in stream order).
"""

import argparse
import os
import random
import sys

SIZE = 32
PAIRS = 512

# Shared exponent and influence scale of each grid: no clamp, low clamp below b = 16, high clamp
# above b = 16, every pencil clamped low, most pencils clamped high, random
GRIDS = ((20, 10), (5, 10), (30, 15), (-45, 3), (40, 17), None)


def magnitude(value):
    return value if value >= 0 else -value - 1


def bit_count(values):
    combined = 0
    for value in values:
        combined |= magnitude(value)
    return combined.bit_length()


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def potential(values, shared, maxexp):
    """pot_exp and mantissas of one real pencil, as under Potential output with the exponent
    P = S + maxexp + b - 30 of the Accuracy section."""
    bits = bit_count(values)
    if bits == 0:
        return 0, [0] * len(values)
    natural = shared + maxexp + bits - 30
    pot_exp = min(max(natural, 1), 31)
    shift = shared + maxexp - 15 - pot_exp
    if shift >= 0:
        return pot_exp, [saturate(value << shift, 16) for value in values]
    return pot_exp, [saturate(round_shift(value, -shift), 16) for value in values]


def random_pencil(rng):
    kind = rng.random()
    if kind < 0.06:
        return [rng.choice((0, -1)) for _ in range(SIZE)]
    if kind < 0.10:
        return [rng.choice((-(1 << 23), (1 << 23) - 1, 0)) for _ in range(SIZE)]
    bits = rng.randint(1, 23)
    top = 1 << bits
    values = [rng.randint(-top, top - 1) for _ in range(SIZE)]
    if kind < 0.30:
        # Halves that round up, and their negatives
        step = 1 << rng.randint(0, max(0, bits - 1))
        values = [(value // (2 * step)) * 2 * step + step for value in values]
        values = [max(-top, min(top - 1, value)) for value in values]
    return values


def pack(value, width):
    return value & ((1 << width) - 1)


def write_grid(directory, index, shared, maxexp, rng, model):
    pencils = {}
    with open(os.path.join(directory, "grid%d_points.hex" % index), "w") as points, \
         open(os.path.join(directory, "grid%d_bits.hex" % index), "w") as bits:
        for pair in range(PAIRS):
            real = random_pencil(rng)
            imag = random_pencil(rng)
            bits.write("%04x\n" % (bit_count(real) << 8 | bit_count(imag)))
            for re, im in zip(real, imag):
                points.write("%012x\n" % (pack(re, 24) << 24 | pack(im, 24)))
            y = 2 * (pair % 16)
            z = pair // 16
            pencils[(y, z)] = potential(real, shared, maxexp)
            pencils[(y + 1, z)] = potential(imag, shared, maxexp)
            if model is not None:
                for values, y_of in ((real, y), (imag, y + 1)):
                    expected = model.potential_output(tuple(values), shared, maxexp)
                    mine = pencils[(y_of, z)]
                    if expected[0] != mine[0] or list(expected[1]) != mine[1]:
                        sys.exit("reference model disagrees on pencil (%d, %d)" % (y_of, z))
    with open(os.path.join(directory, "grid%d_beats.hex" % index), "w") as beats:
        for z in range(SIZE):
            for y in range(SIZE):
                pot_exp, mantissas = pencils[(y, z)]
                for beat in range(8):
                    data = 0
                    for lane in range(4):
                        data |= pack(mantissas[4 * beat + lane], 16) << (16 * lane)
                    beats.write("%02x%016x\n" % (pot_exp, data))
    with open(os.path.join(directory, "grid%d_params.hex" % index), "w") as params:
        params.write("%02x\n%02x\n" % (pack(shared, 8), maxexp))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
    try:
        import conv3d_model as model
    except ImportError:
        model = None
        print("reference model not found; expectations from this script alone")
    rng = random.Random(arguments.seed)
    for index, grid in enumerate(GRIDS):
        shared, maxexp = grid if grid is not None else (rng.randint(-75, 40), rng.randint(0, 31))
        write_grid(arguments.out, index, shared, maxexp, rng, model)
        print("grid %d: S %d, maxexp %d" % (index, shared, maxexp))


if __name__ == "__main__":
    main()

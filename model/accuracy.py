import glob
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
N = 32

# Limits on the error against double precision, relative to the grid's RMS
# and to its peak potential. The derivation is in the Accuracy section of
# the specification.
RMS_LIMIT = 2.0 ** -9
PEAK_LIMIT = 2.0 ** -7

# Largest and smallest potential the output format can give
TOP = 32767 * 2.0 ** 15
BOTTOM = -32768 * 2.0 ** 15


def read_lines(path, count):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != count:
        raise ValueError("%s: %d lines, expected %d" % (path, len(lines), count))
    return lines


def signed16(value):
    return value - 65536 if value >= 32768 else value


def read_charge(path):
    values = []
    for line in read_lines(path, N * N * N // 4):
        word = int(line, 16)
        values.extend(signed16((word >> (16 * lane)) & 0xFFFF) for lane in range(4))
    return np.array(values, dtype=np.float64).reshape(N, N, N)


def read_potential(path):
    values = []
    for line in read_lines(path, N * N * N // 4):
        exponent_text, data_text = line.split()
        exponent = int(exponent_text, 16)
        word = int(data_text, 16)
        if exponent > 31 or (exponent == 0 and word != 0):
            raise ValueError("%s: pot_exp %d with data %016x" % (path, exponent, word))
        values.extend(signed16((word >> (16 * lane)) & 0xFFFF) * 2.0 ** (exponent - 16) for lane in range(4))
    return np.array(values).reshape(N, N, N)


def decode(code):
    exponent = code >> 14
    if exponent == 0:
        return 0.0
    return (1.0 + (code & 0x3FFF) / 16384.0) * 2.0 ** (exponent - 16)


def read_influence(path):
    """Unfolded G[kz, ky, kx] over the full 32x32x32 spectrum."""
    words = [int(line, 16) for line in read_lines(path, 2048)]
    table = np.zeros((N, N, N))
    for kz in range(N):
        for ky in range(N):
            for kx in range(N):
                fx, fy, fz = (min(k, N - k) for k in (kx, ky, kz))
                if N // 2 in (fx, fy, fz):
                    continue
                address = ((fx >> 3) << 10) | ((fx & 3) << 8) | (fy << 4) | fz
                code = (words[address] >> (19 if fx & 4 else 0)) & 0x7FFFF
                table[kz, ky, kx] = decode(code)
    return table


def reference(charge, influence):
    spectrum = np.fft.fftn(charge) * influence
    return np.fft.ifftn(spectrum).real


def check(directory):
    charge = read_charge(os.path.join(directory, "charge.hex"))
    influence = read_influence(os.path.join(directory, "coef.hex"))
    potential = read_potential(os.path.join(directory, "potential.hex"))
    expected = np.clip(reference(charge, influence), BOTTOM, TOP)

    error = potential - expected
    error_norm = np.sqrt(np.mean(error ** 2))
    expected_norm = np.sqrt(np.mean(expected ** 2))
    peak = np.abs(expected).max()
    worst = np.abs(error).max()
    if expected_norm == 0.0:
        rms = 0.0 if worst == 0.0 else float("inf")
        relative_worst = rms
    else:
        rms = error_norm / expected_norm
        relative_worst = worst / peak
    passed = rms <= RMS_LIMIT and relative_worst <= PEAK_LIMIT
    return rms, relative_worst, peak, passed


def main(arguments):
    directories = arguments or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*")))
    if not directories:
        print("no cases found")
        return 1
    print("%-14s %12s %12s %12s  %s" % ("case", "rms error", "worst error", "peak", "result"))
    failures = 0
    for directory in directories:
        name = os.path.basename(os.path.normpath(directory))
        try:
            rms, worst, peak, passed = check(directory)
        except (OSError, ValueError) as problem:
            print("%-14s cannot be checked: %s" % (name, problem))
            failures += 1
            continue
        print("%-14s %12.3e %12.3e %12.4g  %s" % (name, rms, worst, peak, "pass" if passed else "FAIL"))
        if not passed:
            failures += 1
    print("limits: rms %.3e, worst %.3e of the peak" % (RMS_LIMIT, PEAK_LIMIT))
    print("%d passed, %d failed" % (len(directories) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

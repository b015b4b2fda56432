import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import conv3d_model as model  # noqa: E402

MODES = {
    # name: (inverse, separate, raw, multiply, words)
    "forward": (0, 0, 0, 0, 0),
    "inverse": (1, 0, 0, 0, 0),
    "separate": (0, 1, 0, 0, 0),
    "multiply": (0, 0, 0, 1, 0),
    "raw": (1, 0, 1, 0, 1),
}


def field(value, width):
    return value & ((1 << width) - 1)


def bits_of(values):
    peak = 0
    for value in values:
        peak |= model.magnitude(value)
    return peak.bit_length()


def values(rng, kind, low, high):
    """32 values of one component of a pencil."""
    if kind == "zero":
        return [0] * 32
    if kind == "high":
        return [high] * 32
    if kind == "low":
        return [low] * 32
    if kind == "extreme":
        return [rng.choice((low, high)) for _ in range(32)]
    if kind == "impulse":
        out = [0] * 32
        out[rng.randrange(32)] = rng.choice((low, high))
        return out
    if kind == "small":
        bits = rng.randrange(1, 12)
        return [rng.randrange(-(1 << bits), 1 << bits) for _ in range(32)]
    return [rng.randrange(low, high + 1) for _ in range(32)]


def matched(rng, low, high):
    k = rng.randrange(32)
    phase = rng.random() * 2 * math.pi
    pick = lambda v: high if v >= 0 else low
    return [(pick(math.cos(2 * math.pi * n * k / 32 + phase)), pick(-math.sin(2 * math.pi * n * k / 32 + phase)))
            for n in range(32)]


KINDS = ["random", "random", "small", "extreme", "high", "low", "impulse", "zero", "matched"]


def pencil(rng, low, high):
    kind = rng.choice(KINDS)
    if kind == "matched":
        return matched(rng, low, high)
    re = values(rng, kind, low, high)
    im = values(rng, rng.choice([kind, "random", "zero"]), low, high)
    return list(zip(re, im))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=sorted(MODES))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pencils", type=int, default=24)
    parser.add_argument("--abort", action="store_true", help="start with pencils that a clear drops")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    inverse, separate, raw, multiply, words = MODES[args.mode]
    os.makedirs(args.folder, exist_ok=True)

    exponent = rng.randrange(-40, 30) if args.mode != "separate" else 0
    maxexp = rng.randrange(1, 32)
    coefficients = []
    for _ in range(2048):
        pair = 0
        for half in range(2):
            e = rng.choice([0, maxexp, rng.randrange(0, maxexp + 1), rng.randrange(0, maxexp + 1)])
            pair |= (e << 14 | rng.randrange(1 << 14)) << (19 * half)
        coefficients.append(pair)

    # Lane 1 runs 16 cycles behind in FX and IX, in lockstep otherwise
    offset = [0, 16 if (separate or words) else 0]
    stimulus = [[], []]
    expected_core = [[], []]
    expected_tag = [[], []]
    expected_out = [[], []]
    for lane in range(2):
        stimulus[lane] += [0] * offset[lane]
    slot_valid = [True] * args.pencils
    for gap in rng.sample(range(1, args.pencils - 1), 2):
        slot_valid[gap] = False
    ky_list = [rng.randrange(32) for _ in range(args.pencils)]
    kx_list = [rng.choice([0, 1, 2, 3, 8, 9, 10, 11]) for _ in range(args.pencils)]

    def add_slots(slots, record):
        for slot in range(slots):
            for lane in range(2):
                info = rng.randrange(1 << 16)
                if multiply:
                    info = (info & ~0x1FF) | ky_list[slot] << 4 | (kx_list[slot] + 4 * lane)
                if record and not slot_valid[slot]:
                    stimulus[lane] += [field(rng.randrange(1 << 60), 60) & ~3 for _ in range(32)]
                    continue
                if separate:
                    points = pencil(rng, -(1 << 15), (1 << 15) - 1)
                    shifts = [0] * 32
                    zeros = [0] * 32
                elif words or multiply:
                    points = pencil(rng, -(1 << 16), (1 << 16) - 1)
                    shifts = [rng.choice([0, 0, 0, rng.randrange(32)]) for _ in range(32)]
                    zeros = [int(rng.random() < 0.05) for _ in range(32)]
                else:
                    points = pencil(rng, -(1 << 17), (1 << 17) - 1)
                    shifts = [rng.choice([0, 0, 0, rng.randrange(32)]) for _ in range(32)]
                    zeros = [int(rng.random() < 0.05) for _ in range(32)]
                if rng.random() < 0.1:
                    zeros = [1] * 32
                if words:
                    # words X[k], Y[k] share the shift of their source pencil
                    for k in range(16):
                        shifts[2 * k + 1] = shifts[2 * k]
                        zeros[2 * k + 1] = zeros[2 * k]
                for n, (re, im) in enumerate(points):
                    stimulus[lane].append(1 | int(n == 0) << 1 | zeros[n] << 2 | shifts[n] << 3
                                          | field(re, 18) << 8 | field(im, 18) << 26 | info << 44)
                aligned = [(0, 0) if z else model.align_point(point, s) for point, s, z in zip(points, shifts, zeros)]
                lane_in = model.scramble(aligned[0::2], aligned[1::2]) if words else aligned
                spectrum = model.fft32(lane_in, bool(inverse))
                for q in range(32):
                    k = model.bitrev5(q)
                    if record:
                        expected_core[lane].append(field(spectrum[k][1], 24) | field(spectrum[k][0], 24) << 24
                                                   | k << 48 | info << 53)
                if multiply:
                    post = model.influence(spectrum, kx_list[slot] + 4 * lane, ky_list[slot], coefficients, maxexp)
                else:
                    post = spectrum
                bits_re = bits_of(value for value, _ in post)
                bits_im = bits_of(value for _, value in post)
                if separate:
                    tag, out = model.normalise_fx(post, exponent)
                else:
                    tag, out = model.normalise(post, exponent)
                if raw:
                    out = post
                if not record:
                    continue
                expected_tag[lane].append(field(tag, 8) | info << 8)
                for n, (re, im) in enumerate(out):
                    expected_out[lane].append(field(im, 24) | field(re, 24) << 24 | n << 48 | field(tag, 8) << 53
                                              | info << 61 | bits_re << 77 | bits_im << 82)
    if args.abort:
        add_slots(5, False)
        cut = rng.randrange(64, 160)
        for lane in range(2):
            del stimulus[lane][cut:]
        stimulus[0].append(1 << 60)
        stimulus[1].append(0)
        stimulus[1] += [0] * offset[1]
    add_slots(args.pencils, True)
    for lane in range(2):
        stimulus[lane] += [0] * (160 - offset[lane])

    def write(name, lines, digits):
        with open(os.path.join(args.folder, name), "w") as handle:
            for line in lines:
                handle.write(format(line, "0%dx" % digits) + "\n")

    for lane in range(2):
        write("stimulus%d.hex" % lane, stimulus[lane], 16)
        write("core%d.hex" % lane, expected_core[lane], 18)
        write("tag%d.hex" % lane, expected_tag[lane], 6)
        write("out%d.hex" % lane, expected_out[lane], 22)
    write("coefficients.hex", coefficients, 10)
    config = [inverse, separate, raw, multiply, words, maxexp, field(exponent, 8), len(stimulus[0])]
    config += [len(expected_core[0]), len(expected_tag[0]), len(expected_out[0]), int(args.abort)]
    write("config.hex", config, 8)


if __name__ == "__main__":
    main()

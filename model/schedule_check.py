import sys

SIZE = 32
HALF = 16
BANKS = 8
PENCILS = 256
CYCLES = PENCILS * SIZE
LARGEST_D = 105


def bank(i, j, k):
    return (i + j + k) % BANKS


def address(i, j, k):
    return (k << 6) | (j << 1) | (i >> 3)


def coef_address(kx, ky, kz):
    return ((kx >> 3) << 10) | ((kx & 3) << 8) | (ky << 4) | kz


# PENCIL ORDER OF THE MIDDLE PASSES

KX_OUTER = (0, 1, 2, 3, 8, 9, 10, 11)
Z_OUTER = (0, 1, 2, 3, 8, 9, 10, 11, 16, 17, 18, 19, 24, 25, 26, 27)

# pass: (outer list of lane 0, inner range, point t of a pencil from (outer, inner))
MIDDLE = {
    "FY": (Z_OUTER, HALF, lambda z, kx, t: (kx, t, z)),
    "FZ": (KX_OUTER, SIZE, lambda kx, ky, t: (kx, ky, t)),
    "IZ": (KX_OUTER, SIZE, lambda kx, ky, t: (kx, ky, t)),
    "IY": (KX_OUTER, SIZE, lambda kx, z, t: (kx, t, z)),
}


def pencil_point(name, lane, q, t):
    outers, inner_range, point = MIDDLE[name]
    outer = outers[q // inner_range]
    inner = (q - outer) % inner_range
    return point(outer + 4 * lane, inner, t)


def read_schedule(name):
    """Points read by lane 0 and lane 1 in each cycle of a middle pass."""
    return [(pencil_point(name, 0, c // SIZE, c % SIZE), pencil_point(name, 1, c // SIZE, c % SIZE))
            for c in range(CYCLES)]


def allowed_delays(reads):
    banks = [(bank(*a), bank(*b)) for a, b in reads]
    allowed = []
    for delay in range(1, LARGEST_D + 1):
        clear = True
        for cycle in range(CYCLES + delay):
            used = list(banks[cycle]) if cycle < CYCLES else []
            if cycle >= delay:
                used.extend(banks[cycle - delay])
            if len(set(used)) != len(used):
                clear = False
                break
        if clear:
            allowed.append(delay)
    return allowed


def rule(delay):
    m, d = divmod(delay, SIZE)
    return (m + d) % 4 in (1, 2) or delay in (32, 64, 96)


# CHECKS

def check_bank_map(errors):
    seen = set()
    for i in range(HALF):
        for j in range(SIZE):
            for k in range(SIZE):
                location = (bank(i, j, k), address(i, j, k))
                if not 0 <= location[1] < 2048 or location in seen:
                    errors.append("bank map: (%d, %d, %d) is not one to one" % (i, j, k))
                    return
                seen.add(location)
    print("bank map: 16,384 points in 16,384 distinct bank words")


def check_middle(errors):
    common = None
    for name in MIDDLE:
        reads = read_schedule(name)
        visits = {}
        for pair in reads:
            for point in pair:
                visits[point] = visits.get(point, 0) + 1
        if len(visits) != HALF * SIZE * SIZE or set(visits.values()) != {1}:
            errors.append("%s: pencils do not visit every point exactly once" % name)
        pencils = set()
        for q in range(PENCILS):
            for lane in range(2):
                pencils.add(tuple(pencil_point(name, lane, q, t) for t in range(SIZE)))
        if len(pencils) != 2 * PENCILS:
            errors.append("%s: %d distinct pencils, expected 512" % (name, len(pencils)))

        allowed = allowed_delays(reads)
        expected = [delay for delay in range(1, LARGEST_D + 1) if rule(delay)]
        if allowed != expected:
            errors.append("%s: conflict-free D %s differ from the (m + d) rule %s" % (name, allowed, expected))
        if common is None:
            common = allowed
        elif allowed != common:
            errors.append("%s: conflict-free D differ from the other passes" % name)
        print("%s: every point once, %d conflict-free D up to %d" % (name, len(allowed), LARGEST_D))
    if common:
        print("allowed D: %s" % " ".join(str(delay) for delay in common))
        if max(common) != 103:
            errors.append("largest allowed D is %d, the specification gives 103" % max(common))
    else:
        errors.append("no conflict-free D")


def pair_word(pair, word):
    p, z = pair % HALF, pair // HALF
    return (word // 2, 2 * p + word % 2, z)


def check_pairs(errors):
    """FX writes (and IX reads, in the same order): lane 1 runs pair p + 1, 16 cycles behind."""
    visits = {}
    distances = set()
    for cycle in range(CYCLES + HALF):
        used = []
        if cycle < CYCLES:
            used.append(pair_word(2 * (cycle // SIZE), cycle % SIZE))
        late = cycle - HALF
        if late >= 0:
            used.append(pair_word(2 * (late // SIZE) + 1, late % SIZE))
        for point in used:
            visits[point] = visits.get(point, 0) + 1
        banks = [bank(*point) for point in used]
        if len(banks) == 2:
            distances.add((banks[1] - banks[0]) % BANKS)
            if banks[0] == banks[1]:
                errors.append("FX/IX: both lanes in bank %d at cycle %d" % (banks[0], cycle))
                return
    if len(visits) != HALF * SIZE * SIZE or set(visits.values()) != {1}:
        errors.append("FX/IX: pairs do not cover every word exactly once")
    print("FX/IX: lane 1 minus lane 0 bank distances %s, no collision" % sorted(distances))


def check_coefficients(errors):
    words = set()
    for kx in KX_OUTER:
        for ky in range(HALF):
            for kz in range(HALF):
                words.add(coef_address(kx, ky, kz))
    if len(words) != 2048 or max(words) >= 2048:
        errors.append("coefficient fold: %d distinct words" % len(words))

    # both lanes of FZ need the same word in every cycle, in core output order
    for c in range(CYCLES):
        q, position = divmod(c, SIZE)
        kz = int(format(position, "05b")[::-1], 2)
        kx0, ky, _ = pencil_point("FZ", 0, q, kz)
        kx1, ky1, _ = pencil_point("FZ", 1, q, kz)
        folded = (min(ky, SIZE - ky), min(kz, SIZE - kz))
        if ky1 != ky or kx1 != kx0 + 4 or kx0 not in KX_OUTER:
            errors.append("FZ: lanes at cycle %d do not share a coefficient word" % c)
            return
        if HALF not in folded and coef_address(kx0, *folded) not in words:
            errors.append("FZ: coefficient (%d, %d, %d) has no word" % (kx0, *folded))
            return
    print("coefficient fold: %d distinct words, one read a cycle serves both FZ lanes" % len(words))


def main():
    errors = []
    check_bank_map(errors)
    check_middle(errors)
    check_pairs(errors)
    check_coefficients(errors)
    for error in errors:
        print("FAIL " + error)
    print("schedule check %s" % ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

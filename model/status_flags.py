import os
import sys
from concurrent.futures import ProcessPoolExecutor

import conv3d_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")


def read_hex(path):
    with open(path) as source:
        return [int(line.split()[0], 16) for line in source if line.strip()]


# STATUS FLAGS OF ONE CASE
# Revision 2's STATUS.saturated and STATUS.underflow after the case's grid: a pencil whose
# natural exponent is above 31, and a non-zero pencil whose natural exponent is below 1.
def case_flags(name):
    directory = os.path.join(CASES_DIR, name)
    charge = model.charge_from_beats(read_hex(os.path.join(directory, "charge.hex")))
    table = read_hex(os.path.join(directory, "coef.hex"))
    maxexp = read_hex(os.path.join(directory, "scale.hex"))[0]
    iy = model.pass_iy(model.pass_iz(model.pass_fz(model.pass_fy(model.pass_fx(charge)), table, maxexp)))
    above = 0
    below = 0
    for z in range(model.SIZE):
        for p in range(model.HALF):
            values = model.ix_pair(iy, p, z)
            for part in (0, 1):
                natural = model.natural_exponent([v[part] for v in values], iy.shared, maxexp)
                if natural is None:
                    continue
                if natural > 31:
                    above += 1
                elif natural < 1:
                    below += 1
    return name, above, below


def main(names):
    names = names or sorted(os.listdir(CASES_DIR))
    with ProcessPoolExecutor(max_workers=min(len(names), 10)) as pool:
        results = list(pool.map(case_flags, names))
    print("%-14s %12s %12s %10s %10s" % ("case", "above 31", "below 1", "saturated", "underflow"))
    for name, above, below in results:
        print("%-14s %12d %12d %10d %10d" % (name, above, below, int(above > 0), int(below > 0)))


if __name__ == "__main__":
    main(sys.argv[1:])

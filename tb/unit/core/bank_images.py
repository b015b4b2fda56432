"""Bank images of a case after each of FX to IY, from the reference model.

Writes <out>/FX.hex .. <out>/IY.hex, one 39-bit word a line, bank 0 addresses
0..2047 first, then bank 1 and so on, as the bank map of the specification
places every stored point.
"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import conv3d_model as model


def main(case_dir, out_dir):
    beats = [int(line, 16) for line in open(os.path.join(case_dir, "charge.hex"))]
    table = [int(line, 16) for line in open(os.path.join(case_dir, "coef.hex"))]
    maxexp = int(open(os.path.join(case_dir, "scale.hex")).read(), 16)
    result = model.convolve(model.charge_from_beats(beats), table, maxexp)
    os.makedirs(out_dir, exist_ok=True)
    for name, stage in zip(model.PASSES, result.stages):
        image = [0] * (8 * 2048)
        for k in range(model.SIZE):
            for j in range(model.SIZE):
                for i in range(model.HALF):
                    word = model.pack_word(stage.grid[model.grid_index(i, j, k)])
                    image[2048 * model.bank(i, j, k) + model.address(i, j, k)] = word
        with open(os.path.join(out_dir, name + ".hex"), "w") as out:
            out.writelines("%010x\n" % word for word in image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

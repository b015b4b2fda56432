"""Bank and tag images of a case after each of FX to IY, from the reference model.

Writes <out>/FX.hex .. <out>/IY.hex, one 39-bit word a line, bank 0 addresses
0..2047 first, then bank 1 and so on, as the bank map of the specification
places every stored point, and <out>/FX_tags.hex .. <out>/IY_tags.hex, the
128 words of u_tags that each pass writes, in the specification's tag layout.
"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import conv3d_model as model


def tag_place(name, key):
    """Word (within the pass's half) and byte of a pass's tag."""
    first, second = key
    if name == "FX":
        group, member, size = second, first, 16
    elif name == "FY":
        group, member, size = first, second, 32
    elif name == "FZ":
        group, member, size = first, (second + (first & 0b1011)) % 32, 32
    elif name == "IZ":
        group, member, size = first, second, 32
    else:
        group, member, size = second, first, 16
    return size // 4 * group + member // 4, member % 4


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
        tags = [0] * 128
        for key, tag in stage.tags.items():
            word, byte = tag_place(name, key)
            tags[word] |= (tag & 0xFF) << (8 * byte)
        with open(os.path.join(out_dir, name + "_tags.hex"), "w") as out:
            out.writelines("%08x\n" % word for word in tags)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

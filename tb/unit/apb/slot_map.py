"""Checks the beat slot map of rtl/out_stream.sv against the IX output schedule.

A beat of lane L's pair is held from its last mantissa until its read. Relative to lane 0's first
mantissa (phase 0), real beat k is held in phases [4k + 4, 26 + k) and imaginary beat k in
[4k + 4, 34 + k); lane 1 runs 16 phases later. The map repeats every 32 phases, so two beats may
share a slot only if their phases modulo 32 never meet.
"""

import argparse
import re
import sys

PERIOD = 32


def held(lane, imag, index):
    start = 16 * lane + 4 * index + 4
    end = 16 * lane + (34 if imag else 26) + index
    return frozenset(phase % PERIOD for phase in range(start, end))


BEATS = [(lane, imag, index) for lane in (0, 1) for imag in (0, 1) for index in range(8)]


def read_map(path):
    """Slots of lane 0 from the case table of slot_of; lane 1 flips bit 0 below slot 14."""
    text = open(path).read()
    table = {}
    for imag, index, slot in re.findall(r"4'b([01])_([01]{3}): lane0 = 5'd(\d+);", text):
        table[(int(imag), int(index, 2))] = int(slot)
    default = re.search(r"default: lane0 = 5'd(\d+);", text)
    if default is None or len(table) != 15:
        sys.exit("slot table not found in %s" % path)
    table.setdefault((1, 7), int(default.group(1)))
    slots = {}
    for lane, imag, index in BEATS:
        slot = table[(imag, index)]
        slots[(lane, imag, index)] = slot ^ 1 if lane == 1 and slot < 14 else slot
    return slots


def colourable(count):
    """Exhaustive search for a map with count slots."""
    order = sorted(BEATS, key=lambda beat: -len(held(*beat)))
    used = []

    def place(position):
        if position == len(order):
            return True
        phases = held(*order[position])
        for slot in range(len(used)):
            if not used[slot] & phases:
                used[slot] |= phases
                if place(position + 1):
                    return True
                used[slot] -= phases
        if len(used) < count:
            used.append(set(phases))
            if place(position + 1):
                return True
            used.pop()
        return False

    return place(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    arguments = parser.parse_args()
    slots = read_map(arguments.rtl)
    clashes = 0
    for first in BEATS:
        for second in BEATS:
            if first < second and slots[first] == slots[second] and held(*first) & held(*second):
                print("clash in slot %d: %s and %s" % (slots[first], first, second))
                clashes += 1
    occupancy = max(sum(1 for beat in BEATS if phase in held(*beat)) for phase in range(PERIOD))
    count = len(set(slots.values()))
    print("beats held at once: at most %d" % occupancy)
    print("slots in the map: %d" % count)
    print("a map with %d slots exists: %s" % (count - 1, colourable(count - 1)))
    if clashes:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_duty_bad.py
# Gate trace with one enable a clock late
# ----------------------------------------------------------------------
"""Copy a gate_duty trace with one enable bit delayed by one clock.

usage: gate_duty_bad.py TRACE OUTPUT FIELD BANK

Bit BANK of column FIELD (bank 0 the rightmost bit) takes, in every
clock, the value that it had in the clock before, as a gate whose
latch opens one clock late would give.
"""

import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, output, field, bank = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    with open(source) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split()
    if field not in header:
        sys.exit(f"gate_duty_bad: no column {field} in {source}")
    column = header.index(field)

    previous = "0"
    shifted = [lines[0]]
    for line in lines[1:]:
        words = line.split()
        value = list(words[column])
        position = len(value) - 1 - bank
        value[position], previous = previous, value[position]
        words[column] = "".join(value)
        shifted.append(" ".join(words))

    with open(output, "w") as handle:
        handle.write("\n".join(shifted) + "\n")


if __name__ == "__main__":
    main()

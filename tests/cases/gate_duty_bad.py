#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_duty_bad.py
# Gate trace or gate module with one enable wrong
# ----------------------------------------------------------------------
"""Copy a gate_duty trace with one enable delayed, or the module with one term lost.

usage: gate_duty_bad.py trace TRACE OUTPUT FIELD BANK
       gate_duty_bad.py module SOURCE OUTPUT

trace gives bit BANK of column FIELD (bank 0 the rightmost bit), in
every clock, the value that it had in the clock before, as a gate whose
latch opens one clock late would give. module drops the tile write term
from the store bank enable of gate_duty.sv.
"""

import re
import sys


def late_trace(source, output, field, bank):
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


def lost_term(source, output):
    with open(source) as handle:
        text = handle.read()
    term = re.compile(r"^\s*\| \(tile_write & \(\{tile_write_buffer, tile_write_bank\} == 2'\(bank\)\)\)\n", re.M)
    text, count = term.subn("", text)
    if count != 1:
        sys.exit(f"gate_duty_bad: the tile write term is not in {source}")
    with open(output, "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "trace":
        late_trace(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]))
    elif len(sys.argv) == 4 and sys.argv[1] == "module":
        lost_term(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()

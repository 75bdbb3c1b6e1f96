#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_bad.py
# Bad case of the ECO comparison: a netlist changed outside the identifier
# ----------------------------------------------------------------------
"""Copies a synthesized netlist and turns the first two-input AND gate
outside the register ring into an OR gate of the same size and threshold
voltage, so that the comparison must name a register that was not declared.

Usage: compare_bad.py NETLIST.v COPY.v
"""

import re
import sys


def main(source, target):
    text = open(source).read()
    pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+)(\S+)(\s*\()", re.M)
    for match in pattern.finditer(text):
        if "u_ring" in match.group(4):
            continue
        start, end = match.span()
        changed = "%sOR2x2_ASAP7_75t_%s%s%s%s" % match.group(1, 2, 3, 4, 5)
        open(target, "w").write(text[:start] + changed + text[end:])
        print("compare_bad: %s turned from AND2x2 into OR2x2" % match.group(4))
        return 0
    print("compare_bad: no AND2x2 gate outside the ring", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))

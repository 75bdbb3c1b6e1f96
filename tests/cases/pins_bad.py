#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pins_bad.py
# DEF copy with two signal pins exchanged
# ----------------------------------------------------------------------
"""Usage: pins_bad.py IN.def OUT.def FIRST SECOND"""

import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()


def place(name):
    pattern = re.compile(r"(-\s+%s\s+\+\s+NET\s.*?\+\s+(?:PLACED|FIXED)\s+)(\(\s*-?\d+\s+-?\d+\s*\))" % re.escape(name), re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("pins_bad: no placed pin %s in %s" % (name, source))
    return match


one, two = place(first), place(second)
if one.start() > two.start():
    one, two = two, one
text = (text[:one.start(2)] + two.group(2) + text[one.end(2):two.start(2)] + one.group(2) + text[two.end(2):])
open(target, "w").write(text)
print("pins_bad: %s and %s exchanged" % (first, second))

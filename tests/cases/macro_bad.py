#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_bad.py
# DEF copy with one macro mirrored
# ----------------------------------------------------------------------
"""Usage: macro_bad.py IN.def OUT.def"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+\S+\s+fakeram7_128x64\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)", re.S)
match = pattern.search(text)
if not match:
    raise SystemExit("macro_bad: no store macro in " + source)
orientation = "MX" if match.group(2) != "MX" else "R0"
open(target, "w").write(text[:match.start(2)] + orientation + text[match.end(2):])
print("macro_bad: first store macro turned from %s to %s" % (match.group(2), orientation))

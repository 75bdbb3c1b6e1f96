#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_macros.py
# ECO macro places against the frozen block
# ----------------------------------------------------------------------
"""Usage: check_macros.py FROZEN.def ECO.def [COUNT]

COUNT is the number of macros of the level, 12 unless given."""

import re
import sys

MACRO_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64")
PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path):
    found = {}
    in_components = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = PLACEMENT.match(statement)
        if match and match.group(2) in MACRO_MASTERS:
            found[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
        elif any(" %s " % master in statement for master in MACRO_MASTERS):
            raise SystemExit("check_macros: FAIL, unread macro statement in %s: %s" % (path, statement.strip()))
        statement = ""
    if not in_components:
        raise SystemExit("check_macros: FAIL, no COMPONENTS section in " + path)
    return found


def main(argv):
    if len(argv) not in (3, 4) or (len(argv) == 4 and not argv[3].isdigit()):
        print(__doc__)
        return 2
    expected = int(argv[3]) if len(argv) == 4 else 12
    frozen = macros(argv[1])
    eco = macros(argv[2])
    failures = 0
    if len(frozen) != expected:
        print("FAIL frozen block has %d macros, expected %d" % (len(frozen), expected))
        failures += 1
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            print("FAIL %s missing from the ECO" % name)
        elif name not in frozen:
            print("FAIL %s is not in the frozen block" % name)
        elif frozen[name] != eco[name]:
            print("FAIL %s at %s, frozen at %s" % (name, eco[name][1:], frozen[name][1:]))
        else:
            print("  %-40s %-20s (%d %d) %s  same" % ((name,) + eco[name]))
            continue
        failures += 1
    if failures:
        print("check_macros: FAIL, %d of %d macros differ" % (failures, len(frozen)))
        return 1
    print("check_macros: PASS, %d macros at the frozen places and orientations" % len(eco))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pins.py
# Signal pins and outline of a level against another
# ----------------------------------------------------------------------
"""Usage: check_pins.py REFERENCE.def LEVEL.def

Every signal pin of either DEF must be in both, with the same layer,
shape, place and orientation, and both must have the same die area.
Supply pins follow the power grid and are left out."""

import re
import sys

DIE = re.compile(r"^DIEAREA\s+(.*);")
NAME = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def pins(path):
    die = None
    found = {}
    in_pins = False
    statement = ""
    for line in open(path):
        match = DIE.match(line)
        if match:
            die = " ".join(match.group(1).split())
        if line.startswith("PINS"):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            in_pins = False
            break
        if not in_pins:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        statement = statement.strip()
        name = NAME.match(statement)
        if not name:
            raise SystemExit("check_pins: FAIL, unread pin statement in %s: %s" % (path, statement[:80]))
        if "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            statement = ""
            continue
        layers = LAYER.findall(statement)
        placed = PLACED.findall(statement)
        if len(layers) != 1 or len(placed) != 1:
            raise SystemExit("check_pins: FAIL, pin %s in %s has %d shapes and %d places"
                             % (name.group(1), path, len(layers), len(placed)))
        found[name.group(1)] = (layers[0], placed[0][1:])
        statement = ""
    if die is None:
        raise SystemExit("check_pins: FAIL, no DIEAREA in " + path)
    if not found:
        raise SystemExit("check_pins: FAIL, no signal pin in " + path)
    return die, found


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    reference_die, reference = pins(argv[1])
    level_die, level = pins(argv[2])
    failures = 0
    if reference_die != level_die:
        print("FAIL die area %s, reference %s" % (level_die, reference_die))
        failures += 1
    for name in sorted(set(reference) | set(level)):
        if name not in level:
            print("FAIL pin %s missing from the level" % name)
        elif name not in reference:
            print("FAIL pin %s is not in the reference" % name)
        elif reference[name] != level[name]:
            print("FAIL pin %s at %s, reference %s" % (name, level[name], reference[name]))
        else:
            continue
        failures += 1
    if failures:
        print("check_pins: FAIL, %d differences in %d signal pins and the die area" % (failures, len(reference)))
        return 1
    print("check_pins: PASS, %d signal pins and the die area equal" % len(reference))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

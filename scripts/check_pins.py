#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pins.py
# Signal pins and outline of a level against another
# ----------------------------------------------------------------------
"""Usage: check_pins.py [--order] REFERENCE.def LEVEL.def

Every signal pin of either DEF must be in both, with the same layer,
shape, place and orientation, and both must have the same die area.
With --order, a level of another outline is held to the reference's
direction, edge, order along the edge, layer and shape of every pin,
and not to its place or the die area. Supply pins follow the power grid
and are left out."""

import re
import sys

DIE = re.compile(r"^DIEAREA\s+(.*);")
NAME = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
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
        direction = DIRECTION.search(statement)
        if not direction:
            raise SystemExit("check_pins: FAIL, pin %s in %s has no direction" % (name.group(1), path))
        found[name.group(1)] = (layers[0], placed[0][1:], direction.group(1))
        statement = ""
    if die is None:
        raise SystemExit("check_pins: FAIL, no DIEAREA in " + path)
    if not found:
        raise SystemExit("check_pins: FAIL, no signal pin in " + path)
    return die, found


# Edge of each pin from its place on the die outline, and its order along
# that edge from the south or west end
def edge_order(die, found):
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    if len(numbers) != 4:
        raise SystemExit("check_pins: FAIL, unread die area " + die)
    low_x, low_y, high_x, high_y = numbers
    edges = {}
    for name, (layer, place, direction) in found.items():
        if place[2] != "N":
            raise SystemExit("check_pins: FAIL, pin %s is placed %s, not N" % (name, place[2]))
        box = [int(place[index % 2]) + int(layer[1 + index]) for index in range(4)]
        centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        if box[0] == low_x:
            edges.setdefault("west", []).append((centre_y, name))
        elif box[3] == high_y:
            edges.setdefault("north", []).append((centre_x, name))
        elif box[1] == low_y:
            edges.setdefault("south", []).append((centre_x, name))
        elif box[2] == high_x:
            edges.setdefault("east", []).append((centre_y, name))
        else:
            edges.setdefault("off the die edges", []).append((centre_x, name))
    ranks = {}
    for edge, pins_on_edge in edges.items():
        for order, (_, name) in enumerate(sorted(pins_on_edge), start=1):
            ranks[name] = (edge, order)
    return {name: (ranks[name][0], ranks[name][1], layer[0], int(layer[3]) - int(layer[1]),
                   int(layer[4]) - int(layer[2]), direction)
            for name, (layer, _, direction) in found.items()}


def main(argv):
    by_order = "--order" in argv[1:]
    argv = [arg for arg in argv if arg != "--order"]
    if len(argv) != 3:
        print(__doc__)
        return 2
    reference_die, reference = pins(argv[1])
    level_die, level = pins(argv[2])
    failures = 0
    if by_order:
        reference = edge_order(reference_die, reference)
        level = edge_order(level_die, level)
    elif reference_die != level_die:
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
    held = "edge, order, layer, shape and direction" if by_order else "place and the die area"
    if failures:
        print("check_pins: FAIL, %d differences in %d signal pins by %s" % (failures, len(reference), held))
        return 1
    print("check_pins: PASS, %d signal pins equal by %s" % (len(reference), held))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

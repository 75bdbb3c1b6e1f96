#!/usr/bin/env python3
# ----------------------------------------------------------------------
# worst_paths.py
# Worst sign-off paths of a level for run records
# ----------------------------------------------------------------------
"""Usage: worst_paths.py SIGNOFF_OUT [LINES]

Prints the worst setup path at SS and the worst hold path at FF of each
mode, from the timing reports that the sign-off command left in its
output folder, with the first LINES cells of each data path."""

import os
import re
import sys

CASES = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
ARC = re.compile(r"^\s*(?:\d+\s+[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def worst(path):
    if not os.path.exists(path):
        raise SystemExit("worst_paths: no report " + path)
    best = None
    for block in open(path).read().split("Startpoint:")[1:]:
        group = re.search(r"Path Group:\s+(\S+)", block)
        slack = re.search(r"([-0-9.]+)\s+slack", block)
        if not group or not slack:
            raise SystemExit("worst_paths: unread path in " + path)
        if group.group(1) == "asynchronous":
            continue
        value = float(slack.group(1))
        if best is None or value < best[0]:
            best = (value, block)
    if best is None:
        raise SystemExit("worst_paths: no clocked path in " + path)
    return best


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    lines = int(argv[2]) if len(argv) == 3 else 6
    for mode, corner, kind in CASES:
        slack, block = worst(os.path.join(argv[1], "timing", mode, corner, kind + ".rpt"))
        start = block.split("\n")[0].strip()
        end = re.search(r"Endpoint:\s+(\S+)", block).group(1)
        print("%s %s %s slack %+.1f ps" % (mode, kind, corner, slack * 1000.0))
        print("  from %s" % start)
        print("  to   %s" % end)
        arrival = block.split("data arrival time")[0]
        cells = [match for match in (ARC.match(line) for line in arrival.splitlines()) if match]
        # The data path begins at the start point, after the launching clock tree.
        start_name = start.split()[0]
        for index, match in enumerate(cells):
            if match.group(4) == start_name or match.group(4).startswith(start_name + "/"):
                cells = cells[index:]
                break
        for match in cells[:lines]:
            print("  %8.1f %8.1f  %s %s (%s)" % (float(match.group(1)) * 1000.0, float(match.group(2)) * 1000.0,
                                                match.group(3), match.group(4), match.group(5)))
        if len(cells) > lines:
            print("  ... %d more cells" % (len(cells) - lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# net_layers.py
# Routed length by layer of the rst_n trunk nets
# ----------------------------------------------------------------------
"""Usage: net_layers.py LAYOUT.def TRUNK_NETS.txt

Each line of the list names a handshake port, the slack of the rst_n bound
to it in ps, and the nets of that path. The table gives each path's routed
length on M2 and M3 and on M4 to M7."""

import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def routed_lengths(path, wanted):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    lengths = {}
    for match in re.finditer(r"\n\s+-\s+(\S+)\s(.*?);", text[start:], re.S):
        if match.group(1) not in wanted:
            continue
        layers = {}
        for layer, x0, y0, x1, y1 in SEGMENT.findall(match.group(2)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            layers[layer] = layers.get(layer, 0.0) + (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        lengths[match.group(1)] = layers
    return lengths


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    paths = []
    for line in open(argv[2]):
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit("net_layers: FAIL, unread line: " + line.strip())
        paths.append((fields[0], float(fields[1]), fields[2:]))
    lengths = routed_lengths(argv[1], {net for _, _, nets in paths for net in nets})
    print("%-14s %9s %9s %9s %7s" % ("handshake", "slack ps", "M2-M3 um", "M4-M7 um", "upper"))
    for port, slack, nets in paths:
        missing = [net for net in nets if net not in lengths]
        if missing:
            raise SystemExit("net_layers: FAIL, no routed net %s in %s" % (missing[0], argv[1]))
        low = sum(length for net in nets for layer, length in lengths[net].items() if layer in ("M2", "M3"))
        high = sum(length for net in nets for layer, length in lengths[net].items() if layer in ("M4", "M5", "M6", "M7"))
        print("%-14s %9.1f %9.1f %9.1f %6.0f%%" % (port, slack, low, high, 100.0 * high / max(low + high, 1e-9)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

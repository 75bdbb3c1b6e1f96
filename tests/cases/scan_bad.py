#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_bad.py
# Netlist copy with one scan chain damaged
# ----------------------------------------------------------------------
"""Copy a netlist with one chain cut or two of its flops exchanged.

usage: scan_bad.py cut|reorder NETLIST CHAINS OUTPUT

cut      leaves the scan input of flop 100 of chain 5 unconnected
reorder  exchanges flops 200 and 201 of chain 7, so the chain keeps
         its length and its scan output but not its listed order
"""

import re
import sys


def chain_flops(path, chain):
    flops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and int(fields[0]) == chain and fields[2] != "lockup":
                flops.append(re.sub(r"\\(.)", r"\1", fields[3]))
    return flops


def instance_span(text, name):
    """Start and end of an instance's text in the netlist."""
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"scan_bad: {name} not in the netlist")
    end = text.index(";", start)
    return start, end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_bad: {name} has no SI connection")
    return match.group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\.SI\([^)]*\)", f".SI({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def scan_output(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.QN\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_bad: {name} has no QN connection")
    return match.group(1)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("cut", "reorder"):
        sys.exit(__doc__)
    mode, netlist, chain_file, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    if mode == "cut":
        flop = chain_flops(chain_file, 5)[100]
        text = set_scan_input(text, flop, "")
        print(f"scan_bad: chain 5 cut at the scan input of {flop}")
    else:
        flops = chain_flops(chain_file, 7)
        before, first, second, after = flops[199:203]
        # The second flop takes the first one's scan input, and the two
        # behind it are fed straight from the flops' outputs.
        into_first = scan_input(text, first)
        text = set_scan_input(text, second, into_first)
        text = set_scan_input(text, first, scan_output(text, second))
        text = set_scan_input(text, after, scan_output(text, first))
        print(f"scan_bad: chain 7 runs {before}, {second}, {first}, {after}")

    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

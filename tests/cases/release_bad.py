#!/usr/bin/env python3
# ----------------------------------------------------------------------
# release_bad.py
# Release counter RTL with one operator changed
# ----------------------------------------------------------------------
"""Copy dwu_counters.sv with its event counters counting down.

usage: release_bad.py SOURCE OUTPUT

The counters can be read over the ring, so the change reaches a port,
and no netlist of the released RTL can be equal to it.
"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    increment = "count[n] + 32'(event_q[n])"
    if text.count(increment) != 1:
        sys.exit(f"release_bad: the counter increment is not in {source} once")
    text = text.replace(increment, "count[n] - 32'(event_q[n])")

    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

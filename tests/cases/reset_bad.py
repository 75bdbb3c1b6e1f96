#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_bad.py
# Configuration RTL with one reset removed
# ----------------------------------------------------------------------
"""Copy dwu_config.sv without the reset of its received registers.

usage: reset_bad.py SOURCE OUTPUT

Without it the record of resent registers, and with it config_ready
and qi_ready, stay unknown after reset until every register has come
back over the ring.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    reset = re.compile(r"^\s*received\s*<=\s*'0;\n\s*config_needed\s*<=\s*1'b1;\n", re.M)
    text, count = reset.subn("", text)
    if count != 1:
        sys.exit(f"reset_bad: the reset of the received registers is not in {source}")

    with open(output, "w") as handle:
        handle.write(text)
    print(f"reset_bad: {output} has no reset of received and config_needed")


if __name__ == "__main__":
    main()

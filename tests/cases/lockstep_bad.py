#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lockstep_bad.py
# Commit RTL whose cr_ready rises one clock late
# ----------------------------------------------------------------------
"""Copy dwu_commit.sv with cr_ready held low one clock longer.

usage: lockstep_bad.py SOURCE OUTPUT

cr_ready then rises one clock after the result skid register empties
instead of in the same clock. No result is lost and the combiner only
waits, so the bench still passes, but the port differs in that clock.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    ready = re.compile(r"^(\s*ready_q\s*<=\s*)~skid_valid_next;$", re.M)
    text, count = ready.subn(r"\1~(skid_valid_next | skid_valid);", text)
    if count != 1:
        sys.exit(f"lockstep_bad: the cr_ready register is not in {source}")

    with open(output, "w") as handle:
        handle.write(text)
    print(f"lockstep_bad: {output} raises cr_ready one clock late")


if __name__ == "__main__":
    main()

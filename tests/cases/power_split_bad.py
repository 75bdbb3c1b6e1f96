#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split_bad.py
# Sign-off power table with one line removed or changed
# ----------------------------------------------------------------------
"""Copy a sign-off run's report and instance table with one line damaged.

usage: power_split_bad.py RUN OUTPUT remove INSTANCE
       power_split_bad.py RUN OUTPUT change INSTANCE MILLIWATTS

remove drops the instance's line. change adds MILLIWATTS to its
switching power and to its total, so that the line stays consistent.
"""

import os
import shutil
import sys


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    run, output, action, instance = sys.argv[1:5]
    os.makedirs(f"{output}/power", exist_ok=True)
    shutil.copy(f"{run}/report.json", f"{output}/report.json")

    found = 0
    with open(f"{run}/power/instances.tsv") as source, open(f"{output}/power/instances.tsv", "w") as target:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if words[0] != instance:
                target.write(line)
                continue
            found += 1
            if action == "change" and len(sys.argv) == 6:
                extra = float(sys.argv[5]) / 1e3
                words[3] = repr(float(words[3]) + extra)
                words[5] = repr(float(words[5]) + extra)
                target.write("\t".join(words) + "\n")
            elif action != "remove":
                sys.exit(__doc__)
    if found != 1:
        sys.exit(f"power_split_bad: {instance} is not in the table exactly once")


if __name__ == "__main__":
    main()

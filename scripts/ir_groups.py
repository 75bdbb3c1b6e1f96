#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_groups.py
# Worst static IR drop by instance group and rail
# ----------------------------------------------------------------------
"""Usage: ir_groups.py IR_FOLDER LIMIT_PERCENT

IR_FOLDER holds the sign-off run's VDD.voltage.csv and VSS.voltage.csv.
The drop of each instance is taken from the supply's highest voltage on
VDD and from 0 V on VSS, as a share of that highest voltage. Every group
must have instances on both rails, and its worst drop must stay within
the limit."""

import csv
import os
import sys

GROUPS = (
    ("queue macros", lambda name: "u_defer_queue" in name and "u_macro" in name),
    ("store macros", lambda name: "u_store" in name and "u_macro" in name),
    ("standard cells", lambda name: True),
)


def read_rail(path):
    if not os.path.isfile(path):
        raise SystemExit("ir_groups: FAIL, no %s" % path)
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                rows.append((row["Instance"], float(row["Voltage"])))
            except (KeyError, ValueError):
                raise SystemExit("ir_groups: FAIL, unread line in %s: %s" % (path, row))
    if not rows:
        raise SystemExit("ir_groups: FAIL, no instance in " + path)
    return rows


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    limit = float(argv[2])
    supply = {rail: read_rail(os.path.join(argv[1], rail + ".voltage.csv")) for rail in ("VDD", "VSS")}
    nominal = max(voltage for _, voltage in supply["VDD"])
    failures = 0
    print("%-16s %-5s %9s %9s  %s" % ("group", "rail", "drop", "mV", "worst instance"))
    for rail, rows in supply.items():
        worst = {}
        for name, voltage in rows:
            group = next(label for label, member in GROUPS if member(name))
            drop = nominal - voltage if rail == "VDD" else voltage
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, name)
        for group, _ in GROUPS:
            if group not in worst:
                print("%-16s %-5s FAIL, no instance" % (group, rail))
                failures += 1
                continue
            drop, name = worst[group]
            percent = 100.0 * drop / nominal
            verdict = "pass" if percent <= limit else "FAIL"
            failures += verdict == "FAIL"
            print("%-16s %-5s %8.2f%% %9.1f  %s %s" % (group, rail, percent, 1000.0 * drop, name, verdict))
    if failures:
        print("ir_groups: FAIL, %d rows over %.2f%% or without instances" % (failures, limit))
        return 1
    print("ir_groups: PASS, every group within %.2f%% on both rails" % limit)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

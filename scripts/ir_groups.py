#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_groups.py
# Worst static IR drop by instance group and rail
# ----------------------------------------------------------------------
"""Usage: ir_groups.py IR_FOLDER LIMIT_PERCENT [--def LAYOUT.def [--store-columns N]]

IR_FOLDER holds the sign-off run's VDD.voltage.csv and VSS.voltage.csv.
The drop of each instance is taken from the supply's highest voltage on
VDD and from 0 V on VSS, as a share of that highest voltage. Every group
must have instances on both rails, and its worst drop must stay within
the limit. With the layout's DEF, the cells below the queue band and west
of the store columns, where the tag array stands, form a group of their
own. The DEF must hold eight store macros, or with --store-columns four
in each of N columns, and each column is then a group of its own."""

import csv
import os
import re
import sys

GROUPS = (
    ("queue macros", lambda name, x, y: "u_defer_queue" in name and "u_macro" in name),
    ("store macros", lambda name, x, y: "u_store" in name and "u_macro" in name),
    ("standard cells", lambda name, x, y: True),
)


# The tag-array region from the placed macros, below the lowest queue
# macro and west of the westmost store macro, in um, and the column of
# each store macro, counted from 1 in the west
def tag_array_region(def_path, store_columns):
    if not os.path.isfile(def_path):
        raise SystemExit("ir_groups: FAIL, no " + def_path)
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit("ir_groups: FAIL, no units in " + def_path)
    places = {"fakeram7_128x64": [], "fakeregfile_128x64": []}
    names = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(fakeram7_128x64|fakeregfile_128x64)\s+\+\s+"
                                         r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        places[master].append((int(x), int(y)))
        names[name] = int(x)
    store_count = 4 * (store_columns or 2)
    if len(places["fakeram7_128x64"]) != store_count or len(places["fakeregfile_128x64"]) != 8:
        raise SystemExit("ir_groups: FAIL, %d store and %d queue macros placed in %s, expected %d and 8"
                         % (len(places["fakeram7_128x64"]), len(places["fakeregfile_128x64"]), def_path,
                            store_count))
    scale = float(units.group(1))
    west_of = min(x for x, _ in places["fakeram7_128x64"]) / scale
    below = min(y for _, y in places["fakeregfile_128x64"]) / scale
    column_of = {}
    if store_columns:
        edges = sorted(set(x for x, _ in places["fakeram7_128x64"]))
        if len(edges) != store_columns or any(
                [x for x, _ in places["fakeram7_128x64"]].count(edge) != 4 for edge in edges):
            raise SystemExit("ir_groups: FAIL, the store macros of %s stand at x = %s um, not in %d columns of four"
                             % (def_path, ", ".join("%.3f" % (edge / scale) for edge in edges), store_columns))
        column_of = {name: edges.index(x) + 1 for name, x in names.items() if "u_store" in name}
    return west_of, below, column_of


# Store column of an instance row: the macro's own name, or that name with
# the analysis' node number appended
def store_column(name, column_of):
    macro = re.match(r"(.*u_macro)(_\d+)?$", name)
    return column_of.get(macro.group(1)) if macro else None


def read_rail(path):
    if not os.path.isfile(path):
        raise SystemExit("ir_groups: FAIL, no %s" % path)
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                rows.append((row["Instance"], float(row["Voltage"]),
                             float(row["X location"]), float(row["Y location"])))
            except (KeyError, ValueError):
                raise SystemExit("ir_groups: FAIL, unread line in %s: %s" % (path, row))
    if not rows:
        raise SystemExit("ir_groups: FAIL, no instance in " + path)
    return rows


def main(argv):
    groups = GROUPS
    store_columns = None
    if len(argv) == 7 and argv[5] == "--store-columns":
        if not argv[6].isdigit() or int(argv[6]) < 2:
            print(__doc__)
            return 2
        store_columns = int(argv[6])
        argv = argv[:5]
    if len(argv) == 5 and argv[3] == "--def":
        west_of, below, column_of = tag_array_region(argv[4], store_columns)
        print("tag array region: x < %.3f um, y < %.3f um" % (west_of, below))
        tag_array = ("tag array cells",
                     lambda name, x, y: x < west_of and y < below and "u_macro" not in name)
        columns = [("store column %d" % column,
                    lambda name, x, y, column=column: store_column(name, column_of) == column)
                   for column in range(1, (store_columns or 0) + 1)]
        groups = (GROUPS[0], *(columns or [GROUPS[1]]), tag_array, GROUPS[2])
        argv = argv[:3]
    if len(argv) != 3:
        print(__doc__)
        return 2
    limit = float(argv[2])
    supply = {rail: read_rail(os.path.join(argv[1], rail + ".voltage.csv")) for rail in ("VDD", "VSS")}
    nominal = max(row[1] for row in supply["VDD"])
    failures = 0
    print("%-16s %-5s %9s %9s  %s" % ("group", "rail", "drop", "mV", "worst instance"))
    for rail, rows in supply.items():
        worst = {}
        for name, voltage, x, y in rows:
            group = next(label for label, member in groups if member(name, x, y))
            drop = nominal - voltage if rail == "VDD" else voltage
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, name)
        for group, _ in groups:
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

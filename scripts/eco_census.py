#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_census.py
# Net totals of a SPEF and output load limits
# ----------------------------------------------------------------------
"""Usage:
  eco_census.py spef FILE OUT      write each net's total capacitance in fF
  eco_census.py limits OUT         write each output pin's max_capacitance in fF at SS
"""

import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "F": 1e15}


# ---------------------------------------------------------------- SPEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_totals(path):
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                    raise ValueError("%s:%d: unknown capacitance unit" % (path, number))
                scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                section = None
                if scale is None:
                    raise ValueError("%s:%d: net before the capacitance unit" % (path, number))
                if len(fields) != 3:
                    raise ValueError("%s:%d: unreadable net header" % (path, number))
                name = names.get(fields[1], fields[1]) if fields[1].startswith("*") else fields[1]
                name = unescape(name)
                if name in totals:
                    raise ValueError("%s:%d: net %s given twice" % (path, number, name))
                totals[name] = float(fields[2]) * scale
            elif section == "map" and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0].startswith("*") and fields[0] != "*NAME_MAP":
                section = None
    if not totals:
        raise ValueError("%s: no net" % path)
    return totals


# ---------------------------------------------------------------- Liberty

def slow_libraries():
    # The same cells as the layout reads at SS, macros with their one view
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_%s_SS_nldm_2*.lib*" % vt)))
    if not paths:
        raise ValueError("no standard-cell Liberty at SS in " + LIB_DIR)
    return paths + [os.path.join(LIB_DIR, name + ".lib") for name in MACROS]


def output_limits(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).upper() not in CAP_UNITS:
        raise ValueError(path + ": no capacitive_load_unit")
    scale = float(unit.group(1)) * CAP_UNITS[unit.group(2).upper()]
    limits = []
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    direction = limit = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match and cell is None:
            cell, cell_depth = match.group(1), depth
        # A bus counts as one pin, whose bits share its limit
        match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match and cell is not None and pin is None:
            pin, pin_depth = match.group(2), depth
            direction = limit = None
        if pin is not None:
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
            if match:
                direction = match.group(1)
            match = re.match(r"max_capacitance\s*:\s*([0-9.eE+-]+)\s*;", stripped)
            if match and depth == pin_depth + 1:
                limit = float(match.group(1)) * scale
        depth += stripped.count("{") - stripped.count("}")
        if pin is not None and depth <= pin_depth:
            if direction == "output" and limit is not None:
                limits.append((cell, pin, limit))
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not limits:
        raise ValueError(path + ": no output pin with max_capacitance")
    return limits


# ---------------------------------------------------------------- commands

def main(argv):
    try:
        if len(argv) == 4 and argv[1] == "spef":
            totals = spef_totals(argv[2])
            with open(argv[3], "w") as handle:
                for name in sorted(totals):
                    handle.write("%s\t%.6f\n" % (name, totals[name]))
            print("eco_census: %d nets in %s" % (len(totals), argv[2]))
            return 0
        if len(argv) == 3 and argv[1] == "limits":
            rows = []
            for path in slow_libraries():
                rows += output_limits(path)
            with open(argv[2], "w") as handle:
                for cell, pin, limit in sorted(rows):
                    handle.write("%s\t%s\t%.4f\n" % (cell, pin, limit))
            print("eco_census: %d output pins with a load limit" % len(rows))
            return 0
    except (OSError, ValueError) as error:
        print("eco_census: FAIL, %s" % error)
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))

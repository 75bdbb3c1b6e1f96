#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py
# Sign-off power split by group and unit
# ----------------------------------------------------------------------
"""usage: power_split.py RUN LIMITS DEF NETLIST LIBERTY..

RUN is a sign-off run folder (report.json and power/instances.tsv),
LIMITS the level's limits file with the macro estimates, DEF and NETLIST
the final layout that the run judged, and LIBERTY the cell and macro
views that give the pin directions. Prints the power by group and by
unit, and exits 1 when a line of the table does not parse, when the
table and the DEF do not hold the same instances, or when a group total
differs from the run's own figure by more than 0.05 mW.
"""

import collections
import gzip
import json
import re
import sys
import tomllib

TOLERANCE_MW = 0.05
UNITS = ["u_dwu.u_store", "u_dwu.u_defer_queue", "u_dwu.u_hazard", "u_dwu.u_hold_queue", "u_dwu.u_test_pipe",
         "u_dwu.u_pass_kill", "u_dwu.u_commit", "u_dwu.u_tile_port", "u_dwu.u_ring", "u_dwu.u_config"]
CLOCK_TREE = "clock tree"
UNASSIGNED = "unassigned"
GROUPS = ["macro", "sequential", "clock", "combinational"]
FIGURES = {"macro": "macro_power_mw", "sequential": "sequential_power_mw", "clock": "clock_power_mw",
           "combinational": "combinational_power_mw"}
SEARCH_DEPTH = 32


def fail(message):
    print(f"power_split: FAIL, {message}")
    sys.exit(1)


# ====================================================================
# Inputs
# ====================================================================

def read_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the instance table header")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path} line {number} has {len(words)} fields")
            try:
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                fail(f"{path} line {number} does not parse")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the total is not the sum of its parts")
            if words[0] in table:
                fail(f"{path} line {number} repeats instance {words[0]}")
            table[words[0]] = (words[1], internal, switching, leakage, total)
    return table


def read_def_components(path):
    components = {}
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None or declared != len(components):
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_directions(paths):
    outputs = collections.defaultdict(set)
    sequential = set()
    gates = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    sequential.add(cell)
                if cell and "clock_gating_integrated_cell" in line:
                    gates.add(cell)
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs, sequential - gates, gates


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}); escaped names lose their backslash."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "//")):
            continue
        if statement.startswith(("input", "output", "inout")):
            ports.add(statement.split()[-1].replace("\\", ""))
            continue
        if statement.startswith("assign"):
            fail(f"{path} has an assign statement, which this split does not follow")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\n)*?)\)\s*(?:,|$)", body):
            tokens = [token.strip().replace("\\", "") for token in nets.strip().strip("{}").split(",")]
            pins[pin] = [token for token in tokens if token]
        instances[name.replace("\\", "")] = (cell, pins)
    return instances, ports


# ====================================================================
# Classification
# ====================================================================

def connectivity(instances, outputs):
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net].append(name)
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


def clock_nets(instances, outputs, sequential, gates, macros, sinks):
    """Nets reached from clk and rg_clk through combinational cells and clock gates"""
    reached = set()
    work = ["clk", "rg_clk"]
    while work:
        net = work.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in sinks.get(net, ()):
            cell, pins = instances[name]
            if cell in sequential or cell in macros:
                continue
            if cell in gates and pin != "CLK":
                continue
            for out in outputs.get(cell, ()):
                work.extend(pins.get(out, ()))
    return reached


def group_of(name, cell, instances, outputs, sequential, macros, clocks):
    if cell in macros:
        return "macro"
    if cell in sequential:
        return "sequential"
    pins = instances[name][1] if name in instances else {}
    nets = [net for out in outputs.get(cell, ()) for net in pins.get(out, ())]
    if nets and all(net in clocks for net in nets):
        return "clock"
    return "combinational"


def named_unit(name):
    parts = name.split(".")
    if parts[0] == "u_dwu" and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    if name.startswith("spare_"):
        return "spare cells"
    return None


def search(start, instances, outputs, drivers, sinks, forward, units):
    """Unit of most named cells at the nearest depth of the output cone or the fan-in"""
    seen = {start}
    frontier = [start]
    for _ in range(SEARCH_DEPTH):
        found = collections.Counter()
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if (pin in outputs.get(cell, ())) != forward:
                    continue
                for net in nets:
                    neighbours = [sink for sink, _ in sinks.get(net, ())] if forward else drivers.get(net, [])
                    for neighbour in neighbours:
                        if neighbour in seen:
                            continue
                        seen.add(neighbour)
                        unit = units.get(neighbour)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(neighbour)
        if found:
            return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not following:
            return None
        frontier = following
    return None


# ====================================================================
# Report
# ====================================================================

def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    run, limits_path, def_path, netlist_path, liberty = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]

    with open(f"{run}/report.json") as handle:
        figures = json.load(handle).get("figures", {})
    for key in list(FIGURES.values()) + ["power_mw", "leakage_power_mw"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{run}/report.json has no figure {key}")
    with open(limits_path, "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not estimates:
        fail(f"{limits_path} gives no macro estimate")

    table = read_table(f"{run}/power/instances.tsv")
    components = read_def_components(def_path)
    missing = sorted(set(components) - set(table))
    extra = sorted(set(table) - set(components))
    if missing or extra:
        fail(f"the table lacks {len(missing)} instances of the DEF ({' '.join(missing[:3])}) "
             f"and has {len(extra)} that the DEF lacks ({' '.join(extra[:3])})")
    for name, (cell, *_) in table.items():
        if components[name] != cell:
            fail(f"instance {name} is {cell} in the table and {components[name]} in the DEF")

    outputs, sequential, gates = read_directions(liberty)
    macros = set(estimates)
    instances, _ = read_netlist(netlist_path)
    for name, (cell, *_, total) in table.items():
        if total and name not in instances:
            fail(f"instance {name} takes power and is not in {netlist_path}")
        if name in instances and instances[name][0] != cell:
            fail(f"instance {name} is {cell} in the table and {instances[name][0]} in the netlist")
        if total and cell not in outputs and cell not in macros:
            fail(f"no Liberty view gives the pins of {cell}")
    drivers, sinks = connectivity(instances, outputs)
    clocks = clock_nets(instances, outputs, sequential, gates, macros, sinks)

    # Groups
    group = {name: group_of(name, row[0], instances, outputs, sequential, macros, clocks) for name, row in table.items()}
    estimate_mw = sum(estimates[row[0]] for row in table.values() if row[0] in estimates)

    # Units: by name, the clock network by its group, the rest by connectivity
    units = {name: named_unit(name) for name in instances}
    rule = {}
    for name in table:
        if units.get(name):
            rule[name] = "name"
        elif group[name] == "clock":
            units[name] = CLOCK_TREE
            rule[name] = "clock network"
    named = {name: unit for name, unit in units.items() if unit}
    for name in table:
        if name in rule or name not in instances:
            continue
        unit = search(name, instances, outputs, drivers, sinks, True, named)
        if unit:
            units[name], rule[name] = unit, "output cone"
            continue
        unit = search(name, instances, outputs, drivers, sinks, False, named)
        if unit:
            units[name], rule[name] = unit, "fan-in"
        else:
            units[name], rule[name] = UNASSIGNED, "none"

    # Sums in mW
    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_rule = collections.Counter()
    rule_count = collections.Counter()
    leakage = 0.0
    for name, (cell, _, _, leak, total) in table.items():
        unit = units.get(name) or UNASSIGNED
        mw = 1e3 * total + (estimates.get(cell, 0.0) if cell in macros else 0.0)
        by_group[group[name]] += mw
        by_unit[unit][group[name]] += mw
        by_unit[unit]["leakage"] += 1e3 * leak
        leakage += 1e3 * leak
        if total:
            by_rule[rule.get(name, "none")] += mw
            rule_count[rule.get(name, "none")] += 1

    print(f"power split of {run}")
    print()
    print("by group (macros include the estimates of the limits file)")
    print(f"  {'group':<16} {'split mW':>10} {'sign-off mW':>12} {'difference':>11}")
    mismatches = []
    rows = [(group_name, by_group[group_name], figures[FIGURES[group_name]]) for group_name in GROUPS]
    rows.append(("leakage", leakage, figures["leakage_power_mw"]))
    rows.append(("total", sum(by_group.values()), figures["power_mw"]))
    for label, split, reported in rows:
        print(f"  {label:<16} {split:>10.3f} {reported:>12.3f} {split - reported:>+11.3f}")
        if abs(split - reported) > TOLERANCE_MW:
            mismatches.append(label)
    print(f"  macro estimates {estimate_mw:.1f} mW")
    print()

    print("by unit, mW")
    print(f"  {'unit':<26} {'macro':>8} {'sequential':>10} {'clock':>8} {'comb':>8} {'total':>8} {'leakage':>8}")
    rest = [unit for unit in by_unit if unit not in UNITS + [CLOCK_TREE, UNASSIGNED]]
    for unit in UNITS + [CLOCK_TREE] + sorted(rest) + [UNASSIGNED]:
        values = by_unit.get(unit, collections.Counter())
        total = sum(values[group_name] for group_name in GROUPS)
        label = unit if unit in UNITS + [CLOCK_TREE, UNASSIGNED] else f"rest: {unit}"
        print(f"  {label:<26} {values['macro']:>8.3f} {values['sequential']:>10.3f} {values['clock']:>8.3f} "
              f"{values['combinational']:>8.3f} {total:>8.3f} {values['leakage']:>8.3f}")
    rest_mw = sum(by_unit[unit][group_name] for unit in rest for group_name in GROUPS)
    print(f"  rest together {rest_mw:.3f} mW")
    print()

    print("unit rule for cells that take power: their own name; the clock tree for unnamed cells of the clock")
    print("network; else the unit of most named cells at the nearest depth of the output cone, or failing that of")
    print(f"the fan-in, through unnamed cells up to {SEARCH_DEPTH} levels")
    for label in ["name", "clock network", "output cone", "fan-in", "none"]:
        print(f"  {label:<14} {rule_count[label]:>6} cells {by_rule[label]:>9.3f} mW")
    print()

    if mismatches:
        fail(f"the split differs from the sign-off figures in {', '.join(mismatches)} by more than {TOLERANCE_MW} mW")
    print(f"power_split: PASS, every group within {TOLERANCE_MW} mW of the sign-off figures, "
          f"{by_rule['none']:.3f} mW unassigned")


if __name__ == "__main__":
    main()

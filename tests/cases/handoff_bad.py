#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_bad.py
# Hand-off views of a level or two with one fault planted
# ----------------------------------------------------------------------

import os
import re
import shutil
import sys

# Fault, level that holds it (the first or the last given), and the view
# whose check must fail. The faults against the first level need two.
FAULTS = {
    "lef-pin":               ("first", "{first} abstract"),
    "pin-positions":         ("first", "{first} pin positions"),
    "liberty-pin":           ("first", "{first} timing model SS"),
    "fast-view":             ("first", "{first} timing model"),
    "spef-net":              ("first", "{first} parasitics {top}_SS.spef"),
    "model-sdc":             (None,    "model constraints"),
    "eco-pin-moved":         ("last",  "{last} abstract against {first}"),
    "eco-liberty-direction": ("last",  "{last} timing model SS against {first}"),
    "eco-bus-width":         ("last",  "{last} timing model SS against {first}"),
    "arc-off":               ("last",  "{last} arcs SS"),
    "pin-file-row":          (None,    "{last} pin order"),
}


def edit(path, change):
    source = os.path.realpath(path)
    with open(source) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"handoff_bad: {os.path.basename(path)} was not changed")
    os.unlink(path)
    with open(path, "w") as handle:
        handle.write(changed)


# One west pin, its whole PIN block, leaves the abstract.
def drop_pin(text):
    return re.sub(r"  PIN (qi_valid)\n.*?  END \1\n", "", text, count=1, flags=re.S)


# The combiner's valid pin moves two tracks along the north edge.
def move_pin(text):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}RECT  {x0 + 0.096:.3f} {y0:g} {x1 + 0.096:.3f} {y1:g} ;"
    return re.sub(r"(  PIN cr_valid\n(?:.*\n)*?\s*)RECT\s+([\d.\s]+?)\s*;", shift, text, count=1)


# The first two pins of the west edge exchange their names.
def swap_pins(text):
    lines = text.splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == ["west"]]
    first, second = (lines[index].split() for index in rows[:2])
    first[2], second[2] = second[2], first[2]
    for index, words in zip(rows, (first, second)):
        lines[index] = "  %-6s %5s  %-24s %-5s %10s\n" % tuple(words)
    return "".join(lines)


# Two neighbouring pins of the north edge exchange their places.
def swap_rows(text):
    lines = text.splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == ["north"]]
    first, second = (lines[index].split() for index in rows[:2])
    first[2], second[2] = second[2], first[2]
    for index, words in zip(rows, (first, second)):
        lines[index] = "  %-6s %5s  %-24s %-5s %10s\n" % tuple(words)
    return "".join(lines)


# The ready output of the quad input turns into an input.
def turn_pin(text):
    return re.sub(r'(pin\("qi_ready"\) \{\s*direction : )output', r"\1input", text, count=1)


# The pass/kill ready input turns into an output.
def turn_input(text):
    return re.sub(r'(pin\("pk_ready"\) \{\s*direction : )input', r"\1output", text, count=1)


# The combiner's entry bus claims one bit more.
def widen_bus(text):
    return re.sub(r'(type \("cr_entry"\) \{.*?bit_width : )(\d+)(;\s*bit_from : )(\d+)',
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}{int(match.group(4)) + 1}",
                  text, count=1, flags=re.S)


# The setup constraint of the quad valid input grows by 8 ps, over the tolerance.
def shift_setup(text):
    start = text.index('pin("qi_valid")')
    end = text.index("\n    }\n", start)
    block = text[start:end]
    setup = block.index("timing_type : setup_rising;")
    close = block.find("\n      }\n", setup) % (len(block) + 1)
    later = re.sub(r'values\(((?:"[^"]*",?\\?\s*)+)\)',
                   lambda match: "values(" + re.sub(r"-?\d+(?:\.\d+)?",
                                                    lambda number: f"{float(number.group(0)) + 8:g}",
                                                    match.group(1)) + ")",
                   block[setup:close])
    return text[:start] + block[:setup] + later + block[close:] + text[end:]


# One net of the name map gets a name that the netlist lacks.
def rename_net(text):
    return re.sub(r"^(\*1 )\S+$", r"\1no_such_net", text, count=1, flags=re.M)


def main():
    if len(sys.argv) < 9 or (len(sys.argv) - 6) % 3:
        sys.exit("usage: handoff_bad.py FAULT BAD MODEL_SDC PIN_ORDER TOP LEVEL VIEWS RUNS [LEVEL VIEWS RUNS ...]")
    fault, bad, model_sdc, pin_order, top = sys.argv[1:6]
    levels = {sys.argv[index]: sys.argv[index + 1:index + 3] for index in range(6, len(sys.argv), 3)}
    names = {"first": list(levels)[0], "last": list(levels)[-1], "top": top}
    if fault not in FAULTS:
        sys.exit(f"handoff_bad: unknown fault {fault}, one of {', '.join(FAULTS)}")
    if os.path.isdir(bad):
        shutil.rmtree(bad)
    for level, folders in levels.items():
        for folder, name in zip(folders, ("handoff", "handoff_run")):
            copy = os.path.join(bad, level, name)
            os.makedirs(copy)
            for entry in os.listdir(folder):
                if os.path.isfile(os.path.join(folder, entry)):
                    os.symlink(os.path.abspath(os.path.join(folder, entry)), os.path.join(copy, entry))
    shutil.copy(model_sdc, os.path.join(bad, "model.sdc"))
    if os.path.exists(pin_order):
        shutil.copy(pin_order, os.path.join(bad, "pins.txt"))

    role, view = FAULTS[fault]
    if role == "last" and len(levels) < 2:
        sys.exit(f"handoff_bad: {fault} needs a second level")
    views = os.path.join(bad, names[role] if role else "", "handoff")

    def view_file(suffix):
        return os.path.join(views, top + suffix)

    if fault == "lef-pin":
        edit(view_file(".lef"), drop_pin)
    elif fault == "pin-positions":
        edit(view_file("_pins.txt"), swap_pins)
    elif fault == "liberty-pin":
        edit(view_file("_SS.lib"), turn_pin)
    elif fault == "fast-view":
        os.unlink(view_file("_FF.lib"))
        shutil.copy(view_file("_SS.lib"), view_file("_FF.lib"))
    elif fault == "spef-net":
        edit(view_file("_SS.spef"), rename_net)
    elif fault == "model-sdc":
        shutil.copy(os.path.join(bad, names["first"], "handoff", top + "_func.sdc"), os.path.join(bad, "model.sdc"))
    elif fault == "eco-pin-moved":
        edit(view_file(".lef"), move_pin)
    elif fault == "eco-liberty-direction":
        edit(view_file("_SS.lib"), turn_input)
    elif fault == "eco-bus-width":
        edit(view_file("_SS.lib"), widen_bus)
    elif fault == "arc-off":
        edit(view_file("_SS.lib"), shift_setup)
    elif fault == "pin-file-row":
        edit(os.path.join(bad, "pins.txt"), swap_rows)

    print(view.format(**names))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_bad.py
# Hand-off views of both levels with one fault planted
# ----------------------------------------------------------------------

import os
import re
import shutil
import sys

# Fault, level that holds it, and the view whose check must fail.
FAULTS = {
    "lef-pin":               ("dwu",     "dwu abstract"),
    "pin-positions":         ("dwu",     "dwu pin positions"),
    "liberty-pin":           ("dwu",     "dwu timing model SS"),
    "fast-view":             ("dwu",     "dwu timing model"),
    "spef-net":              ("dwu",     "dwu parasitics dwu_SS.spef"),
    "model-sdc":             (None,      "model constraints"),
    "eco-pin-moved":         ("dwu_eco", "dwu_eco abstract against dwu"),
    "eco-liberty-direction": ("dwu_eco", "dwu_eco timing model SS against dwu"),
    "eco-bus-width":         ("dwu_eco", "dwu_eco timing model SS against dwu"),
    "arc-off":               ("dwu_eco", "dwu_eco arcs SS"),
    "pin-file-row":          (None,      "dwu_eco pin order"),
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
    if len(sys.argv) < 8 or (len(sys.argv) - 5) % 3:
        sys.exit("usage: handoff_bad.py FAULT BAD MODEL_SDC PIN_ORDER LEVEL VIEWS RUNS [LEVEL VIEWS RUNS ...]")
    fault, bad, model_sdc, pin_order = sys.argv[1:5]
    levels = {sys.argv[index]: sys.argv[index + 1:index + 3] for index in range(5, len(sys.argv), 3)}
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

    level, view = FAULTS[fault]
    views = os.path.join(bad, level or "", "handoff")
    if fault == "lef-pin":
        edit(os.path.join(views, "dwu.lef"), drop_pin)
    elif fault == "pin-positions":
        edit(os.path.join(views, "dwu_pins.txt"), swap_pins)
    elif fault == "liberty-pin":
        edit(os.path.join(views, "dwu_SS.lib"), turn_pin)
    elif fault == "fast-view":
        os.unlink(os.path.join(views, "dwu_FF.lib"))
        shutil.copy(os.path.join(views, "dwu_SS.lib"), os.path.join(views, "dwu_FF.lib"))
    elif fault == "spef-net":
        edit(os.path.join(views, "dwu_SS.spef"), rename_net)
    elif fault == "model-sdc":
        shutil.copy(os.path.join(bad, "dwu", "handoff", "dwu_func.sdc"), os.path.join(bad, "model.sdc"))
    elif fault == "eco-pin-moved":
        edit(os.path.join(views, "dwu.lef"), move_pin)
    elif fault == "eco-liberty-direction":
        edit(os.path.join(views, "dwu_SS.lib"), turn_input)
    elif fault == "eco-bus-width":
        edit(os.path.join(views, "dwu_SS.lib"), widen_bus)
    elif fault == "arc-off":
        edit(os.path.join(views, "dwu_SS.lib"), shift_setup)
    elif fault == "pin-file-row":
        edit(os.path.join(bad, "pins.txt"), swap_rows)

    print(view)


if __name__ == "__main__":
    main()

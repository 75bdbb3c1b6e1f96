#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_bad.py
# Hand-off views with one fault planted
# ----------------------------------------------------------------------

import os
import re
import shutil
import sys

FAULTS = {
    "lef-pin":       "abstract",
    "pin-order":     "pin order",
    "liberty-pin":   "timing model SS",
    "fast-view":     "timing model",
    "spef-net":      "parasitics dwu_SS.spef",
    "model-sdc":     "model constraints",
}


def edit(source, target, change):
    with open(source) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"handoff_bad: {os.path.basename(source)} was not changed")
    with open(target, "w") as handle:
        handle.write(changed)


# One west pin, its whole PIN block, leaves the abstract.
def drop_pin(text):
    return re.sub(r"  PIN (qi_valid)\n.*?  END \1\n", "", text, count=1, flags=re.S)


# The first two pins of the west edge exchange their names.
def swap_pins(text):
    lines = text.splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == ["west"]]
    first, second = (lines[index].split() for index in rows[:2])
    first[2], second[2] = second[2], first[2]
    for index, words in zip(rows, (first, second)):
        lines[index] = "  %-6s %5s  %-24s %-9s %-5s %10s %10s\n" % tuple(words)
    return "".join(lines)


# The ready output of the quad input turns into an input.
def turn_pin(text):
    return re.sub(r'(pin\("qi_ready"\) \{\s*direction : )output', r"\1input", text, count=1)


# One net of the name map gets a name that the netlist lacks.
def rename_net(text):
    return re.sub(r"^(\*1 )\S+$", r"\1no_such_net", text, count=1, flags=re.M)


def main():
    fault, good, good_sdc, bad = sys.argv[1:5]
    model_sdc = os.path.join(bad, "model.sdc")
    if fault not in FAULTS:
        sys.exit(f"handoff_bad: unknown fault {fault}, one of {', '.join(FAULTS)}")
    if os.path.isdir(bad):
        shutil.rmtree(bad)
    os.makedirs(bad)
    for name in os.listdir(good):
        if os.path.isfile(os.path.join(good, name)):
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))

    shutil.copy(good_sdc, model_sdc)

    def replace(name, change):
        os.unlink(os.path.join(bad, name))
        edit(os.path.join(good, name), os.path.join(bad, name), change)

    if fault == "lef-pin":
        replace("dwu.lef", drop_pin)
    elif fault == "pin-order":
        replace("dwu_pins.txt", swap_pins)
    elif fault == "liberty-pin":
        replace("dwu_SS.lib", turn_pin)
    elif fault == "fast-view":
        os.unlink(os.path.join(bad, "dwu_FF.lib"))
        shutil.copy(os.path.join(good, "dwu_SS.lib"), os.path.join(bad, "dwu_FF.lib"))
    elif fault == "spef-net":
        replace("dwu_SS.spef", rename_net)
    elif fault == "model-sdc":
        shutil.copy(os.path.join(good, "dwu_func.sdc"), model_sdc)

    print(FAULTS[fault])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_cells.py
# Kit cell models for gate-level simulation, every Vt
# ----------------------------------------------------------------------
"""Write the kit's RVT cell models once for each Vt flavor.

The kit ships behavioural models for its RVT cells only. The LVT and
SLVT cells share their functions, so each module is copied with the
flavor suffix of its name changed. Modules that the project models
itself (rtl/macro) are left out to avoid a second definition.

usage: sim_cells.py OUTPUT [PROJECT_MODEL ...]
"""

import glob
import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms", "asap7", "verilog", "stdcell")
FLAVORS = ("R", "L", "SL")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

# Flops and latches get a small clock-to-output delay. Without timing
# every clock buffer and gate is a zero-delay step, and a flop behind a
# deeper clock branch would otherwise capture its neighbour's new value.
STATE_OUTPUT = re.compile(r"^(\s*)buf\s*\((\w+),\s*(int_fwire_IQN?)\)", re.M)
CLOCK_TO_OUTPUT = "0.01"


def split_modules(text):
    """Text outside modules (primitives, directives) and the modules."""
    head = []
    modules = []
    current = None
    for line in text.splitlines(keepends=True):
        if current is None:
            if re.match(r"^\s*`(timescale|celldefine|endcelldefine)", line):
                continue
            match = MODULE.match(line)
            if match:
                current = [match.group(1), [line]]
                continue
            head.append(line)
        else:
            current[1].append(line)
            if re.match(r"^\s*endmodule", line):
                modules.append((current[0], "".join(current[1])))
                current = None
    return "".join(head), modules


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    output = sys.argv[1]
    own = set()
    for path in sys.argv[2:]:
        with open(path) as handle:
            own.update(MODULE.findall(handle.read()))

    sources = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"sim_cells: no cell models in {MODEL_DIR}")

    parts = ["`timescale 1ns/10ps\n"]
    count = 0
    for path in sources:
        with open(path) as handle:
            head, modules = split_modules(handle.read())
        # Primitives and directives are kept once, with their guards.
        parts.append(head)
        for name, body in modules:
            if not name.endswith("_ASAP7_75t_R"):
                continue
            stem = name[: -len("R")]
            for flavor in FLAVORS:
                renamed = stem + flavor
                if renamed in own:
                    continue
                parts.append("`celldefine\n")
                model = body.replace(name, renamed, 1)
                if "altos_dff" in model or "altos_latch" in model:
                    model = STATE_OUTPUT.sub(rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3)", model)
                parts.append(model)
                parts.append("`endcelldefine\n")
                count += 1

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("".join(parts))
    print(f"sim_cells: {count} cell models in {output}")


if __name__ == "__main__":
    main()

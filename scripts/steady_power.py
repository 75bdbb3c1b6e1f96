#!/usr/bin/env python3
# ----------------------------------------------------------------------
# steady_power.py
# Whole-run and steady-window power of levels
# ----------------------------------------------------------------------
"""usage: steady_power.py LEVEL WHOLE_RUN STEADY_RUN [LEVEL WHOLE_RUN STEADY_RUN ..]

Prints the power of each level from the report of its sign-off run over
the whole workload run and from the report of the power analysis over
the bench's steady window. Fails when a report, its power check or a
figure is missing, or the power check did not pass.
"""

import json
import sys

GROUPS = ("macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "leakage_power_mw")


def power_figures(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"steady_power: FAIL, cannot read {path}: {error}")
    checks = report.get("checks")
    check = None
    if isinstance(checks, dict):
        check = checks.get("power")
    elif isinstance(checks, list):
        check = next((item for item in checks if item.get("name") == "power"), None)
    if not check or check.get("status") != "pass":
        sys.exit(f"steady_power: FAIL, the power check of {path} did not pass")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw",) + GROUPS if name not in figures]
    if missing:
        sys.exit(f"steady_power: FAIL, {path} lacks {', '.join(missing)}")
    return figures


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 3:
        sys.exit(__doc__)
    print(f"{'level':<14} {'window':<8} {'total':>8} {'macro':>8} {'seq':>8} {'clock':>8} {'comb':>8} {'leakage':>8}  (mW)")
    for index in range(0, len(arguments), 3):
        level, whole, steady = arguments[index:index + 3]
        for window, folder in (("run", whole), ("steady", steady)):
            figures = power_figures(folder)
            values = " ".join(f"{figures[name]:8.2f}" for name in ("power_mw",) + GROUPS)
            print(f"{level:<14} {window:<8} {values}")
    print("steady_power: PASS")


if __name__ == "__main__":
    main()

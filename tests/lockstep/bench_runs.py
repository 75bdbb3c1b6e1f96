#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_runs.py
# Bench runs of a design description, one a line
# ----------------------------------------------------------------------
"""usage: bench_runs.py DESCRIPTION [TEST:SEED ..]

Prints one line per bench run of the description: a run name, the
simulator seed and the run's plusargs, with the clk period of the
description added. The seed is 1 for the listed runs. Each TEST:SEED
adds the listed run of TEST once more at that seed, named TEST-SEED.
The bench's own +seed plusarg seeds only the sequencer's thread, which
draws no random number, so other stimulus needs another simulator seed.
"""

import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        description = json.load(handle)

    clocks = [clock for clock in description.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"bench_runs: {sys.argv[1]} does not give exactly one clk")
    period = f"+period_ns={clocks[0]['period_ns']}"

    runs = {}
    for plusargs in description.get("bench", {}).get("plusargs", []):
        tests = [word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")]
        if len(tests) != 1 or tests[0] in runs:
            sys.exit(f"bench_runs: cannot name the run '{plusargs}'")
        runs[tests[0]] = plusargs
    if not runs:
        sys.exit(f"bench_runs: {sys.argv[1]} lists no bench run")

    for name, plusargs in runs.items():
        print(name, 1, plusargs, period)

    for extra in sys.argv[2:]:
        test, _, seed = extra.partition(":")
        if test not in runs or not seed.isdigit():
            sys.exit(f"bench_runs: no listed run or no seed in {extra}")
        print(f"{test}-{seed}", seed, runs[test], period)


if __name__ == "__main__":
    main()

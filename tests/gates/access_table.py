#!/usr/bin/env python3
# ----------------------------------------------------------------------
# access_table.py
# Gate-access verdicts of the bench runs, as a table
# ----------------------------------------------------------------------
"""usage: access_table.py --store-macros COUNT RUNS FOLDER [GATE MACRO ..]

RUNS is the run list of bench_runs.py, and FOLDER holds RUN/sim.log for
each run, the bench log with gate_access.sv bound in, ending with the
simulator's exit status. COUNT is the number of store macros of the
level, and every run must have watched that many.

Without GATE, every run must pass the bench and the gate-access check,
and the workload run must have seen queue writes, queue reads and
accesses of every store macro. With GATE and its MACRO names (the bad
case), at least one run must fail the check, and every miss must name
GATE and one of the MACROs.

Exit 0 when the runs meet that, 1 when they do not, and 2 when a run
cannot be judged: a missing log, a log without the check's verdict or
the bench's, or a verdict line that does not parse.
"""

import re
import sys

VERDICT = re.compile(r"gate_access: (PASS|FAIL), store macros (\d+), store accesses (\d+), queue writes (\d+), "
                     r"queue reads (\d+), misses (\d+)$")
BY_MACRO = re.compile(r"^gate_access: store accesses by macro((?: \d+)+)$")
MISS = re.compile(r"^gate_access: ERROR at [0-9.]+ ns, clock \d+: (\S+) (ce_in|wen_in|ren_in) is asserted "
                  r"without an edge at (clk|wclk|rclk) \(gate (\S+)\)$")
WORKLOAD = "workload"


class Unjudged(Exception):
    pass


def read_run(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")

    verdicts = [match for match in (VERDICT.search(line) for line in lines) if match]
    if len(verdicts) != 1:
        raise Unjudged(f"{path} holds {len(verdicts)} gate-access verdicts")
    verdict = verdicts[0]
    by_macro = [match for match in (BY_MACRO.match(line) for line in lines) if match]
    if len(by_macro) != 1:
        raise Unjudged(f"{path} holds {len(by_macro)} lines of store accesses by macro")
    macro_counts = [int(count) for count in by_macro[0].group(1).split()]
    bench = next((line for line in reversed(lines) if line in ("BENCH PASS", "BENCH FAIL")), None)
    status = next((line for line in reversed(lines) if line.startswith("exit ")), None)
    if bench is None or status is None:
        raise Unjudged(f"{path} has no bench verdict and exit status")

    misses = []
    for line in lines:
        if line.startswith("gate_access: ERROR"):
            match = MISS.match(line)
            if not match:
                raise Unjudged(f"{path} has a miss line that does not parse: {line[:80]}")
            misses.append(match)
    macros = int(verdict.group(2))
    counts = [int(verdict.group(index)) for index in range(3, 7)]
    if counts[3] != len(misses) or (verdict.group(1) == "PASS") != (counts[3] == 0):
        raise Unjudged(f"{path} counts {counts[3]} misses in its verdict and has {len(misses)} miss lines")
    if len(macro_counts) != macros or sum(macro_counts) != counts[0]:
        raise Unjudged(f"{path} gives {len(macro_counts)} macro counts of {sum(macro_counts)} accesses "
                       f"against {macros} macros and {counts[0]} accesses in its verdict")

    return {"check": verdict.group(1), "macros": macros, "by_macro": macro_counts, "counts": counts,
            "misses": misses, "bench": bench[len("BENCH "):], "status": status}


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or arguments[0] != "--store-macros" or not arguments[1].isdigit() or len(arguments) == 5:
        sys.exit(__doc__)
    store_macros = int(arguments[1])
    runs_path, folder = arguments[2:4]
    gate = arguments[4] if len(arguments) > 4 else None
    macros = set(arguments[5:])

    try:
        with open(runs_path) as handle:
            runs = [line.split()[0] for line in handle if line.strip()]
    except OSError as error:
        print(f"gate-access: FAIL, not judged: cannot read {runs_path}: {error}")
        sys.exit(2)
    if not runs:
        print(f"gate-access: FAIL, not judged: {runs_path} lists no run")
        sys.exit(2)

    results = {}
    unjudged = []
    for run in runs:
        try:
            results[run] = read_run(f"{folder}/{run}/sim.log")
        except Unjudged as reason:
            unjudged.append(f"{run}: {reason}")

    print(f"{'run':<16} {'store accesses':>14} {'queue writes':>12} {'queue reads':>11} {'misses':>7}  bench  check")
    for run in runs:
        if run not in results:
            print(f"{run:<16} {'-':>14} {'-':>12} {'-':>11} {'-':>7}  -      not judged")
            continue
        result = results[run]
        store, writes, reads, misses = result["counts"]
        print(f"{run:<16} {store:>14} {writes:>12} {reads:>11} {misses:>7}  {result['bench']:<6} {result['check']}")

    if unjudged:
        for reason in unjudged:
            print(f"gate-access: not judged, {reason}")
        print(f"gate-access: FAIL, {len(unjudged)} of {len(runs)} runs not judged")
        sys.exit(2)

    failures = []
    for run, result in results.items():
        if result["macros"] != store_macros:
            failures.append(f"{run}: the check watched {result['macros']} store macros, not {store_macros}")
    if gate is None:
        for run, result in results.items():
            if result["bench"] != "PASS" or result["status"] != "exit 0":
                failures.append(f"{run}: bench {result['bench']}, {result['status']}")
            if result["check"] != "PASS":
                failures.append(f"{run}: {result['counts'][3]} accesses met a closed gate")
        if WORKLOAD not in results:
            failures.append(f"the run list has no {WORKLOAD} run")
        else:
            for name, count in zip(("store accesses", "queue writes", "queue reads"), results[WORKLOAD]["counts"]):
                if count == 0:
                    failures.append(f"{WORKLOAD}: the check saw no {name}")
            idle = [str(macro) for macro, count in enumerate(results[WORKLOAD]["by_macro"]) if count == 0]
            if idle:
                failures.append(f"{WORKLOAD}: the check saw no access of store macros {' '.join(idle)}")
        for failure in failures:
            print(f"gate-access: FAIL, {failure}")
        if failures:
            sys.exit(1)
        print(f"gate-access: PASS, {len(runs)} runs, {store_macros} store macros, every macro access met an open gate")
        return

    failed = [run for run, result in results.items() if result["check"] == "FAIL"]
    if not failed:
        failures.append("no run failed the check on the bad copy")
    for run in failed:
        for miss in results[run]["misses"]:
            if miss.group(4) != gate or miss.group(1) not in macros:
                failures.append(f"{run}: a miss names {miss.group(1)} behind {miss.group(4)}, not {gate}")
                break
    for failure in failures:
        print(f"gate-access-bad: FAIL, {failure}")
    if failures:
        sys.exit(1)
    named = sorted({miss.group(1) for run in failed for miss in results[run]["misses"]})
    print(f"gate-access-bad: the check failed {len(failed)} of {len(runs)} runs of the bad copy, "
          f"every miss at {' '.join(named)} behind {gate}")


if __name__ == "__main__":
    main()

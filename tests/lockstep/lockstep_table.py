#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lockstep_table.py
# Lockstep verdicts and stimulus of each run, as a table
# ----------------------------------------------------------------------
"""usage: lockstep_table.py RUNS FOLDER

RUNS is the run list of bench_runs.py, and FOLDER holds RUN/compare.txt
of compare_traces.py and RUN/reference.trace for each run. A run at
another seed than 1 (TEST-SEED) must see other stimulus than the run of
TEST at seed 1: the input columns of its reference trace must differ
from those of that run in some clock, or the run adds nothing.

Prints one line per run with its seed, the clocks compared, the verdict
of the comparison and the first clock whose inputs differ from seed 1.
Exit 0 when every comparison passed and every added run differs, 1 when
one did not, and 2 when a run cannot be judged.
"""

import re
import sys

VERDICT = re.compile(r"^lockstep \S+: (?:PASS, (\d+) clocks, every port equal;|FAIL at clock (\d+): ([^;]*)|"
                     r"FAIL, (\d+) clocks equal but (.*)|FAIL, not judged: (.*))")


class Unjudged(Exception):
    pass


def comparison(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    match = VERDICT.match(lines[0]) if lines else None
    status = lines[-1] if lines else ""
    if not match or not status.startswith("exit "):
        raise Unjudged(f"{path} holds no verdict")
    if match.group(1):
        clocks, result = match.group(1), "equal"
    elif match.group(2):
        clocks, result = match.group(2), f"first difference at clock {match.group(2)}: {match.group(3)}"
    elif match.group(4):
        clocks, result = match.group(4), "equal, but " + match.group(5)
    else:
        raise Unjudged(f"{path}: {match.group(6)}")
    return int(clocks), result, status == "exit 0"


def input_columns(path):
    try:
        with open(path) as handle:
            header = handle.readline().split()
            columns = [index for index, name in enumerate(header) if name.startswith("in:")]
            if not columns or header[0] != "clock":
                raise Unjudged(f"{path} has no input columns")
            rows = []
            for line in handle:
                fields = line.split()
                if len(fields) != len(header):
                    raise Unjudged(f"{path} has a line that does not parse: {line.strip()[:80]}")
                rows.append(tuple(fields[index] for index in columns))
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    if not rows:
        raise Unjudged(f"{path} holds no clock")
    return rows


def first_input_difference(path, base_path):
    rows = input_columns(path)
    base = input_columns(base_path)
    for clock, (left, right) in enumerate(zip(rows, base), start=1):
        if left != right:
            return clock
    if len(rows) != len(base):
        return min(len(rows), len(base)) + 1
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    runs_path, folder = sys.argv[1:]
    try:
        with open(runs_path) as handle:
            runs = [line.split()[:2] for line in handle if line.strip()]
    except OSError as error:
        print(f"lockstep: FAIL, not judged: cannot read {runs_path}: {error}")
        sys.exit(2)
    if not runs:
        print(f"lockstep: FAIL, not judged: {runs_path} lists no run")
        sys.exit(2)

    print(f"{'run':<16} {'seed':>4} {'clocks':>8}  {'inputs against seed 1':<28} comparison")
    unjudged = []
    failures = []
    for run, seed in runs:
        test = run.rsplit("-", 1)[0]
        try:
            clocks, result, passed = comparison(f"{folder}/{run}/compare.txt")
            if run == test:
                stimulus = "seed 1 run"
            else:
                clock = first_input_difference(f"{folder}/{run}/reference.trace", f"{folder}/{test}/reference.trace")
                if clock is None:
                    stimulus = "equal in every clock"
                    failures.append(f"{run}: the inputs equal those of {test} at seed 1 in all {clocks} clocks")
                else:
                    stimulus = f"differ from clock {clock}"
        except Unjudged as reason:
            print(f"{run:<16} {seed:>4} {'-':>8}  {'-':<28} not judged")
            unjudged.append(f"{run}: {reason}")
            continue
        if not passed:
            failures.append(f"{run}: {result}")
        print(f"{run:<16} {seed:>4} {clocks:>8}  {stimulus:<28} {result}")

    for reason in unjudged:
        print(f"lockstep: not judged, {reason}")
    for failure in failures:
        print(f"lockstep: FAIL, {failure}")
    if unjudged:
        sys.exit(2)
    if failures:
        sys.exit(1)
    print(f"lockstep: PASS, {len(runs)} runs equal at every port in every clock, "
          f"{sum(seed != '1' for _, seed in runs)} of them on stimulus of their own")


if __name__ == "__main__":
    main()

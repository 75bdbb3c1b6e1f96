#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lockstep_table.py
# Lockstep verdicts and stimulus of each run, as a table
# ----------------------------------------------------------------------
"""usage: lockstep_table.py [--allowed FILE] RUNS FOLDER

RUNS is the run list of bench_runs.py, and FOLDER holds RUN/compare.txt
of compare_traces.py and RUN/reference.trace for each run. A run at
another seed than 1 (TEST-SEED) must see other stimulus than the run of
TEST at seed 1: the input columns of its reference trace must differ
from those of that run in some clock, or the run adds nothing.

FILE lists the allowed differences, one line per run and port: the run's
name, an output port, and the cause. Such a run passes when its traces
agree or first differ at an output that the file gives for it, with the
bench passing on the reference. Every run of FILE must be in RUNS.

Prints one line per run with its seed, the clocks compared, the verdict
of the comparison and the first clock whose inputs differ from seed 1.
Exit 0 when every comparison passed or differed as allowed and every
added run differs, 1 when one did not, and 2 when a run cannot be judged
or FILE does not parse.
"""

import re
import sys

VERDICT = re.compile(r"^lockstep \S+: (?:PASS, (\d+) clocks, every port equal([^;]*);|FAIL at clock (\d+): ([^;]*)|"
                     r"FAIL, (\d+) clocks equal but (.*)|FAIL, not judged: (.*))")
FIRST_OUTPUT = re.compile(r"^output (\w+) is ")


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
    first = None
    if match.group(1):
        clocks, result = match.group(1), "equal" + match.group(2)
    elif match.group(3):
        clocks, result = match.group(3), f"first difference at clock {match.group(3)}: {match.group(4)}"
        output = FIRST_OUTPUT.match(match.group(4))
        first = output.group(1) if output else None
    elif match.group(5):
        clocks, result = match.group(5), "equal, but " + match.group(6)
    else:
        raise Unjudged(f"{path}: {match.group(7)}")
    return int(clocks), result, status == "exit 0", first


def allowed_differences(path):
    allowed = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split(None, 2)
                if len(fields) != 3 or not re.match(r"^\w+$", fields[1]):
                    raise Unjudged(f"{path} line {number} does not parse: {line.strip()[:80]}")
                allowed.setdefault(fields[0], {})[fields[1]] = fields[2].strip()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    if not allowed:
        raise Unjudged(f"{path} lists no difference")
    return allowed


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
    arguments = sys.argv[1:]
    allowed = {}
    if arguments[:1] == ["--allowed"] and len(arguments) == 4:
        try:
            allowed = allowed_differences(arguments[1])
        except Unjudged as reason:
            print(f"lockstep: FAIL, not judged: {reason}")
            sys.exit(2)
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    runs_path, folder = arguments
    try:
        with open(runs_path) as handle:
            runs = [line.split()[:2] for line in handle if line.strip()]
    except OSError as error:
        print(f"lockstep: FAIL, not judged: cannot read {runs_path}: {error}")
        sys.exit(2)
    if not runs:
        print(f"lockstep: FAIL, not judged: {runs_path} lists no run")
        sys.exit(2)
    stray = sorted(set(allowed) - {run for run, _ in runs})
    if stray:
        print(f"lockstep: FAIL, not judged: the allowed differences name runs that were not run: {' '.join(stray)}")
        sys.exit(2)

    print(f"{'run':<16} {'seed':>4} {'clocks':>8}  {'inputs against seed 1':<28} comparison")
    unjudged = []
    failures = []
    differing = 0
    for run, seed in runs:
        test = run.rsplit("-", 1)[0]
        try:
            clocks, result, passed, first = comparison(f"{folder}/{run}/compare.txt")
            if first in allowed.get(run, {}):
                result = f"allowed, {first} at clock {clocks}: {allowed[run][first]}"
                passed = True
                differing += 1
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
    if allowed:
        print(f"lockstep: PASS, {len(runs) - differing} runs equal and {differing} differing first at an allowed port, "
              f"{sum(seed != '1' for _, seed in runs)} of them on stimulus of their own")
        return
    print(f"lockstep: PASS, {len(runs)} runs equal at every port in every clock, "
          f"{sum(seed != '1' for _, seed in runs)} of them on stimulus of their own")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_traces.py
# Port traces of two RTL copies, clock by clock
# ----------------------------------------------------------------------
"""usage: compare_traces.py RUN FOLDER [SIDE]

FOLDER holds reference.trace and SIDE.trace, written by port_trace.sv,
and reference.log and SIDE.log of the same bench run, each ending with
the simulator's exit status. SIDE is grade unless given, and names the
compared copy in the messages. The traces must agree in every field of
every line, and the bench must pass on both copies.

Exit 0 when they do, 1 at the first clock whose ports differ or when the
bench fails on the grade, and 2 when the run cannot be judged: a missing
or unreadable trace, a line that does not parse, a run without a bench
verdict, or a reference run that does not pass.
"""

import re
import sys

VALUE = re.compile(r"^[0-9a-fxz]+$")


class Unjudged(Exception):
    pass


def verdict(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    status = next((line for line in reversed(lines) if line.startswith("exit ")), None)
    bench = next((line for line in reversed(lines) if line in ("BENCH PASS", "BENCH FAIL")), None)
    if status is None or bench is None:
        raise Unjudged(f"{path} has no bench verdict and exit status")
    if bench == "BENCH PASS" and status == "exit 0":
        return "PASS"
    if bench == "BENCH FAIL":
        return "FAIL"
    raise Unjudged(f"{path} ends with BENCH PASS but {status}")


def trace_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().split()
        if len(header) < 2 or header[0] != "clock" or not all(re.match(r"^(out|in):\w+$", name) for name in header[1:]):
            raise Unjudged(f"{path} has no port header")
        yield header
        expected = 1
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != len(header) or fields[0] != str(expected) or not all(VALUE.match(value) for value in fields[1:]):
                raise Unjudged(f"{path} line {number} does not parse: {line.strip()[:80]}")
            yield fields
            expected += 1


def first_difference(reference_path, grade_path, label):
    """Returns (clocks compared, None) or (clock, message)."""
    reference = trace_lines(reference_path)
    grade = trace_lines(grade_path)
    header = next(reference)
    if next(grade) != header:
        raise Unjudged("the traces name different ports")
    clocks = 0
    while True:
        left = next(reference, None)
        right = next(grade, None)
        if left is None and right is None:
            if clocks == 0:
                raise Unjudged("the traces hold no clock")
            return clocks, None
        if left is None or right is None:
            ended = "the reference" if left is None else label
            return clocks + 1, f"{ended} trace ends after clock {clocks}, the other runs on"
        clocks += 1
        if left == right:
            continue
        differing = [index for index in range(1, len(header)) if left[index] != right[index]]
        outputs = [index for index in differing if header[index].startswith("out:")]
        first = (outputs or differing)[0]
        direction, port = header[first].split(":")
        kind = "output" if direction == "out" else "input"
        message = f"{kind} {port} is {right[first]} on {label}, {left[first]} on the reference"
        others = [header[index].split(":")[1] for index in differing if index != first]
        if others:
            message += ", and " + " ".join(others) + " differ too"
        return clocks, message


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    run, folder = sys.argv[1:3]
    side = sys.argv[3] if len(sys.argv) == 4 else "grade"
    label = "the grade" if side == "grade" else side
    try:
        reference_verdict = verdict(f"{folder}/reference.log")
        grade_verdict = verdict(f"{folder}/{side}.log")
        if reference_verdict != "PASS":
            raise Unjudged("the bench fails on the reference")
        clocks, message = first_difference(f"{folder}/reference.trace", f"{folder}/{side}.trace", label)
    except (Unjudged, OSError, ValueError, UnicodeDecodeError) as reason:
        print(f"lockstep {run}: FAIL, not judged: {reason}")
        sys.exit(2)

    bench = f"bench {reference_verdict} on the reference, {grade_verdict} on {label}"
    if message:
        print(f"lockstep {run}: FAIL at clock {clocks}: {message}; {bench}")
        sys.exit(1)
    if grade_verdict != "PASS":
        print(f"lockstep {run}: FAIL, {clocks} clocks equal but {bench}")
        sys.exit(1)
    print(f"lockstep {run}: PASS, {clocks} clocks, every port equal; {bench}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_traces.py
# Port traces of two RTL copies, clock by clock
# ----------------------------------------------------------------------
"""usage: compare_traces.py [--identifier VALUE REFERENCE_VALUE] RUN FOLDER [SIDE]

FOLDER holds reference.trace and SIDE.trace, written by port_trace.sv,
and reference.log and SIDE.log of the same bench run, each ending with
the simulator's exit status. SIDE is grade unless given, and names the
compared copy in the messages. The traces must agree in every field of
every line, and the bench must pass on both copies.

With --identifier, the compared copy reads VALUE from ID where the
reference reads REFERENCE_VALUE. A clock in which rg_out_data alone
differs, with exactly those two values, counts as equal, and the bench
counts as passing on the copy when each of its errors is a read of ID
that returned VALUE where the bench expects REFERENCE_VALUE.

Exit 0 when they do, 1 at the first clock whose ports differ or when the
bench fails on the grade, and 2 when the run cannot be judged: a missing
or unreadable trace, a line that does not parse, a run without a bench
verdict, or a reference run that does not pass.
"""

import re
import sys

VALUE = re.compile(r"^[0-9a-fxz]+$")
IDENTIFIER_PORT = "out:rg_out_data"


class Unjudged(Exception):
    pass


def verdict(path):
    lines = log_lines(path)
    status = next((line for line in reversed(lines) if line.startswith("exit ")), None)
    bench = next((line for line in reversed(lines) if line in ("BENCH PASS", "BENCH FAIL")), None)
    if status is None or bench is None:
        raise Unjudged(f"{path} has no bench verdict and exit status")
    if bench == "BENCH PASS" and status == "exit 0":
        return "PASS"
    if bench == "BENCH FAIL":
        return "FAIL"
    raise Unjudged(f"{path} ends with BENCH PASS but {status}")


def log_lines(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle]
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error}")


def identifier_reads(path, identifier):
    """Number of the bench's errors when each is a read of ID, else 0."""
    value, expected = identifier
    read = re.compile(rf"^ERROR \d+: (?:ring register 00 reads {value}, expected {expected}|.* address 00 data {value})$")
    errors = [line for line in log_lines(path) if line.startswith("ERROR")]
    return len(errors) if errors and all(read.match(line) for line in errors) else 0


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


def first_difference(reference_path, grade_path, label, identifier=None):
    """Returns (clocks compared, None, identifier clocks) or (clock, message, identifier clocks)."""
    reference = trace_lines(reference_path)
    grade = trace_lines(grade_path)
    header = next(reference)
    if next(grade) != header:
        raise Unjudged("the traces name different ports")
    if identifier and IDENTIFIER_PORT not in header:
        raise Unjudged(f"the traces have no {IDENTIFIER_PORT}")
    identifier_column = header.index(IDENTIFIER_PORT) if identifier else None
    identifier_clocks = 0
    clocks = 0
    while True:
        left = next(reference, None)
        right = next(grade, None)
        if left is None and right is None:
            if clocks == 0:
                raise Unjudged("the traces hold no clock")
            return clocks, None, identifier_clocks
        if left is None or right is None:
            ended = "the reference" if left is None else label
            return clocks + 1, f"{ended} trace ends after clock {clocks}, the other runs on", identifier_clocks
        clocks += 1
        if left == right:
            continue
        differing = [index for index in range(1, len(header)) if left[index] != right[index]]
        if differing == [identifier_column] and (right[identifier_column], left[identifier_column]) == identifier:
            identifier_clocks += 1
            continue
        outputs = [index for index in differing if header[index].startswith("out:")]
        first = (outputs or differing)[0]
        direction, port = header[first].split(":")
        kind = "output" if direction == "out" else "input"
        message = f"{kind} {port} is {right[first]} on {label}, {left[first]} on the reference"
        others = [header[index].split(":")[1] for index in differing if index != first]
        if others:
            message += ", and " + " ".join(others) + " differ too"
        return clocks, message, identifier_clocks


def main():
    arguments = sys.argv[1:]
    identifier = None
    if arguments[:1] == ["--identifier"]:
        if len(arguments) < 3 or not all(VALUE.match(value) for value in arguments[1:3]):
            sys.exit(__doc__)
        identifier = tuple(arguments[1:3])
        arguments = arguments[3:]
    if len(arguments) not in (2, 3):
        sys.exit(__doc__)
    run, folder = arguments[:2]
    side = arguments[2] if len(arguments) == 3 else "grade"
    label = "the grade" if side == "grade" else side
    try:
        reference_verdict = verdict(f"{folder}/reference.log")
        grade_verdict = verdict(f"{folder}/{side}.log")
        reads = identifier_reads(f"{folder}/{side}.log", identifier) if identifier and grade_verdict == "FAIL" else 0
        if reference_verdict != "PASS":
            raise Unjudged("the bench fails on the reference")
        clocks, message, identifier_clocks = first_difference(f"{folder}/reference.trace", f"{folder}/{side}.trace",
                                                              label, identifier)
    except (Unjudged, OSError, ValueError, UnicodeDecodeError) as reason:
        print(f"lockstep {run}: FAIL, not judged: {reason}")
        sys.exit(2)

    bench = f"bench {reference_verdict} on the reference, {grade_verdict} on {label}"
    if reads:
        bench += f" ({reads} errors, each a read of ID)"
    if message:
        print(f"lockstep {run}: FAIL at clock {clocks}: {message}; {bench}")
        sys.exit(1)
    if grade_verdict != "PASS" and not reads:
        print(f"lockstep {run}: FAIL, {clocks} clocks equal but {bench}")
        sys.exit(1)
    equal = "every port equal"
    if identifier_clocks:
        equal += f" but ID ({identifier[0]} for {identifier[1]}) in {identifier_clocks} clocks"
    print(f"lockstep {run}: PASS, {clocks} clocks, {equal}; {bench}")


if __name__ == "__main__":
    main()

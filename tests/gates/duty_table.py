#!/usr/bin/env python3
# ----------------------------------------------------------------------
# duty_table.py
# Macro gate enable duty against the specification
# ----------------------------------------------------------------------
"""usage: duty_table.py [--level LEVEL] LOG

LOG is the bench log of the workload run with enable_duty.sv bound into
the top, ending with the simulator's exit status. LEVEL selects the duty
table, dwu_q256_lp unless given, whose gates the log must give. Every
gate's enabled share must lie within MARGIN points of the table's figure,
and the run must take the table's number of clocks.

Exit 0 when it does, 1 with a line for each gate out of its band or a
wrong clock count or a failed run, and 2 when the log cannot be judged:
a missing log, or a gate line missing, repeated or unparsed.
"""

import re
import sys

# "Run, enabled" of the duty tables, in percent of the clocks of the
# workload run: Specification, Section 20.3, for dwu_q256_lp and the
# compact level, and Section 24.6 for dwu_q256_3buf
TABLES = {
    "dwu_q256_lp": (7706, [
        ("store bank 0",       "u_store.g_bank_gate[0].u_gate",              43.4),
        ("store bank 1",       "u_store.g_bank_gate[1].u_gate",              40.0),
        ("store bank 2",       "u_store.g_bank_gate[2].u_gate",              40.5),
        ("store bank 3",       "u_store.g_bank_gate[3].u_gate",              40.2),
        ("queue write bank 0", "u_defer_queue.g_port_gate[0].u_write_gate",  28.7),
        ("queue write bank 1", "u_defer_queue.g_port_gate[1].u_write_gate",  28.2),
        ("queue read bank 0",  "u_defer_queue.g_port_gate[0].u_read_gate",   31.4),
        ("queue read bank 1",  "u_defer_queue.g_port_gate[1].u_read_gate",   30.9),
    ]),
    "dwu_q256_3buf": (7706, [
        ("store bank 0",       "u_store.g_bank_gate[0].u_gate",              31.9),
        ("store bank 1",       "u_store.g_bank_gate[1].u_gate",              30.0),
        ("store bank 2",       "u_store.g_bank_gate[2].u_gate",              31.9),
        ("store bank 3",       "u_store.g_bank_gate[3].u_gate",              30.1),
        ("store bank 4",       "u_store.g_bank_gate[4].u_gate",              20.2),
        ("store bank 5",       "u_store.g_bank_gate[5].u_gate",              20.1),
        ("queue write bank 0", "u_defer_queue.g_port_gate[0].u_write_gate",  28.7),
        ("queue write bank 1", "u_defer_queue.g_port_gate[1].u_write_gate",  28.2),
        ("queue read bank 0",  "u_defer_queue.g_port_gate[0].u_read_gate",   31.4),
        ("queue read bank 1",  "u_defer_queue.g_port_gate[1].u_read_gate",   30.9),
    ]),
}

# The workload run draws nothing from the seed and the RTL is frozen, so
# the shares repeat to the table's rounding of 0.05 points. One point
# (77 clocks) on all gated pins is 0.65 mW at dwu_q256_lp and 0.75 mW at
# dwu_q256_3buf, well inside the power goal's margin, while a gate held
# open reads near 100%.
MARGIN = 1.0

LINE = re.compile(r"enable_duty: (\S+) enabled in (\d+) of (\d+) clocks, unknown in (\d+)$")


def unjudged(message):
    print(f"gate-duty-check: FAIL, not judged: {message}")
    sys.exit(2)


def read_log(path, table):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        unjudged(f"cannot read {path}: {error}")

    counts = {}
    for line in lines:
        if "enable_duty:" not in line:
            continue
        match = LINE.search(line)
        if not match:
            unjudged(f"{path} has a line that does not parse: {line[:80]}")
        gate = match.group(1)
        if gate in counts:
            unjudged(f"{path} gives {gate} twice")
        counts[gate] = tuple(int(match.group(index)) for index in (2, 3, 4))

    known = {instance for _, instance, _ in table}
    missing = sorted(known - set(counts))
    extra = sorted(set(counts) - known)
    if missing or extra:
        unjudged(f"{path} lacks {' '.join(missing) or 'no gate'} and adds {' '.join(extra) or 'no gate'}")

    if len({clocks for _, clocks, _ in counts.values()}) != 1:
        unjudged(f"{path} gives the gates different clock counts")

    bench = next((line for line in reversed(lines) if line in ("BENCH PASS", "BENCH FAIL")), None)
    status = next((line for line in reversed(lines) if line.startswith("exit ")), None)
    if bench is None or status is None:
        unjudged(f"{path} has no bench verdict and exit status")
    return counts, bench, status


def main():
    arguments = sys.argv[1:]
    level = "dwu_q256_lp"
    if arguments[:1] == ["--level"] and len(arguments) == 3:
        level = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1 or level not in TABLES:
        sys.exit(__doc__)
    run_clocks, table = TABLES[level]
    counts, bench, status = read_log(arguments[0], table)

    failures = []
    if bench != "BENCH PASS" or status != "exit 0":
        failures.append(f"the workload run gave {bench}, {status}")
    clocks = next(iter(counts.values()))[1]
    if clocks != run_clocks:
        failures.append(f"the workload run took {clocks} clocks, not {run_clocks}")

    print(f"{'gate':<20} {'instance':<44} {'table %':>8} {'measured %':>11} {'enabled':>8} {'clocks':>7}")
    for name, instance, figure in table:
        enabled, _, unknown = counts[instance]
        share = 100.0 * enabled / clocks if clocks else 0.0
        print(f"{name:<20} {instance:<44} {figure:>8.1f} {share:>11.2f} {enabled:>8} {clocks:>7}")
        if unknown:
            failures.append(f"{name} ({instance}) has an unknown enable in {unknown} clocks")
        if abs(share - figure) > MARGIN:
            failures.append(f"{name} ({instance}) enabled in {share:.2f}% of {clocks} clocks, "
                            f"outside {figure - MARGIN:.1f} to {figure + MARGIN:.1f}%")

    for failure in failures:
        print(f"gate-duty-check: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print(f"gate-duty-check: PASS, {len(table)} gates within {MARGIN:.1f} point of the table over {run_clocks} clocks")


if __name__ == "__main__":
    main()

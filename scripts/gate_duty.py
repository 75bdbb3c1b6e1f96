#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_duty.py
# Duty and clock power of the planned macro gates
# ----------------------------------------------------------------------
"""usage: gate_duty.py [--check] TRACE LOG

Reads the per-clock trace of tests/power/gate_duty.sv and the log of the
same bench run, and prints the access and enable duty of every planned
macro clock gate, over the whole run and over the bench's steady window.
With --check, for a run without a steady window, it judges the enables
alone. Exits 1 when an access meets a closed enable, or when the trace
or the log cannot be read in full.
"""

import re
import sys

# Both macro types take 1.345 pJ at a clock pin on each edge, rising and
# falling, so a running pin takes 2.69 mW at 1 GHz.
PIN_PJ = 1.345
CLOCK_GHZ = 1.0
PIN_MW = 2 * PIN_PJ * CLOCK_GHZ
RELEASED_PINS = 24
PHASE_CLOCKS = 100

COLUMNS = ["clock", "time_ns", "store_access", "store_enable", "queue_write_access", "queue_write_enable",
           "queue_read_access", "queue_read_enable", "queue_read_alternative", "head_crossing"]
WIDTHS = {"store_access": 4, "store_enable": 4, "queue_write_access": 2, "queue_write_enable": 2,
          "queue_read_access": 2, "queue_read_enable": 2, "queue_read_alternative": 2, "head_crossing": 1}

# Gate name, clock pins, access field, enable field, bank
GATES = ([(f"store bank {bank}", 2, "store_access", "store_enable", bank) for bank in range(4)]
         + [(f"queue write bank {bank}", 4, "queue_write_access", "queue_write_enable", bank) for bank in range(2)]
         + [(f"queue read bank {bank}", 4, "queue_read_access", "queue_read_enable", bank) for bank in range(2)])
ALTERNATIVE = [(f"queue read bank {bank} (alt)", 4, "queue_read_access", "queue_read_alternative", bank)
               for bank in range(2)]


def fail(message):
    print(f"gate_duty: FAIL, {message}")
    sys.exit(1)


def bit(record, field, bank):
    value = record[field]
    return value[len(value) - 1 - bank] == "1"


# ====================================================================
# Inputs
# ====================================================================

def read_trace(path):
    records = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != COLUMNS:
            fail(f"{path} does not start with the trace header")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if len(words) != len(COLUMNS):
                fail(f"{path} line {number} has {len(words)} fields")
            record = dict(zip(COLUMNS, words))
            try:
                record["clock"] = int(record["clock"])
                record["time_ns"] = float(record["time_ns"])
            except ValueError:
                fail(f"{path} line {number} does not parse")
            for field, width in WIDTHS.items():
                if not re.fullmatch(f"[01]{{{width}}}", record[field]):
                    fail(f"{path} line {number} has '{record[field]}' in {field}")
            if record["clock"] != len(records) + 1:
                fail(f"{path} line {number} is clock {record['clock']}, not {len(records) + 1}")
            records.append(record)
    if not records:
        fail(f"{path} holds no clock")
    return records


def read_log(path, window):
    figures = {}
    passed = False
    summary = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (steady_start_ns|steady_end_ns) (\d+)$", line.strip())
            if match:
                if match.group(1) in figures:
                    fail(f"{path} gives {match.group(1)} twice")
                figures[match.group(1)] = int(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
            match = re.match(r"gate_duty: (\d+) clocks, (\d+) violations$", line.strip())
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    if not passed:
        fail(f"{path} has no BENCH PASS")
    if window and len(figures) != 2:
        fail(f"{path} lacks the steady window figures")
    if summary is None:
        fail(f"{path} has no summary of the bound module")
    return figures.get("steady_start_ns"), figures.get("steady_end_ns"), summary


# ====================================================================
# Figures
# ====================================================================

def enabled_pins(record, alternative=False):
    gates = GATES[:6] + (ALTERNATIVE if alternative else GATES[6:])
    return sum(pins for _, pins, _, enable, bank in gates if bit(record, enable, bank))


def accessed_pins(record):
    return sum(pins for _, pins, access, _, bank in GATES if bit(record, access, bank))


def duty_table(title, records):
    clocks = len(records)
    print(f"{title}: {clocks} clocks, {records[0]['time_ns']:.1f} to {records[-1]['time_ns']:.1f} ns")
    print(f"  {'gate':<28} {'pins':>4} {'access %':>9} {'enable %':>9} {'access mW':>10} {'enable mW':>10}")
    for name, pins, access, enable, bank in GATES + ALTERNATIVE:
        accessed = sum(bit(record, access, bank) for record in records)
        enabled = sum(bit(record, enable, bank) for record in records)
        print(f"  {name:<28} {pins:>4} {100.0 * accessed / clocks:>9.2f} {100.0 * enabled / clocks:>9.2f} "
              f"{pins * PIN_MW * accessed / clocks:>10.2f} {pins * PIN_MW * enabled / clocks:>10.2f}")

    access_mw = PIN_MW * sum(accessed_pins(record) for record in records) / clocks
    planned_mw = PIN_MW * sum(enabled_pins(record) for record in records) / clocks
    alternative_mw = PIN_MW * sum(enabled_pins(record, True) for record in records) / clocks
    released_mw = PIN_MW * RELEASED_PINS
    print(f"  {'macro clock power, released':<44} {released_mw:>7.2f} mW")
    print(f"  {'macro clock power, planned enables':<44} {planned_mw:>7.2f} mW, saving {released_mw - planned_mw:.2f} mW")
    print(f"  {'macro clock power, alternative queue read':<44} {alternative_mw:>7.2f} mW, saving "
          f"{released_mw - alternative_mw:.2f} mW")
    print(f"  {'macro clock power, accessed banks only':<44} {access_mw:>7.2f} mW")

    all_store = sum(record["store_enable"] == "1111" for record in records)
    all_store_accessed = sum(record["store_access"] == "1111" for record in records)
    crossings = sum(record["head_crossing"] == "1" for record in records)
    print(f"  clocks with all 8 store pins enabled: {all_store} (all 4 store banks accessed: {all_store_accessed})")
    print(f"  clocks where the queue head may cross bank: {crossings}")
    print()


def worst_phase(records, alternative):
    pins = [enabled_pins(record, alternative) for record in records]
    if len(pins) < PHASE_CLOCKS:
        fail(f"the run is shorter than {PHASE_CLOCKS} clocks")
    window = sum(pins[:PHASE_CLOCKS])
    best, start = window, 0
    for index in range(PHASE_CLOCKS, len(pins)):
        window += pins[index] - pins[index - PHASE_CLOCKS]
        if window > best:
            best, start = window, index - PHASE_CLOCKS + 1
    first, last = records[start], records[start + PHASE_CLOCKS - 1]
    label = "alternative queue read" if alternative else "planned enables"
    print(f"worst {PHASE_CLOCKS}-clock phase, {label}: clocks {first['clock']} to {last['clock']} "
          f"({first['time_ns']:.1f} to {last['time_ns']:.1f} ns), {best / PHASE_CLOCKS:.2f} pins on average, "
          f"{PIN_MW * best / PHASE_CLOCKS:.2f} mW")


# ====================================================================
# Violations
# ====================================================================

def violations(records):
    found = []
    for name, _, access, enable, bank in GATES + ALTERNATIVE:
        for record in records:
            if bit(record, access, bank) and not bit(record, enable, bank):
                found.append((name, record))
    return found


def main():
    arguments = sys.argv[1:]
    check_only = arguments[:1] == ["--check"]
    if check_only:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    records = read_trace(arguments[0])
    start_ns, end_ns, summary = read_log(arguments[1], not check_only)

    if not check_only:
        steady = [record for record in records if start_ns <= record["time_ns"] <= end_ns]
        if not steady:
            fail(f"no clock of the trace lies in the steady window {start_ns} to {end_ns} ns")
        print(f"gate duty of {arguments[0]}, {PIN_MW:.2f} mW per running macro clock pin")
        print()
        duty_table("whole run", records)
        duty_table(f"steady window {start_ns} to {end_ns} ns", steady)
        worst_phase(records, False)
        worst_phase(records, True)
        print()

    found = violations(records)
    for name, record in found[:20]:
        print(f"violation at clock {record['clock']} ({record['time_ns']:.3f} ns): {name} accessed with its enable low")
    if summary[0] != len(records):
        fail(f"the bound module counted {summary[0]} clocks and the trace holds {len(records)}")
    if found or summary[1]:
        fail(f"{len(found)} accesses in the trace and {summary[1]} in the bound module met a closed enable")
    print(f"gate_duty: PASS, {len(records)} clocks, 0 violations")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_access_bad.py
# Store RTL whose bank gate opens a clock late
# ----------------------------------------------------------------------
"""Copy dwu_store.sv of a gated level with the enable of one bank gate
passed through a flop, or with the enable of one store macro stuck at 1.

usage: gate_access_bad.py SOURCE OUTPUT [BANK]
       gate_access_bad.py --ce-stuck MACRO SOURCE OUTPUT

BANK is the gate's index b, 1 unless given (buffer 0, odd parity). The
gate then opens one clock after the clock that needs it and closes one
clock late, so the first access of every burst on macros g_macro[2b] and
g_macro[2b+1] meets a closed gate.

With --ce-stuck, ce_in of g_macro[MACRO] is held at 1, as in the mutant
that the sign-off draw of dwu_q256_3buf left alive (MACRO 10). The macro
then reads in every clock, and in each clock in which its gate is closed
the check must see an access without an edge.
"""

import re
import sys


def ce_stuck(macro, source, output):
    with open(source) as handle:
        text = handle.read()
    enable = re.compile(r"^([ \t]*\.ce\s*)\(ce\),$", re.M)
    text, enables = enable.subn(rf"\1(m == {macro} ? 1'b1 : ce),", text)
    if enables != 1:
        sys.exit(f"gate_access_bad: the store macro enable is not in {source}")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"gate_access_bad: {output} holds ce_in of store macro {macro} at 1")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--ce-stuck" and sys.argv[2].isdigit():
        ce_stuck(int(sys.argv[2]), sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and not sys.argv[3].isdigit()):
        sys.exit(__doc__)
    source, output = sys.argv[1:3]
    late_bank = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    with open(source) as handle:
        text = handle.read()

    gate = re.compile(r"^([ \t]*)dwu_clock_gate u_gate \(\n", re.M)
    flop = (r"\1logic late_enable;\n\n"
            r"\1always_ff @(posedge clk) late_enable <= bank_clock_enable[b];\n\n"
            r"\g<0>")
    text, gates = gate.subn(flop, text)

    enable = re.compile(r"^([ \t]*\.enable\s*)\(bank_clock_enable\[b\]\),$", re.M)
    text, enables = enable.subn(rf"\1(b == {late_bank} ? late_enable : bank_clock_enable[b]),", text)

    if gates != 1 or enables != 1:
        sys.exit(f"gate_access_bad: the bank clock gate is not in {source}")

    with open(output, "w") as handle:
        handle.write(text)
    print(f"gate_access_bad: {output} opens bank gate {late_bank} one clock late")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_access_bad.py
# Store RTL whose bank gate opens a clock late
# ----------------------------------------------------------------------
"""Copy dwu_store.sv of a gated level with the enable of one bank gate
passed through a flop.

usage: gate_access_bad.py SOURCE OUTPUT [BANK]

BANK is the gate's index b, 1 unless given (buffer 0, odd parity). The
gate then opens one clock after the clock that needs it and closes one
clock late, so the first access of every burst on macros g_macro[2b] and
g_macro[2b+1] meets a closed gate.
"""

import re
import sys


def main():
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

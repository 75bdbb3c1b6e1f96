#!/usr/bin/env python3
# ----------------------------------------------------------------------
# duty_bad.py
# RTL copy with one gate-opening survivor applied
# ----------------------------------------------------------------------
"""Copy an RTL file of a gated level with one survivor of the sign-off
command's mutant draw at dwu_q256_lp applied.

usage: duty_bad.py MUTANT SOURCE OUTPUT

tile_write  dwu_store.sv, the tile-write term of the enable of store
            bank 1's gate stuck at 1
write_open  dwu_defer_queue.sv, write_open[0] stuck at 1

The sign-off command mutates the flattened design, so a term in a
generate loop is stuck in one bank only. Its mutated netlist ORs the
tile_write mutant into the term compared with bank 1, which feeds the
enable of u_store.g_bank_gate[1]. The copy therefore forces that term
for b == 1 alone and keeps the others. The term is found by its text,
as its line number moves with the base RTL, and SOURCE must hold
exactly one of the mutant's forms, on exactly one line.
"""

import sys

# Mutant: forms of file, whole line without its indent, replaced term, new term
MUTANTS = {
    "tile_write": [
        ("dwu_store.sv",
         "| (tile_write & ({tile_write_buffer, tile_write_bank} == BANK))",
         "(tile_write & ({tile_write_buffer, tile_write_bank} == BANK))",
         "(b == 1 ? 1'b1 : (tile_write & ({tile_write_buffer, tile_write_bank} == BANK)))"),
        ("dwu_store.sv",
         "| (tile_write & (tile_write_slot == BANK))",
         "(tile_write & (tile_write_slot == BANK))",
         "(b == 1 ? 1'b1 : (tile_write & (tile_write_slot == BANK)))"),
    ],
    "write_open": [
        ("dwu_defer_queue.sv",
         "assign write_open[b] = write_enable & ((write_entry >> QUEUE_ROW_BITS) == b);",
         "write_enable & ((write_entry >> QUEUE_ROW_BITS) == b)",
         "b == 0 ? 1'b1 : write_enable & ((write_entry >> QUEUE_ROW_BITS) == b)"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(__doc__)
    mutant, source, output = sys.argv[1:]
    name = MUTANTS[mutant][0][0]
    if not source.endswith("/" + name) and source != name:
        sys.exit(f"duty_bad: {mutant} applies to {name}, not {source}")

    with open(source) as handle:
        lines = handle.read().split("\n")
    forms = []
    for _, pattern, term, replacement in MUTANTS[mutant]:
        found = [number for number, text in enumerate(lines, start=1) if text.strip() == pattern]
        if len(found) > 1:
            sys.exit(f"duty_bad: the {mutant} term is at lines {found} of {source}, not on one line")
        if found:
            forms.append((found[0], term, replacement))
    if len(forms) != 1:
        sys.exit(f"duty_bad: {source} holds {len(forms)} forms of the {mutant} term, not exactly one")

    line, term, replacement = forms[0]
    lines[line - 1] = lines[line - 1].replace(term, replacement)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"duty_bad: {output} has {mutant} stuck at 1 at line {line}")


if __name__ == "__main__":
    main()

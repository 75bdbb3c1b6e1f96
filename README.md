# DWU: early depth/stencil test and deferred depth-write unit

The DWU tests 2x2 quads from the rasterizer against a D24S8 tile buffer, one quad per
clock, answers each with a pass/kill mask to the fragment combiner, and writes depth and
stencil back. Alpha-tested quads pass tentatively, and their writes wait in a 128-entry
deferred queue until the combiner's alpha result arrives. Later quads that touch a
pending store word wait in an eight-quad hold queue. Two tile buffers in eight
fakeram7_128x64 macros alternate between rendering and the tile port, and the deferred
entries sit in four fakeregfile_128x64 macros. The block is one flat level on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), one per shader core.

![Routed DWU, cells only](doc/images/dwu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the protocol models are described in
[doc/protocol_models.rst](doc/protocol_models.rst), the testbench in
[doc/verification.rst](doc/verification.rst), and chip integration and the hand-off views
in [doc/integration.rst](doc/integration.rst).

## Status

The frozen block (level `dwu`) is signed off: `make signoff` on a clean checkout of
commit c4df61e gave SIGNOFF PASS with every check of the sign-off command, and the
own checks passed (run R05 in `runs/`). The RTL is frozen at commit 7b35d3c
(specification, Section 12). The kit-update ECO (level `dwu_eco`) is not built yet, so
the withdrawn cells are still in the layout.

The table compares the specification's targets with the measured results of R05.

| Target                                   | Limit               | Measured                      | Run                     |
|------------------------------------------|---------------------|-------------------------------|-------------------------|
| Quads per kiloclock, workload            | at least 1000       | 1000                          | bench `+test=workload`  |
| Quads per kiloclock, kills split         | at least 1000       | 1000                          | bench `+test=split_kills` |
| Quads per kiloclock, round trip 127      | at least 1000       | 1000                          | bench `+test=round_trip` |
| Pass/kill latency, uncontended           | at most 7 clocks    | 6                             | bench `+test=latency`   |
| Line and branch coverage                 | at least 90%        | 100% / 99.7%                  | signoff coverage        |
| Mutants caught, all / control            | 26 of 30 / 14 of 20 | 28 / 20                       | signoff mutants         |
| Setup slack, SS / TT / FF                | at least 0          | +30.9 / +130.7 / +180.9 ps    | signoff slack           |
| Hold slack, both modes, SS / TT / FF     | at least 0          | +22.2 / +12.6 / +6.1 ps       | signoff slack           |
| Insertion delay of clk, SS / TT / FF     | at most 350 ps      | 220 / 162 / 130 ps            | `make clock-report`     |
| Skew of clk, SS / TT / FF                | at most 80 ps       | 26 / 19 / 16 ps               | `make clock-report`     |
| Static IR drop per rail                  | at most 2.5%        | 1.76%                         | signoff ir              |
| SLVT share of instances                  | at most 32%         | 2.7%                          | `make design-report`    |
| Outline                                  | 1.5:1 from 54%      | 154.71 x 103.14 um core       | floorplan               |
| Placed instances                         | about 50,000        | 36,345                        | signoff placement       |
| Router violations, DRC, LVS              | none                | 0, 0, 0                       | signoff                 |
| Withdrawn cells after the kit update     | 0                   | open (16,922 before the ECO) | `make design-report` |

Open items and known limits:

- The kit-update ECO and its sign-off as `dwu_eco` are not built. The withdrawn-cell
  list and the scaled layer RC and extraction rules are generated (`make kit-update`).
- The macros have typical timing views only, so their timing carries a 10% derate and is
  an estimate.
- The DRC check samples 36 of the die's 176 windows.
- The placed design has about 36,000 instances against the planned 50,000, because the
  queue depth stays at 128 (specification, Section 11).
- A tile of fewer than about round trip + 265 quads stalls at the next tile change,
  because only two tile buffers exist (review table, DR-24).
- Two mutants survive that no test at the ports can see, and the bench has other known
  weaknesses ([doc/verification.rst](doc/verification.rst), Sections 8 and 9).

## Building

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through placement, equivalence of the placed netlist with the RTL, the early sign-off of
the placed layout, the layout check of floorplan and scan targets, the four-state reset
simulation, the scan shift of the placed netlist and the kit-update cell list check. Each
own check also runs on its bad case and must fail there. `make` rebuilds every result from the committed files, `make model` runs the
two protocol models (outside CI), and `make signoff` runs the full sign-off and the own
checks.

Results go to `build/`, which may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the bench,
OpenROAD for pictures, KLayout for the GDS merge, Yosys and rumur. The kit is ASAP7 from
the installed OpenROAD flow scripts.

## Layout of the repository

| Folder         | Contents                                                          |
|----------------|-------------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file; `rtl/macro/` holds simulation models |
| `tb/`          | self-checking testbench                                           |
| `model/`       | Python reference model, case generator, Murphi protocol models    |
| `tests/cases/` | generated stimulus and expected results, bad inputs of own checks |
| `tests/scan/`, `tests/reset/` | scan shift and four-state reset benches              |
| `constraints/` | SDC for the functional and shift modes                            |
| `flow/`        | floorplan, grid, scan, placement, clock tree, routing, finishing  |
| `scripts/`     | own checks and the kit-update script                              |
| `signoff/`     | sign-off configuration and locked limits                          |
| `tools/`       | tool command lines and versions                                   |
| `runs/`        | table of runs and records of the runs that decided something      |
| `doc/`         | specification, interface, review table, models, verification, integration |

# DWU: early depth/stencil test and deferred depth-write unit

The DWU tests 2x2 quads from the rasterizer against a D24S8 tile buffer, one quad per
clock, answers each with a pass/kill mask to the fragment combiner, and writes depth and
stencil back. Alpha-tested quads pass tentatively, and their writes wait in a 128-entry
deferred queue until the combiner's alpha result arrives. Later quads that touch a
pending store word wait in an eight-quad hold queue. Two tile buffers in eight
fakeram7_128x64 macros alternate between rendering and the tile port, and the deferred
entries sit in four fakeregfile_128x64 macros. The block is one flat level on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), one per shader core. It is handed off at two levels: the
frozen block `dwu` and `dwu_eco`, the same block after the kit update's ECO.

![Routed kit-update ECO, cells only](doc/images/dwu_eco_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the protocol models are described in
[doc/protocol_models.rst](doc/protocol_models.rst), the testbench in
[doc/verification.rst](doc/verification.rst), and chip integration and the hand-off views
in [doc/integration.rst](doc/integration.rst).

## Results

This is release 1.0, commit 8b39351. Both levels are signed off: one `make signoff` with
the release bars on a clean checkout of that commit, with an empty build folder, built
both levels to GDS and their hand-off views, and the sign-off command gave SIGNOFF PASS
at `dwu` and at `dwu_eco`, with every own check passing (run R10 in `runs/`). The table
compares the specification's targets with that run.

| Target                                 | Limit               | `dwu` (R10)                 | `dwu_eco` (R10)             | Measured by           |
|----------------------------------------|---------------------|-----------------------------|-----------------------------|-----------------------|
| Quads per kiloclock, workload          | at least 1000       | 1000                        | 1000                        | bench `workload`      |
| Quads per kiloclock, kills split       | at least 1000       | 1000                        | 1000                        | bench `split_kills`   |
| Quads per kiloclock, round trip 127    | at least 1000       | 1000                        | 1000                        | bench `round_trip`    |
| Pass/kill latency, uncontended         | at most 7 clocks    | 6                           | 6                           | bench `latency`       |
| Line and branch coverage               | at least 90%        | 100% / 99.7%                | 100% / 99.7%                | signoff coverage      |
| Mutants caught, all / control          | 26 of 30 / 14 of 20 | 28 / 20                     | 28 / 20                     | signoff mutants       |
| Setup slack, SS / TT / FF              | at least 0          | +30.1 / +130.9 / +181.4 ps  | +26.6 / +126.0 / +178.9 ps  | signoff slack         |
| Hold slack, both modes, SS / TT / FF   | at least 0          | +21.5 / +8.7 / +1.6 ps      | +35.0 / +21.4 / +12.9 ps    | signoff slack         |
| Insertion delay of clk, SS / TT / FF   | at most 350 ps      | 232 / 170 / 136 ps          | 234 / 172 / 137 ps          | `make clock-report`   |
| Skew of clk, SS / TT / FF              | at most 80 ps       | 44 / 30 / 22 ps             | 43 / 29 / 21 ps             | `make clock-report`   |
| Static IR drop per rail                | at most 2.5%        | 1.76%                       | 1.76%                       | signoff ir            |
| SLVT share of instances                | at most 32%         | 2.6%                        | 1.9%                        | `make design-report`  |
| SLVT flops, latches and clock gates    | none in the ECO     | 0                           | 0                           | `make design-report`  |
| Withdrawn-cell instances               | none in the ECO     | 17,074                      | 0                           | `make design-report`  |
| Outline, die area                      | at most 17,090 um2  | 17,089 um2                  | 17,089 um2                  | signoff goals         |
| Pins, pin order, outline of the ECO    | as frozen           |                             | 0 changes                   | signoff frozen        |
| Macro places of the ECO                | as frozen           |                             | 12 of 12 equal              | `make macro-check`    |
| Utilization at the frozen outline      | recorded            | 58.8%                       | 66.2%                       | `make design-report`  |
| Placed instances                       | about 50,000        | 36,703                      | 43,571                      | signoff placement     |
| Router violations, DRC, LVS            | none                | 0, 0, 0                     | 0, 0, 0                     | signoff               |
| Power on the workload                  | recorded            | 86.1 mW                     | 87.3 mW                     | signoff power         |

The ECO's parasitics, clock figures and slack are extracted with the kit update's scaled
rules. Both levels are built from the same commit, and the ECO starts from the frozen
level's routed database.

## Open Items and Known Limits

No item is pending at either level. These limits remain:

- The macros have typical timing views only, so their timing carries a 10% derate, and
  slack, power and IR drop at the macros are estimates. The kit has one set of
  extraction rules for every corner.
- The DRC check of the sign-off command runs its deck on 36 of the die's 176 windows.
- The block has about 37,000 placed instances (44,000 after the ECO) against the planned
  50,000, because the queue depth stays at 128 (specification, Section 11).
- A tile of fewer than about round trip + 265 quads stalls at the next tile change,
  because only two tile buffers exist (review table, DR-24).
- Two mutants survive that no test at the ports can see, and the bench has other known
  weaknesses ([doc/verification.rst](doc/verification.rst), Sections 8 and 9).
- The frozen block's hold slack in shift mode at FF is +1.6 ps, from `scan_in[0]` to
  the head of chain 0. The ECO level has +12.9 ps (review table, DR-33).
- The worst setup path, from the combiner's result entry to the queue read address and
  the commit's head pointer, moved by up to 25 ps between trial pin orders (run R06).
- The hand-off check compares each timing model with timing from the session that wrote
  it, on the lowest bit of each port group, so it shows that the model matches its
  layout, not that the timing is right ([doc/integration.rst](doc/integration.rst),
  Section 8.2).

## Building

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through placement, equivalence of the placed netlist with the RTL, the early sign-off of
both levels on the placed layout, the layout check of floorplan, pin order and scan
targets, the four-state reset simulation, the scan shift of the placed netlist and the
kit-update checks. Each own check also runs on its bad case and must fail there.

`make` rebuilds every result from the committed files, the ECO and the hand-off views of
both levels included. `make signoff` builds both levels to GDS and runs the sign-off
command and the own checks at each (`make handoff-check` among them), `make handoff`
writes the hand-off views, `make eco-finish` runs the ECO stages of `eco/` on the frozen
database, and `make model` runs the two protocol models (outside CI). `LEVEL=dwu_eco`
selects the ECO for an own check such as `make clock-report`.

Results go to `build/`, which may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the bench,
OpenROAD and ImageMagick for pictures, KLayout for the GDS merge, Yosys and rumur. The kit is ASAP7 from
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
| `flow/`        | pin order, floorplan, grid, scan, placement, clock tree, routing, finishing |
| `eco/`         | kit-update ECO stages on the frozen routed database               |
| `scripts/`     | own checks, the kit-update script and its replacement networks    |
| `signoff/`     | sign-off configuration and locked limits                          |
| `tools/`       | tool command lines and versions                                   |
| `runs/`        | table of runs and records of the runs that decided something      |
| `doc/`         | specification, interface, review table, models, verification, integration |

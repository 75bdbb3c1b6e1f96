# DWU: early depth/stencil test and deferred depth-write unit

The DWU tests 2x2 quads from the rasterizer against a D24S8 tile buffer, one quad per
clock, answers each with a pass/kill mask to the fragment combiner, and writes depth and
stencil back. Alpha-tested quads pass tentatively, and their writes wait in a 128-entry
deferred queue until the combiner's alpha result arrives. Later quads that touch a
pending store word wait in an eight-quad hold queue. Two tile buffers in eight
fakeram7_128x64 macros alternate between rendering and the tile port, and the deferred
entries sit in four fakeregfile_128x64 macros. The block is one flat level on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), one per shader core.

![Placed DWU](doc/images/dwu_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The RTL, testbench, constraints and the flow through placement are in
place; clock tree, routing, GDS and the full sign-off run are open. Figures below come
from commit 932b258 (runs R01 and R02 in `runs/`) unless a row says otherwise.

The table compares the specification's targets with the measured results.

| Target                                   | Limit            | Measured             | Run                                   |
|------------------------------------------|------------------|----------------------|---------------------------------------|
| Quads per kiloclock, workload            | at least 1000    | 1000                 | bench, `+test=workload`               |
| Quads per kiloclock, kills split         | at least 1000    | 1000                 | bench, `+test=split_kills`            |
| Quads per kiloclock, round trip 127      | at least 1000    | 1000                 | bench, `+test=round_trip`             |
| Pass/kill latency, uncontended           | at most 7 clocks | 6                    | bench, `+test=latency`                |
| Line and branch coverage                 | at least 90%     | 100% / 99.7%         | signoff coverage                      |
| Mutants caught, all / control            | 26 of 30 / 14 of 20 | 28 / 20           | signoff mutants                       |
| Setup at SS, placed (WNS)                | at least -50 ps  | +57.9 ps             | `make place`                          |
| Synthesized cells                        | about 50,000     | 27,873               | `make synth`                          |
| Placed instances                         | about 50,000     | 36,051 (before CTS)  | `make place`                          |
| SLVT share of instances                  | at most 32%      | 3.1%                 | `make place`                          |
| Insertion delay / skew                   | 350 ps / 80 ps   | open                 |                                       |
| Hold at SS and FF                        | 0 ps             | open                 |                                       |
| Static IR drop per rail                  | at most 2.5%     | open                 |                                       |
| Withdrawn cells after the kit update     | 0                | open                 |                                       |

## Building

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through
placement, equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout, the layout check of floorplan and scan targets, and the kit-update cell
list check. `make` rebuilds every result from the committed files, `make model` runs the
two protocol models (outside CI), and `make signoff` will run the full sign-off.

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
| `constraints/` | SDC for the functional and shift modes                            |
| `flow/`        | floorplan, grid, scan, placement, clock tree, routing, finishing  |
| `scripts/`     | own checks and the kit-update script                              |
| `signoff/`     | sign-off configuration and locked limits                          |
| `tools/`       | tool command lines and versions                                   |
| `runs/`        | table of runs and records of the runs that decided something      |
| `doc/`         | specification, interface, review table, integration notes         |

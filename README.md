# DWU: early depth/stencil test and deferred depth-write unit

The DWU tests 2x2 quads from the rasterizer against a D24S8 tile buffer, one quad per
clock, answers each with a pass/kill mask to the fragment combiner, and writes depth and
stencil back. Alpha-tested quads pass tentatively, and their writes wait in a deferred
queue until the combiner's alpha result arrives. Later quads that touch a pending store
word wait in an eight-quad hold queue. Two tile buffers in eight fakeram7_128x64 macros
alternate between rendering and the tile port. The block is one flat level on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), one per shader core. It is handed off at five levels:

- `dwu`, the frozen block with a 128-entry queue in four fakeregfile_128x64 macros;
- `dwu_eco`, the same block after the kit update's ECO;
- `dwu_q256`, the derivative with the planned 256-entry queue in eight
  fakeregfile_128x64 macros, built from its RTL on the updated kit. It sustains one
  quad per clock up to a combiner round trip of 255 clocks, where `dwu` stops at 127;
- `dwu_q256_eco`, the derivative after a functional ECO on its routed database: its
  identifier reports the queue depth, and 35 spare-cell clusters stand ready for later
  fixes in metal. It keeps the cell name `dwu_q256`;
- `dwu_q256_1g2`, the speed grade of `dwu_q256_eco` at 1.2 GHz (833 ps) for a faster
  part, built again from its RTL with four RTL changes that keep every port cycle for
  cycle, in the outline and with the pins of `dwu_q256`, under the same cell name. Its
  routed layout is [doc/images/dwu_q256_1g2_routed.png](doc/images/dwu_q256_1g2_routed.png).

![Routed dwu_q256, cells only](doc/images/dwu_q256_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) (Section 14 for `dwu_q256`, 16 for
`dwu_q256_eco`, 18 for `dwu_q256_1g2`), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the protocol models are described in
[doc/protocol_models.rst](doc/protocol_models.rst), the testbench in
[doc/verification.rst](doc/verification.rst), and chip integration and the hand-off views
in [doc/integration.rst](doc/integration.rst).

## Results

This is release 1.3, commit 9625d73. All five levels are signed off: one `make signoff`
with the release bars on a clean checkout of that commit, with an empty build folder,
built every level to GDS and its hand-off views, and the sign-off command gave SIGNOFF
PASS at `dwu`, `dwu_eco`, `dwu_q256`, `dwu_q256_eco` and `dwu_q256_1g2`, with every own
check passing (run R33 in `runs/`). The released levels build the same netlists and
databases as release 1.2, byte for byte, and the `dwu` netlist is proved equal to the
RTL of release 1.0. The table compares the specification's targets with that run. The
speed grade's RTL is frozen at commit 52cdc13 (specification, Section 18.10).

| Target                                 | Limit               | `dwu`                   | `dwu_eco`               | `dwu_q256`              | `dwu_q256_eco`          | `dwu_q256_1g2`          | Measured by           |
|----------------------------------------|---------------------|-------------------------|-------------------------|-------------------------|-------------------------|-------------------------|-----------------------|
| Core clock period                      | 1000 ps, grade 833 ps | 1000 ps               | 1000 ps                 | 1000 ps                 | 1000 ps                 | 833 ps                   | signoff sdc           |
| Quads per kiloclock, workload          | at least 1000       | 1000                    | 1000                    | 1000                    | 1000                    | 1000                    | bench `workload`      |
| Quads per kiloclock, kills split       | at least 1000       | 1000                    | 1000                    | 1000                    | 1000                    | 1000                    | bench `split_kills`, `workload` |
| Quads per kiloclock, longest round trip | at least 1000      | 1000 at 127             | 1000 at 127             | 1000 at 255             | 1000 at 255             | 1000 at 255             | bench `round_trip`    |
| Quads per kiloclock, tile overdraw     | at least 1000       |                         |                         | 1000 at 249             | 1000 at 249             | 1000 at 249             | bench `overdraw`      |
| Pass/kill latency, uncontended         | at most 7 clocks    | 6                       | 6                       | 6                       | 6                       | 6                       | bench `latency`       |
| Identifier register                    | reports the depth   | 0x44570100              | 0x44570100              | 0x44570100              | 0x44570110              | 0x44570110              | bench `ring`          |
| Line and branch coverage               | at least 90%        | 100% / 99.7%            | 100% / 99.7%            | 100% / 99.7%            | 100% / 99.7%            | 100% / 99.7%            | signoff coverage      |
| Mutants caught, all / control          | 26 of 30 / 14 of 20 | 28 / 20                 | 28 / 20                 | 30 / 17                 | 30 / 17                 | 30 / 17                 | signoff mutants       |
| Setup slack, SS / TT / FF              | at least 0          | +30.1 / +130.9 / +181.4 ps | +26.6 / +126.0 / +178.9 ps | +7.5 / +109.5 / +167.6 ps | +28.0 / +122.0 / +173.2 ps | +9.7 / +75.4 / +109.6 ps| signoff slack |
| Hold slack, both modes, SS / TT / FF   | at least 0          | +21.5 / +8.7 / +1.6 ps  | +35.0 / +21.4 / +12.9 ps | +24.5 / +13.8 / +6.0 ps | +24.5 / +13.8 / +7.6 ps | +27.5 / +15.2 / +8.4 ps | signoff slack        |
| Insertion delay of clk, SS / TT / FF   | at most 350 ps      | 232 / 170 / 136 ps      | 234 / 172 / 137 ps      | 258 / 186 / 145 ps      | 258 / 186 / 145 ps      | 263 / 193 / 155 ps      | `make clock-report`   |
| Skew of clk, SS / TT / FF              | at most 80 ps       | 44 / 30 / 22 ps         | 43 / 29 / 21 ps         | 48 / 32 / 24 ps         | 48 / 32 / 24 ps         | 51 / 34 / 26 ps         | `make clock-report`   |
| Port registers' clock arrival          | within 5% of the period |                       |                         |                         |                         | 36.9 ps from the mean    | signoff clocks        |
| Static IR drop per rail                | at most 2.5%        | 1.76%                   | 1.76%                   | 1.99%                   | 1.99%                   | 1.28%                   | signoff ir            |
| SLVT share of instances                | at most 32%         | 2.6%                    | 1.9%                    | 4.6%                    | 4.6%                    | 8.2%                    | `make design-report`  |
| SLVT flops, latches and clock gates    | none after the kit update | 0                 | 0                       | 0                       | 0                       | 0                       | `make design-report`  |
| Withdrawn-cell instances               | none after the kit update | 17,074            | 0                       | 0 in every stage        | 0 in every stage        | 0 in every stage        | `make design-report`  |
| Outline, die area                      | frozen outline      | 17,089 of 17,090 um2    | 17,089 of 17,090 um2    | 23,175 of 23,175 um2    | 23,175 of 23,175 um2    | 23,175 of 23,175 um2    | signoff goals         |
| Pins, pin order, outline of an ECO     | as frozen           |                         | 0 changes               |                         | 0 changes               |                         | signoff frozen        |
| Pins and outline of the speed grade    | as `dwu_q256`       |                         |                         |                         |                         | 543 of 543 pins equal    | `make pin-check`      |
| Clock tree and placement of the ECO    | as released         |                         |                         |                         | 0 changes, 0 cells moved |                         | signoff frozen       |
| Macro places of an ECO                 | as frozen           |                         | 12 of 12 equal          |                         | 16 of 16 equal          |                         | `make macro-check`    |
| Spare cells                            | about 1%, within about 20 um | none           | none                    | none                    | 455 (0.96%), 17.9 um    | 455 (0.92%), 18.2 um    | `make spare-check`    |
| Utilization at the frozen outline      | recorded            | 58.8%                   | 66.2%                   | 58.2%                   | 58.4%                   | 60.2%                   | `make design-report`  |
| Placed instances                       | about 50,000        | 36,703                  | 43,571                  | 47,150                  | 47,612                  | 49,961                  | signoff placement     |
| Router violations, DRC, LVS            | none                | 0, 0, 0                 | 0, 0, 0                 | 0, 0, 0                 | 0, 0, 0                 | 0, 0, 0                 | signoff               |
| Power on the workload                  | recorded            | 86.1 mW                 | 87.3 mW                 | 123.2 mW                | 123.2 mW                | 148.5 mW                | signoff power         |

The ECOs and the derivative are extracted with the kit update's scaled rules at every
corner. Each level's power holds the specification's macro estimate of 2.0 mW per store
macro and 3.0 mW per queue macro beside the macros' Liberty power (integration notes,
Sections 7 and 11.3), 2.4 and 3.6 mW at the speed grade's 1.2 GHz (Section 13.4).
`dwu_q256_eco` keeps the placement of `dwu_q256` shown above, with one patch cell, 455
spare cells and 6 hold buffers in free sites. The speed grade keeps the requirements'
port budgets in time at 833 ps.

## Open Items and Known Limits

No item is pending at any level, in `signoff/pending` or in `tb/pending`. These limits
remain:

- The speed grade's worst setup path at SS has +9.7 ps, from `cr_entry` through the
  entry compare and the grant into the `pk_valid` flop, and its registers behind the
  combiner pins take their clock up to 36.9 ps after the mean, against the sign-off bar
  of 41.65 ps (run R32). The margin rests on a synthesis margin of 40 ps on the
  combiner inputs, which synthesis alone sees, and on an extra leaf buffer for those
  registers (specification, Sections 18.5 and 18.6).
- The speed grade's cycle-exact behaviour at the ports is shown by the lockstep
  comparison of its RTL with that of `dwu_q256_eco` over the bench's runs, not by a
  proof, and shift mode is not compared ([doc/verification.rst](doc/verification.rst),
  Section 3.3). The metal-only stage of `dwu_q256_eco` has not been tried on the grade.

- The worst setup path of `dwu_q256`, from `cr_entry` through the compare with the head
  to the read address of a queue macro, has +7.5 ps at SS. Every other path has at least
  +26 ps. The flow repeats exactly, so the figure holds for every rebuild of the release
  commit, but the margin is thin (run R13). `dwu_q256_eco` gains 20 ps on it by threshold
  swaps in place, and its worst path has +28.0 ps (run R16).
- The macros have typical timing views only, so their timing carries a 10% derate, and
  slack, power and IR drop at the macros are estimates. The kit has one set of
  extraction rules for every corner.
- The DRC check of the sign-off command runs its deck on a sample of the die's windows
  (36 of 176 at `dwu` and `dwu_eco`, 50 of 247 at `dwu_q256`, `dwu_q256_eco` and
  `dwu_q256_1g2`, where a second draw with another seed also passed, run R33).
- `dwu` and `dwu_eco` have about 37,000 and 44,000 placed instances against the planned
  50,000, because their queue depth stays at 128. `dwu_q256` has 47,150.
- A tile of fewer than about round trip + 265 quads stalls at the next tile change,
  because only two tile buffers exist (review table, DR-24). Fully covered overdraw of
  one tile holds one quad per clock only up to a round trip of 249 clocks at `dwu_q256`
  (specification, Section 14.5).
- Mutants that no test at the ports can see survive: two at `dwu` and three control
  mutants at `dwu_q256`, `dwu_q256_eco` and `dwu_q256_1g2`, and no mutant of the draw touches the
  identifier, which its own bad case covers. The bench has other known weaknesses
  ([doc/verification.rst](doc/verification.rst), Sections 8 and 9).
- The frozen block's hold slack in shift mode at FF is +1.6 ps, from `scan_in[0]` to
  the head of chain 0. The ECO level has +12.9 ps (review table, DR-33).
- Release 1.1's `dwu_q256` reads the identifier of a 128-entry queue, 0x44570100, as
  released. `dwu_q256_eco` reports its depth (0x44570110).
- The functional patch of `dwu_q256_eco` was found by simulating both netlists on random
  words and is proved by the sign-off command's equivalence check. The comparison of the
  two synthesized netlists runs once with the changed register cut and once for it,
  because the equivalence checker names only the first difference it finds.
- The spare gates are RVT, for leakage, so a metal fix on a 1 GHz path gets RVT speed.
  The spare-cell check measures distance to each cluster's centre, not to its nearest
  cell. A spare used by the metal-only stage stays dont_touch. The metal trial (run R17)
  depends on the names of one net and register in the final database, and is not
  released.
- The hand-off check compares each timing model with timing from the session that wrote
  it, on the lowest bit of each port group, so it shows that the model matches its
  layout, not that the timing is right ([doc/integration.rst](doc/integration.rst),
  Section 8.2).
- The four-state reset runs on the RTL and the synthesized netlist of `dwu`, `dwu_q256`
  and `dwu_q256_1g2`, and on the routed netlists of `dwu_eco`, `dwu_q256`,
  `dwu_q256_eco` and `dwu_q256_1g2`; the routed netlist of `dwu` is not simulated.

## Building

The test command, which continuous integration runs, is

    make ci

It runs, for `dwu` and `dwu_q256` side by side, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through placement, equivalence of the placed
netlist with the RTL, the early sign-off on the placed layout (of `dwu_eco` too), the
layout check of floorplan, pin order and scan targets, the four-state reset simulation,
the scan shift of the placed netlist and the kit-update checks. For `dwu_q256_eco` it
applies the identifier patch and runs the same function checks on the patched copy,
compares its synthesized netlist with that of `dwu_q256` and runs the identifier's bench
bad case. For `dwu_q256_1g2` it applies the identifier and grade patches, runs the
function checks on that copy, and after the flow of `dwu_q256` runs its flow through
placement with the same equivalence, early sign-off, layout, reset and scan checks and
the pin check against the placed `dwu_q256`. Each own check also runs on its bad case and
must fail there. The grade's routed checks, its lockstep comparison and its IR check by
group run in `make signoff` only. On a clean clone of the release commit with an empty
home folder, CI took 17 minutes while the release run shared the machine (run R33).

`make` rebuilds every result from the committed files, the ECO, the derivative and the
hand-off views of all levels included. `make signoff` builds every level to GDS and runs
the sign-off command and the own checks at each (`make equiv-release`, the proof against
release 1.0's RTL, and `make handoff-check` among them), `make handoff` writes the
hand-off views, `make eco-finish` runs the ECO stages of `eco/` on the frozen database
(with `LEVEL=dwu_q256_eco`, those of `eco/dwu_q256_eco` on the derivative's database),
`make images` draws the pictures, and `make model` runs the two protocol models (outside
CI). `LEVEL=dwu_eco`, `LEVEL=dwu_q256`, `LEVEL=dwu_q256_eco` or `LEVEL=dwu_q256_1g2`
selects a level for a stage or an own check, such as `make clock-report LEVEL=dwu_q256`.
`make path-census LEVEL=dwu_q256_1g2` counts the late endpoints by path class, and
`make trunk-report LEVEL=dwu_q256_1g2` gives the layers of the `rst_n` trunk. A check
must run with the thread count of the build, since the count is part of each stage's
stamp.

Results go to `build/`, which may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the bench,
OpenROAD and ImageMagick for pictures, KLayout for the GDS merge, Yosys and rumur. The kit
is ASAP7 from the installed OpenROAD flow scripts.

## Layout of the repository

| Folder         | Contents                                                          |
|----------------|-------------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file; `rtl/macro/` holds simulation models |
| `designs/`     | design descriptions of `dwu_q256` and of the patched copies of `dwu_q256_eco` and `dwu_q256_1g2` (`design.json` is that of `dwu`) |
| `tb/`          | self-checking testbench of every level                            |
| `model/`       | Python reference model, case generator, Murphi protocol models    |
| `tests/cases/` | generated stimulus and expected results (`q256/` for the derivative), bad inputs of own checks |
| `tests/scan/`, `tests/reset/`, `tests/lockstep/` | scan shift, four-state reset and lockstep benches |
| `constraints/` | SDC for the functional and shift modes, and the speed grade's functional and synthesis-margin SDC |
| `flow/`        | pin orders, floorplan, queue placement per level, grid, scan, placement, clock tree, routing, finishing |
| `eco/`         | kit-update ECO stages on the frozen routed database; `eco/dwu_q256_eco/` holds the identifier patches, the functional ECO stages, the spare-cell plan and the metal-only stage |
| `grade/`       | RTL patches of the speed grade `dwu_q256_1g2`, applied after the identifier patches |
| `scripts/`     | own checks, the kit-update script and its replacement networks    |
| `signoff/`     | sign-off configuration and locked limits of each level            |
| `tools/`       | tool command lines and versions                                   |
| `runs/`        | table of runs and records of the runs that decided something      |
| `doc/`         | specification, interface, review table, models, verification, integration |

# DWU: early depth/stencil test and deferred depth-write unit

The DWU tests 2x2 quads from the rasterizer against a D24S8 tile buffer, one quad per
clock, answers each with a pass/kill mask to the fragment combiner and writes depth and
stencil back. Writes of alpha-tested quads wait in a deferred queue until the combiner's
result arrives, and two tile buffers in eight store macros alternate between rendering
and the tile port. The block is one flat level on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C),
one per shader core. It is handed off as the frozen block `dwu` with a 128-entry queue,
its kit-update ECO `dwu_eco`, the 256-entry derivative `dwu_q256`, its functional ECO
`dwu_q256_eco`, the 1.2 GHz grade `dwu_q256_1g2` ([layout](doc/images/dwu_q256_1g2_routed.png)),
the low-power level `dwu_q256_lp` ([layout](doc/images/dwu_q256_lp_routed.png)) with
gated macro clocks, `dwu_q256_compact` ([layout](doc/images/dwu_q256_compact_routed.png)),
that level in a die 16.2% smaller, and `dwu_q256_3buf`
([layout](doc/images/dwu_q256_3buf_routed.png)), that level with a third tile buffer for
light tiles, a departure from the requirements' two buffers on purpose (specification,
Section 24.1).

![Routed dwu_q256, cells only](doc/images/dwu_q256_routed.png)

## Results

Release 1.6, commit d43a746, built all eight levels from a clean checkout to SIGNOFF
PASS with every own check passing (run R45 in [runs/](runs/runs.rst)), and the figures
come from it. The first seven levels equal release 1.5 byte for byte, and
`dwu_q256_3buf` gave the figures of its first sign-off (R43) again. Rates are in quads
per kiloclock.

| Target | Limit | `dwu` | `dwu_eco` | `dwu_q256` | `dwu_q256_eco` | `dwu_q256_1g2` | `dwu_q256_lp` | `dwu_q256_compact` | `dwu_q256_3buf` | Measured by |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock period | 1000 ps, grade 833 ps | 1000 ps | 1000 ps | 1000 ps | 1000 ps | 833 ps | 1000 ps | 1000 ps | 1000 ps | signoff sdc |
| Rate, workload / kills split | at least 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | bench `workload`, `split_kills` |
| Rate, round trip / overdraw | at least 1000 | 1000 at 127 | 1000 at 127 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | bench `round_trip`, `overdraw` |
| Rate, light tiles of 256 quads | at least 940 at `dwu_q256_3buf` |  |  |  |  |  | 657, own run |  | 985 | bench `light_tiles` |
| Pass/kill latency, uncontended | at most 7 clocks | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | bench `latency` |
| Identifier register | reports the depth | 0x44570100 | 0x44570100 | 0x44570100 | 0x44570110 | 0x44570110 | 0x44570110 | 0x44570110 | 0x44570111 | bench `ring` |
| Line and branch coverage | at least 90% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | signoff coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 20 | 28 / 20 | 30 / 17 | 30 / 17 | 30 / 17 | 29 / 16 | 29 / 16 | 29 / 16 | signoff mutants |
| Setup slack, SS / TT / FF | at least 0 | +30.1 / +130.9 / +181.4 ps | +26.6 / +126.0 / +178.9 ps | +7.5 / +109.5 / +167.6 ps | +28.0 / +122.0 / +173.2 ps | +9.7 / +75.4 / +109.6 ps | +25.9 / +121.6 / +169.6 ps | +10.7 / +114.2 / +170.3 ps | +13.7 / +116.6 / +170.0 ps | signoff slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +21.5 / +8.7 / +1.6 ps | +35.0 / +21.4 / +12.9 ps | +24.5 / +13.8 / +6.0 ps | +24.5 / +13.8 / +7.6 ps | +27.5 / +15.2 / +8.4 ps | +20.0 / +13.3 / +7.4 ps | +23.6 / +14.7 / +8.0 ps | +24.3 / +16.0 / +9.8 ps | signoff slack |
| Insertion delay of clk, SS / TT / FF | at most 350 ps | 232 / 170 / 136 ps | 234 / 172 / 137 ps | 258 / 186 / 145 ps | 258 / 186 / 145 ps | 263 / 193 / 155 ps | 240 / 176 / 141 ps | 238 / 180 / 149 ps | 246 / 183 / 149 ps | `make clock-report` |
| Skew of clk, SS / TT / FF | at most 80 ps | 44 / 30 / 22 ps | 43 / 29 / 21 ps | 48 / 32 / 24 ps | 48 / 32 / 24 ps | 51 / 34 / 26 ps | 33 / 26 / 23 ps | 33 / 31 / 31 ps | 47 / 37 / 33 ps | `make clock-report` |
| Port registers' clock arrival | within 5% of the period |  |  |  |  | 36.9 ps from the mean | 13.4 ps from the mean | 17.1 ps from the mean | 18.4 ps from the mean | signoff clocks |
| Static IR drop per rail | at most 2.5% | 1.76% | 1.76% | 1.99% | 1.99% | 1.28% | 1.12% | 0.75% | 0.61% | signoff ir |
| SLVT share, SLVT sequential | at most 32%, none | 2.6%, 0 | 1.9%, 0 | 4.6%, 0 | 4.6%, 0 | 8.2%, 0 | 5.8%, 0 | 2.7%, 0 | 1.6%, 0 | `make design-report` |
| Withdrawn-cell instances | none after the kit update | 17,074 | 0 | 0 in every stage | 0 in every stage | 0 in every stage | 0 in every stage | 0 in every stage | 0 in every stage | `make design-report` |
| Outline, die area | frozen outline, at most 19,500 um2 when compact | 17,089 of 17,090 um2 | 17,089 of 17,090 um2 | 23,175 of 23,175 um2 | 23,175 of 23,175 um2 | 23,175 of 23,175 um2 | 23,175 of 23,175 um2 | 19,411 um2; starts at 65%, not 54%, to recover area | 26,724 um2 (at most 27,000) | signoff goals |
| Pins, pin order, outline | as frozen, or as `dwu_q256` |  | 0 changes |  | 0 changes | 543 of 543 pins equal | 543 of 543 pins equal | 543 of 543 by edge, order, layer | 543 of 543 by edge, order, layer | signoff frozen, `make pin-check` |
| Tree, placement, macros of an ECO | as released |  | 12 of 12 macros equal |  | 0 changes, 16 of 16 macros equal |  |  |  |  | signoff frozen, `make macro-check` |
| Clock gates on the macros | recorded | none | none | none | none | none | 8 | 8 | 10 | `lowpower/` patch |
| Spare cells | about 1%, within about 20 um | none | none | none | 455 (0.96%), 17.9 um | 455 (0.92%), 18.2 um | 455 (0.96%), 17.8 um | 455 (0.97%), 16.9 um | 455 (0.88%), 19.5 um | `make spare-check` |
| Utilization at the frozen outline | recorded | 58.8% | 66.2% | 58.2% | 58.4% | 60.2% | 58.5% | 70.2% | 58.2% | `make design-report` |
| Placed instances | about 50,000 | 36,703 | 43,571 | 47,150 | 47,612 | 49,961 | 47,627 | 47,527 | 52,185 | signoff placement |
| Router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | signoff |
| Power on the workload | recorded, at most 100 mW when gated | 86.1 mW | 87.3 mW | 123.2 mW | 123.2 mW | 148.5 mW | 80.2 mW | 79.9 mW | 89.2 mW | signoff power |
| Power over the bench's steady window | recorded |  |  |  | 126.5 mW |  | 95.9 mW | 95.7 mW | 105.2 mW | `make steady-power`, own run |

Power and IR drop include the requirements' macro estimates (integration notes), and the
compact level's outline is sized from the placed area of `dwu_q256_lp` (specification,
Section 22.2).

The documents are the specification [doc/plan.rst](doc/plan.rst) (Sections 14 to 24,
one per level), [interface](doc/interface.rst), [review table](doc/design_review.rst),
[protocol models](doc/protocol_models.rst), [verification](doc/verification.rst) and
[integration notes](doc/integration.rst) with the hand-off views.

## Known Limits

No item is pending in `signoff/pending` or `tb/pending`. These limits remain:

- The macros have typical views only, so their timing carries a 10% derate, and slack,
  power and IR drop at the macros are estimates. One set of extraction rules serves
  every corner.
- The DRC deck runs on about a fifth of the die's windows. A second draw also passed at
  the grade and the two gated levels.
- The worst setup paths of `dwu_q256` (+7.5 ps, R13), the grade (+9.7 ps, R32) and
  `dwu_q256_compact` (+10.7 ps, R41) leave thin margins (specification, Sections 14.10,
  18.9 and 22.6).
- The cycle-exact behaviour of the grade and the gated levels at the ports rests on
  lockstep comparisons with `dwu_q256_eco` over the bench's runs, not on a proof, and
  shift mode is not compared ([doc/verification.rst](doc/verification.rst), Sections 3.3
  to 3.5). The gate checks run on the RTL only.
- Under full traffic all eight store clock pins can run, so the gated levels save less
  in the steady window, and their worst clock takes the power of `dwu_q256_eco`
  (integration notes, Section 14.2).
- On the two-buffer levels a tile of fewer than about the round trip plus 265 quads
  stalls at the next tile change (review table, DR-24); `dwu_q256_3buf` lifts this.
- The setup margin of `dwu_q256_3buf` is thin (+13.7 ps, specification, Section 24.13),
  and its message model runs one quad a tile at three buffers.
- Mutants that no test at the ports can see survive, two at `dwu` and three control
  mutants at the other 256-entry levels. Two more at the gated levels only hold a macro
  gate open, and the gate-duty check fails both; one at `dwu_q256_3buf` reads a store
  macro in idle clocks, and the gate-access check fails it (verification, Section 8).
- The hand-off check shows that each timing model matches its layout, not that the
  timing is right. The four-state reset does not run on the routed netlist of `dwu`.

## Building

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every
level but `dwu_eco` (only the first three at `dwu_q256_compact`, whose logic is that of
`dwu_q256_lp`). At every level with a flow of its own it runs the flow through placement,
the placed equivalence, the early sign-off, the layout check, the four-state reset, the
scan shift and, at the last four, the pin check. It adds the kit-update checks, the
comparison of `dwu_q256_eco` with `dwu_q256`, the gate checks of `dwu_q256_lp` and
`dwu_q256_3buf` and the latter's case sets and bench runs, each own check with its bad
case. The routed checks, the lockstep, the gate checks of `dwu_q256_compact`, the IR
checks by group and the power split run in `make signoff` only. CI took 9 minutes on a
clean clone of commit 353dcb1 with an empty home folder.

The main targets are listed below. `LEVEL` selects the level (`dwu` unless set) of a
stage or an own check, such as `make clock-report LEVEL=dwu_q256`.

| Target | Work |
|---|---|
| `make` | every released level and its hand-off views |
| `make signoff` | every level to GDS, then the sign-off command and own checks |
| `make equiv-release` | proof of the `dwu` netlist against its frozen RTL (commit e608a43) |
| `make handoff` | hand-off views, checked by `make handoff-check` |
| `make eco-finish` | ECO stages of `eco/`, or of `eco/dwu_q256_eco/` at that level |
| `make images` | pictures in `doc/images/` |
| `make model` | the two protocol models, outside CI |
| `make steady-power` | power over the bench's steady window, own run, not sign-off |

Results go to `build/`, which may be a link to a cache folder. A stage is redone when
the content of its inputs, among them the thread count, changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the bench,
OpenROAD and ImageMagick for pictures, KLayout for the GDS merge, Yosys and rumur. The kit
is ASAP7 from the installed OpenROAD flow scripts.

## Repository Layout

The folders hold the following.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, macro models in `rtl/macro/` |
| `designs/` | descriptions of the 256-entry levels (`design.json` is `dwu`'s) |
| `tb/` | self-checking testbench of every level |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `tests/cases/` | stimulus and expected results (`q256/` at 256 entries), bad inputs |
| `tests/` others | scan, reset, lockstep, gate duty and gate-access benches |
| `constraints/` | SDC of the functional and shift modes, and the grade's own SDC |
| `flow/` | layout stages from floorplan to GDS, pin orders, queue placement |
| `eco/` | kit-update ECO, and the identifier patches and ECO of `dwu_q256_eco` |
| `grade/`, `lowpower/`, `compact/`, `threebuf/` | RTL patches of the grade, `dwu_q256_lp`, and the compact and three-buffer levels (after those of `dwu_q256_lp`) |
| `scripts/` | own checks, the kit-update script and its replacement networks |
| `signoff/` | sign-off configuration and locked limits of each level |
| `tools/` | tool command lines and versions |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review, models, verification, integration |
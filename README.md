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

Release 1.12 closes the speed grade `dwu_q256_1g2` at 833 ps on the commit order by quad
age (specification, Sections 18.4.7 and 18.5), after release 1.11 closed setup at the two
gated levels (Section 30.2). In the commit order of Section 30 the write slots rank their writes
by the age of their quads, the head entry's write is due first and takes the free bank in
the clock after its result, and an immediate quad also holds its write while the head's
write is due on its bank. Mixed streams of alpha-tested and immediate quads hold one quad
per clock at both queue depths, in any pattern, at every round trip up to the bounds of
the interface specification, Section 11. The shared RTL is frozen at commit 3c268ed.
`dwu`, `dwu_eco`, `dwu_q256` and `dwu_q256_eco` give SIGNOFF PASS in run R53 (builds of
15411b7, `dwu` and `dwu_eco` signed off at c23f3ff), and clean rebuilds at cb82569 and
3a9e6f8 gave the same databases. `dwu_q256_lp` gives SIGNOFF PASS at 3a9e6f8 and
`dwu_q256_3buf` at cb82569, whose layout 3a9e6f8 builds byte for byte (run R54). Clean
rebuilds of these levels at 251c546 gave the databases of R53 and R54 byte for byte.
`dwu_q256_1g2` gives SIGNOFF PASS at 251c546 with every own check passing (run R56). Its
queue read comes from flops, where its scan yields a contested read to the head's
successor, so its ports follow `dwu_q256_eco` with that read rule rather than
`dwu_q256_eco` itself. The compact level does not fit its frozen outline with the repaired
RTL and is not signed off (Known Limits). The column of `dwu_q256_compact` and every
figure not marked R56, R54, R53 or R50 are release 1.8's (run R49), before the write hold.
Rates are in quads per kiloclock.

| Target | Limit | `dwu` | `dwu_eco` | `dwu_q256` | `dwu_q256_eco` | `dwu_q256_1g2` | `dwu_q256_lp` | `dwu_q256_compact` | `dwu_q256_3buf` | Measured by |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock period | 1000 ps, grade 833 ps | 1000 ps | 1000 ps | 1000 ps | 1000 ps | 833 ps | 1000 ps | 1000 ps | 1000 ps | signoff sdc |
| Rate, workload / kills split, alpha-tested streams | at least 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | bench `workload`, `split_kills` |
| Rate, round trip / overdraw, alpha-tested streams | at least 1000 | 1000 at 127 | 1000 at 127 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | 1000 at 255 / 1000 at 249 | bench `round_trip`, `overdraw` |
| Rate, mixed / opaque streams, at round trips 20 and 127 or 249 | at least 1000 | 1000 / 1000 (R53) | 1000 / 1000 (R53) | 1000 / 1000 (R53) | 1000 / 1000 (R53) | 1000 / 1000 (R56) | 1000 / 1000 (R54) | 1000 / 1000 (bench, R53) | 1000 / 1000 (R54) | bench `round_trip` |
| Rate, light tiles of 256 quads | at least 940 at `dwu_q256_3buf` |  |  |  |  |  | 657, own run |  | 985 | bench `light_tiles` |
| Pass/kill latency, uncontended | at most 7 clocks | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | bench `latency` |
| Identifier register | reports the depth | 0x44570100 | 0x44570100 | 0x44570100 | 0x44570110 | 0x44570110 | 0x44570110 | 0x44570110 | 0x44570111 | bench `ring` |
| Line and branch coverage | at least 90% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | 99.6% / 99.4% (R56) | 100% / 99.7% | 100% / 99.7% | 100% / 99.7% | signoff coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 (R53) | 26 / 17 (R53) | 28 / 18 (R53) | 28 / 18 (R53) | 29 / 16 (R56) | 27 / 18 (R54) | 29 / 16 | 27 / 18 (R54) | signoff mutants |
| Setup slack, SS / TT / FF | at least 0 | +27.5 ps, worst (R53) | +22.8 ps, worst (R53) | +15.2 ps, worst (R53) | +22.4 ps, worst (R53) | +2.3 / +76.3 / +113.3 ps (R56) | +14.6 ps, worst (R54) | +25.8 / +118.0 / +167.3 ps | +4.5 ps, worst (R54) | signoff slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +7.6 ps, worst (R53) | +10.7 ps, worst (R53) | +9.0 ps, worst (R53) | +9.0 ps, worst (R53) | +27.3 / +16.1 / +8.6 ps (R56) | +9.1 ps, worst (R54) | +21.9 / +12.4 / +7.1 ps | +8.5 ps, worst (R54) | signoff slack |
| Insertion delay of clk, SS / TT / FF | at most 350 ps | 226 / 165 / 132 ps (R53) | 245 / 184 / 151 ps (R53) | 284 / 206 / 163 ps (R53) | 284 / 206 / 163 ps (R53) | 291 / 211 / 166 ps (R56) | 285 / 210 / 168 ps (R54) | 254 / 189 / 154 ps | 284 / 203 / 161 ps (R54) | `make clock-report` |
| Skew of clk, SS / TT / FF | at most 80 ps | 28 / 19 / 15 ps (R53) | 44 / 36 / 33 ps (R53) | 67 / 46 / 34 ps (R53) | 67 / 46 / 34 ps (R53) | 66 / 47 / 37 ps (R56) | 63 / 48 / 39 ps (R54) | 49 / 40 / 37 ps | 68 / 44 / 34 ps (R54) | `make clock-report` |
| Port registers' clock arrival | within 5% of the period |  |  |  |  | 7.7 ps from the mean, 25 offset registers listed (R56) | 46.6 ps from the mean (R54) | 31.1 ps from the mean | 44.1 ps from the mean (R54) | signoff clocks |
| Static IR drop per rail | at most 2.5% | 1.76% | 1.76% | 2.00% | 2.00% | 1.28% (R56) | 1.13% (R54) | 0.71% | 0.79% (R54) | signoff ir |
| SLVT share, SLVT sequential | at most 32%, none | 7.9%, 0 (R53) | 13.2%, 0 (R53) | 10.6%, 0 (R53) | 10.6%, 0 (R53) | 9.2%, 0 (R56) | 8.9%, 0 (R54) | 5.6%, 0 | 11.8%, 0 (R54) | `make design-report` |
| Withdrawn-cell instances | none after the kit update | 16,710 | 0 | 0 in every stage | 0 in every stage | 0 in every stage | 0 in every stage | 0 in every stage | 0 in every stage | `make design-report` |
| Outline, die area | frozen outline, at most 19,500 um2 when compact | 17,089 of 17,090 um2 | 17,089 of 17,090 um2 | 23,175 of 23,175 um2 | 23,175 of 23,175 um2 | 23,175 of 23,175 um2 | 23,175 of 23,175 um2 | 19,411 um2; starts at 82.8% with the commit order (65% when sized) | 26,724 um2 (at most 27,000); starts at 66.9% with the commit order | signoff goals |
| Pins, pin order, outline | as frozen, or as `dwu_q256` |  | 0 changes |  | 0 changes | 543 of 543 pins equal (R56) | 543 of 543 pins equal | 543 of 543 by edge, order, layer | 543 of 543 by edge, order, layer | signoff frozen, `make pin-check` |
| Tree, placement, macros of an ECO | as released |  | 12 of 12 macros equal |  | 0 changes, 16 of 16 macros equal |  |  |  |  | signoff frozen, `make macro-check` |
| Clock gates on the macros | recorded | none | none | none | none | none | 8 | 8 | 10 | `lowpower/` patch |
| Spare cells | about 1%, within about 20 um | none | none | none | 455 (0.87%), 17.9 um | 520 (0.60%), 19.0 um (R56) | 455 (0.58%), 18.0 um (R54) | 455 (0.85%), 18.7 um | 520 (0.62%), 18.3 um (R54) | `make spare-check` |
| Utilization at the frozen outline | recorded | 70.2% (R53) | 82.8% (R53) | 74.2% (R53) | 74.4% (R53) | 79.9% (R56) | 74.1% (R54) | 74.7% | 72.2% (R54) | `make design-report` |
| Placed instances | about 50,000 | 51,373 (R53) | 65,353 (R53) | 79,494 (R53) | 79,950 (R53) | 87,370 (R56) | 78,659 (R54) | 53,752 | 84,530 (R54) | signoff placement |
| Router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 (R56) | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | signoff |
| Power on the workload | recorded, at most 100 mW when gated | 89.2 mW (R53) | 91.1 mW (R53) | 126.9 mW (R53) | 126.9 mW (R53) | 155.1 mW (R56) | 83.6 mW (R54) | 82.4 mW | 93.2 mW (R54) | signoff power |
| Power over the bench's steady window | recorded |  |  |  | 129.2 mW |  | 98.7 mW | 98.7 mW | 108.4 mW | `make steady-power`, own run |

Power and IR drop include the requirements' macro estimates (integration notes), and the
compact level's outline is sized from the placed area of `dwu_q256_lp` (specification,
Section 22.2).

The documents are the specification [doc/plan.rst](doc/plan.rst) (Sections 14 to 26,
one per level and change), [interface](doc/interface.rst), [review table](doc/design_review.rst),
[protocol models](doc/protocol_models.rst), [verification](doc/verification.rst) and
[integration notes](doc/integration.rst) with the hand-off views.

## Known Limits

Release 1.12 leaves these items open:

- `dwu_q256_compact` is not signed off. With the repaired RTL its cells and macros start at
  82.8% of its outline of at most 19,500 um2 and reach 88% at the clock tree, its spare
  cells find no free site (R53), and a route without them overflowed by 27,083 tracks (R55).
  It needs about a fifth more area than the outline holds at 70%, so it stays open after
  three layouts on the repaired RTL, and its release 1.8 database does not match the RTL.
- On streams whose immediate quads come back to their words within the round trip, which
  stall at every level under the hazard rule, `dwu_q256_1g2` stalls longer than
  `dwu_q256_eco` under its read rule: 241 against 634 quads per kiloclock on one such stream
  at 249 clocks (specification, Section 18.4.7). Every rate goal holds.
- `dwu_q256_1g2` keeps 2.3 ps of setup at SS (R56), from `cr_entry` to the pass/kill FIFO's
  head flag.
- From R49 to R53 the write hold and the commit order added about 12,200 placed cells at
  `dwu` and 27,100 at the 256-entry levels.
- The hand-off check of `dwu_eco` fails: the timing model of `dwu` gives the setup of
  `tp_st_ready` 9.9, 7.0 and 6.0 ps below its timed value at SS, TT and FF, against the
  check's 5 ps (R53). The router's model writer leaves out the path through a full adder's
  CON to SN arc, which the timer counts (tools notes, Section 6), so the model of `dwu` is
  optimistic for that port; the ECO has no full adders and its models agree within 0.75 ps.
- `dwu_q256_3buf` keeps 4.5 ps of setup at SS, on a queue read address (R54).
- `dwu_q256_lp` and `dwu_q256_3buf` are synthesized with their combiner-result margin on the
  real clock, which synthesis counts from the clock's source, so it sees those inputs about
  100 ps earlier than the layout (specification, Section 18.5). Both pass sign-off as built.

These limits remain:

- The macros have typical views only, so their timing carries a 10% derate, and slack,
  power and IR drop at the macros are estimates. One set of extraction rules serves
  every corner.
- The DRC deck runs on about a fifth of the die's windows.
- The metal-only trial of `dwu_q256_eco` (`make metal-trial`, `eco/dwu_q256_eco/metal.tcl`
  and `metal_trial.txt`) names nets of release 1.6's netlist. The new layout does not
  need it, and it runs at commit d43a746, outside the build and CI.
- The cycle-exact behaviour of the grade and the gated levels at the ports rests on
  lockstep comparisons with `dwu_q256_eco` (for the grade, with its read rule) over the
  bench's runs, not on a proof, and
  shift mode is not compared ([doc/verification.rst](doc/verification.rst), Sections 3.3
  to 3.5). The gate checks run on the RTL only.
- Under full traffic all eight store clock pins can run, so the gated levels save less
  in the steady window, and their worst clock takes the power of `dwu_q256_eco`
  (integration notes, Section 14.2).
- On the two-buffer levels a tile of fewer than about the round trip plus 265 quads
  stalls at the next tile change (review table, DR-24); `dwu_q256_3buf` lifts this.
- The message model of `dwu_q256_3buf` runs one quad a tile at three buffers.
- Mutants that no test at the ports can see survive: at `dwu` four of all (two in the
  choice of write slots, in states that the bench's streams do not reach,
  one queue read enable held on, one buffer bit of one tag) and three control mutants
  (one in the wait between resend rounds), and at `dwu_q256` and `dwu_q256_eco` two of each
  (R53), and at `dwu_q256_1g2` one of all and four control mutants, three of them new to its
  draw and not analysed, since the bench is locked (R56; verification, Section 8.3). Two
  more at the gated levels only hold a macro gate open, and the gate-duty check
  fails both. One at `dwu_q256_3buf` reads a store macro in idle clocks, and the gate-access
  check fails it (verification, Section 8).
- The integration notes give the compact level's figures of run R49, before the write
  hold (integration notes, Section 1).
- The hand-off check shows that each timing model matches its layout, not that the
  timing is right. The four-state reset does not run on the routed netlist of `dwu`.

## Building

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every
level but `dwu_eco`, the flow through placement with the placed equivalence, early
sign-off, layout check, four-state reset, scan shift and pin check at the levels with
flows of their own, and the kit-update, ECO comparison, gate and case-set checks, each
own check with its bad case. The routed checks, the lockstep, the IR checks by group
and the power split run in `make signoff` only. CI passed on a clean clone of commit
251df73 with an empty home folder in 18 minutes, after run R56 on the same machine.

The main targets are listed below. `LEVEL` selects the level (`dwu` unless set) of a
stage or an own check, such as `make clock-report LEVEL=dwu_q256`.

| Target | Work |
|---|---|
| `make` | every released level and its hand-off views |
| `make signoff` | every level to GDS, then the sign-off command and own checks |
| `make equiv-release` | proof of the `dwu` netlist against its frozen RTL (commit 3c268ed) |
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
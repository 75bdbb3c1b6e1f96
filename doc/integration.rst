=======================
DWU Integration Notes
=======================

1. Block
========

The DWU is placed once in each of the twelve shader cores. It sits between
the rasterizer's quad output, the fragment combiner and the tile memory
engine, and on the register ring of its core. It is one flat hard block with
twelve SRAM macros inside. Its function, ports and registers are given in
the DWU Specification and the Interface Specification. It is handed off at
two levels, the frozen block ``dwu`` and the same block after the kit
update's ECO, ``dwu_eco``, which keeps the outline, the pins and the macro
places. The derivative ``dwu_q256``, with a deferred queue of 256 entries,
is a third level with its own outline and pins (Section 11). The clock,
timing, power, IR drop, spare-cell, utilization and hand-off figures of
``dwu``, ``dwu_eco``, ``dwu_q256`` and ``dwu_q256_eco`` are those of run
R53, and those of ``dwu_q256_lp`` and ``dwu_q256_3buf`` are those of run
R54, and those of the speed grade ``dwu_q256_1g2`` are those of run R56.
These seven levels are laid out with the write hold and the commit order
of the DWU Specification, Sections 29 and 30. The figures of the compact
level are those of run R49, the release run of release 1.8, because it is
not laid out with the write hold and the commit order (Section 30.3 of that
specification). The following keep the runs named beside them:

- the Liberty power of the macros alone (R10 and R13, Sections 7 and 11.3)
- the minimum period and clock tree delays of the timing models of ``dwu``
  and ``dwu_eco`` (R06 and R09, Section 8.1)
- the gate duty of the low-power level (R34, Section 14.2)
- the power by unit of ``dwu_q256_eco`` and of the macro clock gates (R35,
  Section 14.3)
- the power over the bench's steady window (R36, R41 and R44, Sections
  14.3, 15.3 and 16.4)

2. Clocks and Insertion
=======================

The block has two clock pins, both at the south edge, as the table below
shows. Neither is divided inside the block, and no port uses a divided clock.

==========  =========  ===============================  ===============
Clock       Frequency  Use                              Insertion, skew
==========  =========  ===============================  ===============
``clk``     1.0 GHz    pipeline, store, queue, tile     at most 350 ps,
                       port, counters                   at most 80 ps
``rg_clk``  100 MHz    ring slave and its registers     no target
==========  =========  ===============================  ===============

In shift mode both clocks run at 100 MHz. The insertion delay counts from the
block clock pin to the clock pins of the registers and macros, at every
corner, and holds for the frozen block and the ECO. The neighbours' trees are
built to the same insertion figure, so the chip-level tree delivers ``clk``
to the DWU pin at the same time as to the neighbours' clock pins. The port
budgets of Section 4 count from the mean clock arrival at the port registers
on each side, which this balance makes equal.

The table below gives the insertion delay to the last register or macro
clock pin and the skew between the first and the last, at each corner, for
both levels (run R53). Each arrival is the mean of its early and
late arrival. The ECO is extracted with the kit update's scaled rules, and
its tree is the frozen block's, legalized.

==========  ======  ==========================  ==========================
Clock       Corner  ``dwu``, insertion / skew   ``dwu_eco``, insertion / skew
==========  ======  ==========================  ==========================
``clk``     SS      225.6 / 27.5 ps             245.0 / 43.7 ps
``clk``     TT      164.9 / 19.0 ps             184.3 / 36.4 ps
``clk``     FF      131.5 / 15.1 ps             151.0 / 33.1 ps
``rg_clk``  SS      118.9 / 3.5 ps              120.4 / 4.0 ps
``rg_clk``  TT      86.6 / 4.3 ps               87.5 / 4.7 ps
``rg_clk``  FF      68.9 / 4.7 ps               69.7 / 5.0 ps
==========  ======  ==========================  ==========================

The two clocks are asynchronous, and every signal between them passes a
two-flop synchronizer or is held data qualified by a synchronized toggle. The
chip's timing constraints treat them as asynchronous groups.

3. Resets
=========

The two reset pins are described in the table below. Each is asserted
asynchronously and released through a synchronizer inside the block, so no
external synchronization is needed.

============  ==================================  ===================================================
Reset         Source                              Notes
============  ==================================  ===================================================
``rst_n``     shader core reset                   also resets the rasterizer output, the combiner and
                                                  the tile engine
``rg_rst_n``  register ring reset                 resets the ring slave and its registers only
============  ==================================  ===================================================

The two resets can be asserted alone or together, and released in either
order at any distance apart. After a core reset the block waits for the ring
slave to resend the core registers, so ``rg_clk`` must run and ``rg_rst_n``
must be released before the block takes quads or tile commands. The time
the resend takes is given in the Interface Specification, Section 10.2.
``test_mode`` is 0 and ``scan_en`` is 0 in functional operation.

4. Port Timing Budgets
======================

Each functional port is registered inside the block, within a few microns of
its pin. The budget of a link is the share of the clock period taken outside
the block, and it applies to every signal of the link in either direction,
the readies included. The block's share is the rest of the period, less the
30 ps of setup uncertainty, as the table below shows. Sign-off also applies
5% OCV to the block's part.

==================  =====  ===========  =====================  ==============
Link                Edge   Clock        Budget outside         Block share
==================  =====  ===========  =====================  ==============
``qi_`` quad input  West   ``clk``      400 ps                 570 ps
``pk_`` pass/kill   West   ``clk``      500 ps                 470 ps
``cr_`` result      North  ``clk``      550 ps                 420 ps
``tp_`` tile port   East   ``clk``      450 ps                 520 ps
``rg_`` ring        South  ``rg_clk``   4 ns                   5.97 ns
scan, shift mode    South  100 MHz      4 ns                   5.97 ns
==================  =====  ===========  =====================  ==============

The minimum external delay is 0 on every port, and hold is met at the port
registers with 8 ps of uncertainty at SS and FF. Each port is timed with a
BUFx4 driver and a 5 fF load.

5. What the Neighbours Must Do
==============================

5.1 Rasterizer
--------------

The rasterizer sends quads in tile order and marks the last quad of each
tile with ``qi_last``. An empty tile is closed by one quad with no coverage
and ``qi_last`` set. A state is programmed over the ring before quads that
use it are sent, and it is not changed while such quads are in the block.

5.2 Fragment Combiner
---------------------

The combiner returns one result for each pass/kill transfer with
``pk_tentative`` set, in the order of those transfers, and no result for any
other quad. For a tentative quad it evaluates alpha for every pixel in
``pk_pass`` or ``pk_cand``, and it writes colour only for pixels in
``pk_pass`` that it keeps. It returns each result without waiting for a later
pass/kill transfer, because the block holds later quads that touch the same
store words until the result arrives. A lost result is resolved only by a
later one (Interface Specification, Section 6). The combiner can hold
``pk_ready`` low for any time, since ``cr_ready`` does not depend on it. The
block sustains one quad per clock while the round trip from the pass/kill
transfer to the result transfer and the size of each tile stay within the
figures of the Interface Specification, Section 11, which differ between
``dwu`` and ``dwu_q256``. Those figures hold for streams of alpha-tested
quads, for streams without them and for streams that mix the two kinds in
any pattern (Interface Specification, Section 11.2).

5.3 Tile Memory Engine
----------------------

The tile engine prepares and releases buffers in tile order, so that at most
two tiles hold a buffer. The command order is prepare 0, prepare 1, release 0,
prepare 2, release 1, prepare 3, and so on, where a prepare is a clear or a
load and a release is a store or a discard. The block takes commands in
order, so a prepare sent before the release that frees its buffer blocks the
port until a core reset (Interface Specification, Section 7.2). A load sends
256 beats and a store receives 256 beats, in the beat order of the Interface
Specification, Section 7.3. After a core reset the tile engine starts again
from prepare 0.

The three-buffer level ``dwu_q256_3buf`` also takes the three-buffer order:
prepare 0, prepare 1, prepare 2, release 0, prepare 3, release 1, and so on,
so that three tiles hold a buffer and a buffer is reused three tiles later.
The two-buffer order works at that level without the gain. The three-buffer
order blocks the tile port of every two-buffer level at its third prepare
until a core reset, because that prepare waits for a release that is behind
it. Software therefore reads ID before it chooses the order, and uses the
three-buffer order only where bits 3:0 of ID read 1 (Interface
Specification, Section 8.3).

5.4 Register Ring
-----------------

The ring master addresses the block by the node count of its position on the
ring. It sends no packet to or through the block while the block's ring
reset is asserted or releasing, because such packets are lost. After a ring
reset alone, software writes every core register again.

6. Pin Edges
============

The signal pins are grouped by edge as the table below shows. The pin count
of each edge is derived in the DWU Specification, Section 10.1, and the exact
positions are in the abstract.

=====  ================================================================
Edge   Pins
=====  ================================================================
West   quad input ``qi_``, pass/kill output ``pk_``
North  combiner result ``cr_``
East   tile port ``tp_``
South  ``clk``, ``rg_clk``, ``rst_n``, ``rg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ring ``rg_in_`` and
       ``rg_out_``
=====  ================================================================

Signal pins are on M4 on the east and west edges and on M5 on the north and
south edges. The outline, pins and macro placement are kept by the ECO, so
the frozen block and the ECO have the same pin positions.

7. Supply Pins
==============

The supply pins VDD and VSS are on the M8 and M9 straps of the block's
grid. Inside the block the grid uses M1 and M2 rails and M5 and M6 straps
below them. Signals use M1 to M7, so the chip grid can run over the block on
M8 and M9 and connect to the straps there.

Static IR drop inside the block is at most 2.5% per rail, counted from the
supply pins. The drop of the chip grid above the pins adds to it, so the
chip-level budget leaves the block its 2.5%.

The sign-off power is that of the routed netlist with its extracted
parasitics, on the activity of the workload run at TT and 1 GHz, and the IR
check draws that power from the grid. The macro figure in it has two parts.
The first is the power of the macros' Liberty views on the workload's
activity, 44.7 mW for the twelve at both levels (R10, power by instance).
The second is the estimate of the requirements, 2.0 mW per store macro and
3.0 mW per queue macro at 1 GHz (Requirements, Targets), which the sign-off
configuration adds to each macro instance, 8 x 2.0 + 4 x 3.0 = 28 mW. The
macro figure is their sum, 72.7 mW. The 28 mW is therefore the requirements'
estimate alone, not the macros' power, and it is counted on top of the
Liberty power. The macro views are typical only, so the macro figure, the
total and the drop are estimates.

The table below splits the sign-off power of both levels by group and gives
the drop (run R53). The Liberty power of the macros is that of run R10.

=========================================  ==================  ==================
Figure                                     ``dwu``             ``dwu_eco``
=========================================  ==================  ==================
Total power at 1 GHz, workload             89.2 mW             91.1 mW
Macros                                     72.7 mW             72.7 mW
Macros, Liberty power on the workload      44.7 mW             44.7 mW
Macros, estimate added per instance        28.0 mW             28.0 mW
Sequential cells                           9.9 mW              10.0 mW
Clock network                              4.2 mW              4.3 mW
Combinational cells                        2.4 mW              4.1 mW
Leakage power at TT, all groups            1.62 mW             1.68 mW
Worst static IR drop, VDD                  1.76% (12.3 mV)     1.77% (12.4 mV)
Worst static IR drop, VSS                  1.70% (11.9 mV)     1.70% (11.9 mV)
=========================================  ==================  ==================

The macro power is the same at both levels, because the ECO keeps the
macros and their activity. The ECO's combinational power rises by about
1.7 mW with the cells that replace the withdrawn ones. The worst drop of both
rails is at queue macro 3 of the deferred queue, in the north-west of the
core.

8. Hand-off Views
=================

Each level, the frozen block ``dwu`` and the kit-update ECO ``dwu_eco``, is
handed off with the views in the table below. The Makefile builds them from
the finished database of each level with one pair of scripts, which take the
level from the environment.

===============  ==========  ==================================================
View             Format      Contents
===============  ==========  ==================================================
Layout           GDS         full layout with the macros merged
Netlist          Verilog     routed netlist without tap, fill and decap cells
Parasitics       SPEF        extracted parasitics of the routed block
Timing model     Liberty     one view per corner, SS, TT and FF, written alone
Abstract         LEF         outline, pins and obstructions
Constraints      SDC         clocks, port budgets and modes of the block
Pin order        text        signal pins by edge, equal to the committed order
===============  ==========  ==================================================

The ECO views replace the frozen ones with the same outline, pins and cell
name. The frozen block is extracted with the platform's layer RC and rules,
and the ECO with the kit update's copies of them, whose wire capacitance is
10% higher on M1 to M3 and 6% higher on M4 to M7. The timing model of each
corner is written in a run of its own, so that a fast view never carries
slow delays.

8.1 Files
---------

``make handoff`` writes the views of a level from
``build/LEVEL/finish/dwu.odb`` into ``build/LEVEL/handoff/``, where LEVEL is
``dwu`` or ``dwu_eco``, with the file names in the table below. The stamps,
logs and arc reports of the runs are kept apart in
``build/LEVEL/handoff_run/``. The model SDC, which both levels read, is kept
in ``build/dwu/handoff_run/``.

====================================================  ============  ================================
File                                                  View          Corners
====================================================  ============  ================================
``dwu.gds``                                           Layout        none
``dwu.lef``                                           Abstract      none
``dwu.v``                                             Netlist       none
``dwu_pins.txt``                                      Pin order     none
``dwu_SS.spef``, ``dwu_TT.spef``, ``dwu_FF.spef``     Parasitics    SS, TT and FF
``dwu_SS.lib``, ``dwu_TT.lib``, ``dwu_FF.lib``        Timing model  SS 0.63 V, TT 0.70 V, FF 0.77 V
``dwu_func.sdc``, ``dwu_shift.sdc``                   Constraints   none
====================================================  ============  ================================

The GDS is the finished layout as streamed. It contains the memory macros as
empty cells, because the kit has no layout of them. The netlist leaves out
the tap, fill and decap cells. The constraints of both levels are copies of
the functional and shift SDC of the block.

The pin-order file has one row for each signal port, with its edge, its
order along the edge, its name, its layer and its spacing in um. The order
counts from 1, from south to north on the west and east edges and from west
to east on the north and south edges. The spacing is measured from the
centre of the pin before it, and for the first pin of an edge from the
edge's start corner of the die. The file of each level must equal the
committed pin order, ``flow/dwu_pins.txt``. The supply pins are not listed,
because they are the M8 and M9 straps of Section 7.

Each corner is written in a session of its own that loads only that
corner's libraries, because with several corners loaded the fast model
takes the slow clock-to-output delays. The session extracts the routed
block with the level's rules, writes the SPEF and reads it back, so the
model is timed on the parasitics that are handed off. The kit's extraction
rules hold one model, so the three SPEF files of a level carry the same
resistance and capacitance, apart from rounding. The library is named after
the level and the corner (``dwu_SS``, ``dwu_eco_SS``), and the cell is
``dwu`` at both levels.

The models are read with a copy of the functional SDC from which the
``set_driving_cell`` line is removed, because the model would otherwise add
the delay of the BUFx4 driver to every arc. The copy is made at build time.
The models describe functional mode, with ``scan_en`` and ``test_mode`` at 0,
so the scan ports carry no arcs. Note that the models leave out the
exceptions given with ``-to``, which are the bounds on the scan outputs and
between the two clocks, so the arcs there take the tighter default check.
The memory macros have typical views only, and these are used at every
corner. The ``area`` of the model cell is the cell area, not the outline.

The delay arcs of a model carry no derate, so that the chip's own derate
applies to them. Its setup and hold constraints already contain the block's
derates, 5% on cells and wires and 10% on the macros, because a chip's
derate on cell delays does not reach a check. The early delays stand in the
timing groups that carry an ``sdf_cond``.

The session that writes a model also times the lowest bit of every port
group again, on the same parasitics and constraints, and writes the result
to ``arcs_CORNER.txt`` in the run folder. An output gets its latest and
earliest arrival from a register, and an input the setup and hold margin of
its worst path at the port, each with the clock and input transitions and
the output load of that session. A port group whose only constraint is a
maximum delay (``rst_n``, ``scan_in`` and ``scan_out``) is listed as bounded.

The figures below are read from the models of each level (runs R06 and
R09) and from the check of Section 8.2 (run R53). The first three rest on
the typical-only macro views and on the kit's one extraction model, so they
are estimates. The clock tree delays are those of the model at a clock
transition of 0 ps, without derate.

==============================================  =========================  =========================
Figure, SS / TT / FF                            dwu                        dwu_eco
==============================================  =========================  =========================
Minimum period of ``clk``, estimate             959.8 / 683.0 / 534.8 ps   978.0 / 699.3 / 557.0 ps
Latest clock tree delay of ``clk``, estimate    200.0 / 151.4 / 123.6 ps   201.3 / 152.3 / 124.2 ps
Earliest clock tree delay of ``clk``, estimate  149.9 / 117.0 / 96.3 ps    151.8 / 118.2 / 97.8 ps
Largest difference of a model arc               9.88 / 7.03 / 5.98 ps      0.75 / 0.59 / 0.44 ps
==============================================  =========================  =========================

8.2 Checks
----------

``make handoff-check`` compares the views of each level with each other, the
views of the ECO with those of the frozen block, and each model with the
timing of its own layout, as the table below shows. It fails when any
comparison fails or cannot be made.

====================  ===============================================================
View                  Compared
====================  ===============================================================
Netlist               only the module ``dwu``, without tap, fill or decap cells
Abstract              macro ``dwu``, signal pins and their directions equal to the
                      netlist's ports, supply pins present
Pin order             every row equal to the committed pin order, the spacing
                      within 0.5 nm
Pin positions         each port once, every spacing positive, and each pin at the
                      summed spacing on its edge with the layer and centre of its
                      shape in the abstract
Timing model          cell ``dwu``, every port with its netlist direction, clock
                      pins equal to the SDC's clocks, nominal voltage rising and
                      mean clock-to-output delay falling from SS to TT to FF
Model arcs            every row of the arc report within 5 ps of the model, and
                      every port group with a clocked arc in the model present in
                      the report
Parasitics            design ``dwu``, ports equal to the netlist's, every net and
                      instance named in the netlist, every net with two or more
                      connections annotated
Layout                one top cell ``dwu``, with the extent of the abstract's outline
Constraints           the model SDC without a ``set_driving_cell`` line, and each
                      level's functional SDC equal to it apart from that line
ECO abstract          outline, origin, every pin with its direction, use and shapes,
                      and the metal and via layers equal to the frozen block's
ECO timing model      at each corner, the pins and their directions, the buses with
                      their width and range, and the clock pins equal to the
                      frozen block's
====================  ===============================================================

The model is evaluated at the transitions and load of the arc report. A
delay arc is first scaled by the SDC's derate, 1.05 for the late and 0.95
for the early arcs, and a constraint is compared as it stands. The
tolerance of 5 ps covers the interpolation between the model's index
points, which leaves up to 0.75 ps at ``dwu_eco``, ``dwu_q256`` and
``dwu_q256_eco`` (run R53). It lies well below the errors that the
comparison is there to find, such as a view written at another corner (tens
of ps), a driver counted into every arc (about 25 ps) or a derate lost or
counted twice (about 10 to 20 ps on the port paths).

The check fails at the frozen block. The router's model writer leaves out
every path through the arc from ``CON`` to ``SN`` of the full adder, and the
latest rising path from ``tp_st_ready`` passes through that arc in one of
the frozen block's full adders. The models of ``dwu`` therefore give the
rising setup of ``tp_st_ready`` 9.9, 7.0 and 6.0 ps below its timed value
at SS, TT and FF (run R53). The ECO withdraws the full adders, so its
models are not affected.

The check must also fail on eleven faults, each planted in a copy of the
views by ``tests/cases/handoff_bad.py``. They are a pin dropped from the
frozen abstract, two names exchanged in the frozen pin-order file, an
output turned into an input in the frozen SS model, the frozen SS model
given as the FF model, a net renamed in the frozen SS parasitics, a model
SDC that keeps its driver, an ECO pin moved by 0.096 um, an input turned
into an output in the ECO's SS model, a bus of the ECO's SS model one bit
wider, a setup constraint of the ECO's SS model 8 ps too large and two rows
exchanged in the committed pin order.

The following are not checked. The abstract's obstructions are not
compared with the layout, and the implant layers are not compared between
the levels, because they follow the Vt mix that the ECO changes. Only the
lowest bit of each port group is compared with timing. The arcs of the
bounded ports, the combinational arcs from the two resets and the clock
pins' period and pulse-width limits are not compared. The report and the model
come from one session, so the comparison shows that the model matches the
timing of its layout, not that this timing is right, which is the sign-off's
task. No check reads which rules extracted the ECO's parasitics.

9. Kit-Update ECO
=================

The ECO replaced every withdrawn cell of the frozen block in place, moved
cells only to legalize them, routed the block again and repaired timing on
the kit update's scaled extraction (DWU Specification, Section 9). The table
below gives the replaced instances by class.

==================================  =========  ===========  =============
Class                               Instances  Method       Cells after
==================================  =========  ===========  =============
Sub-unit drive, legal drive exists  17,064     swapped      17,064
Sub-unit drive, wide NAND and NOR   1,057      remapped     2,114
Complex gate, three-high stack      7,715      remapped     18,742
Full adder or majority              145        remapped     375
SLVT flop, latch or clock gate      0          none         0
==================================  =========  ===========  =============

The counts are those of the census of the frozen block (run R53, ``make
eco-census``). The table below compares the two levels.

==========================================  ===================  ===================
Figure                                      ``dwu`` (R53)        ``dwu_eco`` (R53)
==========================================  ===================  ===================
Placed instances                            51,385               65,365
Utilization at the frozen outline           70.2%                82.8%
Withdrawn-cell instances                    25,981               0
Worst setup slack, SS                       +27.5 ps             +22.8 ps
Worst hold slack, FF, both modes            +7.6 ps              +10.7 ps
Insertion delay and skew of ``clk``, SS     225.6 / 27.5 ps      245.0 / 43.7 ps
Insertion delay and skew of ``clk``, FF     131.5 / 15.1 ps      151.0 / 33.1 ps
Power on the workload                       89.2 mW              91.1 mW
==========================================  ===================  ===================

The pins, the pin order, the outline and the twelve macros are the same at
both levels, and the netlist of the ECO is proved equal to the frozen
block's synthesized netlist and to the RTL. The register names and the scan
chains are unchanged, so test patterns and the register map hold for both.

10. What the Chip Must Do
=========================

The chip must do the following for either level:

1. Connect VDD and VSS to the block's M8 and M9 straps, which are its supply
   pins, from a chip grid over the block (Section 7).
2. Deliver ``clk`` to the block pin balanced to the neighbours' clock pins,
   and allow for the insertion delay of Section 2 in the chip's tree.
3. Drive ``clk`` and ``rg_clk`` from the tester's one source at 100 MHz in
   shift mode, with ``test_mode`` at 1. The shift constraints time the two
   clocks together and put no exception between them, and chain 11 passes
   from ``clk`` to ``rg_clk`` registers through a lockup latch.
4. Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.
5. Hold each reset input low across at least two rising edges of its clock,
   with that clock running (Interface Specification, Section 10.1).
6. Release ``rg_rst_n`` and run ``rg_clk`` whenever the core is to leave
   reset. The resets may be released in either order, and after a core
   reset the block does not take quads or tile commands until the ring slave
   has resent every core register (Section 3). The core keeps asking for the
   resend while it waits, and the ring slave repeats it, also after its own
   reset. ``rg_clk`` may stop at other times, and crossings then complete
   after it restarts.
7. Keep the chip's wire from the ``scan_in`` pins short. The shift-mode
   hold at FF from a ``scan_in`` pin to the head of its chain is at least
   +15.4 ps at the frozen level (``scan_in[4]``) and +22.2 ps at the ECO
   level (``scan_in[9]``). The worst shift-mode hold at FF inside the block
   is +7.6 ps at the frozen level and +10.7 ps at the ECO level.

11. Derivative dwu_q256
=======================

The derivative ``dwu_q256`` takes the place of the DWU in a shader core and
connects to the same neighbours, clocks, resets, ring and supplies. The
table below gives the points in which it differs from ``dwu`` (DWU
Specification, Section 14).

==========================================  ===========================  ===============================
Item                                        ``dwu``                      ``dwu_q256``
==========================================  ===========================  ===============================
Deferred queue                              128 entries, 4 macros        256 entries, 8 macros
Macros                                      12                           16
``pk_entry``, ``cr_entry``                  7 bits                       8 bits
Signal pins                                 541                          543
Cell name of the views                      ``dwu``                      ``dwu_q256``
Kit                                         release kit, updated by the  updated kit from synthesis on,
                                            ECO at ``dwu_eco``           no ECO
Extraction rules                            platform's (``dwu``),        the kit update's
                                            kit update's (``dwu_eco``)
Core outline                                154.710 x 103.140 um         181.062 x 120.690 um (R53)
Die outline                                 159.030 x 107.460 um         185.382 x 125.010 um
Macro estimate added to the sign-off power  28 mW                        40 mW (8 x 2.0 + 8 x 3.0)
==========================================  ===========================  ===============================

The round trip and tile size at which each level sustains one quad per clock
are given in the Interface Specification, Section 11.

11.1 Pins
---------

The derivative keeps the edges and the pin groups of Section 6, in the same
order along each edge, on a die that is 26.4 um wider and 17.6 um taller.
Its pin positions are in its own pin file, ``dwu_q256_pins.txt``, and in its
abstract. The ``cr_`` pins stand over the channel between the two queue
pairs of bank 0, centred 58.4 um from the west edge, and the two added entry
bits sit at the end of their groups.

11.2 Clocks
-----------

The table below gives the insertion delay and skew of both clocks at each
corner, extracted with the kit update's scaled rules (R53, ``make
clock-report LEVEL=dwu_q256``). The tree reaches 11,439 sinks of ``clk``,
among them the sixteen macros.

==========  ======  ============================
Clock       Corner  ``dwu_q256``, insertion / skew
==========  ======  ============================
``clk``     SS      284.0 / 66.5 ps
``clk``     TT      205.9 / 45.8 ps
``clk``     FF      162.6 / 34.3 ps
``rg_clk``  SS      103.1 / 3.8 ps
``rg_clk``  TT      74.7 / 3.5 ps
``rg_clk``  FF      59.6 / 3.6 ps
==========  ======  ============================

The insertion delay of ``clk`` at SS is 284.0 ps against 225.6 ps at
``dwu``, and the chip tree must allow for that where a DWU Q256 replaces a
DWU.

11.3 Power and IR Drop
----------------------

The table below splits the sign-off power of the derivative by group, on
the activity of its workload run at TT and 1 GHz (R53). The macro figure
holds the Liberty power of the sixteen macros on the workload, which is that
of run R13, and the estimate of the requirements, 8 x 2.0 + 8 x 3.0 = 40 mW.
The macro views are typical only, so the macro figure, the total and the
drop are estimates.

=========================================  ==================
Figure                                     ``dwu_q256``
=========================================  ==================
Total power at 1 GHz, workload             126.9 mW
Macros                                     106.8 mW
Macros, Liberty power on the workload      66.8 mW
Macros, estimate added per instance        40.0 mW
Sequential cells                           10.3 mW
Clock network                              5.1 mW
Combinational cells                        4.7 mW
Leakage power, all groups                  2.2 mW
Worst static IR drop, VDD                  1.73% (12.1 mV)
Worst static IR drop, VSS                  2.00% (14.0 mV)
=========================================  ==================

The worst drop of both rails is at the queue macros of bank 0 against the
north edge, macro 1 for VDD and macro 2 for VSS. The two-row queue keeps the
band near the density of ``dwu``, and the drop stays 0.5 points under the
limit of 2.5%.

11.4 Hand-off Views
-------------------

``make handoff`` writes the views of the derivative into
``build/dwu_q256/handoff`` under the cell name ``dwu_q256``: GDS, netlist,
SPEF and Liberty at SS, TT and FF (each corner from a session of its own,
extracted with the scaled rules), LEF, the SDC of each mode and the pin
file. ``make handoff-check`` holds them to each other and to the committed
pin order, as Section 8.2 describes for the other levels.

12. Functional ECO dwu_q256_eco
===============================

``dwu_q256_eco`` replaces ``dwu_q256`` in the chip under the same cell name,
``dwu_q256``, with the same pins, pin order, outline, clocks, resets, modes,
scan chains and supplies. It differs in the identifier and in the spare
cells (DWU Specification, Section 16). The table below gives the points in
which the two levels differ, from the sign-off run R53.

==========================================  ===================  ===================
Item                                        ``dwu_q256`` (R53)   ``dwu_q256_eco`` (R53)
==========================================  ===================  ===================
ID register                                 0x44570100           0x44570110
Spare cells                                 none                 455 in 35 clusters
Placed instances                            79,510               79,966
Cells added, removed, resized, moved        \-                   456, 0, 63, 0
Nets routed again                           \-                   323
Worst setup slack, SS                       +15.2 ps             +22.4 ps
Worst hold slack, FF, both modes            +9.0 ps              +9.0 ps
Utilization at the frozen outline           74.2%                74.4%
SLVT share of instances                     10.6%                10.6%
Power on the workload                       126.9 mW             126.9 mW
Worst static IR drop, VSS                   2.00%                2.00%
==========================================  ===================  ===================

The 456 added cells are the 455 spares and the one OR gate of the
identifier patch. The 63 resized cells changed only their threshold
voltage. The register names, the scan chains and the register map are
those of ``dwu_q256``, so its test patterns hold, and only a ring read of
ID returns a different value.

12.1 Identifier
---------------

ID reads 0x44570110. Bits 7:4 give the queue depth as 128 << value, here 256
entries (Interface Specification, Section 8.3). Release 1.1's ``dwu_q256``
reads 0x44570100, the value of a 128-entry queue.

12.2 Clocks
-----------

The ECO leaves the clock tree alone. The clock report gives the same
insertion delay of ``clk`` before and after the ECO, extracted with the
scaled rules, and skews that differ by 0.1 ps at most. After the ECO they
are 284.0 / 66.5 ps at SS, 205.9 / 45.7 ps at TT and 162.6 / 34.2 ps at FF
(R53, ``make clock-report LEVEL=dwu_q256_eco``, which runs on the start
database and on the ECO's). ``rg_clk`` also moves by 0.1 ps at most.

12.3 Power and IR Drop
----------------------

The table below splits the sign-off power of the ECO by group, on the
activity of its workload run at TT and 1 GHz (R53). The spare cells switch
nothing and add only their leakage. The macro figures are estimates, as for
``dwu_q256`` (Section 11.3).

=========================================  ==================
Figure                                     ``dwu_q256_eco``
=========================================  ==================
Total power at 1 GHz, workload             126.9 mW
Macros                                     106.8 mW
Sequential cells                           10.3 mW
Clock network                              5.1 mW
Combinational cells                        4.7 mW
Leakage power, all groups                  2.2 mW
Worst static IR drop, VDD                  1.73% (12.1 mV)
Worst static IR drop, VSS                  2.00% (14.0 mV)
=========================================  ==================

The worst drop of both rails stays at the queue macros of bank 0 against
the north edge, macro 1 for VDD and macro 2 for VSS.

12.4 Spare Cells
----------------

The 35 clusters each hold 2 INVx1, 1 INVx2, 1 BUFx2, 1 BUFx4, 1 NAND2x1,
1 NOR2x1, 1 AOI21x1, 1 OAI21x1 and 1 AO22x1 (RVT), a DFFASRHQNx1 flop with
asynchronous set and reset (LVT), and one TIELOx1 and one TIEHIx1 (RVT). An
AO22 with one of the inverters forms a 2:1 multiplexer. Every input is tied
to its cluster's tie cells (the flop is held in reset with its clock low),
every output is open, and every spare is dont_touch. The spare flops are in
no scan chain and on no clock net.

The table below gives the centre of each cluster in um from the die's
lower left corner. Cluster ``x<c>y<r>`` stands in column c and row r, and its
cells are named ``spare_x<c>y<r>_<kind><n>`` (kinds inv, buf, nand, nor,
aoi, oai, ao, tiehi, tielo), its flop ``spare_flop_x<c>y<r>``. Every site of
the rows lies within 18.5 um of a cluster's centre (R53, ``make spare-check
LEVEL=dwu_q256_eco``).

====  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Row   Column 1         Column 2         Column 3         Column 4         Column 5         Column 6         Column 7
====  ===============  ===============  ===============  ===============  ===============  ===============  ===============
5     15.0, 110.8      29.3, 111.1      62.2, 111.6      92.8, 110.7      113.1, 111.3     143.8, 110.7     170.3, 110.6
4     15.3, 86.6       29.0, 86.8       64.5, 86.9       92.8, 86.2       111.8, 87.2      143.9, 86.4      170.1, 86.7
3     15.3, 62.7       30.0, 62.6       64.5, 62.6       92.7, 62.5       112.0, 62.2      143.9, 62.5      170.2, 62.6
2     16.2, 37.6       41.0, 38.2       66.8, 38.8       92.1, 38.6       112.2, 38.5      143.9, 38.4      169.8, 38.9
1     15.4, 13.9       41.3, 14.2       66.9, 14.2       93.3, 14.3       118.8, 14.0      143.6, 14.1      170.9, 14.3
====  ===============  ===============  ===============  ===============  ===============  ===============  ===============

A fix in metal reconnects spare pins from a patch description with the
metal-only stage ``eco/dwu_q256_eco/metal.tcl``, which changes wires and
vias only (DWU Specification, Section 16.7). The spare gates are RVT, so a
metal fix on a 1 GHz path gets RVT speed, and a spare that a fix uses stays
dont_touch.

12.5 Hand-off Views
-------------------

``make handoff`` writes the views of the ECO into
``build/dwu_q256_eco/handoff`` under the cell name ``dwu_q256``: GDS,
netlist, SPEF and Liberty at SS, TT and FF (each corner from a session of
its own, extracted with the scaled rules), LEF, the SDC of each mode and the
pin file. ``make handoff-check LEVEL=dwu_q256_eco`` holds them to each
other and to the committed pin order of ``dwu_q256``.

13. Speed Grade dwu_q256_1g2
============================

The speed grade ``dwu_q256_1g2`` takes the place of ``dwu_q256`` or
``dwu_q256_eco`` in a shader core that runs at 1.2 GHz. It has their ports,
pins, pin order, outline, function and identifier (0x44570110), and its
views carry the cell name ``dwu_q256``. The table below gives the points in
which it differs from ``dwu_q256_eco`` (DWU Specification, Section 18).

==========================================  ===========================  ===============================
Item                                        ``dwu_q256_eco``             ``dwu_q256_1g2``
==========================================  ===========================  ===============================
Core clock ``clk``                          1000 ps                      833 ps
Crossing and ``rst_n`` bounds               1000 ps                      833 ps
Port budgets                                400, 550, 450, 500 ps        the same times
Build                                       ECO on ``dwu_q256``'s        from its RTL, on the updated kit
                                            routed database
RTL seen at the ports                       as ``dwu_q256``              the same function; a held write
                                                                         can be written later
Grid over the queue band                    the core grid                three M5 pairs per queue macro
Spare cells                                 35 clusters, ECO stage       40 clusters, placed in the flow
==========================================  ===========================  ===============================

13.1 Ports and RTL Changes
--------------------------

The grade has the function, the rates, the latency and the valid/ready
protocol of ``dwu_q256_eco``. Its RTL changes (DWU Specification, Section
18.4) are not seen at the ports but for one read rule. While the head of the
deferred queue awaits its combiner result, the grade reads the head's
successor from the queue whether or not the result comes, where
``dwu_q256_eco`` reads a held write that it sends ahead to the store. Such a
held write then reaches the store later, and ``qi_ready``, the pass/kill
outputs and the tile port can change in other clocks than at
``dwu_q256_eco`` under the same inputs. The answers and the stored depth and
stencil values are the same, and every rate goal holds. On streams
whose immediate quads come back to their words within the round trip, which
stall at every level, the grade can stall longer: one such stream ran at 241
quads per kiloclock against 634 at ``dwu_q256_eco`` (DWU Specification,
Section 18.4.7). With this rule alone given to the RTL of
``dwu_q256_eco``, every output of the grade carries that RTL's value in
every clock, which the lockstep comparison shows over the bench's runs
(``make grade-lockstep LEVEL=dwu_q256_1g2``). The neighbours keep the
budgets of Section 4 in time, and the asynchronous bounds are one core
period, 833 ps.

13.2 Clocks and Bounds
----------------------

``clk`` runs at 833 ps with the uncertainty and the budgets of the 1.0 GHz
levels. The table below gives the insertion delay and skew of both clocks at
each corner, extracted with the kit update's scaled rules (R56, ``make
clock-report LEVEL=dwu_q256_1g2``). The tree reaches 12,944 sinks of ``clk``,
among them the sixteen macros. The 25 registers that the combiner result
reaches within the clock take their clock through one or two more leaf
buffers. They are clocked apart for the input budget of the ``cr_`` pins
and listed as offset registers in the grade's sign-off configuration, the
other port registers stay within 7.7 ps of the mean arrival at SS, against
the bar of 5% of the period (DWU Specification, Section 18.6), and the
neighbours' budgets count from that mean as before.

==========  ======  ==================================
Clock       Corner  ``dwu_q256_1g2``, insertion / skew
==========  ======  ==================================
``clk``     SS      291.1 / 65.6 ps
``clk``     TT      211.1 / 46.5 ps
``clk``     FF      166.2 / 36.9 ps
``rg_clk``  SS      106.1 / 4.6 ps
``rg_clk``  TT      77.2 / 4.5 ps
``rg_clk``  FF      61.8 / 4.6 ps
==========  ======  ==================================

The insertion delay of ``clk`` at SS is 291.1 ps against 284.0 ps at
``dwu_q256_eco`` (R53), and the chip tree must allow for that where the
grade replaces it. Every asynchronous bound of the grade is one core period,
833 ps: the ring crossings both ways, the idle scan ports in functional mode
and the assertion of ``rst_n`` to every port handshake
(DWU Specification, Section 18.3). The chip's reset tree must therefore
bring ``rst_n`` to the block pin with the same timing as to the
neighbours, as at the 1.0 GHz levels.

13.3 Threshold Voltages
-----------------------

The table below gives the share of each threshold voltage among the placed
standard cells of the finished database, taps and fill left out (R53 and
R56). No flop, latch or clock gate is SLVT, and no withdrawn cell is used.

=========================  ==================  ==================
Threshold voltage          ``dwu_q256``        ``dwu_q256_1g2``
=========================  ==================  ==================
RVT                        64.4%               64.0%
LVT                        25.1%               26.9%
SLVT                       10.6%               9.2%
Placed instances           79,494              87,370
=========================  ==================  ==================

13.4 Power and IR Drop
----------------------

The table below splits the sign-off power of the grade by group, on the
activity of its workload run at TT and 1.2 GHz (R56). The macro figure
holds the macros' Liberty power on the workload and the specification's
estimate at 1.2 GHz, 8 x 2.4 + 8 x 3.6 = 48 mW. The macro views are
typical only, so the macro figure, the total and the drop are estimates.
The drop by group comes from the sign-off run's voltages (``make ir-groups
LEVEL=dwu_q256_1g2``).

=========================================  ==================
Figure                                     ``dwu_q256_1g2``
=========================================  ==================
Total power at 1.2 GHz, workload           155.1 mW
Macros                                     127.7 mW
Sequential cells                           14.8 mW
Clock network                              7.0 mW
Combinational cells                        5.7 mW
Leakage power, all groups                  2.2 mW
Worst static IR drop, queue macros         1.27% VDD, 1.26% VSS
Worst static IR drop, store macros         1.04% VDD, 1.11% VSS
Worst static IR drop, standard cells       1.00% VDD, 0.94% VSS
=========================================  ==================

The grid over the queue band has three M5 pairs over each queue macro, so
the worst drop falls from 2.00% at ``dwu_q256_eco`` to 1.28%, at queue
macro 1 of bank 0. The supply pins on M8 and M9 are those of
``dwu_q256``.

13.5 Spare Cells
----------------

The grade has the cell mix of the spare-cell plan of ``dwu_q256_eco``
(Section 12.4) on a grid of 8 x 5 clusters, one column more, because its
rows are fuller beside the queue macros: 40 clusters of 13 cells, 520 cells,
named and tied as there, placed in the flow after the clock tree. Every site
of the rows lies within 19.0 um of a cluster's centre (R56, ``make
spare-check LEVEL=dwu_q256_1g2``). The table below gives the place of each
cluster in um from the die's lower left corner, as the mean of its cells'
places on the finished database.

====  =============  =============  =============  =============  =============  =============  =============  =============
Row   Column 1       Column 2       Column 3       Column 4       Column 5       Column 6       Column 7       Column 8
====  =============  =============  =============  =============  =============  =============  =============  =============
5     13.8, 110.4    34.8, 110.3    64.2, 110.5    92.8, 111.4    106.3, 111.0   134.1, 110.7   143.9, 110.9   172.1, 110.2
4     14.3, 86.4     29.1, 87.0     61.4, 86.5     90.7, 87.0     104.3, 86.1    134.1, 86.7    143.8, 86.5    171.5, 86.6
3     16.1, 61.9     29.5, 63.0     59.7, 62.7     89.3, 62.6     104.6, 62.6    133.9, 62.5    143.7, 62.5    173.2, 62.3
2     13.8, 38.7     36.4, 38.2     57.6, 38.3     82.0, 37.6     106.6, 38.2    133.9, 38.3    143.9, 38.2    172.0, 38.5
1     13.8, 14.2     37.7, 14.5     59.1, 14.4     82.0, 14.3     104.5, 14.4    127.0, 14.0    147.4, 14.4    168.1, 13.7
====  =============  =============  =============  =============  =============  =============  =============  =============

A metal fix uses the spares as at ``dwu_q256_eco``. The metal-only stage of
that level has not been tried on the grade.

13.6 Hand-off Views
-------------------

``make handoff`` writes the views of the grade into
``build/dwu_q256_1g2/handoff`` under the cell name ``dwu_q256``: GDS,
netlist, SPEF and Liberty at SS, TT and FF (each corner from a session of
its own, extracted with the scaled rules, at the 833 ps clock), LEF, the
SDC of each mode and the pin file. ``make handoff-check LEVEL=dwu_q256_1g2``
holds them to each other and to the committed pin order of ``dwu_q256``,
and ``make pin-check LEVEL=dwu_q256_1g2`` compares the grade's signal pins
and die area with the finished database of ``dwu_q256``.

14. Low-Power Derivative dwu_q256_lp
====================================

The low-power derivative ``dwu_q256_lp`` takes the place of ``dwu_q256`` or
``dwu_q256_eco`` in a shader core at 1.0 GHz. It has their ports, pins, pin
order, outline, macro places, power grid, function and identifier
(0x44570110), and its views carry the cell name ``dwu_q256``. The clocks of
its sixteen macros are gated by bank and port, which takes the workload
power from 126.9 mW at ``dwu_q256_eco`` (R53) to 83.6 mW (R54). The table
below gives the points in which it differs from ``dwu_q256_eco`` (DWU
Specification, Section 20).

==========================================  ===========================  ===============================
Item                                        ``dwu_q256_eco``             ``dwu_q256_lp``
==========================================  ===========================  ===============================
Macro clocks                                free ``clk``                 8 clock gates, ICGx4
Build                                       ECO on ``dwu_q256``'s        from its RTL, on the updated kit
                                            routed database
RTL seen at the ports                       as ``dwu_q256``              the same in every clock
Power on the workload, whole run            126.9 mW (R53)               83.6 mW (R54)
Spare cells                                 35 clusters, ECO stage       35 clusters, placed in the flow
==========================================  ===========================  ===============================

14.1 Gate Map and Enable Rules
------------------------------

The table below gives the eight gates. Each enable opens its gate in every
clock that may access one of its macros and is formed from registers, so it
settles early in the clock. A macro's own ce, ``wen`` or ``ren`` still
selects each access, and a macro whose clock is stopped keeps its array and
its output register, as with the free clock and no access. The gates take
``scan_en`` on their test enable, so in shift mode every macro is clocked as
before. The cycle argument of each enable is in the DWU Specification,
Section 20.5.

=============================================  ====================  ============================================
Gate                                           Macros                Opens for
=============================================  ====================  ============================================
``u_store.g_bank_gate[b].u_gate``, b = 0 to 3  store 2b and 2b+1     tile-port read or write of bank b, a quad
                                                                     in HR with words on bank b, a test write to
                                                                     bank b, a commit request for bank b
``u_defer_queue.g_port_gate[b].u_write_gate``  ``wclk`` of queue     an install to bank b
                                               4b to 4b+3
``u_defer_queue.g_port_gate[b].u_read_gate``   ``rclk`` of queue     the head in bank b installed and not read,
                                               4b to 4b+3            or the successor in bank b installed while
                                                                     the head is loaded, a result is held or the
                                                                     head is a hole, or the entry in bank b that
                                                                     the held-write scan has found
=============================================  ====================  ============================================

14.2 Duty on the Workload
-------------------------

The table below gives the share of clocks in which each gate is open, over
the bench's whole workload run and over its steady window (1,736 to 3,783
ns), measured on the RTL with the level's enables (R34, ``make gate-duty
LEVEL=dwu_q256_eco``). Each open clock costs 1.345 pJ a macro clock pin.

=======================  ====  ============  ============
Gate                     Pins  Whole run     Steady window
=======================  ====  ============  ============
Store bank 0             2     43.4%         60.4%
Store bank 1             2     40.0%         60.8%
Store bank 2             2     40.5%         61.6%
Store bank 3             2     40.2%         61.6%
Queue write, bank 0      4     28.7%         50.0%
Queue write, bank 1      4     28.2%         44.8%
Queue read, bank 0       4     31.4%         48.1%
Queue read, bank 1       4     30.9%         51.9%
=======================  ====  ============  ============

In a clock of full traffic all eight store pins can run, in the overlapped
store-and-clear swap of the tile port (432 clocks of the steady window),
and twelve queue pins where the head crosses a bank. A chip team that sizes
the block's supply for the worst clock must therefore take all 24 macro
clock pins as running, as at ``dwu_q256_eco``. The saving is in the average
power.

14.3 Power by Group and Unit
----------------------------

The table below splits the sign-off power of the level by group, on the
activity of its workload run at TT and 1.0 GHz (R54, ``make power-split
LEVEL=dwu_q256_lp``), beside that of ``dwu_q256_eco`` (R53), and gives the
power over the bench's steady window from the project's own run of the
same analysis (``make steady-power``, run R36), which no sign-off
configuration holds. The macro figures include the specification's
estimates of 2.0 mW a store macro and 3.0 mW a queue macro, 40 mW in all,
whatever the gating.

=========================================  ===============  ===============  ===============  ===============
Group                                      eco, whole, R53  lp, whole, R54   eco, steady      lp, steady
=========================================  ===============  ===============  ===============  ===============
Total                                      126.9 mW         83.6 mW          126.5 mW         95.9 mW
Macros                                     106.8 mW         63.9 mW          106.8 mW         76.4 mW
Sequential cells                           10.3 mW          10.3 mW          9.2 mW           9.1 mW
Clock network                              5.1 mW           4.7 mW           4.3 mW           4.5 mW
Combinational cells                        4.7 mW           4.6 mW           6.1 mW           5.8 mW
Leakage power, all groups                  2.2 mW           2.2 mW           2.1 mW           2.1 mW
=========================================  ===============  ===============  ===============  ===============

By unit, over the whole run, the queue takes 38.4 mW and the store 26.6 mW
(R54), against 68.6 mW and 39.2 mW at ``dwu_q256_eco`` in run R35. The other
units take 2.7 mW (hold queue), 2.2 mW (pass/kill FIFO), 1.7 mW (tag array),
1.2 mW (tile port), 1.2 mW (test pipeline), 3.2 mW (commit unit) and 4.6 mW
(clock tree), all R54. The eight gates and their 24 pin buffers take
0.17 mW (R35).
The macro views are typical only, so the macro figures, the totals and the
drop below are estimates.

14.4 IR Drop by Group
---------------------

The table below gives the worst static drop of each group of instances on
each rail, from the sign-off run's voltages (R54, ``make ir-groups
LEVEL=dwu_q256_lp``). The grid is that of ``dwu_q256``, and the drop falls
with the power, from 2.00% at ``dwu_q256_eco``. The sign-off ir check,
which counts from the nominal 0.70 V, gives 1.01% on VDD at a clock buffer
east of the store and 1.13% on VSS at queue macro 2.

==================  ===================  ===================
Group               VDD                  VSS
==================  ===================  ===================
Queue macros        0.96% (6.8 mV)       1.13% (7.9 mV)
Store macros        0.60% (4.2 mV)       0.65% (4.5 mV)
Standard cells      1.00% (7.0 mV)       0.99% (6.9 mV)
==================  ===================  ===================

14.5 Clocks
-----------

The table below gives the insertion delay and skew of both clocks at each
corner, with the 24 gated macro pins among the 11,439 sinks of ``clk``,
extracted with the kit update's scaled rules (R54, ``make clock-report
LEVEL=dwu_q256_lp``). Each gate stands at the middle of its macros' clock
pins and drives one buffer at each of them. At SS the 16 gated queue pins
arrive at 240.7 to 248.0 ps and the 8 store pins at 221.3 to 239.1 ps,
against a mean of 237.9 ps over the sinks of ``clk``. The port registers of
``clk`` keep within 46.6 ps of their mean, against the bar of 50 ps
(R54, sign-off clocks check). The insertion delay of ``clk`` at SS is
284.5 ps against 284.0 ps at ``dwu_q256_eco`` (R53), and the chip tree must
allow for the difference where the level replaces it.

==========  ======  ==================================
Clock       Corner  ``dwu_q256_lp``, insertion / skew
==========  ======  ==================================
``clk``     SS      284.5 / 63.2 ps
``clk``     TT      209.5 / 47.8 ps
``clk``     FF      167.9 / 39.2 ps
``rg_clk``  SS      105.5 / 4.2 ps
``rg_clk``  TT      76.2 / 4.5 ps
``rg_clk``  FF      60.4 / 4.8 ps
==========  ======  ==================================

14.6 Spare Cells and Hand-off Views
-----------------------------------

The level has the spare-cell plan of ``dwu_q256_eco`` (Section 12.4), 455
cells in 35 clusters, placed in the flow after the clock tree, with every
site of the rows within 18.0 um of a cluster's centre (R54, ``make
spare-check LEVEL=dwu_q256_lp``). The metal-only stage of ``dwu_q256_eco``
has not been tried on the level. ``make handoff`` writes its views into
``build/dwu_q256_lp/handoff`` under the cell name ``dwu_q256``: GDS,
netlist, SPEF and Liberty at SS, TT and FF (each corner from a session of
its own, extracted with the scaled rules), LEF, the SDC of each mode and
the pin file. ``make handoff-check LEVEL=dwu_q256_lp`` holds them to each
other and to the pin order of ``dwu_q256``, and ``make pin-check
LEVEL=dwu_q256_lp`` compares its 543 signal pins and its die area with the
finished database of ``dwu_q256``.

15. Compact Derivative dwu_q256_compact
=======================================

The compact derivative ``dwu_q256_compact`` has the function, ports, pin
order, identifier (0x44570110), clocks and macro clock gates of
``dwu_q256_lp`` in an outline 16.2% smaller, so it can take the place of
``dwu_q256_lp`` in a shader core of a smaller floorplan. Its views carry the
cell name ``dwu_q256_compact``, because its abstract and pins differ, and a
chip library can hold both levels. The table below gives the points in
which it differs from ``dwu_q256_lp`` (DWU Specification, Section 22).

==========================================  ===========================  ===============================
Item                                        ``dwu_q256_lp`` (R54)        ``dwu_q256_compact`` (R49)
==========================================  ===========================  ===============================
Cell name of the views                      ``dwu_q256``                 ``dwu_q256_compact``
LEF size                                    185.382 x 125.010 um         169.56 x 114.48 um
Die area                                    23,175 um2                   19,411 um2
Core, utilization at the end                181.062 x 120.690 um, 74.1%  165.24 x 110.16 um, 74.7%
Store columns, x of the macros              114.750 and 146.502 um       98.928 and 130.680 um
Queue pairs, x of the west macros           32.724 and 67.176 um         24.840 and 59.292 um
Lowest store macro, lowest queue macro      y = 30.0 and 53.5 um         y = 19.4 and 43.0 um
Power grid over the queue macros            core grid                    three M5 pairs a macro
Wire length                                 671,916 um                   439,189 um
==========================================  ===========================  ===============================

Both columns of store macros still stand against the north edge of the core
with their pins facing west, and the queue rows against the north edge west
of them, so the macros keep their order and orientation and move with the
outline. The macro coordinates are those of each level's finished DEF.

15.1 Pins
---------

The pins keep the edges, order, layers and shapes of ``dwu_q256``, and their
places are those of the level's own pin file, ``dwu_q256_compact_pins.txt``,
which ``make handoff`` writes beside the views. The first pin of each group
moves with the outline as the table below gives, and the pitch within each
group is unchanged. ``make pin-check LEVEL=dwu_q256_compact`` holds the 543
signal pins to the direction, edge, order, layer and shape of those of
``dwu_q256``.

================================  ====================  ====================
First pin                         ``dwu_q256``          ``dwu_q256_compact``
================================  ====================  ====================
``qi_valid``, west edge           8.028 um              8.028 um
``cr_entry[0]``, north edge       54.684 um             46.812 um
``tp_ld_data[0]``, east edge      27.564 um             17.052 um
``scan_in[0]``, south edge        75.180 um             67.596 um
================================  ====================  ====================

15.2 Clocks
-----------

The table below gives the insertion delay and skew of both clocks at each
corner over every sink, the 24 gated macro pins among the 10,240 of ``clk``,
extracted with the kit update's scaled rules (R49, ``make clock-report
LEVEL=dwu_q256_compact``). At SS the 16 gated queue pins arrive at 219.9 to
229.1 ps and the 8 store pins at 216.9 to 228.8 ps, against a mean of
224.8 ps, and the port registers of ``clk`` keep within 31.1 ps of their
mean (sign-off clocks check). The insertion delay of ``clk`` at SS is
254.0 ps against 284.5 ps at ``dwu_q256_lp`` (R54).

==========  ======  =====================  ==========================
Clock       Corner  ``dwu_q256_lp`` (R54)  ``dwu_q256_compact`` (R49)
==========  ======  =====================  ==========================
``clk``     SS      284.5 / 63.2 ps        254.0 / 48.7 ps
``clk``     TT      209.5 / 47.8 ps        189.0 / 39.9 ps
``clk``     FF      167.9 / 39.2 ps        154.1 / 36.6 ps
``rg_clk``  SS      105.5 / 4.2 ps         110.8 / 2.9 ps
``rg_clk``  TT      76.2 / 4.5 ps          80.2 / 2.6 ps
``rg_clk``  FF      60.4 / 4.8 ps          63.4 / 2.6 ps
==========  ======  =====================  ==========================

15.3 Power and IR Drop
----------------------

The table below gives the sign-off power of the level by group on the
workload run at TT (R49, ``make power-split LEVEL=dwu_q256_compact``) and
over the bench's steady window from the project's own run of the same
analysis (R41, and R36 for ``dwu_q256_lp``), beside those of
``dwu_q256_lp`` (R54 for the whole run). The power follows the function.
The whole-run total of ``dwu_q256_lp`` in R54 is 1.2 mW above that of the
compact level, whose figures are those of R49, before the write hold and
the commit order. By unit the queue takes 38.4 mW and the store 26.6 mW, as
at ``dwu_q256_lp`` in R54.

=========================================  ===============  ===============  ===============  ===============
Group                                      lp, whole, R54   compact, whole   lp, steady       compact, steady
=========================================  ===============  ===============  ===============  ===============
Total                                      83.6 mW          82.4 mW          95.9 mW          95.7 mW
Macros                                     63.9 mW          63.9 mW          76.4 mW          76.4 mW
Sequential cells                           10.3 mW          9.7 mW           9.1 mW           9.1 mW
Clock network                              4.7 mW           4.7 mW           4.5 mW           4.2 mW
Combinational cells                        4.6 mW           4.1 mW           5.8 mW           5.9 mW
Leakage power, all groups                  2.2 mW           2.1 mW           2.1 mW           2.1 mW
=========================================  ===============  ===============  ===============  ===============

The table below gives the worst static drop of each group on each rail
(R49, ``make ir-groups LEVEL=dwu_q256_compact``). The cells below the queue
band and west of the store, where the tag array stands, form a group of
their own. The queue-band grid feeds each queue macro through three M5
pairs, so the queue macros drop less than at ``dwu_q256_lp``, whose figures
are those of R54.

==================  ===================  ===================  =====================
Group               VDD                  VSS                  ``dwu_q256_lp`` (R54)
==================  ===================  ===================  =====================
Queue macros        0.60% (4.2 mV)       0.71% (5.0 mV)       0.96%, 1.13%
Store macros        0.61% (4.3 mV)       0.66% (4.6 mV)       0.60%, 0.65%
Tag-array cells     0.46% (3.2 mV)       0.50% (3.5 mV)       not a group
Standard cells      0.53% (3.7 mV)       0.71% (5.0 mV)       1.00%, 0.99%
==================  ===================  ===================  =====================

The macro views are typical only, so the macro figures, the totals and the
drop are estimates that rest on the specification's 2.0 mW a store macro
and 3.0 mW a queue macro.

15.4 Spare Cells and Hand-off Views
-----------------------------------

The level has the spare-cell plan of ``dwu_q256_eco``, 455 cells in 35
clusters on the 7 x 5 grid of its own core, 0.85% of the instances, with
every site of the rows within 18.7 um of a cluster's centre (``make
spare-check LEVEL=dwu_q256_compact``). ``make handoff`` writes its views
into ``build/dwu_q256_compact/handoff`` under the cell name
``dwu_q256_compact``: GDS, netlist, SPEF and Liberty at SS, TT and FF, LEF,
the SDC of each mode and the pin file, and ``make handoff-check
LEVEL=dwu_q256_compact`` holds them to each other and to the level's pin
order.

16. Three-Buffer Derivative dwu_q256_3buf
=========================================

The three-buffer derivative ``dwu_q256_3buf`` has the function, ports, pin
order, clocks and 256-entry queue of ``dwu_q256_lp``, with a third tile
buffer of four more store macros, so that a stream of light tiles runs at
nearly one quad per clock (DWU Specification, Section 24). Its views carry
the cell name ``dwu_q256_3buf``, because its function, abstract and pins
differ, and a chip library can hold it beside the other levels. The table
below gives the points in which it differs from ``dwu_q256_lp``.

==========================================  ===========================  ===============================
Item                                        ``dwu_q256_lp`` (R54)        ``dwu_q256_3buf`` (R54)
==========================================  ===========================  ===============================
Cell name of the views                      ``dwu_q256``                 ``dwu_q256_3buf``
ID                                          0x44570110                   0x44570111
Tile buffers, store macros                  2, 8                         3, 12
Command orders taken                        two-buffer                   two-buffer and three-buffer
LEF size                                    185.382 x 125.010 um         199.152 x 134.190 um
Die area                                    23,175 um2                   26,724 um2
Core, utilization at the end                181.062 x 120.690 um, 74.1%  194.832 x 129.870 um, 72.2%
Store columns, x of the macros              114.750 and 146.502 um       96.768, 128.520 and 160.272 um
Queue pairs, x of the west macros           32.724 and 67.176 um         23.760 and 58.212 um
Lowest store macro, lowest queue macro      y = 30.0 and 53.5 um         y = 39.1 and 62.6 um
Macro clock gates, gated pins               8, 24                        10, 28
Power grid over the queue macros            core grid                    three M5 pairs a macro
Wire length                                 671,916 um                   792,883 um
==========================================  ===========================  ===============================

The three store columns stand against the north edge of the core with their
pins facing west, buffer 0 in the west and buffer 2 in the east, and the
queue rows against the north edge west of them. The macro coordinates are
those of the level's finished DEF (R54).

16.1 Command Order and Identifier
---------------------------------

The level takes the two-buffer order of Section 5.3 and the three-buffer
order, prepare 0, prepare 1, prepare 2, release 0, prepare 3, release 1,
and so on. In the two-buffer order it behaves at its ports as
``dwu_q256_lp``, apart from ID and the clocks in which a store waits behind
a prepare at ``dwu_q256_lp`` (DWU Specification, Section 24.7). The
three-buffer order blocks the tile port of every two-buffer level, the
released levels among them, at its third prepare until a core reset.
Software therefore reads ID and uses the three-buffer order only where
bits 3:0 read 1, as they do at this level (0x44570111). After a core reset,
which marks all three buffers empty, the tile engine starts again from
prepare 0.

16.2 Pins
---------

The pins keep the edges, order, layers and shapes of ``dwu_q256``, and their
places are those of the level's own pin file, ``dwu_q256_3buf_pins.txt``,
which ``make handoff`` writes beside the views. The first pin of each group
moves with the outline as the table below gives, and the pitch within each
group is unchanged. ``make pin-check LEVEL=dwu_q256_3buf`` holds the 543
signal pins to the direction, edge, order, layer and shape of those of
``dwu_q256``.

================================  ====================  ====================
First pin                         ``dwu_q256``          ``dwu_q256_3buf``
================================  ====================  ====================
``qi_valid``, west edge           8.028 um              8.028 um
``cr_entry[0]``, north edge       54.684 um             45.996 um
``tp_ld_data[0]``, east edge      27.564 um             36.732 um
``scan_in[0]``, south edge        75.180 um             82.092 um
================================  ====================  ====================

16.3 Clocks
-----------

The table below gives the insertion delay and skew of both clocks at each
corner over every sink, the 28 gated macro pins among the 11,753 of ``clk``,
extracted with the kit update's scaled rules (R54 at both levels, ``make
clock-report LEVEL=dwu_q256_3buf``). Each store column's four pins are given
on their own below the table. The port registers of ``clk`` keep within
44.1 ps of their mean, against the bar of 50 ps (R54, sign-off clocks
check).

==========  ======  ===================  ======================
Clock       Corner  ``dwu_q256_lp``      ``dwu_q256_3buf``
==========  ======  ===================  ======================
``clk``     SS      284.5 / 63.2 ps      284.3 / 68.4 ps
``clk``     TT      209.5 / 47.8 ps      203.2 / 44.0 ps
``clk``     FF      167.9 / 39.2 ps      161.2 / 33.6 ps
``rg_clk``  SS      105.5 / 4.2 ps       112.3 / 5.2 ps
``rg_clk``  TT      76.2 / 4.5 ps        81.8 / 5.3 ps
``rg_clk``  FF      60.4 / 4.8 ps        65.3 / 5.4 ps
==========  ======  ===================  ======================

=========================  ===================  ===================  ===================
Gated pins                 SS                   TT                   FF
=========================  ===================  ===================  ===================
Store column of buffer 0   228.8 to 234.6 ps    165.7 to 172.1 ps    131.8 to 138.4 ps
Store column of buffer 1   228.7 to 234.6 ps    166.5 to 172.5 ps    132.9 to 139.0 ps
Store column of buffer 2   246.0 to 246.6 ps    182.6 to 183.2 ps    147.6 to 148.2 ps
Queue macros, 16 pins      241.0 to 250.2 ps    172.8 to 180.8 ps    136.2 to 143.6 ps
Mean of the ``clk`` sinks  238.4 ps             174.1 ps             139.1 ps
=========================  ===================  ===================  ===================

The east column arrives last of the store columns, up to 8.2 ps after the
mean at SS, with its four pins within 0.6 ps of each other. A gate moves up
the tree only where that brings its macros nearer the mean (DWU
Specification, Section 24.12). The insertion delay of ``clk`` at SS is
284.3 ps against 284.5 ps at ``dwu_q256_lp``.

16.4 Power and IR Drop
----------------------

The table below gives the sign-off power of the level by group on the
workload run at TT (R54, ``make power-split LEVEL=dwu_q256_3buf``) and over
the bench's steady window from the project's own run of the same analysis
(``signoff/dwu_q256_3buf_steady.toml``, only the power check, R44, and R36
for ``dwu_q256_lp``), beside those of ``dwu_q256_lp`` (R54 for the whole
run). The macro figures include the specification's estimates of 2.0 mW a
store macro and 3.0 mW a queue macro, 48 mW for the twenty macros whatever
the gating, against 40 mW for sixteen. The estimates of the four store
macros more give 8.0 mW of the power that the level adds over the whole run.
By unit the store takes 35.5 mW (26.6 mW at ``dwu_q256_lp``) and the queue
38.4 mW (38.4 mW), both in R54.

=========================================  =================  =================  =================  =================
Group                                      lp, whole, R54     3buf, whole, R54   lp, steady         3buf, steady
=========================================  =================  =================  =================  =================
Total                                      83.6 mW            93.2 mW            95.9 mW            105.2 mW
Macros                                     63.9 mW            72.4 mW            76.4 mW            84.9 mW
Sequential cells                           10.3 mW            10.4 mW            9.1 mW             9.3 mW
Clock network                              4.7 mW             5.2 mW             4.5 mW             4.5 mW
Combinational cells                        4.6 mW             5.3 mW             5.8 mW             6.5 mW
Leakage power, all groups                  2.2 mW             2.7 mW             2.1 mW             2.6 mW
=========================================  =================  =================  =================  =================

The table below gives the worst static drop of each group on each rail
(R54, ``make ir-groups LEVEL=dwu_q256_3buf``). Each store column is a group
of its own, from west to east, and the cells below the queue band and west of
the store, where the tag array stands, form another. The queue-band grid
feeds each queue macro through three M5 pairs, as at ``dwu_q256_compact``.
The worst drop of both rails lies among the standard cells. The sign-off
ir check gives 0.79% on each rail at a clock buffer in the channel between
the two queue pairs.

==================================  ===================  ===================  ===================
Group                               VDD                  VSS                  ``dwu_q256_lp``
==================================  ===================  ===================  ===================
Queue macros                        0.58% (4.1 mV)       0.61% (4.3 mV)       0.96%, 1.13%
Store column 1, buffer 0            0.46% (3.2 mV)       0.48% (3.4 mV)       0.60%, 0.65%
Store column 2, buffer 1            0.50% (3.5 mV)       0.51% (3.5 mV)       (both columns)
Store column 3, buffer 2            0.47% (3.3 mV)       0.48% (3.4 mV)       not present
Tag-array cells                     0.35% (2.4 mV)       0.40% (2.8 mV)       not a group
Standard cells                      0.78% (5.4 mV)       0.79% (5.5 mV)       1.00%, 0.99%
==================================  ===================  ===================  ===================

The macro views are typical only, so the macro figures, the totals and the
drop are estimates that rest on the specification's 2.0 mW a store macro
and 3.0 mW a queue macro.

16.5 Spare Cells, Utilization and Hand-off Views
------------------------------------------------

The level has the cluster plan of ``dwu_q256_eco`` with an eighth column,
because its outline is larger. Its 520 spare cells stand in 40 clusters of
13 on an 8 x 5 grid over its own core, 0.62% of the other instances, with
every site of the rows within 18.25 um of a cluster's centre (R54, ``make
spare-check LEVEL=dwu_q256_3buf``). The clusters hold the cells of
Section 12.4 and are named and tied as there. The cells fill 72.2% of the
core at the end (R54), and the level was sized at 54% of its first
synthesis, as the requirements ask. ``make handoff`` writes its views into
``build/dwu_q256_3buf/handoff`` under the cell name ``dwu_q256_3buf``: GDS,
netlist, SPEF and Liberty at SS, TT and FF, LEF, the SDC of each mode and
the pin file, and ``make handoff-check LEVEL=dwu_q256_3buf`` holds them to
each other and to the level's pin order. Each timing view is written in a
run of its own corner.

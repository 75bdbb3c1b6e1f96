.. ----------------------------------------------------------------------
.. r50_write_hold.rst
.. Write hold for mixed streams, bench and layout trials
.. ----------------------------------------------------------------------

=====================================================
R50 Write Hold for Mixed Streams
=====================================================

1. Run
======

The layered phases of the round_trip run (commit eb2c937) showed mixed
streams of alpha-tested and immediate quads far below one quad per clock.
The write hold of the DWU Specification, Sections 3.4 and 3.5, was built in
the shared RTL in steps, each judged by the bench runs of ``dwu`` and
``dwu_q256`` with the simulator at 4 threads. Every step that changed a
critical path was laid out with ``make finish LEVEL=dwu`` and ``make finish
LEVEL=dwu_q256`` at 8 layout threads, and judged at global route. The rate
over round trips came from scratch copies of the mixed and layered case sets
written by the case generator with its bound lowered, which are not kept.

2. Before
=========

The round_trip run of commit eb2c937 gave, in quads per kiloclock:

.. code-block:: text

   mixed, kinds in layers of 256 at a round trip of 127: 771 quads per kiloclock   (dwu)
   mixed, kinds in layers of 256 at a round trip of 249: 668 quads per kiloclock   (dwu_q256)
   mixed, kinds drawn per quad at a round trip of 249: 925 quads per kiloclock     (dwu_q256)
   longest result wait on one bank, quarter alpha-tested: 36 clocks

3. Cause and Fix
================

Both banks are busy in every clock of such a stream, one read and one write
per quad. For one round trip after an alpha-tested layer the commits of that
layer and the test writes of the next need the same write slot. The test
write went first, so the commits filled the eight write slots and took read
slots after 32 clocks. The fix holds the younger write, the immediate quad's,
in the deferred queue, in entries that the commits leave free, and lets the
older write take the bank.

The steps and what each showed:

============================================  ====================================================
Step                                          Finding
============================================  ====================================================
Hold chosen as the quad entered HR            Layers at 127 clocks rose to 996, at 249 to 991.
                                              Random mix at 249 fell to 984: held writes waited
                                              in order behind tentative entries.
Exact count of free entries for a hold        128 entries: every phase 1000.
Search that sends held writes ahead           256 entries at 249: 992, 992, 995.
Hold chosen in RD, late hit in HR             The choice came one clock after the slot filled.
Results waiting behind held writes            One-bank stream, a quarter alpha-tested: 60 clocks.
Results applied in place                      Longest result wait 0 clocks in every phase.
Model counterexample (two immediate quads     A quad does not hold while a quad in read or HR
on one word)                                  covers one of its words.
Searches by ripple loops                      Synthesis of the speed grade missed by about 2 ns;
                                              trees of two-way choices and a registered search.
Scanned write shared the head's data path     cr_entry into the slot data, -101 ps at global
                                              route at dwu; scanned writes take the second free
                                              slot instead, and the slot order keeps them behind.
Both pushes in one clock                      Two slots of equal age; the front pick was not
                                              one-hot and stored wrong data. An assertion now
                                              checks it.
Read address behind the release               -75 ps at dwu_q256; the release on the pins now
                                              makes the last choice, after the early releases.
Front choice waiting for the lanes            -213 ps at dwu_q256; the choice takes the hold
                                              conditions without the written pixels.
============================================  ====================================================

Two ideas were measured and dropped. Letting a quad pass a write that its
bank takes in that clock gave 1000 in every phase at 249 clocks, but also
one quad per clock at 250 clocks in the overdraw run, whose locked case set
requires 250 to fall below. Placing a commit ahead of the slots in its first
clock, by a choice at the front register, made layers at 127 clocks fall to
809.

4. After
========

At the committed RTL (0f8d23c) the bench runs of ``dwu`` and ``dwu_q256``
pass, and the mixed phases give, in quads per kiloclock:

============================================  ============  ============
Phase                                         ``dwu``       ``dwu_q256``
============================================  ============  ============
Kinds at random per quad, round trip 20       1000          1000
Kinds in blocks of 32, round trip 20          1000          1000
Layers of 256 quads, round trip 20            1000          1000
Kinds at random per quad, 127 / 249 clocks    1000          984
Kinds in blocks of 32, 127 / 249 clocks       1000          984
Layers of 256 quads, 127 / 249 clocks         1000          995
Longest result wait, one_bank phase           0             0
============================================  ============  ============

The scratch case sets gave 1000 in every mixed phase at 27, 40, 64, 77, 100
and 126 clocks at ``dwu``, and at 49, 64, 100, 150, 200, 230, 240, 243, 244
and 245 clocks at ``dwu_q256``. At ``dwu_q256`` the lowest phase gave 996 at
246 clocks, 992 at 247 and 990 at 248.

The layouts of the committed RTL met setup and hold at the flow's finish:
``dwu`` +11.2 ps setup at SS and +6.4 ps hold at FF, ``dwu_q256`` +2.1 ps and
+1.7 ps. Release run R51 judges
every level with the sign-off command.

5. Left Open
============

At ``dwu_q256`` from 246 to 249 clocks a commit must be written in the clock
after its result, and a few commits a tile meet a write slot on their bank
or an immediate quad that chose to write a clock earlier. The goal stays in
``tb/pending`` for the 256-entry levels.

.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst
.. First synthesis count and the queue depth
.. ----------------------------------------------------------------------

=====================================
R01 First Synthesis and Queue Depth
=====================================

1. Run
======

The first synthesis of the complete RTL (commit d978753, script of f4856a5) read the
SS Liberty of LVT, RVT and SLVT cells with the macros' views last, kept every register
and the 128 instantiated clock gates, and ran on 4 threads in 28 s. The netlist was
proved equal to the RTL.

The table below gives the counts from ``build/dwu/synth/counts.txt``.

=================================  ===========
Figure                             Value
=================================  ===========
Cells, macros and ties included    27,873
Flops                              7,857
Clock gates                        128
Macros                             12
Area, cells and macros             7,827.0 um2
SLVT share of instances            4.7%
Estimated setup slack at 1000 ps   +3 ps
=================================  ===========

2. Decision
===========

The queue depth stays at 128, although the count lies well under the planned 50,000
instances. Each deferred entry holds the new and the test-time value of all four pixels
(256 bits over the four queue macros), and only a depth of 128 leaves room for that in
the stated memories. With it, a commit never reads the store, so kills that split a store
word cost nothing and every kill pattern keeps one quad per clock. At 256 entries of 128
bits such a word needs a read, and the plan's own arithmetic put the rate at two thirds
of a quad per clock for those streams. No logic is added to reach a size.

The corrected planned size is about 36,000 placed instances before the clock tree, and
the plan's Section on size and outline records it with this run.

3. Notes
========

The latest path of the estimate ran from the forwarding register of the test pipeline
through the lanes into the landing slots. An earlier snapshot of the RTL missed the clock
by 93 ps on the path from the landing pointer to ``pk_valid``, which was not registered.
R02 records the change that made ``pk_valid`` a flop.

Of the 27,861 standard cells, 18,075 are sub-unit drives and 38 are full adders or
majority cells, which the kit update withdraws. They are left for the ECO, because the
frozen block is built on the installed kit.

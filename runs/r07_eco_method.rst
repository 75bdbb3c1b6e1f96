.. ----------------------------------------------------------------------
.. r07_eco_method.rst
.. Census of the withdrawn cells and the ECO method
.. ----------------------------------------------------------------------

==========================================
R07 Kit-Update Census and ECO Method
==========================================

1. Run
======

``make eco-census`` ran at commit a4d41be with 4 layout threads on the
routed database of the signed-off block (R05). It read the withdrawn-cell
list, the replacement table and the scaled extraction rules that
``make kit-update`` wrote from the installed kit. The census took about
25 seconds after the kit update. Its bad case, ``make eco-census-bad``,
removes the entry of OAI22xp33_ASAP7_75t_R from a copy of the replacement
table and failed as it must:

.. code-block:: text

   eco census: FAIL, no replacement for OAI22xp33_ASAP7_75t_R (6875 instances)
   eco census: FAIL, 1 withdrawn masters of the database have no replacement in .../replacements_bad.tcl

The census is a report, not a check of the targets. It only fails when a
figure cannot be computed or a withdrawn master has no replacement.

2. Withdrawn Instances
======================

The database holds 16,922 withdrawn instances of 153 masters, the count of
the design report in R05. An instance withdrawn for several reasons counts
once, in the first class of the table below that applies. A swap takes a
legal twin of the same function, and a remap replaces the cell by a
network of allowed cells.

==================================  =========  =======  ========  ===========
Class                               Instances  Swapped  Remapped  Cells after
==================================  =========  =======  ========  ===========
Full adder or majority              41         0        41        116
Complex gate, three-high stack      4,083      0        4,083     9,101
SLVT flop, latch or clock gate      0          0        0         0
Sub-unit drive                      12,798     12,375   423       13,221
Total                               16,922     12,375   4,547     22,438
==================================  =========  =======  ========  ===========

The 4,547 remapped instances become 10,063 cells, so the ECO adds 5,516
instances. No flop, latch or clock gate is SLVT, both by the withdrawn
list and among the timer's 7,871 registers and the 128 clock gates.

The sub-unit-drive instances fall into the families of the table below.
Each family is swapped to its smallest legal cell of the same function
and Vt, except the NAND and NOR gates of four and five inputs, which have
only sub-unit drives and are remapped.

========  =========  =======  ========  ===============
Family    Instances  Swapped  Remapped  Replacement
========  =========  =======  ========  ===============
OAI22     7,297      7,297    0         OAI22x1
INV       1,801      1,801    0         INVx1
NAND2     773        773      0         NAND2x1
NOR2      630        630      0         NOR2x1
OAI21     456        456      0         OAI21x1
AOI22     402        402      0         AOI22x1
XNOR2     377        377      0         XNOR2x2
AOI21     359        359      0         AOI21x1
NOR4      193        0        193       OR4x1, INVx1
NAND4     135        0        135       AND4x1, INVx1
NOR3      115        115      0         NOR3x1
NAND3     106        106      0         NAND3x1
NOR5      62         0        62        OR5x1, INVx1
XOR2      59         59       0         XOR2x2
NAND5     33         0        33        AND5x1, INVx1
========  =========  =======  ========  ===============

3. Area
=======

The table below gives the area from the LEF sizes of the masters at the
frozen outline, with utilization defined as in the design report (cells
and taps with the macros, over the core).

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
Standard-cell area                  5,343.4 um2   6,402.5 um2
Withdrawn cells, replacements       1,458.9 um2   2,518.0 um2
Macro area                          4,012.8 um2   4,012.8 um2
Core area                           15,956.8 um2  15,956.8 um2
Utilization                         58.6%         65.3%
==================================  ============  ============

The replacements add 1,059.1 um2 of cells.

4. Net Load
===========

4.1 Totals
----------

The load of a net is the Liberty capacitance of its sinks at SS, the
larger of rise and fall, plus its extracted wire capacitance. The load
after the update takes, for each sink on a withdrawn cell, the pins of the
replacement cells that the sink's pin feeds, and the wire capacitance of
the same wires extracted with the scaled rules. The table below sums both
parts over the 37,479 signal and clock nets.

==================  ===========  ===========  ======
Part                Before       After        Rise
==================  ===========  ===========  ======
Sink pins           63,652.3 fF  91,615.6 fF  43.9%
Wires               52,511.7 fF  56,486.8 fF  7.6%
==================  ===========  ===========  ======

Every net of more than 0.05 fF of wire rose by 6% to 10% from one set of
rules to the other, and the timer read the same wire capacitance from both
SPEF files. The remapped networks add 5,482 nets inside themselves, with
4,910.9 fF of pins and no wire yet.

4.2 Groups
----------

The table below sums the load over the three groups that the
requirements name as risks (Requirements, Known risks). The tag compare group holds the nets from the
flops of the HZ quad's buffer, address and words through buffers and
inverters to the compare. The macro group holds the nets on macro inputs
other than clocks, 256 of them tied to a constant. The clock group holds
the trees of ``clk`` and ``rg_clk`` through their buffers and clock gates.

===================  =====  =====  ==========  ==========  ========  =====
Group                Nets   Sinks  Before      After       Rise      Rise
===================  =====  =====  ==========  ==========  ========  =====
Tag compare address  140    2,531  2,432.4 fF  3,173.9 fF  741.5 fF  30.5%
Macro input buses    1,122  1,165  8,474.2 fF  8,654.1 fF  179.9 fF  2.1%
Clock trees          586    8,459  6,832.6 fF  6,986.3 fF  153.7 fF  2.2%
===================  =====  =====  ==========  ==========  ========  =====

Of the tag compare's rise, 659.3 fF are pins and 82.2 fF wire. The macro
inputs and the clock trees feed no withdrawn cell, so their rise is wire
only.

4.3 Largest Rise
----------------

The 20 nets of largest absolute rise are select lines of OAI22
multiplexer arrays with 46 to 64 sinks, whose OAI22xp33 sinks become
OAI22x1. They are driven by buffer trees from OR2 and AND2 decodes and from
the flops ``u_commit.stage_valid[1]`` and ``u_test_pipe.read_valid``. Only
net4106 belongs to the tag compare. The first ten lines of the report
follow.

.. code-block:: text

   net                      driver                     fanout   before    after     rise  rise %  group
   net4485                  CKINVDCx20_ASAP7_75t_L         57    35.82    76.11    40.29   112.5  -
   net4306                  INVx8_ASAP7_75t_R              64    44.52    82.77    38.25    85.9  -
   net4300                  BUFx10_ASAP7_75t_R             64    40.88    76.92    36.04    88.2  -
   net5404                  BUFx10_ASAP7_75t_R             59    37.50    73.53    36.03    96.1  -
   net5517                  BUFx8_ASAP7_75t_L              59    39.78    75.40    35.62    89.5  -
   net4985                  BUFx5_ASAP7_75t_R              49    29.93    64.32    34.38   114.9  -
   net4209                  INVx6_ASAP7_75t_R              48    31.11    63.99    32.87   105.7  -
   net4192                  BUFx5_ASAP7_75t_R              57    30.67    62.90    32.23   105.1  -
   net4481                  BUFx10_ASAP7_75t_R             57    31.07    62.39    31.33   100.8  -
   net5509                  BUFx10_ASAP7_75t_L             46    36.86    67.21    30.35    82.3  -

The 20 nets of largest relative rise each have one sink on a withdrawn
cell and a load of 0.33 to 0.42 fF, which rises by 187% to 191%.

4.4 Load Limits
---------------

No withdrawn instance drives a net whose load after the update exceeds the
max_capacitance of its replacement. The highest ratio of load to limit is
0.47. Over all nets, two exceed the limit of their driver after the update
and none before. The table below gives them. Both are driven by
NAND2x1p5_ASAP7_75t_R, whose limit is 23.04 fF, and their load doubles
because their sinks take unit drives.

==========  ======  ========  ========  ========
Net         Fanout  Before    After     Limit
==========  ======  ========  ========  ========
_08887_     22      10.97 fF  23.29 fF  23.04 fF
_08896_     22      11.35 fF  23.72 fF  23.04 fF
==========  ======  ========  ========  ========

5. Method
=========

The figures above decide the method, which the DWU Specification gives in
Section 9.3 with its reasons.

5.1 Replacement
---------------

Every withdrawn instance is replaced in place on the routed database. The
12,375 instances whose family keeps a legal drive are swapped to it with the
same pins, and the 4,547 others become the proved networks of
``scripts/remap.txt``. No register is touched, so the scan chains and every
register name stay.

5.2 Placement and Routing
-------------------------

At 65.3% utilization the new cells are legalized into the frozen outline with
macros, taps and pins fixed. Because a third of the cells move or change, all
wires are removed and the block is routed again with the scaled layer RC.

5.3 Repair
----------

Pin load rises far more than wire load (44% against 7.6%), and most on the
tag compare, so setup and hold are repaired in both modes at SS and FF on
global routes and then on the scaled extraction, with every withdrawn cell on
the dont-use list. The clock tree's load rises by wire only, so the tree is
legalized but not built again.

6. Not Checked
==============

The census measures load, not timing, so no slack or slew was computed.
Pin capacitance is taken at SS only. The wires are those of the frozen
layout, so legalization and rerouting will change them, and the nets
inside the remapped networks have none yet. Output ports carry no load,
because no constraint was read. The tag compare group is found by the
flop names and the bit positions of the HZ quad record. The census does not
run in continuous integration, which builds no routed database. It runs
with its bad case in ``make signoff``.

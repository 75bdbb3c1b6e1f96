.. ----------------------------------------------------------------------
.. runs.rst
.. Table of the DWU flow runs
.. ----------------------------------------------------------------------

=============
Run Table
=============

Each row is one run of the flow from committed files. Setup slack is at SS with 5%
derates and 30 ps of uncertainty, with ideal clocks before the clock tree. Hold is
reported once the tree exists. Overflow is that of global routing, and DRC counts the
router's markers. Area is the standard-cell and macro area from the database.

====  =======  =============  =========  =========  ========  ========  =====  =========  ==========================
Run   Commit   Stage reached  WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Area um2   Record
====  =======  =============  =========  =========  ========  ========  =====  =========  ==========================
R01   d978753  synthesis      +3 (est.)  0          n/a       n/a       n/a    7,827      r01_first_synthesis.rst
R02   932b258  placement      +57.9      0          n/a       0         n/a    8,999      r02_first_placement.rst
R03   0842a31  sign-off       +14.5      0          +3.0 FF   0         502    9,206      r03_first_signoff.rst
R04   c04622f  sign-off       +30.9      0          +6.1 FF   0         0      9,261      r04_clean_layout.rst
R05   c4df61e  sign-off       +30.9      0          +6.1 FF   0         0      9,261      r05_signoff.rst
R06   0f5d334  sign-off       +30.1      0          +1.6 FF   0         0      9,285      r06_pin_order.rst
R07   a4d41be  census         n/a        n/a        n/a       n/a       n/a    n/a        r07_eco_method.rst
R08   22919f8  ECO sign-off   +11.8      0          +13.1 FF  0         0      10,444     r08_first_eco.rst
R09   0f5d334  ECO sign-off   +26.6      0          +12.9 FF  0         0      10,463     r09_eco_signoff.rst
R10   8b39351  release        +30.1      0          +1.6 FF   0         0      9,285      r10_release.rst
R10   8b39351  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r10_release.rst
R11   4715bdb  synthesis      +1 (est.)  0          n/a       n/a       n/a    10,904     r11_q256_first_synthesis.rst
R12   6b2d061  sign-off       +26.9      0          +5.8 FF   0         0      12,576     r12_q256_first_signoff.rst
R13   e1148e9  sign-off       +7.5       0          +6.0 FF   0         0      12,585     r13_q256_signoff.rst
R14   caabadf  release        +30.1      0          +1.6 FF   0         0      9,285      r14_release.rst
R14   caabadf  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r14_release.rst
R14   caabadf  q256 release   +7.5       0          +6.0 FF   0         0      12,585     r14_release.rst
R15   1ceaa3a  ECO sign-off   +28.0      0          +7.6 FF   0         0      12,585     r15_q256_eco_first_signoff.rst
R16   ab23af3  ECO sign-off   +28.0      0          +7.6 FF   0         0      12,632     r16_q256_eco_signoff.rst
R17   ef82c9a  metal trial    +28.0      0          +7.6 FF   0         0      12,632     r17_metal_trial.rst
R18   ef82c9a  release        +30.1      0          +1.6 FF   0         0      9,285      r18_release.rst
R18   ef82c9a  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r18_release.rst
R18   ef82c9a  q256 release   +7.5       0          +6.0 FF   0         0      12,585     r18_release.rst
R18   ef82c9a  q256 ECO rel.  +28.0      0          +7.6 FF   0         0      12,632     r18_release.rst
R19   09b8a63  clock tree     -81.7      -20,258    n/a       n/a       n/a    n/a        r19_grade_rtl.rst
R20   09b8a63  clock tree     -66.3      -2,262     n/a       n/a       n/a    n/a        r19_grade_rtl.rst
R21   09b8a63  clock tree     -99.8      n/a        n/a       n/a       n/a    n/a        r19_grade_rtl.rst
R22   09b8a63  clock tree     -63.8      -2,200     n/a       n/a       n/a    n/a        r19_grade_rtl.rst
R23   52cdc13  clock tree     -38.7      -388       n/a       n/a       n/a    n/a        r19_grade_rtl.rst
R24   4a488e6  sign-off       -34.5      -258.5     +9.2 FF   0         0      13,014     r24_grade_closure.rst
R25   4a488e6  repair         -5.1       -5.1       +9.1 FF   0         0      n/a        r24_grade_closure.rst
R26   4a488e6  repair         -5.1       -5.1       +9.1 FF   0         0      n/a        r24_grade_closure.rst
R27   4a488e6  global route   -52.1      n/a        n/a       0         n/a    n/a        r24_grade_closure.rst
R28   4a488e6  repair         -5.1       -5.1       +9.1 FF   0         0      n/a        r24_grade_closure.rst
R29   4a488e6  repair         -5.1       -5.1       +9.1 FF   0         0      n/a        r24_grade_closure.rst
R30   4a488e6  repair         -6.4       -6.4       +8.7 FF   0         0      n/a        r24_grade_closure.rst
R31   71353b3  sign-off       +4.6       0          +9.2 FF   0         0      13,017     r24_grade_closure.rst
R32   e55b960  sign-off       +9.7       0          +8.4 FF   0         0      13,031     r24_grade_closure.rst
R33   9625d73  release        +30.1      0          +1.6 FF   0         0      9,285      r33_release.rst
R33   9625d73  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r33_release.rst
R33   9625d73  q256 release   +7.5       0          +6.0 FF   0         0      12,585     r33_release.rst
R33   9625d73  q256 ECO rel.  +28.0      0          +7.6 FF   0         0      12,632     r33_release.rst
R33   9625d73  grade release  +9.7       0          +8.4 FF   0         0      13,031     r33_release.rst
R34   951a779  measurement    n/a        n/a        n/a       n/a       n/a    n/a        r34_lp_measure.rst
R35   0832742  sign-off       +25.9      0          +7.4 FF   0         0      12,656     r35_lp_signoff.rst
R36   8a9e5d1  steady power   n/a        n/a        n/a       n/a       n/a    n/a        r36_lp_steady.rst
R37   61fa17a  estimate       n/a        n/a        n/a       n/a       n/a    n/a        r37_lp_place_power.rst
R38   9775f12  release        +30.1      0          +1.6 FF   0         0      9,285      r38_release.rst
R38   9775f12  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r38_release.rst
R38   9775f12  q256 release   +7.5       0          +6.0 FF   0         0      12,585     r38_release.rst
R38   9775f12  q256 ECO rel.  +28.0      0          +7.6 FF   0         0      12,632     r38_release.rst
R38   9775f12  grade release  +9.7       0          +8.4 FF   0         0      13,031     r38_release.rst
R38   9775f12  lp release     +25.9      0          +7.4 FF   0         0      12,656     r38_release.rst
R39   88b8ca3  measurement    n/a        n/a        n/a       0         n/a    n/a        r39_lp_start.rst
R40   1546bad  sign-off       -7.2       -26.8      +8.6 FF   0         0      12,595     r40_compact_first_layout.rst
R41   386c533  sign-off       +10.7      0          +8.0 FF   0         0      12,667     r41_compact_signoff.rst
R42   cf5c76c  release        +30.1      0          +1.6 FF   0         0      9,285      r42_release.rst
R42   cf5c76c  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r42_release.rst
R42   cf5c76c  q256 release   +7.5       0          +6.0 FF   0         0      12,585     r42_release.rst
R42   cf5c76c  q256 ECO rel.  +28.0      0          +7.6 FF   0         0      12,632     r42_release.rst
R42   cf5c76c  grade release  +9.7       0          +8.4 FF   0         0      13,031     r42_release.rst
R42   cf5c76c  lp release     +25.9      0          +7.4 FF   0         0      12,656     r42_release.rst
R42   cf5c76c  compact rel.   +10.7      0          +8.0 FF   0         0      12,667     r42_release.rst
R43   6450c23  sign-off       +13.7      0          +9.8 FF   0         0      14,715     r43_3buf_signoff.rst
R44   d3c63a7  measurement    n/a        n/a        n/a       0         n/a    n/a        r44_3buf_measure.rst
R45   d43a746  release        +30.1      0          +1.6 FF   0         0      9,285      r45_release.rst
R45   d43a746  ECO release    +26.6      0          +12.9 FF  0         0      10,463     r45_release.rst
R45   d43a746  q256 release   +7.5       0          +6.0 FF   0         0      12,585     r45_release.rst
R45   d43a746  q256 ECO rel.  +28.0      0          +7.6 FF   0         0      12,632     r45_release.rst
R45   d43a746  grade release  +9.7       0          +8.4 FF   0         0      13,031     r45_release.rst
R45   d43a746  lp release     +25.9      0          +7.4 FF   0         0      12,656     r45_release.rst
R45   d43a746  compact rel.   +10.7      0          +8.0 FF   0         0      12,667     r45_release.rst
R45   d43a746  3buf release   +13.7      0          +9.8 FF   0         0      14,715     r45_release.rst
R46   cd4d14f  sign-off       +17.8      0          +2.5 FF   0         0      9,905      r46_repair.rst
R46   cd4d14f  ECO sign-off   +14.7      0          +13.1 FF  0         0      11,140     r46_repair.rst
R46   cd4d14f  q256 sign-off  +30.3      0          +6.4 FF   0         0      13,358     r46_repair.rst
R46   cd4d14f  q256 ECO s/o   +32.0      0          +7.7 FF   0         0      13,405     r46_repair.rst
R46   cd4d14f  grade s/o      -9.9       -50.2      +9.0 FF   0         0      14,335     r46_repair.rst
R46   cd4d14f  lp sign-off    +27.1      0          +8.8 FF   0         0      13,456     r46_repair.rst
R46   cd4d14f  compact s/o    +25.8      0          +7.1 FF   0         0      13,488     r46_repair.rst
R46   cd4d14f  3buf sign-off  +21.7      0          +9.3 FF   0         0      15,373     r46_repair.rst
R47   02d707b  release        +17.8      0          +2.5 FF   0         0      9,905      r47_release.rst
R47   02d707b  ECO release    +14.7      0          +13.1 FF  0         0      11,140     r47_release.rst
R47   02d707b  q256 release   +30.3      0          +6.4 FF   0         0      13,358     r47_release.rst
R47   02d707b  q256 ECO rel.  +32.0      0          +7.7 FF   0         0      13,405     r47_release.rst
R47   02d707b  grade release  -9.9       -50.2      +9.0 FF   0         0      14,335     r47_release.rst
R47   02d707b  lp release     +27.1      0          +8.8 FF   0         0      13,456     r47_release.rst
R47   02d707b  compact rel.   +25.8      0          +7.1 FF   0         0      13,488     r47_release.rst
R47   02d707b  3buf release   +21.7      0          +9.3 FF   0         0      15,373     r47_release.rst
R48   cbb34ce  grade s/o      +4.3       0          +8.8 FF   0         0      14,324     r48_grade_offset.rst
R49   457f3b5  release        +17.8      0          +2.5 FF   0         0      9,905      r49_release.rst
R49   457f3b5  grade release  +4.3       0          +8.8 FF   0         0      14,324     r49_release.rst
R50   0f8d23c  finish         +11.2      0          +6.4 FF   0         0      n/a        r50_write_hold.rst
R51   0f40823  sign-off       +14.9      0          +6.2      0         0      n/a        r51_write_hold_layout.rst
R51   0f40823  q256 sign-off  -3.7       -23.9      +5.0      0         0      n/a        r51_write_hold_layout.rst
R51   0f40823  lp sign-off    -16.7      -296.1     +9.5      0         0      n/a        r51_write_hold_layout.rst
R51   0f40823  grade route    -139.0     n/a        n/a       0         n/a    n/a        r51_write_hold_layout.rst
R51   0f40823  compact route  n/a        n/a        n/a       overflow  n/a    n/a        r51_write_hold_layout.rst
R52   c6fce8e  sign-off       +14.9      0          +6.2      0         0      n/a        r52_layout_closure.rst
R52   c6fce8e  ECO sign-off   +18.4      0          +9.6      0         0      n/a        r52_layout_closure.rst
R52   c6fce8e  q256 sign-off  +3.3       0          +7.6      0         0      n/a        r52_layout_closure.rst
R52   c6fce8e  q256 ECO s/o   +13.7      0          +7.6      0         0      n/a        r52_layout_closure.rst
R52   c6fce8e  lp sign-off    +5.2       0          +9.3      0         0      n/a        r52_layout_closure.rst
R52   c6fce8e  3buf sign-off  +21.6      0          +9.1      0         0      n/a        r52_layout_closure.rst
R52   c6fce8e  grade route    -139.0     n/a        n/a       0         n/a    n/a        r52_layout_closure.rst
R52   c6fce8e  compact route  n/a        n/a        n/a       overflow  n/a    n/a        r52_layout_closure.rst
R53   c23f3ff  sign-off       +27.5      0          +7.6      0         0      n/a        r53_commit_order.rst
R53   c23f3ff  ECO sign-off   +22.8      0          +10.7     0         0      n/a        r53_commit_order.rst
R53   15411b7  q256 sign-off  +15.2      0          +9.0      0         0      n/a        r53_commit_order.rst
R53   15411b7  q256 ECO s/o   +22.4      0          +9.0      0         0      n/a        r53_commit_order.rst
R53   da8580c  lp sign-off    -2.8       -2.9       +9.0      0         0      n/a        r53_commit_order.rst
R53   da8580c  3buf sign-off  -7.2       -41.4      +6.5      0         0      n/a        r53_commit_order.rst
R53   15411b7  grade route    -205.6     n/a        n/a       0         n/a    n/a        r53_commit_order.rst
R53   15411b7  compact CTS    n/a        n/a        n/a       n/a       n/a    n/a        r53_commit_order.rst
R54   3a9e6f8  lp sign-off    +14.6      0          +9.1      0         0      n/a        r54_gated_closure.rst
R54   cb82569  3buf sign-off  +4.5       0          +8.5      0         0      n/a        r54_gated_closure.rst
R55   ed511ac  grade route    -72.2      n/a        n/a       0         n/a    n/a        r55_grade_read_rule.rst
R55   ed511ac  grade repair   -33.4      -1,372.9   -15.5 FF  0         0      n/a        r55_grade_read_rule.rst
R55   876ceab  grade s/o      +1.7       0          +8.8 FF   0         0      17,337     r55_grade_read_rule.rst
R55   ed511ac  compact route  n/a        n/a        n/a       overflow  n/a    n/a        r55_grade_read_rule.rst
R56   251c546  grade s/o      +2.3       0          +8.6 FF   0         0      17,329     r55_grade_read_rule.rst
====  =======  =============  =========  =========  ========  ========  =====  =========  ==========================

Commit d978753 of R01 is the RTL commit that the synthesis read; the synthesis script
itself landed in f4856a5. R06 and R09 are one run, which built the frozen block and
then its kit-update ECO. From R06 on, area is the cell and macro area of the
sign-off command's figures. R07 read the database of R05 and built nothing. R08 and
R09 are extracted with the kit update's scaled rules. R11 to R13 and the third row
of R14 are runs of the derivative ``dwu_q256``, which is built on the updated kit and
extracted with the scaled rules at every stage. R15 and R16 are runs of the
functional ECO ``dwu_q256_eco`` on the routed database of ``dwu_q256``; R15 had no
spare cells yet. R17 is the metal-only trial on a copy of R16's database, which is not
released.

R19 to R32 are runs of the speed grade ``dwu_q256_1g2`` at 833 ps. R19 has the RTL of
``dwu_q256_eco``; R20 to R23 and R25 to R30 ran on working copies of the grade's
patches and flow settings that the records describe, on the commit named, and their
setup and TNS are the flow's own figures at the stage reached, with estimated wires
before routing and extracted wires after it. R24, R31 and R32 are figures of the
sign-off command; R32 is the first with the grid over the queue band.

R34 measured the macro accesses and power of ``dwu_q256_eco`` on its RTL and
on the database of R16, before the RTL of the low-power derivative
``dwu_q256_lp``. R35 is the first full layout of that level, judged by the
sign-off command. R36 is the project's run of the power analysis over the
bench's steady window on the databases of R35 and R16, with a second DRC draw.
R37 estimates the power of R35's placed and clock-tree databases with the
project's own analysis.

R38 is release 1.4, which built all six levels from a clean checkout; its
five earlier levels equal R33 byte for byte, and ``dwu_q256_lp`` gave every
recorded figure of R35 again.

R39 measured the starting point of the compact derivative ``dwu_q256_compact`` on
R38's databases of ``dwu_q256_lp``: density and trial global routes by floorplan
region, the worst paths by class and the cell area by unit. Its overflow is that of
the trial routes, which were not kept.

R40 was the first layout of ``dwu_q256_compact``, which missed setup by 7.2 ps
at the gated queue read pins, and R41 the layout with the tree fix, which gave
SIGNOFF PASS with the die area and power goals.

R42 is release 1.5, which built all seven levels from a clean checkout; its six
earlier levels equal R38 byte for byte, and ``dwu_q256_compact`` equals R41.

R43 is the first layout and sign-off of the three-buffer level ``dwu_q256_3buf``,
built from the merge commit 6450c23 with 8 layout threads; it gave SIGNOFF PASS with
every own check of the level passing. Its figures were recorded in commit fe982e4.

R44 built ``dwu_q256_3buf`` again from the layout inputs of R43 and judged its
placement by floorplan region, with a trial global route that was not kept; it also
split its power and IR drop by group, measured the steady window and listed the
survivors of the sign-off draw.

R45 is release 1.6, which built all eight levels from a clean checkout; its seven
earlier levels equal R42 byte for byte, and ``dwu_q256_3buf`` equals R44's build and
gave every recorded figure of R43 again.

R46 repaired the mixed-stream rate and the resend in the RTL of every level, laid
every level out again and judged each with the sign-off command; the mixed-stream goal
and the grade's setup at SS stay open after three attempts each.

R47 is release 1.7, which built all eight levels from a clean checkout and equals R46
byte for byte; no level is signed off, on the two items that R46 left open.

R48 laid out the speed grade again with its combiner-result registers clocked up to
75 ps after the mean and listed as offset registers; its setup at SS is met, and the
mixed-stream goal is its only open item.

R49 is release 1.8, which built all eight levels from a clean checkout; seven equal R47
and the grade equals R48 byte for byte, and no level is signed off, on the mixed-stream
goal alone.

R50 built the write hold in the shared RTL in steps, each judged by the bench runs at
128 and 256 entries and, where it changed a critical path, by the layouts of ``dwu`` and
``dwu_q256``; mixed streams hold one quad per clock at 128 entries and up to 245 clocks
at 256 entries.

R51 laid out every level with the write hold and judged the levels it could lay out;
``dwu`` gave SIGNOFF PASS, ``dwu_q256`` and ``dwu_q256_lp`` miss setup at SS by 3.7 and
16.7 ps, and the speed grade and the compact level stop at global route.

R52 laid out every level again after five flow changes that follow from R51's misses;
``dwu`` and ``dwu_eco`` gave SIGNOFF PASS, the other four levels laid out are open on the
mixed-stream goal alone, and the speed grade and the compact level stop at global route
as in R51.

R53 built the commit order by quad age in the shared RTL in steps judged by the bench at
both depths, and laid out every level again; ``dwu``, ``dwu_eco``, ``dwu_q256`` and
``dwu_q256_eco`` gave SIGNOFF PASS with every mixed stream at one quad per clock, the two
gated levels miss setup by 2.8 and 7.2 ps, and the speed grade and the compact level are
not laid out.

R54 closed setup at the two gated levels with a second setup repair after the read
clock swaps, the speed grade's synthesis margin on the combiner result inputs and a
repair of late registers past the port limit, and gave the three-buffer level an 8 x 5
spare-cell grid; ``dwu_q256_lp`` and ``dwu_q256_3buf`` gave SIGNOFF PASS with every own
check passing, and clean rebuilds of ``dwu``, ``dwu_eco`` and ``dwu_q256`` equalled R53's
databases.

R55 laid out the speed grade on the commit order in scratch steps judged at global route
and after the repair stage, and found that a queue read chosen on the ``cr_`` pins cannot
meet setup at SS and the macros' hold at FF together at 833 ps. With the read from flops
and every port budget on a virtual clock in synthesis the grade gave SIGNOFF PASS at
876ceab but failed its spare-cell distance; a trial route of the compact level without
spare cells overflowed. R56 built the grade with an 8 x 5 spare-cell grid from a clean
clone of 251c546, gave SIGNOFF PASS with all 23 own checks passing, and clean rebuilds of
``dwu``, ``dwu_eco``, ``dwu_q256``, ``dwu_q256_lp`` and ``dwu_q256_3buf`` equalled the
databases of R53 and R54.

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
====  =======  =============  =========  =========  ========  ========  =====  =========  ==========================

Commit d978753 of R01 is the RTL commit that the synthesis read; the synthesis script
itself landed in f4856a5.

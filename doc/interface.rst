============================
DWU Interface Specification
============================

1. Conventions
==============

Every link of the DWU is a valid/ready link. A transfer takes place at a
rising clock edge at which valid and ready are both high. A sender keeps valid
high and its data unchanged from the clock in which it raises valid until the
transfer, and valid does not wait for ready. The DWU follows this rule on
``pk_`` and ``tp_st_``, and its neighbours follow it on ``qi_``, ``cr_``,
``tp_cmd_`` and ``tp_ld_``. A ready may wait for its valid, as
``tp_cmd_ready`` does (Section 7.1). Data outputs carry no meaning while their
valid is low.

Every port signal is registered at the block edge, the readies included, so
no port is combinationally joined to another. The only exception is the
reset gating of every port valid and ready (Section 10.1). The ``rg_`` ports
are in ``rg_clk``, and all other functional ports are in ``clk``. The two
clocks are asynchronous. Bit p of a four-bit mask refers to pixel p of the
quad.

2. Ports
========

2.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are listed in the table below.

==============  ===  =====  =========================================================
Port            Dir  Width  Description
==============  ===  =====  =========================================================
``clk``         in   1      core clock, 1.0 GHz
``rst_n``       in   1      core reset, active low, asserted asynchronously
``rg_clk``      in   1      ring clock, 100 MHz, asynchronous to ``clk``
``rg_rst_n``    in   1      ring reset, active low, asserted asynchronously
``scan_en``     in   1      scan shift enable, opens every clock gate
``test_mode``   in   1      bypasses both reset synchronizers, 0 in functional mode
``scan_in``     in   12     scan chain inputs
``scan_out``    out  12     scan chain outputs, 0 before scan stitching
==============  ===  =====  =========================================================

2.2 Quad Input
--------------

The quad input ports are listed in the table below.

================  ===  =====  =====================================================
Port              Dir  Width  Description
================  ===  =====  =====================================================
``qi_valid``      in   1      quad valid
``qi_ready``      out  1      quad ready
``qi_addr``       in   8      quad address, [7:4] qy, [3:0] qx
``qi_depth``      in   96     depth of pixel p at [24p+23:24p]
``qi_cov``        in   4      coverage, 1 = pixel covered
``qi_sref``       in   8      stencil reference
``qi_state``      in   3      depth and stencil state n, 0 to 7
``qi_last``       in   1      last quad of the tile
================  ===  =====  =====================================================

2.3 Pass/Kill Output
--------------------

The pass/kill output ports are listed in the table below.

==================  ===  =====  ===================================================
Port                Dir  Width  Description
==================  ===  =====  ===================================================
``pk_valid``        out  1      pass/kill valid
``pk_ready``        in   1      pass/kill ready
``pk_pass``         out  4      1 = pixel passed the depth and stencil tests
``pk_cand``         out  4      candidate mask of a tentative quad
``pk_tentative``    out  1      a result is due for this quad
``pk_entry``        out  7, 8   entry number when tentative, 0 otherwise
==================  ===  =====  ===================================================

The entry fields ``pk_entry`` and ``cr_entry`` are 7 bits wide at ``dwu`` and
``dwu_eco`` and 8 bits wide at ``dwu_q256`` (Section 11).

2.4 Combiner Result
-------------------

The combiner result ports are listed in the table below.

================  ===  =====  =====================================================
Port              Dir  Width  Description
================  ===  =====  =====================================================
``cr_valid``      in   1      result valid
``cr_ready``      out  1      result ready
``cr_entry``      in   7, 8   entry number that the result names
``cr_kill``       in   4      1 = pixel discarded by the shader
================  ===  =====  =====================================================

2.5 Tile Port
-------------

The tile port ports are listed in the table below.

==================  ===  =====  ===================================================
Port                Dir  Width  Description
==================  ===  =====  ===================================================
``tp_cmd_valid``    in   1      command valid
``tp_cmd_ready``    out  1      command ready
``tp_cmd_op``       in   2      0 clear, 1 load, 2 store, 3 discard
``tp_ld_valid``     in   1      load beat valid
``tp_ld_ready``     out  1      load beat ready
``tp_ld_data``      in   128    one quad per beat
``tp_st_valid``     out  1      store beat valid
``tp_st_ready``     in   1      store beat ready
``tp_st_data``      out  128    one quad per beat
==================  ===  =====  ===================================================

2.6 Register Ring
-----------------

The register ring ports are listed in the table below. They are in
``rg_clk`` and have no ready.

=====================================  ===  =====  ===============================
Port                                   Dir  Width  Description
=====================================  ===  =====  ===============================
``rg_in_valid``                        in   1      packet valid
``rg_in_write``                        in   1      1 = write, 0 = read
``rg_in_ack``                          in   1      packet already executed
``rg_in_node``                         in   4      node count
``rg_in_addr``                         in   8      register address
``rg_in_data``                         in   32     write data or read data
``rg_out_valid``                       out  1      packet valid out
``rg_out_write``                       out  1      write out
``rg_out_ack``                         out  1      ack out
``rg_out_node``                        out  4      node count out
``rg_out_addr``                        out  8      register address out
``rg_out_data``                        out  32     data out
=====================================  ===  =====  ===============================

3. Quad Input
=============

A quad is a 2x2 block of pixels at quad address (qx, qy) of a 16x16-quad
tile. Its pixels are numbered as the table below shows, with x and y in
pixels within the tile.

=====  ==========  ==========
Pixel  x           y
=====  ==========  ==========
0      2qx         2qy
1      2qx + 1     2qy
2      2qx         2qy + 1
3      2qx + 1     2qy + 1
=====  ==========  ==========

The depth of an uncovered pixel is ignored. Quads belong to tiles in arrival
order. Tile 0 starts with the first quad after a core reset, and each quad
with ``qi_last`` set ends its tile. An empty tile is sent as one quad with
``qi_cov`` = 0 and ``qi_last`` set. A quad with no coverage touches no store
word and is answered like any other quad (Section 5).

``qi_ready`` is low during a core reset and after it until the core holds
every core register (Section 10). Otherwise it falls only when the hold queue
is full, which depends on hazards, on ``pk_ready`` and on buffer preparation.

4. Test Function
================

4.1 State
---------

A quad is tested with state n = ``qi_state``, held in STATE_DEPTH[n] and
STATE_STENCIL[n] (Section 8.3). The depth and stencil functions use the codes
in the table below, where the test passes when a FUNC b is true.

====  ==========  ==============
Code  Function    Pass when
====  ==========  ==============
0     never       never
1     less        a < b
2     equal       a = b
3     lequal      a <= b
4     greater     a > b
5     notequal    a != b
6     gequal      a >= b
7     always      always
====  ==========  ==============

For the depth test, a is the incoming depth and b the stored depth, both
unsigned 24-bit values. For the stencil test, a is ``qi_sref`` AND the read
mask and b is the stored stencil AND the read mask, both unsigned.

The stencil ops use the codes in the table below, where s is the stored
stencil.

====  ============  ====================
Code  Op            Result
====  ============  ====================
0     keep          s
1     zero          0
2     replace       ``qi_sref``
3     incr clamp    s + 1, held at 255
4     decr clamp    s - 1, held at 0
5     invert        NOT s
6     incr wrap     (s + 1) mod 256
7     decr wrap     (s - 1) mod 256
====  ============  ====================

4.2 Pixel Result
----------------

Each covered pixel takes one of the three outcomes in the table below.
An uncovered pixel has pass 0 and no write.

===============================  ========  ====  =======================================
Condition                        Op        Pass  Depth
===============================  ========  ====  =======================================
stencil test fails               sfail     0     unchanged
stencil passes, depth fails      zfail     0     unchanged
stencil and depth pass           zpass     1     incoming if depth write is 1, else kept
===============================  ========  ====  =======================================

The new stencil is (s AND NOT write mask) OR (op(s) AND write mask). A
covered pixel is written when (pass AND depth write) OR (op is not keep AND
write mask is not zero). The op code and the mask decide this, so an op that
leaves the value unchanged, such as incr clamp at 255, still writes.

4.3 Writes and Candidates
-------------------------

A quad whose state is not alpha-tested writes at once. Each store word, which
holds pixels 0 and 1 or pixels 2 and 3, is written whole when it holds a
written pixel, and its other pixel keeps its current value.

In a quad whose state is alpha-tested, the written pixels are the candidates.
A candidate's write depends on the combiner's result, and nothing of the quad
is written until that result is applied (Section 6). A candidate can have pass
0, for example a pixel that fails depth under a zfail op that changes
stencil. A passing pixel need not be a candidate, for example with depth write
0 and zpass keep.

4.4 Outcome
-----------

The pass/kill outputs and the store contents are those of a model that tests
the quads one at a time in arrival order, and that applies the writes of each
alpha-tested quad, with the kill bits of its result, before it tests the next
quad. An entry resolved as fully killed (Section 6) writes nothing. Timing,
stalls and back-pressure on any port do not change an output value or a
stored value.

5. Pass/Kill Output
===================

Every quad taken at ``qi_`` gives one pass/kill transfer, in arrival order.
The fields of the transfer depend on the kind of quad, as the table below
shows.

=================================  =========  ===========  ==============  ============
Quad                               pk_pass    pk_cand      pk_tentative    pk_entry
=================================  =========  ===========  ==============  ============
not alpha-tested                   pass bits  0            0               0
alpha-tested, with a candidate     pass bits  candidates   1               entry number
alpha-tested, with no candidate    pass bits  0            0               0
no coverage                        0          0            0               0
=================================  =========  ===========  ==============  ============

Entry numbers are given in allocation order. The first tentative quad after a
core reset names entry 0, and each later tentative quad names the next entry,
modulo the queue depth N of Section 11.

For a tentative quad the combiner evaluates alpha for every pixel in
``pk_pass`` OR ``pk_cand``, and returns one result with a kill bit per pixel.
Kill bits of pixels outside ``pk_cand`` are ignored. For a quad that is not
tentative, no result is returned.

Without contention a pass/kill transfer takes place six clock edges after the
input transfer of its quad. Contention here means ``pk_ready`` low, a hazard,
a tile buffer not yet prepared, a bank conflict, no free entry, or an older
quad in the pipeline that is held. ``pk_ready`` can be held low for any time.
The DWU keeps taking results meanwhile, and ``qi_ready`` falls once the
pipeline is full.

6. Combiner Result
==================

A result names its entry in ``cr_entry`` and carries one kill bit per pixel.
A pending entry is one that has been allocated and not yet resolved. The
outcome of a result depends on the entry it names, as the table below shows.

============================================  ==============================================  ===========
Entry named                                   Outcome                                         Error bit
============================================  ==============================================  ===========
oldest pending entry                          entry resolved with ``cr_kill``                 none
younger pending entry                         older pending entries resolved as fully         0
                                              killed, then this entry with ``cr_kill``
no pending entry                              result dropped                                  1
============================================  ==============================================  ===========

A resolved entry writes each store word of its footprint that holds a
surviving candidate. Each pixel of such a word takes the new value if it is a
candidate with kill bit 0, and the value read at its test otherwise. A word
with no surviving candidate is not written.

A result for the oldest pending entry is applied in the clock of its
transfer when no earlier result is held, the entry data have been read from
the queue macros and a write slot of the commit stage can take it. The entry
is then free from that edge, and its number can appear on ``pk_entry`` again
from the next clock. Any other result is held and applied in the next clock,
and a result for a younger entry resolves the skipped entries one per clock.
A result applied in a later clock frees its entry number at once, and its
queue entry once the entry's writes are placed in the commit stage, which
never delays a later result.

``cr_ready`` does not depend on ``pk_ready``. The DWU holds up to two
results. ``cr_ready`` falls when a result is taken while an earlier one still
waits, and it rises again once the earlier one has been applied. A result
does not wait for the store banks. It waits one clock for each entry that it
resolves as skipped, and at most two clocks while its entry is installed
after allocation, for any stream (DWU Specification, Sections 3.4 and
10.4). ``cr_ready`` is low during a core reset.

A lost result is noticed only when a result for a younger entry arrives.
Until then its entry stays pending, quads on its store words wait, and its
buffer does not finish. A lost result for the youngest pending entry
therefore holds a store or discard of that buffer until the result of a
later tentative quad arrives or the core is reset. Immediate quads that hold
their writes behind the lost entry take queue entries (Section 11.3). Once
they fill the queue, every later quad waits until the core is reset.

The DWU does not check that the pass/kill transfer of an entry has taken
place before its result. A result for a pending entry whose pass/kill
transfer is still held is applied like any other. After a core reset no entry
is pending, so a result taken before the first tentative quad is dropped.

7. Tile Port
============

7.1 Commands
------------

The four commands are described in the table below.

==  ========  ====================================================  ==================
Op  Command   Effect                                                Transfers
==  ========  ====================================================  ==================
0   clear     prepares the next buffer with CLEAR_VALUE in every    none
              pixel, one quad per clock
1   load      prepares the next buffer from the load beats          256 ``tp_ld`` beats
2   store     releases the oldest buffer and sends its contents     256 ``tp_st`` beats
3   discard   releases the oldest buffer without transfers          none
==  ========  ====================================================  ==================

Clear and load are prepares, and store and discard are releases. The k-th
prepare after a core reset goes to buffer k mod B, and the k-th release to
buffer k mod B, where B is the level's number of tile buffers. Tile n is
rendered on buffer n mod B. Every level has two buffers except
``dwu_q256_3buf``, which has three, and bits 3:0 of ID give the count
(Section 8.3). The table below gives the rules of both counts.

=========================================  ========================  ========================
Rule                                       Two buffers               Three buffers
=========================================  ========================  ========================
Buffer of the k-th prepare                 k mod 2                   k mod 3
Buffer of the k-th release                 k mod 2                   k mod 3
Buffer of tile n                           n mod 2                   n mod 3
Prepares that may lead the first release   two                       three
Prepare held until a core reset            one sent before the       one sent before the
                                           release of the tile two   release of the tile three
                                           earlier                   earlier
Buffers after a core reset                 both empty                all three empty
=========================================  ========================  ========================

A tile engine may keep the two-buffer order (prepare 0, prepare 1, release 0,
prepare 2, release 1, ...) at three buffers, where it works without the
gain, or use the three-buffer order (prepare 0, prepare 1, prepare 2,
release 0, prepare 3, release 1, ...). The three-buffer order holds the
third prepare at a two-buffer level until a core reset, so software reads
ID before it chooses the order (Integration Notes, Section 5.3).

Commands are taken in order, and a command is taken exactly when it starts.
``tp_cmd_ready`` is high for one clock at a time. When ``tp_cmd_valid`` is
first high at edge n, ``tp_cmd_ready`` rises at edge n+1 at the earliest and
the transfer takes place at edge n+2, so commands transfer at most once every
three clocks. A command that cannot start yet holds ``tp_cmd_ready`` low, and
so holds every command behind it.

7.2 Buffer States
-----------------

A buffer passes through the states in the table below.

==========  ==================================================  ===========================================
State       Entered when                                        Left when
==========  ==================================================  ===========================================
empty       core reset, or its release completes                a prepare for it is taken
preparing   a prepare for it is taken, also while releasing     its 256th write is taken
ready       its prepare completes                               the last quad of its tile leaves the test
closed      the last quad of its tile leaves the test           it has finished (Specification, Section 5,
                                                                rule 7)
finished    no write of its tile is outstanding                 a release for it is taken
releasing   a store or discard for it is taken                  the 256th ``tp_st`` beat transfers, or at
                                                                once for a discard
==========  ==================================================  ===========================================

The conditions for taking a command are given in the table below. In
addition, ``tp_cmd_ready`` is low during a core reset and after it until the
core holds every core register.

=================  ==============================================================================
Command            Taken when
=================  ==============================================================================
clear, load        no other prepare runs, and its buffer is empty or is being released
store              its buffer is empty, or it has finished and the store before it has read its
                   last beat from the buffers
discard            its buffer is empty or has finished
=================  ==============================================================================

One store reads the buffers at a time. A store can be taken while up to three
beats of the store before it are still to transfer, and the beats of the two
follow each other in order. A discard takes no transfers and can be taken
while a store of the other buffer runs. A release whose buffer is empty
completes at once as a no-op, sets sticky error bit 2 and does not advance
the release order.

A prepare for a buffer that still holds a tile waits until that tile's
release has been taken. That release is behind the prepare in the command
order, so a prepare sent before the release of the tile B earlier is held
with ``tp_cmd_ready`` low until a core reset. The command order that the
tile engine keeps is given in the Integration Notes, Section 5.3.

A prepare taken while its buffer's store runs writes each beat at least one
clock after the store has read that beat, so the store sends the old contents
of every beat and the buffer ends with the new contents. The first quad of a tile waits until
the tile's buffer is ready, and the quads of a tile are tested against the
fully prepared contents. A store sends every surviving write of its tile.

A clear writes the core's copy of CLEAR_VALUE. A load takes its beats only
while it runs, and ``tp_ld_ready`` is low at other times. ``tp_st_valid`` is
high only during a store. Each command completes when its last write is
taken (clear, load), its last beat transfers (store), or when it is taken
(discard).

7.3 Beat Order and Packing
--------------------------

Loads and stores move one quad per beat, in beat order k = 0 to 255. Beat k
holds the quad at word w = k[7:1] of bank k[0], which is qy = w[6:3] and
qx = {w[2:0], k[0] XOR qy[0]}. The table below lists some beats as examples.

====  ====  ====  ==  ==
Beat  Word  Bank  qy  qx
====  ====  ====  ==  ==
0     0     0     0   0
1     0     1     0   1
2     1     0     0   2
15    7     1     0   15
16    8     0     1   1
17    8     1     1   0
255   127   1     15  14
====  ====  ====  ==  ==

Pixel p of the quad is at bits [32p+31:32p] of ``tp_ld_data`` and
``tp_st_data``, with its depth in the low 24 bits and its stencil in the
high 8 bits of that field.

8. Register Ring
================

8.1 Packets
-----------

A ring packet has the fields in the table below.

=====  =====  =========================================================
Field  Width  Meaning
=====  =====  =========================================================
valid  1      packet present
write  1      1 = write, 0 = read
ack    1      set by the node that executed the packet
node   4      number of nodes still to pass before the target
addr   8      register address
data   32     write data, or read data after execution
=====  =====  =========================================================

The node registers each packet and sends it on one ``rg_clk`` period later,
by the rule in the table below.

=============================================  ===================================================
Packet in                                      Packet out
=============================================  ===================================================
valid 0                                        valid 0, other fields free
valid 1, ack 1                                 unchanged
valid 1, ack 0, node not 0                     node decremented, other fields unchanged
valid 1, ack 0, node 0, write 1                register written, ack set, other fields unchanged
valid 1, ack 0, node 0, write 0                data set to the register value, ack set, other
                                               fields unchanged
=============================================  ===================================================

A read returns the value at the edge where the node takes the packet, so a
read in the packet after a write sees the written value. Writes to read-only
or unmapped addresses are acknowledged and ignored. Reads of unmapped
addresses and of write-only registers return 0. Bits that a register does
not define read 0 and are ignored on a write.

8.2 Register Map
----------------

The registers are listed in the table below. Registers marked "RW core" are
held in ``rg_clk`` and copied to the core (Section 8.5).

============  ==================  =======  ==========  ================================================
Address       Name                Access   Reset       Description
============  ==================  =======  ==========  ================================================
0x00          ID                  RO       see 8.3     block identifier, version and queue depth
0x01          CONTROL             RW core  0x00000001  counter enable
0x02          CLEAR_VALUE         RW core  0x00FFFFFF  pixel value written by a clear
0x03          STATUS              RO       0x00000000  crossing state and snapshot errors
0x04          SNAPSHOT            WO       none        any write takes a snapshot
0x05          ERROR_CLEAR         WO       none        clears core sticky errors
0x10 + n      STATE_DEPTH[n]      RW core  0x000000E9  depth and stencil functions and ops of state n
0x18 + n      STATE_STENCIL[n]    RW core  0x0000FFFF  stencil masks of state n
0x20 + n      COUNTER[n]          RO       0x00000000  snapshot of core counter n
============  ==================  =======  ==========  ================================================

The STATUS reset value holds while both domains are out of reset and idle.
Bit 0 of STATUS reads 1 while the core is in reset.

8.3 Register Fields
-------------------

The fields of the registers with more than one field are given in the table
below.

================  ======  ==================  ======  ====================================================
Register          Bits    Field               Reset   Meaning
================  ======  ==================  ======  ====================================================
ID                3:0     tile buffers        \-      0: two, 1: three
ID                7:4     queue depth         \-      entries = 128 << value (0: 128, 1: 256)
ID                15:8    version             01      version of the register map
ID                31:16   signature           4457    block signature
CONTROL           0       counters enabled    1       1 = counters count
CLEAR_VALUE       23:0    depth               FFFFFF  depth written by a clear
CLEAR_VALUE       31:24   stencil             00      stencil written by a clear
STATUS            0       core in reset       \-      core reset seen through the synchronizer
STATUS            1       update pending      0       a core register is dirty or in flight
STATUS            2       snapshot pending    0       a SNAPSHOT write has not yet been taken by the core
STATUS            8       skipped results     0       sticky error bit 0 at the last snapshot
STATUS            9       stray result        0       sticky error bit 1 at the last snapshot
STATUS            10      empty release       0       sticky error bit 2 at the last snapshot
ERROR_CLEAR       2:0     clear               \-      1 clears the matching core sticky error bit
STATE_DEPTH       2:0     depth function      1       less
STATE_DEPTH       3       depth write         1       write depth of passing pixels
STATE_DEPTH       4       alpha tested        0       quads of this state are alpha-tested
STATE_DEPTH       7:5     stencil function    7       always
STATE_DEPTH       10:8    sfail op            0       keep
STATE_DEPTH       13:11   zfail op            0       keep
STATE_DEPTH       16:14   zpass op            0       keep
STATE_STENCIL     7:0     read mask           FF      mask of the stencil compare
STATE_STENCIL     15:8    write mask          FF      mask of the stencil write
================  ======  ==================  ======  ====================================================

Bits 3:0 of ID read 0 at every level with two tile buffers, which every
level before ``dwu_q256_3buf`` has, and 1 at that level. The ID value of
each level is given in the table below. Release 1.1's ``dwu_q256`` was built before the queue depth field and
reads the value of a 128-entry queue, so software that finds 0x44570100 must
take the depth from the chip's configuration. Every later level reports its
depth.

====================  ===========  ==========  ============  ============
Level                 ID           Entries     Buffers       Release
====================  ===========  ==========  ============  ============
``dwu``               0x44570100   128         2             1.0
``dwu_eco``           0x44570100   128         2             1.0
``dwu_q256``          0x44570100   256         2             1.1
``dwu_q256_eco``      0x44570110   256         2             1.2
``dwu_q256_1g2``      0x44570110   256         2             1.3
``dwu_q256_lp``       0x44570110   256         2             1.4
``dwu_q256_compact``  0x44570110   256         2             1.5
``dwu_q256_3buf``     0x44570111   256         3             1.6
====================  ===========  ==========  ============  ============

The speed grade ``dwu_q256_1g2`` behaves at its ports as ``dwu_q256_eco``,
in every clock, with the core clock at 833 ps, and so does the low-power
level ``dwu_q256_lp`` at 1000 ps, whose macro clocks are gated. The compact
level ``dwu_q256_compact`` has the logic of ``dwu_q256_lp`` under its own
top name. The three-buffer level ``dwu_q256_3buf`` has the ports of
``dwu_q256_lp`` and a third tile buffer. In the two-buffer order it follows
``dwu_q256_lp`` at every port except the ID value and the tile port's
stalls, where a prepare to the empty third buffer is taken earlier.

8.4 Counters and Sticky Errors
------------------------------

The core has the eight counters in the table below. Each is 32 bits wide,
wraps, counts in the clocks in which the core copy of CONTROL bit 0 is 1, and
is cleared by a core reset.

==  ==========================  ================================================================
n   Counter                     Increment
==  ==========================  ================================================================
0   quads accepted              1 per ``qi_`` transfer, zero coverage included
1   pixels passed               number of ``pk_pass`` bits set, per ``pk_`` transfer
2   tentative quads             1 per ``pk_`` transfer with ``pk_tentative`` set
3   hazard replays              1 per clock in which a hazard stall is registered at HR
4   results taken               1 per ``cr_`` transfer, whatever its outcome
5   store words committed       number of store words written by the commit, 0 to 2 per result
6   tile commands completed     1 per completed command, no-op releases included
7   input stall clocks          1 per clock with ``qi_valid`` high and ``qi_ready`` low
==  ==========================  ================================================================

A quad held by a hazard is compared again every second clock, so counter 3
grows by about one for every two clocks that a quad is held. Counter 4
counts dropped results too, and no counter counts skipped entries. The sticky
error bits in the table below record that they occurred.

===  =================  ===========================================================
Bit  Error              Set when
===  =================  ===========================================================
0    skipped results    a result names a younger pending entry (Section 6)
1    stray result       a result names no pending entry (Section 6)
2    empty release      a store or discard finds its buffer empty (Section 7.2)
===  =================  ===========================================================

The bits are set in the core and stay set until an ERROR_CLEAR write with the
matching bit reaches the core or the core is reset. An error that occurs in
the clock in which its clear arrives leaves the bit set.

8.5 Core Copies, Snapshot and Commands
--------------------------------------

A write to a core register sets its dirty bit in the ring slave, and the
value crosses to the core within 8 ``rg_clk`` periods per pending register.
STATUS bit 1 is high from the write until no register is dirty or in flight.
The order in which dirty registers cross is free. A register written again
before its update is sent crosses once, with its last value, and a register
written while its update is in flight crosses again. Each core copy ends
equal to the last value written. Reads of a core register return the value in
the ring slave at all times.

A SNAPSHOT write makes the core copy all eight counters and the sticky error
bits, in one clock, into held snapshot registers. STATUS bit 2 is high until
the core has taken the snapshot. COUNTER[n] and STATUS bits 10:8 then read
the snapshot until the next one. While STATUS bit 2 is high they read the
previous snapshot or 0. After either reset they read 0 for a time that
Sections 10.2 and 10.3 give. Events in the few clocks around the snapshot
fall in this snapshot or the next.

An ERROR_CLEAR write clears the matching sticky bits in the core. The change
shows in STATUS after the next snapshot. SNAPSHOT and ERROR_CLEAR writes that
wait to cross are carried out in the order written. A second write of a
command that is still waiting merges with it and keeps its place, and
ERROR_CLEAR bits merge by OR. A command waits until it is sent to the core,
and a write of a command in flight is carried out again after it. STATUS bit
2 falls within 8 ``rg_clk`` periods per SNAPSHOT or ERROR_CLEAR waiting,
counted from the write.

9. Requests That Meet
=====================

The table below gives the outcome, or states that the order is free, for each
case in which two requests meet on one address or resource. The rules behind
the first rows were model-checked (Protocol Models, Sections 4 and 5).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Test read and commit write on one store word
     - The read follows the write. The quad waits until the write is issued
       and reads at least two clocks later, so it sees the committed value.
   * - Test read and commit write on one bank, different words
     - Order free, with no effect on any value.
   * - Immediate write and a pending footprint on one store word
     - The quad waits until the entry is resolved and its write issued, then
       tests against the committed value and writes after it. This holds when
       the quad touches only the other pixel of the word.
   * - Quad behind an alpha-tested quad in flight, on one store word
     - The quad waits until that quad leaves the test without a candidate in
       the word, or its entry commits.
   * - Quad behind an immediate writer, on one store word
     - The quad is tested against the earlier write, by forwarding or by
       reading after it. Behind a writer that holds its write, the quad
       waits as on a hazard until the write is taken, and the hazard replay
       counter counts those clocks.
   * - Quads of two tiles
     - No interaction. Compares include the buffer.
   * - Result and entries
     - Section 6.
   * - Result and its own pass/kill transfer
     - Not checked. The result is applied in either order.
   * - Tile command and the rendering buffer
     - A release waits until its buffer has finished, and a prepare until its
       buffer is empty or being released. The tile port does not touch a
       buffer in use by quads or commits.
   * - Prepare and the store of the same buffer
     - The prepare's writes trail the store's reads (Section 7.2).
   * - Quad and the prepare of its buffer
     - The first quad of the tile waits until the prepare completes.
   * - Two ring writes to one core register
     - The core copy ends equal to the last value, and an earlier value may
       be skipped.
   * - Ring writes to several core registers
     - The order in which they reach the core is free.
   * - Ring write and quads of the state it changes
     - Each quad uses, for each register, the value from before or after the
       update. Software changes a state only while no quad of that state is
       in the block.
   * - CLEAR_VALUE write and a running clear
     - Each quad of the clear gets the old or the new value.
   * - Ring write and read in the next packet
     - The read returns the written value.
   * - SNAPSHOT and ERROR_CLEAR both waiting
     - Carried out in the order written (Section 8.5).
   * - Error event and its clear in one clock
     - The bit stays set.
   * - Counter event and snapshot in the same few clocks
     - The event falls in this snapshot or the next.
   * - Core register write during a core reset
     - Kept in the ring slave and sent to the core by the resend.
   * - Packet at the node during a ring reset
     - Lost (Section 10.3).

10. Resets
==========

10.1 Reset Release
------------------

Each reset input is asserted asynchronously and released through a
two-stage synchronizer in its own domain. The logic of a domain runs from the
third rising edge of its clock after the reset input rises, or from the
fourth if the first stage resolves late. With ``test_mode`` = 1 the
synchronizers are bypassed. Every port valid and ready of a domain falls at
the assertion of that domain's reset input and is low while its logic is in
reset, so a transfer whose valid is high at the edge where the reset asserts
is not taken. Each reset input is held low across at least two rising edges
of its clock, with that clock running.

10.2 Core Reset Alone
---------------------

A core reset clears the pipeline, the hold queue, the tags, the landed quads,
the commit stage, the counters and the sticky errors. Both buffers become
empty, and entry and tile numbering restart at 0. The core copies of the ring
registers take their reset values, and the core requests a resend of every
core register. The ports behave as the table below shows.

==================  ==========================  ===============================================================
Port                During the reset            After the release
==================  ==========================  ===============================================================
``qi_ready``        low                         low until the core holds every core register again
``pk_valid``        low                         low until the first quad has passed the pipeline
``cr_ready``        low                         high once the logic runs
``tp_cmd_ready``    low                         low until the core holds every core register again
``tp_ld_ready``     low                         low until a load runs
``tp_st_valid``     low                         low until a store runs
``rg_`` ports       unchanged                   unchanged
==================  ==========================  ===============================================================

In the first cycle after ``rst_n`` rises, ``qi_ready``, ``cr_ready`` and
``tp_cmd_ready`` are low, and a valid held from that cycle is taken at the
first edge at which its ready is high. The ring keeps answering throughout.
Writes to core registers are kept in the ring slave and reach the core by the
resend. The ring slave sends every core register again, in rounds, for as
long as the core has not received them all. Ring writes neither delay nor
interrupt a round. The core holds every core register within about 150
``rg_clk`` periods (1.5 us) after ``rst_n`` is released, or after
``rg_rst_n`` when that is released later, whatever the ring traffic.

COUNTER[n] and STATUS bits 10:8 read 0 from at most four ``rg_clk`` periods
after ``rst_n`` asserts until a snapshot completes after the resend, which
is any SNAPSHOT written after ``qi_ready`` has risen. A SNAPSHOT or
ERROR_CLEAR written while the core is in reset is either carried out after
the core leaves reset or dropped, and STATUS bit 2 falls in either case.

10.3 Ring Reset Alone
---------------------

A ring reset returns the ring registers to their reset values and clears the
dirty bits and any waiting SNAPSHOT or ERROR_CLEAR. No update is passed to the
core, which keeps its last copies. The core ports carry on without a break.
``rg_out_valid`` is low from the assertion of ``rg_rst_n`` until the node
leaves reset. A packet that reaches the node before its logic leaves reset is
lost, including packets in the first and second cycles after ``rg_rst_n``
rises. The ring master sends no packet to or through the node until then.

After a ring reset alone the ring registers read their reset values, while
the core keeps the copies it had. COUNTER[n] and STATUS bits 10:8 read 0
until the next snapshot completes. Software writes every core register again
after a ring reset alone. When the core is waiting for a resend, the ring
slave starts it again after its reset and sends the reset values.

10.4 Both Resets
----------------

At power-up, or when both resets are asserted, the two inputs can be released
in either order and at any distance apart. ``qi_ready`` and ``tp_cmd_ready``
rise once both domains are out of reset and the resend has completed.

11. Queue Depth and dwu_q256
============================

11.1 Figures by Level
---------------------

The derivative ``dwu_q256`` has the ports, registers and behaviour of
Sections 1 to 10 with a deferred queue of 256 entries, and its cell is
``dwu_q256``. The table below gives every figure that depends on the queue
depth N, at both depths. Section 11.2 states the conditions of the two round
trip figures.

==================================================  ==================================  ==================================
Figure                                              ``dwu``, ``dwu_eco``                ``dwu_q256``
==================================================  ==================================  ==================================
Queue depth N                                       128                                 256
Entry numbers on ``pk_entry`` and ``cr_entry``      0 to 127                            0 to 255
Pending entries, at most                            128                                 256
Entries skipped by one result, at most              127                                 255
Clocks with ``cr_ready`` low while a result skips   up to 127                           up to 256
Largest round trip at one quad per clock, no        127 clocks                          255 clocks
early revisit
Largest round trip at one quad per clock, fully     127 clocks                          249 clocks
covered overdraw of one tile
Quads per tile for a tile change without a stall    round trip + 265, or + 266 at an    round trip + 265, or + 266 at an
                                                    even round trip                     even round trip
==================================================  ==================================  ==================================

Release 1.1's ``dwu_q256`` reads ID 0x44570100, the value of a 128-entry
queue, so software must learn its depth from the chip's configuration.
``dwu_q256_eco``, the speed grade ``dwu_q256_1g2``, the low-power level
``dwu_q256_lp`` and the compact level ``dwu_q256_compact`` read 0x44570110,
whose bits 7:4 give the 256 entries (Section 8.3).

11.2 Round Trip
---------------

The round trip is counted in clocks from the pass/kill transfer of a
tentative quad to the transfer of its result. Both round trip figures hold
for an all-alpha-tested stream of alternating parity (Section 7.3 gives such
an order) whose every result transfers a fixed round trip after its
pass/kill transfer, at every round trip up to the figure, odd or even. The
first holds when no quad touches a store word before the commit write of an
earlier entry on that word has been taken. The second holds for a stream
that covers every pixel of the tile and comes back to each quad address
every 256 quads, so that each quad meets the entry of the quad 256 places
earlier. At a longer round trip every outcome is still that of Section 4.4,
and only the rate falls. At ``dwu`` the queue depth, not the hazard, sets
both figures. The bounds are derived in the DWU Specification, Section 14.5.

A stream that mixes alpha-tested quads and quads that write at once holds one
quad per clock at both levels up to the round trip of Section 11.1, whatever
the pattern of the two kinds (DWU Specification, Section 10.4). A stream
without alpha-tested quads holds one quad per clock at every round trip of
Section 11.1.

11.3 Full Queue and Entry Reuse
-------------------------------

Two pending entries never share a store word, so N pending entries need N
alpha-tested quads with candidates on distinct words, for example one word
of each of the 256 quads of a tile at ``dwu_q256``. An immediate quad that
holds its write also takes a queue entry, without an entry number, until its
write leaves. The queue can therefore be full with fewer than N pending
entries. With the queue full, the next alpha-tested quad with a candidate
lands (DWU Specification, Section 3.3) and its pass/kill transfer waits,
because ``pk_entry`` must name its entry. The quads behind it wait in order,
and ``qi_ready`` falls once the hold queue is full. A result that arrives
while the queue is full is applied as in Section 6. The queue entry that it
frees is given to the oldest landed quad at the edge at which it is freed,
and that quad's pass/kill transfer can follow at the next edge.

An entry is free from the edge at which its result is applied, at the
earliest the edge of the result transfer, and its number can appear on
``pk_entry`` again from the next clock. Numbers are given in allocation
order, so a number returns after the N-1 numbers that follow it have been
given.

At ``dwu_q256`` a result that names a younger pending entry may wait one
clock more than at ``dwu`` before the first skipped entry is resolved. The
outcome is that of Section 6.

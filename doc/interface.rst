Interface and registers
=======================

This chapter gives what is seen at the ports and registers of ``mau_top`` and
``mau_tile``. It is written to be verified from. ``T`` stands for the tile
parameter ``TABLES`` and ``W = 2T + 1`` for the number of configuration words
in a tile. Bit 0 is the least significant bit of every field.

Clocks and resets
-----------------

``clk`` runs every pipeline, the configuration words, the scrubbers, the error
collection and the core side of the configuration bridge. ``cfg_clk`` runs the
host side of the configuration port. The two clocks are asynchronous. Both
run at their rated periods, which the reset lengths and the crossing windows
below assume.

``rst_n`` is the core reset and ``cfg_rst_n`` the configuration reset. Both are
active low and asynchronous at the top's pins. Each passes through a two-flop
synchronizer in its own clock domain and is applied as a synchronous reset.
The core reset is registered once more near each tile and each retime bank.
Counting the synchronizer's uncertainty of one cycle, the core enters reset
at the third or fourth ``clk`` edge after ``rst_n`` falls and leaves it at the
third or fourth edge after ``rst_n`` rises. A reset has effect only while both
clocks run.

============== ======================= =========================================
reset          minimum low time        effect
============== ======================= =========================================
``rst_n``      32 ns (4 ``cfg_clk``    Clears every valid bit of every pipeline
               periods)                bank, ``mo_valid`` and ``mo_commit``.
                                       Loads every configuration word with the
                                       all-zero codeword. Clears the scrubbers,
                                       the single-error counters, the
                                       double-error flags, ``INJECT`` and the
                                       core side of the bridge. Sets
                                       ``STATUS.core_reset``.
``cfg_rst_n``  32 ns (4 ``cfg_clk``    Clears the host side of the bridge:
               periods)                ``cfg_ack``, ``cfg_rdata``, ``cfg_err``,
                                       ``STATUS.core_reset`` and any access in
                                       progress. Configuration and pipelines
                                       are unchanged.
============== ======================= =========================================

The minimum length lets the host side see every core reset through its
synchronizer, and covers the core reset synchronizer, the extra register near
each tile and the handshake's own synchronizers. A core reset that is shorter
but still reaches the core is stretched on its way to the host side (see
`Core reset against a transfer`_), so it is never missed there.

While the core is in reset, or the host side has seen it in reset, no
configuration access is accepted. From the third or fourth ``cfg_clk`` edge
after ``cfg_rst_n`` falls until the host side leaves reset, ``cfg_ack``,
``cfg_rdata`` and ``cfg_err`` are low. An access whose ``cfg_ack`` was due
before then may still be acknowledged. Vectors in flight when the core reset
starts are lost. ``hv_out_valid`` and every ``mo_s<k>_valid`` are low from
the fourth or fifth ``clk`` edge after ``rst_n`` falls, and stay low while the
core is in reset. A vector on ``hv_in_*`` at the fifth ``clk`` edge after
``rst_n`` rises, or at any later edge, is accepted. One at an earlier edge may
be dropped. A vector is dropped or kept whole. Header data and operand
registers have no reset, so ``hv_out_data`` is undefined until the first valid
vector leaves the block.

Top ports
---------

============================ ===== ======= =================================================
port                         dir   clock   description
============================ ===== ======= =================================================
``clk``                      in            core clock, 943 ps
``rst_n``                    in            core reset, active low, asynchronous
``hv_in_valid``              in    clk     a header vector is present
``hv_in_data[383:0]``        in    clk     24 containers, container c in bits 16c+15:16c
``hv_out_valid``             out   clk     a header vector leaves
``hv_out_data[383:0]``       out   clk     the vector after eight stages
``mi_s<k>_hit[T-1:0]``       in    clk     stage k: table t hit
``mi_s<k>_instr[48T-1:0]``   in    clk     stage k: table t instruction in bits 48t+47:48t
``mi_s<k>_data[48T-1:0]``    in    clk     stage k: table t action data in bits 48t+47:48t
``mo_s<k>_valid``            out   clk     stage k: commit vector is valid
``mo_s<k>_commit[T-1:0]``    out   clk     stage k: table t was applied
``cfg_clk``                  in            configuration clock, 8 ns
``cfg_rst_n``                in            configuration reset, active low, asynchronous
``cfg_req``                  in    cfg_clk access request
``cfg_write``                in    cfg_clk 1 for a write, 0 for a read
``cfg_addr[11:0]``           in    cfg_clk register address
``cfg_wdata[31:0]``          in    cfg_clk write data
``cfg_ack``                  out   cfg_clk access complete
``cfg_rdata[31:0]``          out   cfg_clk read data, valid while ``cfg_ack`` is high
``cfg_err``                  out   cfg_clk a double error is flagged in some tile
``scan_en``                  in            scan shift enable
``test_mode``                in            scan test mode; 0 in functional operation
``scan_in[71:0]``            in            chain inputs: 8k+7:8k for stage k, 71:64 top
``scan_out[71:0]``           out           chain outputs, 0 unless ``test_mode`` is 1
============================ ===== ======= =================================================

``k`` runs from 0 to 7. Every output is driven by a flip-flop of its clock
domain, apart from ``scan_out``, which is a flip-flop gated by ``test_mode``.

Header vector and match interface
---------------------------------

One vector is accepted in every cycle in which ``hv_in_valid`` is high. There
is no stall. Data bits are ignored when the valid bit is low.

A vector takes 41 cycles from ``hv_in_*`` to ``hv_out_*``: one retime bank at
the input, one between each pair of stages and one at the output (9 cycles),
and 4 cycles in each of the eight stages. A vector presented at the ports in
cycle n is at stage k's input pins in cycle n + 1 + 5k, and must find its
match results on ``mi_s<k>_*`` in that same cycle. Stage k drives the commit
vector for that vector on ``mo_s<k>_*`` in cycle n + 4 + 5k. The vector leaves
on ``hv_out_*`` in cycle n + 41.

While ``hv_out_valid`` is low, ``hv_out_data`` holds the last valid vector. While
``mo_s<k>_valid`` is low, ``mo_s<k>_commit`` is zero. Match inputs are ignored
in a cycle in which no valid vector is at the stage.

The cluster keys its lookups from the header as it entered the pipeline, not
from the copy that earlier stages have rewritten. The block has no key
output. The switch program must therefore never key a table of stage k on a
container that a stage before k writes. A gateway reads the vector as it
reaches its own stage, with every earlier write applied.

Stage function
--------------

Each stage applies up to ``T`` candidate tables. Table t owns action slots
2t and 2t + 1, the instruction ``mi_instr[48t+47:48t]`` and the action data
``mi_data[48t+47:48t]``. In both, bits 23:0 belong to slot 2t and bits 47:24
to slot 2t + 1 for the instruction, and the action data holds three 16-bit
words, word j in bits 16j+15:16j of the table's 48 bits.

The header h seen by a stage is the vector at its input pins. Every field
below reads h, never a value computed in the same stage.

Gateway predicate
~~~~~~~~~~~~~~~~~

From the table's gateway word G and mask-and-dependency word M:

* the field f is container ``G.select`` of h, or 0 when ``G.select`` is 24 or
  more,
* ``a = f & M.mask`` and ``b = G.constant & M.mask``,
* the predicate is ``G.enable`` and the compare below.

===== ====== ===================
code  name   compare
===== ====== ===================
0     EQ     a == b
1     NE     a != b
2     LT     a < b, unsigned
3     GE     a >= b, unsigned
4     GT     a > b, unsigned
5     LE     a <= b, unsigned
6     TRUE   always
7     FALSE  never
===== ====== ===================

Squash resolution
~~~~~~~~~~~~~~~~~

Table t is applied when the stage word's enable bit is 1, the vector is
valid, ``mi_hit[t]`` is 1, the predicate is true and every entry of its
dependency row holds. Table t has a 2-bit code for each table u < t, in
``M.dep`` bits 2u+1:2u. Entries for u >= t are ignored.

===== ========================================
code  entry holds when
===== ========================================
0     always (no dependency)
1     table u is applied
2     table u is not applied
3     always (reserved, same as 0)
===== ========================================

The commit vector bit ``mo_commit[t]`` is 1 exactly when table t is applied.
The cluster keeps the speculative counter and meter updates of the tables
whose bit is 1 and drops the others.

Action slots
~~~~~~~~~~~~

A slot's instruction has these fields.

======= ============ ==================================================
bits    field        meaning
======= ============ ==================================================
0       enable       the slot writes its result
4:1     opcode       operation, table below
9:5     dest         destination container; 24 to 31 write nothing
14:10   operand_a    operand A select
19:15   operand_b    operand B select
23:20   (unused)     ignored
======= ============ ==================================================

An operand select of 0 to 23 reads that container of h. 24, 25 and 26 read
action data words 0, 1 and 2 of the slot's own table. 27 to 31 read 0.
Every operation is on 16 bits, and ``s = B[3:0]``.

====== ====== =======================================
code   name   result
====== ====== =======================================
0      MOVA   A
1      ADD    A + B, modulo 2^16
2      SUB    A - B, modulo 2^16
3      AND    A & B
4      OR     A | B
5      XOR    A ^ B
6      ANDN   A & ~B
7      ADDS   A + B, or 0xFFFF when it exceeds 0xFFFF
8      SUBS   A - B, or 0 when B > A
9      MIN    the smaller of A and B, unsigned
10     MAX    the larger of A and B, unsigned
11     SHL    A shifted left by s
12     SHR    A shifted right by s, zeros in
13     ROTL   A rotated left by s
14     MOVB   B
15     NOT    ~A
====== ====== =======================================

Commit
~~~~~~

Slot s is committed when its table is applied, its enable bit is 1 and its
destination is below 24. Each container c of the outgoing vector takes the
result of the committed slot with the highest index whose destination is c,
and keeps its value from h when no committed slot writes it. Two slots that
write one container therefore resolve to the later table, and within a table
to slot 2t + 1 over slot 2t.

Stage timing
~~~~~~~~~~~~

================ ===============================================================
signal           cycle, for a vector at the tile's input pins in cycle 0
================ ===============================================================
``hv_in_*``      0
``mi_*``         0
``mo_*``         3
``hv_out_*``     4
================ ===============================================================

All of a vector's configuration is read in cycle 1. A configuration write
reaches every field of a word at one clock edge. A vector therefore sees each
word either entirely before or entirely after a write. Because a write
crosses from ``cfg_clk``, the vector at which it takes effect is not defined
at the ports. A change that spans several words must be made with the table's
gateway disabled (``G.enable`` = 0) to avoid a vector seeing a mix of them.

Configuration port
------------------

The port is a four-phase handshake in ``cfg_clk``.

1. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, then raises
   ``cfg_req``. It holds all four until ``cfg_ack`` is high.
2. The block performs one access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``. The block lowers ``cfg_ack`` at the next
   ``cfg_clk`` edge.
4. The host may raise ``cfg_req`` again once ``cfg_ack`` is low. The block
   starts the next access only once the previous one has finished on the core
   side as well.

Inside, the host side captures the address, data and direction into
``cfg_clk`` registers and raises an internal request, which is synchronized
into ``clk``. The core side performs the access, holds the read data and
raises an internal acknowledge, which is synchronized back. The host side
captures the read data when the synchronized acknowledge rises, lowers the
internal request, and raises ``cfg_ack`` one cycle later. An access to
``STATUS`` is answered by the host side alone, in 2 ``cfg_clk`` edges from
``cfg_req`` to ``cfg_ack``, and any other access takes 5 when the core side is
idle. ``cfg_rdata`` is loaded a cycle before ``cfg_ack`` rises and is valid
while ``cfg_ack`` is high. It is 0 for a write, and 0 between accesses.
``cfg_err`` passes a two-flop synchronizer into ``cfg_clk``.

After a core reset, the core side accepts a request only once it has seen the
internal request low. A request left high across a core reset is therefore
never performed a second time.

Core reset against a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side sends a reset indication to the host side through a two-flop
synchronizer. The indication is high while the core is in reset and for 32
``clk`` cycles after, so that any core reset reaches ``cfg_clk``. While the
host side sees it high, it sets ``STATUS.core_reset``, keeps the internal
request low and accepts no new access. The outcome of the access in progress
depends on whether its acknowledge crossed before the reset was seen.

* If the host side had captured the synchronized acknowledge, ``cfg_ack``
  rises as usual. The access was performed before the reset, and a write may
  have been cleared by it. This can happen only to an access whose internal
  acknowledge was raised within two ``cfg_clk`` cycles before the host side
  saw the reset, which at the port is a ``cfg_ack`` rising at most four
  ``cfg_clk`` cycles after ``rst_n`` falls.
* Otherwise the host side waits until the reset indication and the internal
  acknowledge are both low, raises the internal request again with the held
  address and data, and the access is performed once after the reset.
  ``cfg_ack`` then rises as usual.

In both cases the host sees exactly one ``cfg_ack`` for the access and no
acknowledge for an access that it has not requested. The host can read
``STATUS.core_reset`` to learn that configuration was lost. When both resets
are released together, ``STATUS.core_reset`` is set within three ``cfg_clk``
cycles of the host side leaving reset, because the host side still sees the
stretched indication, and a read of ``STATUS`` in those cycles may return 0.
The bit is set if ``cfg_rst_n`` is released less than 32 ``clk`` cycles minus
four ``cfg_clk`` cycles after the core has left reset, and stays clear if it
is released more than 33 ``clk`` cycles minus two ``cfg_clk`` cycles after.

A configuration reset in the middle of a transfer abandons it. ``cfg_ack``
does not rise for it, and whether a write was performed is not defined. The
host side accepts the next request once the internal acknowledge is low. A
request raised while the host side is in reset is taken once it leaves reset.
A request held high through a configuration reset is taken as a new access
once the host side leaves reset, so a write may be performed twice.

Address map
-----------

============ ================================================================
``cfg_addr`` target
============ ================================================================
0x000-0x7FF  tile k = ``cfg_addr[10:8]``, local address ``cfg_addr[7:0]``
0x800-0x8FF  top registers, index ``cfg_addr[7:0]``
0x900-0xFFF  nothing: a write is ignored and a read returns 0
============ ================================================================

Tile local addresses:

============ =================================================================
local        register
============ =================================================================
0x00-0x0A    configuration word w = ``local[3:0]``, data bits, read and write
0x10-0x1A    configuration word w, check bits in bits 6:0, read only
other        nothing: a write is ignored and a read returns 0
============ =================================================================

Only words w < W exist. The ranges above are for ``T`` = 5. A write to a check
bit view is ignored. Reads return the stored bits, not corrected ones, so a
planted upset can be read back. The top decodes ``cfg_addr[7:5]`` and sends a
tile only local addresses below 0x20. Other local addresses reach no tile.

Configuration words
~~~~~~~~~~~~~~~~~~~

Word 2t is the gateway word of table t, word 2t + 1 its mask-and-dependency
word and word 2T the stage word. All of them reset to 0.

Gateway word:

======= ============ ==========================================================
bits    field        meaning
======= ============ ==========================================================
0       enable       1: the predicate may be true
3:1     op           compare operation
8:4     select       container compared (24 to 31: the field reads 0)
15:9    (unused)     stored and checked, no effect
31:16   constant     value compared
======= ============ ==========================================================

Mask-and-dependency word:

======= ============ ==========================================================
bits    field        meaning
======= ============ ==========================================================
15:0    mask         bits of field and constant that are compared
23:16   dep          code for table u in bits 2u+17:2u+16, u < t
31:24   (unused)     stored and checked, no effect
======= ============ ==========================================================

Stage word:

======= ============ ==========================================================
bits    field        meaning
======= ============ ==========================================================
0       enable       1: tables may be applied; 0: the stage passes every
                     vector unchanged and commits nothing
31:1    (unused)     stored and checked, no effect
======= ============ ==========================================================

Top registers
~~~~~~~~~~~~~

======== ================ ====== ================================================
index    name             access description
======== ================ ====== ================================================
0x00     ``ID``           RO     0x4D41 in 31:16, stage count (8) in 15:8,
                                 ``T`` in 7:0
0x01     ``STATUS``       RW1C   bit 0 ``core_reset``: a core reset was seen
                                 since the bit was cleared, held in ``cfg_clk``
0x02     ``DOUBLE_ERR``   RW1C   bit k: tile k reported a double error
0x03     ``INJECT``       RW     diagnostic pattern for the next tile write
0x10+k   ``SINGLE_CNT_k`` RW     bits 15:0: single errors corrected in tile k,
                                 saturating at 0xFFFF; any write clears it
======== ================ ====== ================================================

Other indices read 0 and ignore writes. Bits that the table does not name
read 0. RW1C bits are cleared by writing 1 and unchanged by writing 0.

``INJECT`` holds two bit positions of a codeword:

======= ============ ==========================================================
bits    field        meaning
======= ============ ==========================================================
5:0     pos_a        codeword bit to invert: 0 to 31 data, 32 to 38 check bits
                     0 to 6; 39 to 63 invert nothing
6       en_a         invert ``pos_a``
12:7    pos_b        second codeword bit to invert
13      en_b         invert ``pos_b``
31:14   (unused)     read 0
======= ============ ==========================================================

When ``INJECT`` has ``en_a`` or ``en_b`` set, the next write to an existing
configuration word of a tile (data view, w < W) stores the encoded word with
the chosen bits inverted, and ``INJECT`` is then cleared. A write of both
enables with one position inverts nothing. Writes to top registers, to check
bit views and to addresses where nothing exists leave ``INJECT`` armed.

SEC-DED code and scrubber
-------------------------

Each configuration word is stored as 32 data bits d and 7 check bits c. The
code is an extended Hamming (39,32) code, laid out as in "Enhanced
Implementations of Hamming Codes to Protect FIR Filters", Section II.C, with
one syndrome calculator, locator and corrector shared by all the words of a
tile. Codeword positions p run from 1 to 38. Check bit c[j], j = 0 to 5, sits
at position 2^j. Data bits d[0] to d[31] take the other positions in
increasing order (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9, and
so on to d[31] at 38).

* c[j] is the XOR of the data bits whose position has bit j set.
* c[6] is the XOR of all 32 data bits and c[0] to c[5].

The all-zero word is a valid codeword. On decode, the syndrome s (6 bits) is
the XOR of the positions of all set bits among d and c[5:0], and the parity
e is the XOR of all 39 bits.

====================== ==================== =====================================
syndrome and parity    verdict              action
====================== ==================== =====================================
s = 0, e = 0           no error             none
e = 1, s = 0           single error in c[6] correct c[6]
e = 1, 1 <= s <= 38    single error at s    invert the bit at position s
e = 1, s > 38          double error         none
s != 0, e = 0          double error         none
====================== ==================== =====================================

The scrubber visits the words in order 0, 1, ..., W - 1, one a cycle, and
starts at word 0 after the core reset. A word read at clock edge n is
decoded and registered at edge n + 1. At edge n + 2 a single error is written
back as the corrected codeword of the read, and ``err_single`` is high for
the cycle after that edge. A
double error raises ``err_double`` for the same cycle and leaves the word
unchanged. It is found again on every later visit until the word is
rewritten.

A configuration write to a word always wins over the scrubber. If a word is
written at edge n, n + 1 or n + 2 of a check in flight, the check is dropped:
the corrected value is not written back and no error is reported for it.

The datapath reads the stored bits without decoding. An upset value can
therefore be used for at most W + 2 cycles after the upset (9 cycles at
``T`` = 3) before it is corrected.

In the top, each ``err_single`` pulse adds one to ``SINGLE_CNT_k``, and each
``err_double`` pulse sets ``DOUBLE_ERR`` bit k. ``cfg_err`` is high while any
``DOUBLE_ERR`` bit is set, after its synchronizer.

Where requests meet
-------------------

=================================================== ==============================================================
requests                                            outcome
=================================================== ==============================================================
two committed slots write one container             the higher slot index wins
configuration write and scrubber write-back,         the configuration write wins, and the dropped check reports
one word, same edge or in flight                    nothing
configuration write during a vector's stage         the vector sees all of the old word or all of the new one;
                                                    which one is not defined at the ports
``SINGLE_CNT_k`` write and increment, same edge     the write wins, the count is 0 and the increment is lost
``SINGLE_CNT_k`` read and increment, same edge      the read returns the count before the increment
``DOUBLE_ERR`` clear and a new double error         the flag stays set
``STATUS`` clear and a core reset seen, same edge   the flag stays set
write to ``INJECT`` and a tile write                accesses are serial, so they never meet
configuration access and core reset                 as in `Core reset against a transfer`_
configuration access and configuration reset        the access is abandoned, see above
=================================================== ==============================================================

Tile ports
----------

``mau_tile`` has the same pipeline ports as one stage of the top, without the
``s<k>`` part of the names, and a simple registered configuration bus.

======================== ===== ==================================================
port                     dir   description
======================== ===== ==================================================
``clk``                  in    core clock
``rst_n``                in    core reset, active low, synchronous
``hv_in_valid``          in    header vector in
``hv_in_data[383:0]``    in
``hv_out_valid``         out   header vector out, 4 cycles later
``hv_out_data[383:0]``   out
``mi_hit[T-1:0]``        in    match results
``mi_instr[48T-1:0]``    in
``mi_data[48T-1:0]``     in
``mo_valid``             out   commit vector, 3 cycles after the match results
``mo_commit[T-1:0]``     out
``cfg_wr``               in    write strobe, one cycle
``cfg_rd``               in    read strobe, one cycle
``cfg_addr[4:0]``        in    tile local address
``cfg_wdata[31:0]``      in    write data
``cfg_inject[13:0]``     in    ``INJECT`` pattern applied to this write, 0 otherwise
``cfg_rdata[31:0]``      out   registered read data, 0 in a cycle after no read
``err_single``           out   one-cycle pulse per corrected word
``err_double``           out   one-cycle pulse per double error found
``scan_en``              in    scan shift enable, also the clock gates' test enable
``test_mode``            in    scan test mode
``scan_in[7:0]``         in    chain inputs
``scan_out[7:0]``        out   chain outputs, 0 unless ``test_mode`` is 1
======================== ===== ==================================================

The tile registers the bus at its inputs. A write strobe sampled at edge n
changes the word at edge n + 1. A read strobe sampled at edge n loads
``cfg_rdata`` at edge n + 1 with the word as it was before that edge, and
``cfg_rdata`` returns to 0 at edge n + 2. The top ORs the ``cfg_rdata`` of all
tiles along a chain, so only the selected tile may return a non-zero value.

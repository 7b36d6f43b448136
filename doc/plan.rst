Megaclite-MAU specification
===========================

Megaclite-MAU is one ingress pipeline of a low-latency switch. It holds eight
match-action stages in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). Each
stage applies up to ``TABLES`` candidate successor tables speculatively, and
commits only the actions of the tables whose gateway predicate and table
dependencies hold. A stage is one hardened tile, ``mau_tile``, placed eight
times in the top level, ``mau_top``. The top retimes the header vector
between stages, holds the configuration port and collects error reports.
There are no memories and no macros other than the tile. Configuration is
held in flip-flops, protected by a SEC-DED code and a scrubber.

The ports, registers and behaviour seen at them are given in
:doc:`interface`. This chapter gives the structure, the clocking, the
floorplan and the budgets that the implementation is built to.

Levels
------

===== =========== ================== ================ ==========================
level top module  clocks             modes            limits
===== =========== ================== ================ ==========================
tile  mau_tile    clk                func, shift      ``signoff/mau_tile.limits.toml``
top   mau_top     clk, cfg_clk       func, shift      ``signoff/mau_top.limits.toml``
===== =========== ================== ================ ==========================

Performance
-----------

A header vector is accepted in every cycle and nothing stalls, so the block
carries one vector per cycle at any table count, 1.0604 G vectors/s at
943 ps. Twelve 50GbE ports at minimum frame size (84 bytes on the wire with
preamble and gap) need 12 x 50e9 / 672 = 0.893 G packets/s, which leaves a
margin of 19%.

A stage takes 4 cycles from header in to header out, one less than the 5
allowed. The top adds one retime bank on each of the nine hops, so the
pipeline takes 9 + 8 x 4 = 41 cycles, against 50 allowed.

Stage tile
----------

The tile has no stall path. The match results of a vector arrive from the
cluster in the cycle in which the vector reaches the tile's input pins.

===== ========================================================= ==============================================
cycle work                                                      registers at its end
===== ========================================================= ==============================================
T0    input pins to flops (about 300 ps)                        header (385), per table the hit, 40 used
                                                                instruction bits and 48 action-data bits
T1    gateway: container select and masked compare. Operand     predicates, hits, dependency rows, stage
      select. Destination decode. All configuration that the    enable, per slot two 16-bit operands, opcode
      vector needs is read here                                 and one-hot destination, header
T2    squash resolution through the dependency chain. Winner    commit vector (``mo_*``), 24 write selects
      per container among the committed slots. ALU operation    (slot index and enable), 16-bit slot results,
                                                                header
T3    commit network: each container takes the winning slot     header out (385)
      result or keeps its value
===== ========================================================= ==============================================

Squash resolution is a chain of at most four levels, because table t can
depend only on tables u < t. The winner of a container is a priority select
over eight slots. Both finish in T2 from registered predicates, hits and
write decodes, which is the main timing risk of the stage. The commit
network in T3 is a 9-input mux on 384 bits, and every slot result fans out
to all 24 containers, so the network is wide and is placed in the middle of
the tile.

The valid bit of every bank, ``mo_valid`` and the commit vector are clocked
every cycle and reset. Data bits and operands are behind clock gates enabled
by the valid bit of the stage that feeds them. Configuration words are
behind clock gates enabled by a write, a scrubber write-back or the reset.

The units are ``mau_gateway``, ``mau_alu_slot``, ``mau_resolve``,
``mau_commit``, ``mau_cfg_store``, ``mau_scrubber`` with
``mau_secded_encode`` and ``mau_secded_decode``, and ``mau_tile``. Clock gates
are reached through ``mau_clock_gate``, which wraps the kit's ``ICGx1`` cell.

Sizing
~~~~~~

``TABLES`` sets the size of the tile. The plan was 4 tables and 26,000 cells
a tile, with 3 to 5 tables accepted, and the value is the one whose tile
count at the first synthesis is nearest 26,000 cells. That synthesis gave
25,542 cells at 3 tables, 32,712 at 4 and 40,239 at 5, about 7,300 cells a
table rather than the 4,000 estimated, so ``TABLES`` is 3. It is the RTL
default in ``mau_pkg``, since a hardened block is instantiated without
overrides. The runs are recorded in the sizing record under ``runs/``.
With three tables a stage has six action slots, W = 7 configuration words,
and each stage has 291 match inputs and 4 commit outputs.

Configuration protection
------------------------

Configuration is held as W = 2T + 1 words of 32 data bits and 7 check bits.
The datapath reads the stored bits directly, so no decoder sits in a timed
path. One scrubber per tile visits a word a cycle, with one syndrome
calculator, locator and corrector shared by all words, as in "Enhanced
Implementations of Hamming Codes to Protect FIR Filters", Section II.C. The
words are scrubbed continuously, since an upset in a configuration register
stays until it is repaired and is as harmful as a wrong write, the point
made for configuration memory in "Reliable Communications Using FPGAs in
High-Radiation Environments, Part I", Section I.

An upset just after the scrubber has read a word is used until the next
visit plus the two-cycle write-back, so an upset value can be used for at
most W + 2 cycles (9 at three tables). A double error is reported on every
visit and stays until the word is rewritten. A diagnostic write through
``INJECT`` plants single and double upsets in data or check bits through the
port alone.

Top
---

* Header retime: one bank of 385 flops on each of the nine hops (port to
  stage 0, between stages, stage 7 to port). Valid bits are reset and
  clocked every cycle, data bits are gated by the incoming valid.
* Configuration port: a four-phase handshake in ``cfg_clk``. The host side
  holds ``STATUS`` and answers an access to it alone. For any other address
  the request is synchronized into ``clk``. Address and data are held in
  ``cfg_clk`` registers and taken by the core side as a qualified crossing.
  The core side performs one tile or top register access, holds the read
  data and raises an acknowledge, which is synchronized back. The host side
  captures the read data when the synchronized acknowledge rises and raises
  ``cfg_ack`` a cycle later. Every output of the port leaves a ``cfg_clk`` flop.
* Configuration bus: registered address, write data, ``INJECT`` pattern and
  per-tile write and read strobes from the bridge to every tile. Read data
  returns along a chain from tile to tile, each stage ORing in its own, so
  the spine carries one 32-bit return.
* Error collection: a saturating 16-bit single-error counter and a sticky
  double-error flag per tile. Any flag raises ``cfg_err`` through a two-flop
  synchronizer into ``cfg_clk``.
* Resets: ``rst_n`` and ``cfg_rst_n`` are synchronized in their own domains
  and applied as synchronous resets, because no ASAP7 scan flop has an
  asynchronous reset. The core reset is registered again near each tile and
  each retime bank. The core side tells the host side that it is in reset
  through a synchronizer, with the indication stretched to 32 ``clk`` cycles.

Clocks, modes and scan
----------------------

======== ========== ========== =========================================================
clock    func       shift      source
======== ========== ========== =========================================================
clk      943 ps     10 ns      ``clk`` pin, core tree
cfg_clk  8 ns       10 ns      ``cfg_clk`` pin, top only, asynchronous to ``clk`` in func
======== ========== ========== =========================================================

Uncertainty is 28 ps for setup and 8 ps for hold. Cells and nets carry 5% OCV
derates, early and late. In ``shift`` the tester drives both clocks at 10 ns
in one phase, with ``cfg_clk``'s rising edge at the pins from 0 to 4 ns ahead
of ``clk``'s, and the two are timed together. Scan capture is not a separate
sign-off mode.

Every flop is a scan flop (``SDFH*``). The flow swaps them in with an
OpenDB script, since ``scan_replace`` fails on ASAP7, and stitches them by
location into eight balanced chains in each tile and eight in the top. The
top's ``cfg_clk`` flops lie at the head of one chain, with a ``DLLx1``
lockup latch before the first ``clk`` flop. The latch is open while
``cfg_clk`` is low, so the first ``clk`` flop takes the right bit while its
edge lies within about half a shift period of the ``cfg_clk`` edge (about
4.5 ns either way at the pins, after the insertion delay of both trees). No
chain ends on the first stage of a synchronizer. Scan outputs are gated by
``test_mode``. The clock gates take ``scan_en`` as their test enable.

The top's clock tree drives the tile ``clk`` pins and the spine flops, and is
balanced against the insertion delay that the tile's timing view gives. A
trunk of two buffers runs from the ``clk`` port on the west edge along the
middle of the spine to a split at the midpoint of the four column channels.
From the split an H-tree of equal wire reaches a tap in each channel, and
each tap drives one buffer per tile at the spine's edge beside the tile's
``clk`` pin. The register tree hangs from the same split, with its balancing
delay behind it; the spine is a long strip, and each of the tree's branch
buffers stands at the median of its loads rather than where the tree
builder's H-tree puts it. Every tile therefore sees the same cells and wire from the
split, so the tiles keep the same offset against the spine from SS to FF.
The targets are 80 ps of skew inside a tile and 100 ps across the block, and
each tile's mean clock arrival inside the window that the timing budgets
below give against the spine flops' mean: 0 to +20 ps at SS, -20 to +20 ps
at TT and -20 to +17 ps at FF. They are measured by the project's own flat
timing.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers of each
level. Input minimum delays are 0 at the top.

======================= ==================== ===================================
top ports               budget               left for the block, after 28 ps
======================= ==================== ===================================
``mi_*`` in             613 ps               302 ps to the first flop
``mo_*`` out            613 ps               302 ps from the last flop
``hv_in_*`` in          425 ps               490 ps to the retime bank
``hv_out_*`` out        470 ps               445 ps from the retime bank
``cfg_*``               3.2 ns, ``cfg_clk``  about 4.7 ns
every port in shift     4.0 ns, 10 ns clock  about 6 ns
======================= ==================== ===================================

The tile's own budgets are derived from the hops of the top that reach its
pins and from the top's clock paths. Each level's budgets count from one
register near the mean clock arrival, and OpenSTA gives a path that starts
at an input or output delay no credit for the clock path that this
reference register shares with the register at the other end. In the flat
block a match input is therefore timed from the late arrival at a spine
register to the early arrival at a tile register, with the 5% derates on
both whole clock paths, while a tile timed alone sees the derates only on
its own tree. With the arrival at the tile's ``clk`` pin B and the tile's
offset o against the spine, the flat reading is worse than the tile's own by
0.05 x (2B - o). The top's tree stage reads B at 283 ps at SS and 190 ps at
FF, so this term E takes 28.3 ps at SS with the tile on the spine, and 18 to
20 ps at FF across the window. The top's port buffer and its wire (p) take
up to 27 ps at SS, derates included, and at least 9.5 ps at FF. Each budget
is rounded outward.

============== ================================= ======================== =======
match budget   derivation                        value                    set
============== ================================= ======================== =======
input max      613 + p + E(SS) - earliest o(SS)  613 + 27 + 28.3 - 0      670 ps
input min      p(FF) - latest o(FF) - E(FF)      9.5 - 17 - 18.3          -26 ps
output max     613 + p + E(SS) + latest o(SS)    613 + 27 + 27.3 + 20     690 ps
output min     earliest o(FF) - E(FF) + p(FF)    -20 - 20 + 9.5           -32 ps
============== ================================= ======================== =======

A tile that closes its own timing against these budgets therefore closes
flat for any offset inside the window at that corner. The same budgets hold
at the other corners, since the data paths inside the tile scale with the
clock paths: hold at SS is met by the padding that FF needs, whose delay at
SS is about twice its delay at FF, and setup at FF by the 30 to 40% that the
tile's paths gain. The budgets count from one register near each level's
mean, chosen as the one nearest the mean at every corner, so the two
references stand close to the means that the window bounds.

The match inputs need hold padding at FF for the -26 ps minimum, their
register's place in the tile's tree and the derates. Each picosecond of it
costs more than two at SS in the kit's RVT delay cells, and about 10% less
in LVT, so the tile pads with LVT cells.

Header and control pins face the spine. A spine flop's clock to output at
SS (about 60 ps), a repeated wire of up to 40 um to the tile edge with its
buffers (about 80 ps) and the 30 ps allowed between the tile's and the
spine's clock means give 170 ps. These paths run between registers of both
levels, so the timer credits the trunk that their clock paths share, and the
derates on the rest take 0.1 x (283 - 134) = 15 ps at SS, and 5% of the
140 ps of data path 7 ps more. The 192 ps is budgeted at 200 ps. The
configuration bus crosses up to four tile widths (423 um) from the bridge.
A long wire repeated with large buffers takes about 0.6 ps/um at SS (the
clock trunk's 108 um segments take 65 ps), so the bus needs about 60 + 255 +
15 ps and gets 400 ps in. The read data chain passes up to seven OR stages
(about 210 ps) along the same length to the bridge, so it gets 450 ps out.
Error pulses are collected in the spine, at 300 ps. The outputs toward the
spine keep a minimum of 0. A tile that clocks 20 ps early at FF takes about
30 ps of hold from the spine registers that capture them, and the top's
flow pads those registers against the tile's views, which flat timing
checks.

==================================================== ============ ============ ============ ============
tile ports                                           input max    input min    output max   output min
==================================================== ============ ============ ============ ============
``mi_*``, ``mo_*``                                   670 ps       -26 ps       690 ps       -32 ps
``hv_in_*``, ``hv_out_*``                            200 ps       -30 ps       200 ps       0
``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``, 400 ps       -30 ps
``cfg_inject``
``cfg_rdata``                                                                  450 ps       0
``err_single``, ``err_double``                                                 300 ps       0
``rst_n``                                            200 ps       -30 ps
==================================================== ============ ============ ============ ============

The window for each tile's mean clock arrival is the one these budgets
assume. A tile that clocks after the spine takes from its input hold, and
the -26 ps minimum of the match inputs covers a tile up to +17 ps late at FF
with the derates above (the -30 ps of the other inputs, +20 ps). A tile that clocks before the spine takes from its input setup. At
SS the match input budget has nothing left for an early tile, so the early
edge at SS is 0. At TT and FF the same paths are 30 to 40% faster, and the
early edge is set at -20 ps, where flat timing still reads every setup path
with margin. The late edge at SS is +20 ps, which the match output budget
counts. The top's ECO trims the tiles towards +8 ps at both SS and FF,
inside the window at both corners with room for the extraction.

The late edge at FF was +20 ps, and the match inputs' minimum -30 ps, until
a build of the tile of ``270a58c`` with the top of ``8220e03`` (record
*Match interface*) read every tile at +8.3 to +10.3 ps at FF after the
top's trim, and flat hold at FF on the match inputs at +7.4 ps at the least,
where the tile alone read +3.5 ps: the tile padded for a tile 10 ps later
than any that the trim leaves. Each picosecond of that padding costs about
2.5 at SS, where the same build missed setup on three unpadded match inputs
by up to 0.9 ps. The late edge at FF is therefore +17 ps, 6.7 ps beyond the
latest tile of that build, and the match inputs' minimum -26 ps; flat hold
at FF should then read about +3.4 ps at the least.

Floorplan
---------

Tile
~~~~

The tile is about 1.6:1, sized from its first synthesis at 52% utilization
(near 95 x 60 um). In its own frame the match interface is on the south
edge, with the match input flops and the commit flops in a band along it.
The north edge faces the spine: header inputs on its west half and header
outputs on its east half, 770 pins on M5 at two tracks (96 nm) or more, which
take 74 um of the edge. Clock, reset, configuration, error and scan pins are
on the west edge. ALU slots and the commit network sit in the middle,
gateways and configuration words toward the header input. The tile routes
on M1 to M6.

Top
~~~

The top is about 3:1, near 420 x 150 um, with the tiles in two rows of four.
Stage k is in column k/2 (rounded down), in the south row for odd k and the
north row for even k. South tiles are placed R0 with their match edge
toward the die's south edge, north tiles MX with their match edge toward the
die's north edge, so both rows keep their header inputs on the west and face
the spine with their header pins. Every switching port needs a buffer, so
each row stands about 4 um inside its die edge, behind a strip of port
buffers, and each match pin of the top lies in line with the tile pin that
it feeds. The channels between tiles in a row are plain and at most 12 um
wide. Four tile widths of 97.6 um and three channels of 10.8 um take 423 um,
and the die is 438 x 159 um.

A horizontal spine between the rows, about 30 um high, holds the retime
banks (each near the pins it joins), the configuration bridge, the error
collection and the reset registers. The west end holds the configuration
port and the input bank, the east end the output bank. The header zig-zags
through the spine, so no hop is longer than about one tile width.

The top routes on M1 to M7 and has only M7, which is vertical, over the
tiles, so every horizontal net crosses the spine. At the busiest cut about
385 header, 64 scan, 50 configuration and 12 error nets cross, against
625 M4 tracks (48 nm) and 469 M6 tracks (64 nm) in 30 um. The spine has no M6
strap mesh for that reason: two M6 pairs inside it, which the drop needs (see
Power), take about 21 of those 1,094 tracks.

Outline and utilization at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at three tables. The outlines below are those of the
flow's floorplans; the utilizations are cell area over core area, taps and
fill left out, from ``make cell-share`` on each level's final database.

======= ===================== ===================== ======================================
level   die (um)              core (um)             utilization
======= ===================== ===================== ======================================
tile    97.632 x 60.480       95.040 x 58.320       52.8% at floorplan, 55.5% placed,
                                                    62.8% after routing and the ECO
top     438.048 x 159.300     438.048 x 158.760     eight tiles of 5,904.8 um2 each and
                                                    2,302.9 um2 of the top's own cells
======= ===================== ===================== ======================================

Power
-----

============ ============================================================================
level        grid
============ ============================================================================
tile         M1 and M2 rails, and a VDD and VSS pair of M5 and of M6 straps every 5.4 um over
             the whole core, with an edge pair where the pitch leaves more than 1.5 um of
             rail. Power pins on M6.
top          M1 and M2 rails and M5 straps in the spine. M7 straps over the whole die
             joining the tile M6 pins. One M6 pair in each keep-out along the spine's
             edges, and two more that split the spine in three, join the spine M5 to
             M7, since M5 and M7 both run vertically. With the edge pairs alone the
             second whole run read 2.72% in the spine's middle against 1.6%.
             M8 and M9 pairs every 5 um, 1.5 um wide, from one bump array at 50 um
             pitch, VDD and VSS on alternating sites (16 um pads), each pad
             feeding the three M9 straps of its rail under it, at seven points
             2.5 um apart along each in sign-off.
============ ============================================================================

The static drop limit is 3% at 1.25 times the power-virus power. Static drop
scales with current, so the limit at the measured power is 3% / 1.25 = 2.4%,
shared as 0.8% inside the tile and 1.6% from the bumps to the tile pins.
Supply at every clock buffer's pins must stay within 2% per rail at 1.25
times the power, which is 1.6% at the measured power, summed over both
levels. The
static shares would allow 2.4% there, so clock buffers get their own split:
at most 1.0% from the bumps to any tile pin and at most 0.6% inside the tile
at its clock buffers. The top's own clock buffers stay within 1.6%. The grid
is sized at RTL freeze for the sustained workload. Hot-spot repair (straps,
vias, moved clock buffers) is an ECO on the routed tile and top databases,
with timing closed after it.

Verification
------------

The Python reference model under ``model/`` follows this specification and
has its own tests. The self-checking testbench under ``tb/`` drives the top
with a cluster model on every match interface and compares against its own
scoreboard. It is written from the specification, apart from the RTL. The
tile is tested where it stands, by the top's bench. The power-virus run is
the sustained workload. It lasts 20,000 cycles, with all tables hit, all
predicates true, half the header bits toggling each cycle and every side
effect committed, and it prints ``FIGURE throughput_gvps`` and
``FIGURE latency_cycles``.

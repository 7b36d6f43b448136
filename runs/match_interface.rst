Match interface across the hierarchy
====================================

Release 1.0 (design of ``5819bd7``) passed sign-off at both levels, but flat
timing missed setup at SS by 10.1 ps on 175 match-input endpoints, the worst
from ``mi_s6_instr[139]`` to ``u_stage6/g_table[2].g_slot[1].u_slot.instruction[19]``.
This record follows the miss through the parasitics, the clock paths, the
tile's tree, its hold padding and the budgets, and gives the rebuilt
design's figures.

The miss
--------

On the worst path the spine register that the port budget counts from is
clocked at 520.1 ps, the tile register at 450.6 ps (late and early arrivals,
derates included). The data passes the top's port buffer (17.2 ps) and
203.9 ps inside the tile, of which about 170 ps is hold padding (an HB3 and
three BUFx2, all RVT)::

   520.1  520.1 ^ u_hop1.out_data[146]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   613.0 1133.1 v input external delay
    17.2 1152.9 v input4318/Y (BUFx6f_ASAP7_75t_SL)
    27.8 1180.7 v u_stage6/hold5410/Y (BUFx2_ASAP7_75t_R)
    75.6 1256.3 v u_stage6/hold5230/Y (HB3xp67_ASAP7_75t_R)
    33.8 1290.2 v u_stage6/hold5411/Y (BUFx2_ASAP7_75t_R)
    32.1 1322.3 v u_stage6/port_buffer_10433533/Y (BUFx2_ASAP7_75t_R)
    34.2 1356.5 v u_stage6/hold5412/Y (BUFx2_ASAP7_75t_R)
   ...
     1.8 1393.6 ^ u_stage6/g_table[2].g_slot[1].u_slot.instruction[19]$_DFF_P_/CLK
     0.0 1365.6   clock reconvergence pessimism
         -10.1   slack (VIOLATED)

At FF the same inputs had 7.2 to 36.2 ps of hold slack in flat timing, and
the least slack followed each tile's clock offset at FF: the east column at
+12.5 ps had 7.6 ps, the west column at -13 ps had 35 ps.

Parasitics
----------

``report_parasitic_annotation`` listed 1,817 unannotated drivers in every
flat session. None of them drives a net: they are 224 outputs in each tile
copy and 25 in the top with nothing connected (the tree builder's dummy
loads ``clkload*`` and unused buffer outputs). The tiles' port nets were
annotated already. The top's SPEF ends each such net at the tile pin
(``*32425:mi_instr[139]``), the tile's SPEF read with ``read_spef -path
u_stage6`` starts it at the same hierarchical pin, and OpenSTA joins the two
into one network. On ``net4318`` of the worst path the joined wire
capacitance is 0.733 fF, the top's 0.352 plus the tile's 0.381, and on the
small case of ``tests/cases/flat_small`` the joined reading equals a flat
SPEF joined by hand. No stitching script is needed.

The flat check now parses the annotation report and fails on any driver of
a net without parasitics or annotated in part, and on a missing count or an
unparsed line. ``make flat-annotation-case`` shows it failing on the small
case with two tile nets left out of the tile's SPEF. On the full design,
with ``mi_instr[139]`` left out of the tile's SPEF, func SS failed with
"8 drivers annotated in part". The six sessions on release 1.0's repaired
databases gave the same reports byte for byte as before.

Common-path credit
------------------

The budgets of both levels count from one register near the mean clock
arrival (``at_mean_arrival``, an input delay with a reference pin). OpenSTA
credits clock reconvergence pessimism between two registers, but not between
a reference pin and the register at the end of a path from an input delay.
On the routed tile of release 1.0, a register-to-register path whose clock
paths share the port, the root and one branch buffer read::

   13.5 1129.3   clock reconvergence pessimism

and a match input, whose reference register shares the port and the root
buffer (62.1 ps) with the capturing register, read 0.0. At the top the same
holds for every match pin: the 5% derates apply to the whole insertion of the
spine register and of the tile register, about 0.05 x (495 + 474) = 48.5 ps
at SS on the worst path, whatever their clock paths share. A trunk shared
by the reference and the tiles therefore earns the match interface nothing
in this timer. It still earns credit on the paths between spine and tile
registers (header, configuration and errors), and the tree was built for
that and for equal branches.

Clock tree of the top
---------------------

Before, a line of four buffers ran east from the ``clk`` port on the west
edge, one per column channel, and the register tree hung from the port
through five BUFx4 of balancing delay, so the two parted at the port. Now a
trunk of two BUFx16f runs along the spine's middle to a split at x = 168 um,
the midpoint of the column channels, and an H-tree of equal wire (108 um to
a branch buffer, 54 um to each channel's tap) feeds the tiles' drivers. The
register tree hangs from the split, behind its balancing delay. The port
stays on the west edge: from the middle of the south edge, the only channel
that reaches the spine lies 54 um from the split, which would save about
10 ps of trunk and no derate.

Tree stage of the top, placement estimate, with release 1.0's tile (trial
of the tree of ``1174050``, late arrivals)::

   clock_trunk0            37.3  (1.0, 80.5)
   clock_trunk1            83.1  (84.5, 79.7)
   clock_split            134.3  (168.0, 79.7)
   clock_tile_branch_east 199.0  (276.5, 79.7)
   clock_tile_tap3        235.7  (330.7, 79.7)
   clock_tile_delay1_...  261.7  (331.2, 91.8)
   clock_tile_driver_u_stage6 286.9

The split is 134 ps down a 283 ps path to the tile pin, so the register tree
needed three BUFx4 of delay instead of five. The tile pins did not come
earlier: the line reached the far column through four buffers, and the
trunk and H-tree take five plus the driver.

Tile's tree
-----------

The tile's insertion was 230.5 ps at SS (min 210.1, max 245.4). Every
register but 134 sits behind one of 41 clock gates, so the gated paths set
it: the clk pin (31 ps with the port's driving cell), the root BUFx16f (35),
a level-1 BUFx16f (26 to 36), a BUFx8 above each group of four gates within
50 um (31 to 48), the ICGx1 (30 to 38), the gated net's root (28 to 32) and a
leaf (24 to 40). The 134 free registers get five or six BUFx16f of delay to
match. Tried at the tree stage from release 1.0's placement (4 threads):

============================================== ============ =========
variant                                        SS mean (ps) skew (ps)
============================================== ============ =========
release 1.0                                    232.6        34.4
ICGx5 (LVT) for ICGx1                          217.6        34.4
ICGx2 (LVT) for ICGx1                          215.7        35.0
ICGx5, gates clustered in pairs within 20 um   213.7        29.6
ICGx2, gates clustered in pairs within 20 um   212.5        30.5
ICGx5 and a BUFx24 root                        230.3        28.8
ICGx5 driving its registers directly           216.7        38.3
============================================== ============ =========

The ICGx5 with paired gate clusters was kept (212.6 ps mean, 30.3 ps skew
at SS, 125.3 ps and 25.0 ps at FF). A cluster size of 1 crashed the tree
builder. The gate-level virus bench has a model of the new cell.

Hold padding
------------

The match inputs need about 64 ps of hold padding at FF in the tile alone:
the -30 ps minimum, the capturing register's place behind its gate (8 ps),
the derates on the tile's tree (13 ps), 8 ps of uncertainty and the hold
time. On routed paths the RVT delay cells took 2.5 times their FF delay at
SS (HB3xp67_R 75.6 against 29.9 ps), so each picosecond of hold at FF cost
two and a half of setup at SS. The kit's LVT delay cells take about 10%
less at SS for the same delay at FF. At the tile's tree stage, against the
new budgets:

====================== ============== ============== ============================
padding                match setup SS match hold FF  hold cells
====================== ============== ============== ============================
RVT (release 1.0)      -8.9 ps        -5.9 ps        1,321 HB3 and 455 BUFx2, RVT
LVT                    +2.1 ps        -0.8 ps        1,678 HB3 and 5 BUFx2, LVT
====================== ============== ============== ============================

Budgets
-------

With the arrival B at the tile's clk pin, a tile timed alone misses 5% of
the top's part of both clock paths, 0.05 x (2B - o), about 0.1 B. The
budgets of the plan's Timing budgets section add it to the top's 613 ps and
the port buffer's 27 ps: 668 ps in and 688 ps out at SS (B = 283 ps), and
-30 ps minimum in and out at FF (B = 190 ps), for the window of 0 to +20 ps
at SS and -20 to +20 ps at FF. Release 1.0's figures agree: the tile alone
read +2.7 ps on the worst match input against 640 ps, and flat timing
-10.1 ps with the tile 9.8 ps late, so about 23 ps is missed at a zero
offset. A reading of the restated plan against the requirements (review
cases R3-1 to R3-7) then had each budget rounded outward, with the port
buffer derated: 670 ps and 690 ps at SS, and -32 ps at the output minimum.
The build below was made with 668 and 688 ps.

Register tree roots
-------------------

The tree builder leaves two roots behind the repeaters on the port's net:
its top buffer ``clkbuf_0_clk`` and the delay chain of the free registers'
tree (``delaybuf_2_clk``), both on the net of the last repeater, which stood
at x = 123 um. The first build of the trunk (``1174050``) reconnected only
the top buffer, so the free registers' tree had no driver. Their 320
registers were on no clock, so untimed, and the tree stage's own figures
passed. The shift stage stopped on it: with the tree built, the shift
constraints count their port budgets from the spine register nearest the
mean, and no register of ``clk`` reached by the clock was left to choose
from the ungated ones, so the scan inputs were timed from an ideal edge
(hold -487.7 ps at ``u_hop0.out_data[288]`` SI, 2,749 endpoints, and the
stage ran out of hold buffers). The trunk now takes every load of the last
repeater's net, drives them from a buffer at that repeater's place, where
the builder balanced them, and the tree stage stops when any register is on
no clock. With the roots driven from x = 169 um instead, the free
registers' tree came out 70 ps late and the spine's skew 84.8 ps; from the
repeater's place it read 28.5 ps at SS.

Tile's own timing after the changes
-----------------------------------

The rebuilt tile (``9dbc2ee``) read +11.9 ps at SS on its worst match
input against the 668 ps budget after routing, where release 1.0's read
+1.5 ps against 640 ps. One path inside the tile failed instead, from a
configuration word through a BUFx10 net of 70 loads with 84.8 ps of wire to
its far OA211 (``u_cfg_store.g_word[0].data[4]`` to ``predicate_t1[0]``),
at -21.7 ps after the ECO stage, which sizes only. Splitting every net over
240 ps of slew (``9056cce``) missed that net and left -27.7 ps. Splitting
the far loads of the nets with over 50 ps of wire on failing paths mended
that path (+5.1 ps), but the BUFx6f of an earlier split, now judged without
its wires, then took 70 loads at 68.2 ps (-46.4 ps). Splits of more than 24
loads now take a BUFx12f.

Clock paths per tile, before and after
--------------------------------------

Arrival at each tile's ``clk`` pin and the tile registers' mean, on the
extracted top after routing (``6_final``), against the spine's mean. Before
is release 1.0's top (line from the west port); after is the top of
``8220e03`` with the tile of ``9dbc2ee`` and its ECO (H-tree), before the
top's ECO trims the tiles. The common part of the reference's and a tile's
clock paths was the ``clk`` port alone before, and is the trunk to the split
after (134 ps at SS at the tree stage). The timer credits it on paths
between registers of both levels (about 0.1 x 134 = 13 ps at SS), not on the
match pins, whose budgets start from an input or output delay.

======== ================= ================= ================= =================
tile     before, SS        before, FF        after, SS         after, FF
         pin / mean / off  pin / mean / off  pin / mean / off  pin / mean / off
======== ================= ================= ================= =================
u_stage0 289.2 499.3 +15.6 166.0 292.7 -12.7 291.0 484.4 +11.2 197.0 318.5 +12.0
u_stage1 286.4 495.7 +11.9 164.2 290.5 -14.9 291.0 484.4 +11.2 197.0 318.5 +12.0
u_stage2 278.3 487.5 +3.7  166.2 292.4 -13.0 290.7 484.1 +10.8 196.6 318.1 +11.6
u_stage3 276.7 485.9 +2.1  165.3 291.6 -13.8 290.9 484.3 +11.0 196.7 318.2 +11.7
u_stage4 274.6 483.8 +0.1  173.2 299.5 -5.9  305.6 499.5 +26.2 203.7 325.5 +19.0
u_stage5 274.7 484.3 +0.5  173.7 300.1 -5.3  304.5 498.1 +24.8 203.1 324.7 +18.2
u_stage6 286.7 496.0 +12.2 191.1 317.4 +12.0 303.5 497.0 +23.7 201.7 323.2 +16.8
u_stage7 286.7 496.2 +12.4 191.4 317.8 +12.4 303.3 496.9 +23.7 201.8 323.5 +17.0
spine          483.8             305.4             473.3             306.5
======== ================= ================= ================= =================

The tiles of one branch now track each other within 1.5 ps at both corners,
and their offsets move alike from SS to FF, where the line's spread 27 ps
at FF. The east branch came out 14 ps later than the west at SS once
routed, against 0.5 ps at the tree stage, which the ECO's trim of the
branch buffers takes out. The insertion did not shrink: the trunk and the
H-tree cross the die as the line did.

Flat timing before the top's ECO
--------------------------------

Top of ``8220e03`` after routing (``6_final``) with the tile of the ECO
stage described above, six sessions (3 threads):

=========== =============== =============== =================================
session     setup WNS (ps)  hold WNS (ps)   failures
=========== =============== =============== =================================
func SS     -12.2           +20.8           predicate_t1 inside each tile
                                            (16 endpoints); u_stage4 to 7 at
                                            +22.2 to +24.8 ps, past the window
func TT     +110.2          +7.9            u_stage4 at +20.5 ps
func FF     +157.3          -4.6            132 match inputs of u_stage4 to 7
shift SS    +4,908.6        +20.8           offsets as func SS
shift TT    +4,926.6        +10.1           offsets as func TT
shift FF    +4,937.2        +2.7
=========== =============== =============== =================================

No match input failed setup at SS. Every driver on a net was annotated. The
hold misses at FF sit on the tiles that stand latest at FF (+16.0 to
+18.2 ps), with the derates at FF now on 200 ps of the top's clock path
rather than the 190 ps that the budget derivation took. The ECO's trim
aims both corners at +8 ps.

Flat timing after the top's ECO
-------------------------------

The top's ECO trimmed the tiles at both corners (worst 4.6 ps from the
+8 ps target in its own estimate): the branches' and taps' buffers took
other threshold voltages, the east branch's to SLVT. On the extracted top
(``7_eco``) with the same tile, flat timing read:

=========== ========= ========= ============ ============ ============= =============
session     setup WNS hold WNS  match input  match input  match output  match output
                                setup        hold         setup         hold
=========== ========= ========= ============ ============ ============= =============
func SS     -12.2     +20.8     +14.7        +45.4        +92.4         +127.2
func TT     +106.8    +10.1     +106.8       +20.9        +156.4        +92.0
func FF     +155.6    +2.5      +155.6       +2.5         +189.0        +70.1
shift SS    +4,908.6  +20.8     +5,675.0     +59.3        +5,772.1      +113.3
shift TT    +4,926.6  +10.1     +5,758.9     +38.5        +5,844.3      +74.4
shift FF    +4,937.2  +3.5      +5,803.1     +23.5        +5,881.6      +49.1
=========== ========= ========= ============ ============ ============= =============

(ps). Every tile's offset lies in the window: +2.0 to +4.9 ps at SS and
+9.3 to +11.4 ps at FF. The match inputs pass setup at SS by 14.7 ps, where
release 1.0 missed by 10.1 ps, with the reference register
(``u_hop7.out_data[4]``) clocked at 517.9 ps and the tile register at
447.4 ps, about as before: the margin comes from the LVT padding and the
tile's shorter tree, not from the clock paths. The one failure left is the
tile's own predicate path (-12.2 ps, 16 endpoints), in the tile built
without the fanout limit.

The top's sign-off against flat timing
--------------------------------------

With the derated views, ``signoff run signoff/mau_top.toml --only timing``
on the same top (``7_eco`` of ``8220e03``) reads the worst match input,
``mi_s4_data[134]`` into u_stage4, at +9.5 ps at SS from the same reference
register (``u_hop7.out_data[4]``, 517.9 ps), where flat timing reads the same
path at +14.7 ps. The views now read 5.2 ps worse than the layout, on the
safe side. Release 1.0's views without derates read these arcs 14.4 ps better
(+4.3 ps at the top's sign-off against -10.1 ps flat). The views were those
of the ECO before the last one, whose match-input padding the last ECO left
alone.

Flat timing with the last tile
------------------------------

The tile built with the fanout limit and the ECO's LVT hold buffer
(``270a58c``) reads +1.7 ps at SS and +3.5 ps at FF alone, on match inputs
against the 670 ps budget: its ECO added 238 hold cells, where the tile
before it took 162 and read +10.5 ps of setup but -1.3 ps of hold. Read
flat with the same top, which was routed and trimmed against the views of
an earlier tile, setup at SS fails on five match-input endpoints, worst
-15.7 ps (``mi_s2_instr[125]`` into u_stage2), and every other figure
passes: hold +3.2 ps at FF, match inputs' hold +7.4 ps at FF, match outputs
+85.1 ps and +71.5 ps, offsets +0.7 to +3.6 ps at SS and +8.3 to +10.3 ps at
FF. The worst path carries hold padding at both levels: the top's ECO put a
BUFx2 (29.6 ps at SS) ahead of the tile pin, against the earlier tile's
views and the top's own hold margin, and the tile's ECO a BUFx2 of its own
(31.2 ps) behind it::

   613.0 1130.9 v input external delay
    29.6 1161.7 v hold7445/Y (BUFx2_ASAP7_75t_R)
    23.3 1184.9 v input3144/Y (BUFx2_ASAP7_75t_L)
    ...
    31.2 1361.4 v u_stage2/eco_hold_1005939/Y (BUFx2_ASAP7_75t_L)
         -15.7   slack (VIOLATED)

This pairing is not one that the flow makes, since the top reads the views
of the tile that it is built with. A top built against the last tile's
views, as one ``make signoff`` does, was not run. Whether the top's hold
repair, which keeps a margin of 10 ps at the tree and routing stages and
5 ps at its ECO, still pads the tiles' match pins there is open.

The top's reading of the last tile, and three fixes
---------------------------------------------------

The same top (``7_eco`` of ``8220e03``) was read with the last tile's own
views (``270a58c``, derated) in one OpenSTA session with both corners
loaded, the way the top's flow reads them (the reference register is then
chosen at SS, so the hold figures below are not sign-off's):

- ``hold7445``, the BUFx2 ahead of ``mi_s2_instr[125]``, came from the
  top's global-route repair (it is in ``5_1_grt.odb``, not in
  ``4_1_shift.odb``), not from its ECO as written above. With the last
  tile's views the pin reads +45.2 ps of hold at FF, 33 ps without the
  cell, so a top built against those views would not have added it.
- Setup at SS on the tile pins fails on 236 of the 2,136 match inputs,
  worst -24.2 ps (the padded pin) and -10.6 ps (``u_stage4/mi_data[114]``,
  no top padding), where flat timing reads the same path at -0.9 ps. The
  views read setup 8.5 to 9.7 ps worse than the layout, and hold better.
- Cause: ``write_timing_model`` times the tile from an ideal edge at its
  ``clk`` pin and at its inputs. The top delivers 42 to 46 ps of slew at
  the eight ``clk`` pins at SS (41 to 42 ps at FF) and 8 to 17 ps at the
  match inputs. Written with those slews, the view of the same tile moves
  ``mi_instr[125]``'s setup arcs by 5.9 and 6.2 ps (better) and its hold
  arcs by 7.0 and 7.3 ps (worse) at SS, and by 3.0 to 3.6 ps at FF;
  view_derate.tcl's own check matched all 2,860 check arcs within 0.00 ps
  with the same slews.

Fixes, in one commit, for the next build of both levels:

1. Every view of the tile (closed, repaired and handed off) is written with
   the slews that the top delivers: 44 / 11 ps at SS, 42 / 8 ps at TT,
   41 / 6 ps at FF, clock / inputs (``TILE_VIEW_SLEWS`` in
   ``flow/tile_back.mk``). The latency reports that the top's tree reads
   keep the ideal edge, as the tree scales them by its own slews.
2. The top's hold repairs (tree, shift, global route, ECO) leave the nets
   from the match input ports through their port buffers to the tile pins
   alone (``match_input_nets`` in ``flow/top/corners.tcl``): the tile's
   minimum budget already counts the top's clock paths, derates and the
   offset window. OpenROAD's manual says that ``set_dont_touch`` keeps the
   resizer's commands off a net; the ECO's own hold step skips the tile
   match pins by name. A trial on ``4_1_shift.odb`` of that top with a
   35 ps margin, with and without the held nets, added 3,278 cells either
   way and none on a match input net, so it showed nothing about the hold:
   the repair itself left those nets alone.
3. The late edge of the offset window at FF is restated from +20 to +17 ps
   and the match inputs' minimum from -30 to -26 ps (plan, *Timing
   budgets*): the trim left every tile at +8.3 to +10.3 ps at FF, flat
   hold on the match inputs read +7.4 ps with the tile alone at +3.5 ps, and
   each picosecond of padding at FF costs about 2.5 at SS.

Result of the three fixes
-------------------------

``make -j 4 signoff`` from a fresh clone of ``c4ae6f3`` built both levels
with the three fixes (record *Make signoff from a fresh clone of c4ae6f3*).
On its closed databases flat timing passes all six sessions: the match
inputs by +14.5 ps of setup at SS and +4.7 ps of hold at FF, the match
outputs by +65.5 ps and +70.6 ps, every tile at +4.5 to +6.3 ps at SS and
+6.1 to +8.7 ps at FF. The top's own sign-off with the views written with
the top's slews reads the match inputs at +16.7 ps of setup at SS (its
worst setup path) and +5.1 ps of hold at FF, where flat timing reads
+14.5 ps and +4.7 ps: the views now read 2.2 and 0.4 ps on the optimistic
side, against 5.2 ps pessimistic with ideal edges and 14.4 ps optimistic
without derates. The tile alone
reads +6.6 ps at SS on its match inputs after its ECO (``mi_data[79]``),
against +1.7 ps for the tile of ``270a58c``.

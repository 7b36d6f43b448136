make signoff of f167f40 on the build of the c4ae6f3 run
=======================================================

What was run
------------

``make -j 4 signoff`` at ``f167f40`` (tile repair plan at 0.58 of the worst
window, tile abstract with whole-cell obstructions from ``1c4d2a7``), in
the clone of the ``c4ae6f3`` run (``runs/signoff_c4ae6f3.rst``) with that
run's build and the locked limits beside it. The stage stamps kept the
tile's closed stages (their inputs had not changed); the tile's views and
abstract, the whole top from its floorplan, the tile's repair from its plan
and every sign-off run and own check ran again. It is a rehearsal of the
release, not a release: the build was not empty. Beside it, the tile's
repair was finished and signed off in a build of its own, and the closed
top's layout and flat timing were read again, as below.

Verdicts
--------

========================== ==================================================
step                       result
========================== ==================================================
``mau_tile``               SIGNOFF PASS, 27 checks; setup +8.5 ps, hold +3.4 ps
``mau_top``                FAIL on ``drc`` and ``lvs`` only: the GDS was that of
                           the ``c4ae6f3`` top (below); every other check passed
                           (27), setup +17.9 ps, hold +4.2 ps, ``macros`` 7 of 7;
                           both passed on the GDS written again
tile repair                stopped on its final slack check (below)
``mau_tile_ir_eco``        not run in the make run (the repair did not build)
top repair                 built with the closed tile; TILE-LEF PASS (1,174 pins,
                           12 obstructions)
``mau_top_ir_eco``         SIGNOFF PASS with the closed tile: 30 checks with
                           ``--record``, then 31 with ``--release``; drop 1.147%
own checks                 PASS but ``flat-timing`` (below): xcheck, scan at the
                           tile (8 chains), the top (8) and the block (72),
                           skew (block 72.7 ps at FF), cell share at both levels,
                           hand-off (HANDOFF-CHECK PASS at both blocks), supply
                           at the clock cells (1.276% at a tile's, 1.147% at the
                           top's, within 1.6%)
whole run                  4 h 36 min (``real 4:36:03``), 4 steps failed:
                           ``mau_top``, the tile repair and its sign-off,
                           ``flat_timing``
========================== ==================================================

Tile repair at 0.58
-------------------

The plan took 50 hot windows of 234 (at or above 2.003 mV, 0.58 of the
worst window's 3.454 mV), 31 strap runs a net, and 2,369 signal nets to
reroute. The route ran in one process, with no stop on a pin without access
point, in 1 h 30 min at 7 threads: 12,116 markers after the first
iteration, then 1,673, 1,142, 229, 91, 35, 32, 3 after the stubborn-tile
iteration, and 0 at the twelfth. ``router markers after pass 1: 0``.

Slack of the rerouted tile (``eco/tile/timing.tcl``), in ps::

   mode   corner check   before   after reroute   after hold padding
   func   slow   setup      6.6     5.7             5.7
   func   slow   hold      21.6    20.2            21.2
   func   fast   hold       4.8     1.3             3.9
   shift  fast   hold       5.9     5.2             5.2

No slack was negative, so the stage kept the rerouted tile without its
timing ECO, and its final check then failed: ``TIMING FAIL: 1 slacks
negative or more than 3.0 ps below the closed tile's``. The loss lies on the
header groups' scan inputs in the repaired windows (worst
``g_header_group[0].group_t2[50]`` SI from ``g_header_group[1].group_t1[26]``,
1.28 ps; eight endpoints under 3.8 ps, none before). The flow's own ECO pads
every endpoint to 5 ps and in the first repair run placed 44 cells, over the
20 of the ``cells_added`` goal. ``116af4e`` gives the stage a hold padding
of its own: when no slack is negative but a hold slack lost more than the
1 ps tolerance, ``eco/tile/hold.tcl`` puts one delay cell before each
endpoint under the closed tile's worst fast hold less that tolerance (3.8
ps), at most 20. On this tile it placed 8 BUFx2 (all SI pins, setup slack
about 800 ps there), rerouted 16 nets in 35 min without a marker, and the
final check passed.

The repaired tile, signed off in its own build (``signoff run
signoff/mau_tile_ir_eco.toml``, without ``--record``): every check passed
but ``record``, which compared against the committed record of release 1.0
(wire length 188,053 um against 180,980); in ``make signoff`` the recording
run comes first. Figures: drop **0.289%** (goal 0.30%; 0.314% at 0.64 in
the ``c4ae6f3`` run, 0.493% before repair), 2.02 mV, 21.54 mW, cells added
8 (goal 20), moved 0, setup +7.3 ps, hold +3.3 ps at FF.

The top with the widened abstract
---------------------------------

Stage figures of the top (slow setup, fast hold, in ps): tree +3.4 / +9.0,
global route +9.7 / +3.4, route +19.1 / +4.1, ECO +19.1 / +5.7. ``mau_top``
passed ``macros`` (7 of 7), and the top repair's abstract check passed, so
``1c4d2a7`` cured the 35 nm difference of the ``c4ae6f3`` run.

Stale top GDS
~~~~~~~~~~~~~

``mau_top`` failed ``drc`` and ``lvs`` with ``gds/wires: 307021 wires, vias or
pins of the database are missing from the GDS`` and 71,571 cells out of
place. ``build/top/7_eco.gds`` was dated 23:00 the day before, the ``c4ae6f3``
top's, while ``7_eco.odb`` and ``7_eco.def`` were rewritten at 03:35. The
GDS rule depends on ``7_eco.def``, which has a rule without a recipe behind
``7_eco.odb``; GNU make 4.4.1 keeps such a target's old date within the run
(seen again on a four-line makefile), so the GDS was not remade. A build
from empty is not affected. ``bd72860`` gives every such side output an
empty recipe. The GDS written again from the same DEF passed ``lvs`` (7 of
7) and ``drc`` (3 of 3) in ``signoff run signoff/mau_top.toml --only
drc,lvs``, so that every check of the closed top has passed on this layout.

Flat timing at FF
-----------------

``make flat-timing`` failed func and shift at FF on both the repaired top
(in the make run) and the closed top (read again after it), each with the
closed tile: hold **-6.7 ps**, TNS -14.4 ps, at ``core_rdata[27]``,
``[26]`` (-4.4) and ``[24]`` (-3.4). Every other session passed, as did the
match interface (inputs +15.8 ps of setup at SS, +3.3 ps of hold at FF;
every tile offset in its window, +8.0 to +10.1 ps at FF).

The path starts at ``u_stage3/cfg_rdata[27]`` inside a tile and ends at the
top's read-data register. Its capture clock comes late through
``clknet_1_1_1_clk_regs``, a top register-tree net of 273 um (207 on M4)
from ``clkbuf_1_1_1_clk_regs`` at x = 285 um to leaves down to x = 128 um:
101 ps of wire delay and 304 ps of slew at FF before
``clkbuf_leaf_10_clk_regs``. The top's own timing passed it because it reads
the tile through its fast view, whose clock-to-output arcs carry the late
derate. Read by the top's own scripts on the closed top at FF:

================================================ ===================
tile view at FF                                  core_rdata[27] hold
================================================ ===================
as written (output arcs from the late reading)   +10.8 ps
output arcs from the early reading               -14.8 ps
flat timing (tile netlists and parasitics)       -6.7 ps
================================================ ===================

The late view read this hold 17.5 ps too well; the early one reads it 8.1
ps too poorly (the early table of ``cfg_rdata[27]`` is 27 ps under the late
one at every load, where the derates alone would give about 18). The fast
view now takes the early reading for its output arcs
(``flow/tile/view_derate.tcl``); the slow and typical views keep the late one.
With it, the top's ECO on this run's ``6_final`` placed 53 delay cells: 4 on
``core_rdata[24,26,27,30]`` (HB2 on the three that flat timing fails, with
about 300 ps of setup slack) and 49 on ``hv_out_data`` and hop registers
whose fast hold fell under the 5 ps margin (about 680 ps of setup slack).
That trial is described under *Trial* below; it ended unmeasured.

Trial
-----

The trial ran the top's ECO stage (``flow/top/eco.tcl``, unchanged, its 5 ps
hold margin) on this run's ``6_final`` with the tile's fast view written
with the early output arcs, in a folder of its own. Its detailed route of
the 108 changed nets read 47 markers after the first iteration, 2 after
the second and 49 after the third, 65 min after its start, where the same
stage of the run itself had ended in 40 min; the route, its extraction and
the flat reading had not ended when this record was written, so the trial
gives no flat figure, and a route that does not settle is a risk for the
next whole run. What stands is the placement
of the cells named above and the reading of the views, not a closed top.

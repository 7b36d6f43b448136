Make signoff of 502bec1 in the working tree (rehearsal)
========================================================

What was run
------------

``make -j 4 signoff`` at ``502bec1`` in the working tree, from a build
that held the placed tile and top of the same scripts (the tile's
placement and the top's front end do not change from ``c3ca7a8`` on). It
is a rehearsal, not a release: it started from a built placement, and the
tree took commits of documents and of the floorplan check
(``bcb70be``, which the floorplan step read) while it ran. It took
2 h 59 min (``real 178m56.454s``) and ended with 4 of 18 steps failed.

Verdicts
--------

========================== =======================================================
step                       result
========================== =======================================================
tile flow                  closed; the ECO routed to 0 markers in one pass
``mau_tile``               SIGNOFF PASS, 27 checks (``--record``); setup
                           +14.5 ps, hold +1.9 ps, 21.506 mW, drop 0.49% VDD
                           and 0.44% VSS
tile repair                built: 51 of 234 windows, 0 markers after one
                           pass, hold padding kept (``pad``); func +11.2 ps
                           setup at SS, +3.9 ps hold at FF
``mau_tile_ir_eco``        SIGNOFF PASS, 28 checks with ``--record``, then 29
                           with ``--release``; setup +12.0 ps, hold +1.7 ps,
                           21.561 mW, drop 0.27% VDD and 0.28% VSS
``mau_top``                **SIGNOFF FAIL**, 27 checks passed, ``ir`` and
                           ``clocks`` failed (below); setup +11.4 ps, hold
                           +4.9 ps, 191.4 mW
top repair                 **failed** at its final timing gate (below)
``mau_top_ir_eco``         not run, since the repair did not build
``make xcheck``            PASS
``make scan-sim``          PASS: tile 8 chains (418 cycles), top 8 chains
                           (548 cycles)
``make scan-sim-block``    PASS: 72 chains, 548 cycles
``make flat-timing``       PASS, 6 sessions (below)
``make skew``              PASS: block 79.9 ps at FF against 100 ps, tiles
                           23.4 ps against 80 ps
``make cell-share``        PASS at both levels
``make handoff``           HANDOFF-CHECK PASS at both blocks
top floorplan step         PASS on the closed top (``7_eco``) and on the
                           top's ``8_ir``: 8 tiles, 6 channels of 10.80 um,
                           spine 30.22 um with 3,473 bank cells, 3,360 pins,
                           signals M2 to M7, supplies to M9, 8 chains of 483
                           to 484 flops
``make clock-supply``      **failed**: no map of the repaired top
========================== =======================================================

The own checks read the repaired tile and the top's ``8_ir`` database,
which the repair had written before its timing gate stopped it: the top's
straps and no timing change. That database is not a delivered one.

Tile stages
-----------

======== ========== ========== ========== ========== ========== ==========
stage    setup SS   TNS SS     hold FF    TNS FF     area um2   slew pins
======== ========== ========== ========== ========== ========== ==========
cts      -1.4       -1.4       +4.0       0          3,475.0    12
grt      +15.3      0          +0.1       0          3,512.2    0
route    +18.8      0          -5.6       -75.4      3,512.2    0
eco      +9.8       0          +4.9       0          3,530.6
======== ========== ========== ========== ========== ========== ==========

Against the run of ``c3ca7a8`` (135, 1,793 and 526 pins over the slew
limit after the tree, the global route and the route), the scan enable's
nets are buffered in the stages, and the ECO split 23 nets (50 before),
placed 207 delay cells, rerouted 460 nets and ended with 0 markers after
its first pass.

Top stages
----------

======== ========== ========== ========== ========== ==========
stage    setup SS   hold SS    hold FF    TNS FF     area um2
======== ========== ========== ========== ========== ==========
cts      +6.7       +18.4      +4.3       0          49,690
shift                          +11.6                 49,717
grt      +16.7      -3.1       -31.6      -214.7     49,795
route    +8.7       -5.2       -32.2      -116.9     49,795
======== ========== ========== ========== ========== ==========

The worst hold after routing is a shift path into
``u_err_collect.single_count[1][21]``'s SI; the top's ECO put an HB3 there
and placed 25 delay cells in func, and routed its 60 changed nets to 0
markers in one pass. Its trim brought every tile within 2.7 ps of its
target, the tiles' clocks 5.4 to 7.9 ps after the spine's mean at SS and
5.3 to 8.1 ps at FF: east and west now agree at both corners, where the
run after ``0bfc312`` left the east tiles 7.5 ps late at FF. The spine's
registers spread over 85.7 ps at SS and 79.9 ps at FF.

The top's floorplan and chain check (``flow/top/check_floorplan.py``),
run by hand on ``4_1_shift.odb`` and ``5_1_grt.odb``, passed every rule as
on the placed top. On those databases it counted 3,089 bank cells against
3,473, since the banks' flops sit behind the clock tree's buffers there;
``bcb70be`` follows those buffers, and both then read 3,473.

The closed top's sign-off
-------------------------

``signoff run signoff/mau_top.toml --record``::

   FAIL  ir           1 of 2 items passed, 760 s
           fail drop/VDD: 1.8039 % (at most 1.6), 12.6 mV at u_stage1 (59.616, 35.55)
   FAIL  clocks       14 of 16 items passed, 1063 s
           fail port_skew/func/TT/clk: 0.054288 ns (at most 0.04715), u_hop0.out_valid$_SDFF_PN0_/CLK at 0.4203, mean 0.366; 1 of 770 port registers over
           fail port_skew/func/FF/clk: 0.058787 ns (at most 0.04715), u_hop0.out_valid$_SDFF_PN0_/CLK at 0.3654, mean 0.3066; 1 of 770 port registers over
   SIGNOFF FAIL mau_top (not signed off): 27 passed; failed: ir, clocks

Drop. With the bump array at 50 um pitch every tile's pins read 1.65% to
1.80% on VDD (``build/eco/top/before/hotspots.txt``), and VSS 1.41% at
``u_stage7``, where the earlier plan's closed top read 1.219% at worst.
The own estimate on the placed grid had put the array at about 1.7%
(``runs/bump_array.rst``). The top's repair planned straps over all eight
tiles (8 VDD, 6 VSS; two VSS straps already lay within 0.3 um of the pins'
midpoint).

Port skew. ``u_hop0.out_valid``, the valid flop of the input bank at the
spine's west end, is clocked 54.3 ps after the port registers' mean at TT
and 58.8 ps at FF, against 47.15 ps. The run after ``0bfc312`` found the
spine's latest registers behind the far end of the register tree's
level-1 net on the west side, whose span also caused a flat setup miss
(``runs/signoff_0bfc312.rst``). The register tree is unchanged since.
Traced after the run (``runs/top_repair_gate.rst``): a sibling driver fed
from the far end of the 112 um level-1 net ``clknet_1_0_1_clk_regs``.

The top's repair
----------------

``build/eco/top/8_ir_timing.txt`` (and ``8_2_timing.txt`` before it, on
the straps alone)::

   func slow setup_wns_ps 14.9      func fast hold_wns_ps 5.1
   shift slow hold_wns_ps 12.3      shift fast hold_wns_ps -24.1
   top-ir-eco: timing missed after repair

The misses are the scan outputs of the two east tiles at the top's ports,
``scan_out[60]`` from ``u_stage7`` at -24.1 ps and ``scan_out[48]`` to
``[61]`` between -24.1 and -12.7 ps. The repair's timing stage
(``eco/top/timing_repair.tcl``) placed no delay cell (``hold: 0 delay
cells``, ``shift hold: 0 delay cells``), so it does not take these port
endpoints, and the gate stopped the build. The closed top met shift hold
at FF at +5.5 ps in its own ECO's report (``7_1_eco_shift.txt``) and
+4.9 ps over both modes in sign-off. The two tile views do not explain the
difference: their ``scan_out[4]`` clock-to-output arcs at FF agree to
0.01 ps (54.2 ps at the smallest load), and their fast latency reports by
1 ps. Flat timing of the same two databases read shift hold at FF at
+3.7 ps.

The gate's own script reads the same miss on the closed top: run by hand
on ``build/top/7_eco`` with its parasitics and the closed tile's views
(``eco/top/timing_check.tcl``, shift mode), it gave shift hold at FF of
-24.1 ps at ``scan_out[60]``. The path there::

   u_stage7/clk (mau_tile)                   179.1 ps
   u_stage7/scan_out[4] (mau_tile)     67.3  246.4 ps
   scan_out[60] (out)                         304.4 ps   data arrival
   clock uncertainty                    8.0   328.5 ps   data required (output external delay 0)

So the miss is not the straps' and not the repaired tile's: the repair's
timing check and the top ECO's shift report read one database 29.6 ps
apart, the ECO's and sign-off's readings agree, and the check's reference
for the port (320.5 ps at FF, against a spine mean of 306.6 ps) and the
tile's clock-to-output arc (67.3 ps, without the tile's 116 ps of clock
insertion at FF) are where to look next. Traced after the run
(``runs/top_repair_gate.rst``): the gate's shift session passed no clock
through the clock gates, and counted the budgets from the ungated
registers alone.

Flat timing
-----------

``make flat-timing`` on the repaired tile and the top's ``8_ir``::

   func ss:  setup_wns_ps 11.4, hold_wns_ps 12.3, match_input_setup_ps 16.4, match_input_hold_ps 36.7: PASS
   func tt:  setup_wns_ps 105.3, hold_wns_ps 8.8: PASS
   func ff:  setup_wns_ps 152.1, hold_wns_ps 3.6, match_input_hold_ps 3.6: PASS
   shift ss, tt, ff: hold_wns_ps 12.3, 8.8, 3.7: PASS
   FLAT-TIMING PASS: 6 sessions

The tiles' clocks come 5.6 to 8.3 ps after the spine's mean at FF, the
east and west halves within 2.7 ps of each other. This is the first build
in which flat timing passed within ``make signoff``; the run after
``0bfc312`` failed 2 of 6 sessions (-15.1 ps setup at SS, -0.4 ps hold at
FF).

Release run of bcd283f
======================

What was run
------------

``make -j 4 signoff`` from a fresh clone of ``bcd283f`` with an empty
``build/``, with the locked limits beside the clone and nothing else
running on the machine but a 4 min check of the tree stage at its start
(``runs/top_register_tree.rst``). It took 2 h 58 min
(``real 177m47.396s``) and ended with 2 of 18 steps failed. Every sign-off
configuration ran, the closed ones with ``--record`` and the repaired ones
with ``--record`` and then ``--release``. A run of ``985be90`` had been
started the same way and was stopped by hand after 57 min, in the top's
routing, to take the tree stage's change of ``bcd283f``; its tile stages
had read the same figures as this run's.

Verdicts
--------

========================== =======================================================
step                       result
========================== =======================================================
tile flow                  closed; the ECO split 23 nets, placed 207 delay
                           cells, rerouted 460 nets, 0 markers after one pass
``mau_tile``               SIGNOFF PASS, 27 checks (``--record``); setup
                           +14.5 ps at SS, hold +1.9 ps at FF, 21.51 mW,
                           drop 0.493%
tile repair                built: 51 of 234 windows, 0 markers after one
                           pass, hold padding kept (``pad``)
``mau_tile_ir_eco``        SIGNOFF PASS, 28 checks with ``--record``, then 29
                           with ``--release``; setup +12.0 ps, hold +1.7 ps,
                           21.56 mW, drop 0.284%
top flow                   closed; the ECO placed 1 delay cell, rerouted 2
                           nets, 0 markers after one pass
``mau_top``                **SIGNOFF FAIL**, 27 checks passed: ``clocks``
                           failed on the pending row for port skew, under
                           which nothing failed (port skew 31.3 ps against
                           47.15 ps), and ``ir`` open (below); setup +14.0 ps
                           at SS, hold +2.1 ps at FF, 191.47 mW
top repair                 built: 8 VDD and 6 VSS M7 straps, 0 signal nets
                           cleared, 0 markers; its gate read every mode and
                           corner met (func +19.5 ps setup at SS, +3.5 ps
                           hold at FF; shift hold +3.5 ps at FF), so its
                           timing stage did not run
``mau_top_ir_eco``         SIGNOFF PASS, 30 checks with ``--record``, then 31
                           with ``--release``; setup +15.6 ps, hold +1.3 ps,
                           191.94 mW, drop 1.407%
``make xcheck``            PASS
``make scan-sim``          PASS: tile 8 chains (418 cycles), top 8 chains
                           (548 cycles)
``make scan-sim-block``    PASS: 72 chains, 548 cycles
``make flat-timing``       PASS, 6 sessions (below)
``make skew``              PASS: block 47.1 ps at SS, 44.4 ps at TT, 47.5 ps
                           at FF against 100 ps; tiles 23.4 to 36.2 ps
                           against 80 ps
``make cell-share``        PASS at both levels
``make handoff``           HANDOFF-CHECK PASS at both blocks
top floorplan step         PASS on the closed top and on the repaired top:
                           8 tiles, 6 channels of 10.80 um, spine 30.22 um
                           with 3,473 bank cells, 3,360 pins, signals M2 to
                           M7, supplies to M9, 8 chains of 483 to 484 flops
``make clock-supply``      **FAIL** (below)
========================== =======================================================

The closed top's sign-off
-------------------------

``signoff run signoff/mau_top.toml --record``::

   OPEN  ir           1 of 2 items passed, 493 s
           fail drop/VDD: 1.804 % (at most 1.6), 12.6 mV at u_stage1 (59.616, 35.55) [open: ...]
   FAIL  clocks       16 of 17 items passed, 819 s
           fail pending/port_skew/*: nothing fails under the pending row mau_top:clocks:port_skew/*: remove the row
   SIGNOFF FAIL mau_top (not signed off): 27 passed; failed: clocks; open: ir

The pending rows were those of the rehearsal of ``502bec1``, where port
skew read 58.8 ps at FF at ``u_hop0.out_valid``. With the tree stage's
branch drivers at their loads (``bcd283f``) it reads 31.3 ps, and the
worst clock pin slew 44.1 ps. The row was removed after the run
(``690a37c``); the closed top's sign-off run again on the run's databases
with that commit's rows is recorded below.

Drop. Before the repair every tile's pins read 1.649% to 1.804% on VDD
and VSS 1.408% at ``u_stage7``, as in the rehearsal; the repair's straps
take the worst to 1.407% (``u_stage1``), within the top's 1.6%.

Stages
------

======== ====== ========== ========== ========== ==========
level    stage  setup SS   hold FF    TNS FF     area um2
======== ====== ========== ========== ========== ==========
tile     cts    -1.4       +4.0       0          3,475.0
tile     grt    +15.3      +0.1       0          3,512.2
tile     route  +18.8      -5.6       -75.4      3,512.2
tile     eco    +9.8       +4.9       0          3,530.6
top      place  +227.5                           2,223.1
top      cts    +0.5       +9.0       0          49,727.9
top      shift             +12.1      0          49,755.1
top      grt    +9.0       -0.7       -4.0       49,803.8
top      route  +22.6      -1.0       -8.0       49,803.8
top      eco    +18.0      +4.3       0          49,803.9
======== ====== ========== ========== ========== ==========

The tile's stages read the same figures as the rehearsal's. The top's
tree stage moved the same five branch drivers as the trial, and its
global route read the trial's figures. After the ECO the spine's
registers spread over 45.3 ps at SS and 47.5 ps at FF (85.7 and 79.9 ps in
the rehearsal), and the ECO's trim left every tile within 5.2 ps of its
target.

Flat timing
-----------

``make flat-timing`` on the repaired tile and the repaired top::

   func ss:  setup_wns_ps 7.3, hold_wns_ps 21.7, match_input_setup_ps 13.7, match_input_hold_ps 36.0: PASS
   func tt:  setup_wns_ps 107.8, hold_wns_ps 10.4: PASS
   func ff:  setup_wns_ps 156.3, hold_wns_ps 0.4, match_input_hold_ps 0.4: PASS
   shift ss, tt, ff: hold_wns_ps 21.7, 10.4, 3.6: PASS
   FLAT-TIMING PASS: 6 sessions

The tiles' clocks come +2.3 to +8.6 ps after the spine's mean at SS, +7.4
to +9.6 ps at TT and +8.3 to +12.6 ps at FF, inside the windows of 0 to
+20, -20 to +20 and -20 to +17 ps. The match inputs' hold at FF, +0.4 ps,
is the narrowest margin of the run.

Supply at the clock cells
-------------------------

``make clock-supply`` on both repaired databases and their sign-off maps::

   in_tile_clock_drop     0.284% at clkbuf_3_2_0_g_table[0].g_slot[0].clk_operand, within 0.6%
   bumps_to_tile_drop     1.407% at u_stage1, over 1.0%
   tile_clock_drop_total  1.625% at u_stage1/clkbuf_3_2_0_g_table[0].g_slot[0].clk_operand, over 1.6%
   top_clock_drop         1.313% at clkbuf_leaf_13_u_hop8.data_clk, within 1.6%
   CLOCK-SUPPLY FAIL

The bumps-to-tile share misses by 0.41% and the sum by 0.025%. The earlier
bump plan read 0.884% and 1.166% after the repair (release 1.0).

The closed top with the pending rows of 690a37c
-----------------------------------------------

After the run, the clone was brought to ``690a37c``, which only removes
the port-skew and repair rows from ``signoff/pending``, and
``signoff run signoff/mau_top.toml -j 6 --out build/signoff/mau_top_pending``
read the run's closed top again::

   OPEN  ir           1 of 2 items passed, 530 s
           fail drop/VDD: 1.804 % (at most 1.6), 12.6 mV at u_stage1 (59.616, 35.55) [open: ...]
   SIGNOFF OPEN mau_top (not signed off): 29 passed; open: ir

``make top-ir-maps``, ``make top-ir-maps-after``, ``make tile-ir-maps-after``,
``make tile-units-picture`` and ``make top-repaired-picture`` then drew the
pictures under ``runs/pictures`` from the run's databases; the after-maps
target's own flat timing passed all 6 sessions again.


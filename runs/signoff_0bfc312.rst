Make signoff of 0bfc312 from a fresh clone (release attempt)
=============================================================

What was run
------------

``make -j 4 signoff`` at ``0bfc312``, in a fresh clone with ``build/``
linked to an empty cache folder and the locked limits beside it, started
with nothing else running on the machine: the release run of release 1.1.
It stopped after 1 h 58 min (``real 1:57:42``, exit 2) in the top's shift
stage, so it is not a release. The shift stage was fixed (below), and
``make -j 4 signoff`` was started again in the same clone at ``1c82b1c``
and left to run on as a rehearsal of the rest; it had not ended when this
record was written, and its figures below are those of the stages that
had ended.

Verdicts
--------

========================== ==================================================
step                       result
========================== ==================================================
tile flow                  closed: after the ECO +3.1 ps setup at SS, +3.3 ps
                           hold at FF
``mau_tile``               SIGNOFF PASS, 27 checks (``--record``); setup
                           +4.6 ps, hold +2.5 ps, 21.545 mW
``mau_tile_ir_eco``        in the rehearsal: SIGNOFF PASS, 28 checks with
                           ``--record``, then 29 with ``--release``; setup
                           +5.1 ps, hold +2.4 ps, 21.598 mW
``mau_top``                in the rehearsal: had not ended when this record
                           was written, 51 min in
top shift stage            stopped on RSZ-0060 (below); fixed in ``eab59a3``,
                           ``1c82b1c`` and ``631d595``
everything after it        not run in the release attempt
========================== ==================================================

The top's shift stage
---------------------

``build/top/logs/4_1_shift.log``::

   [INFO RSZ-0046] Found 944 endpoints with hold violations.
           0 |  0 |   0 | 0 | +0.0% | -41.558 | -271.868 | u_hop0.out_data[291]$_DFF_P_/SI
       final |  0 | 872 | 0 | +0.2% |  11.205 |    0.000 | bus_addr[7]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 872 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stage repairs hold in shift at a 15 ps margin with a cap of 5% of
the top's cells. The same stage of the ``f167f40`` run started from the
same worst and total (-41.6 ps, -271.9 ps) and found 204 endpoints under
the margin. The difference is the tile's fast view, whose clock-to-output
arcs take the early reading since ``a37a947``: a listing of every endpoint
under 15 ps at FF on both runs' ``4_cts.odb`` (one session each, shift
constraints as the stage reads them) gave 943 against 204, of which 697
are D pins of scan flops, nearly all tile outputs into the next hop
register (``u_stage0 -> u_hop1`` 102, ``u_stage3 -> u_hop4`` 120,
``u_stage4 -> u_hop5`` 140, ``u_stage5 -> u_hop6`` 123, and so on), at +11
to +15 ps: not misses, but within the stage's margin.

A scan flop captures SI in shift, and the path to its D pin is a
functional path with the same clocks, which the functional stages repair
at their own margin and sign-off reads in func mode. The stage now sets a
hold false path to the D pins of scan flops for its own repair
(``flow/top/shift.tcl``, ``eab59a3``). ``reset_path`` is not in OpenROAD's
Tcl (``1c82b1c``); ``unset_path_exceptions -hold -to`` those pins, tried
in the rerun, also removed the constraints' hold false paths between
``cfg_clk`` and ``clk`` to the same pins, so that the stage's reports read
-349.7 ps of hold at SS on clock crossings. The exception therefore stays
for the stage's reports (``631d595``). The repair itself had run before
that line, and the database, which carries no constraint, is the same.

In the rerun the stage found 247 endpoints, inserted 201 delay cells, and
ended at +13.3 ps (``u_stage7/mi_hit[1]``, a match input that the stage
leaves to the tile's padding).

The rest of the rerun, as far as it went
----------------------------------------

Top stages (``build/top/reports/*_summary.txt``), in ps:

======== ========== ========== ============= ==============================
stage    setup SS   hold FF    hold FF TNS   against the ``f167f40`` run
======== ========== ========== ============= ==============================
cts      +2.3       +5.9       0             +3.4, +9.0
grt      -1.1       -19.2      -211.7        +9.7, +3.4
route    +0.4       -18.8      -2,152.8      +19.1, +4.1; 0 markers
eco      +10.0      +1.9       0             +19.1, +5.7
======== ========== ========== ============= ==============================

* Global route: the route stage's hold repair inserted 406 buffers and
  ended at +10.0 ps against its estimate, and the whole global route that
  follows left -19.2 ps at FF on SI pins of ``u_err_collect.single_count``
  and ``tile_rd[1]``. The capture clock of the worst reaches its leaf
  delay cell over 58.5 ps of wire at 181.5 ps of slew on
  ``clknet_1_0_1_clk_regs``, a register-tree net of 26 loads spread over
  135 um (275 um of wire at the route; 262 um in the ``f167f40`` run).
* The top ECO placed 54 delay cells, left the match inputs to the tiles'
  padding (666 endpoints at +1.9 to +5.0 ps of hold at FF), and routed its
  118 changed nets to 0 markers in one pass (91, 19, 11, 0 markers by
  iteration, about 35 min). The trial of the ``f167f40`` top with the
  early view, whose route had not settled, is thereby superseded.
* Spine skew: in the routed top the spine registers' clock arrivals
  spread from 451.1 to 553.7 ps at SS (102.6 ps; 74.1 ps in the
  ``f167f40`` run), and the ECO does not change it. The three latest
  (``u_hop1.out_valid``, ``tile_rd[1]``, ``tile_wr[1]``) hang behind
  ``clock_leaf_delay596051`` at the far end of ``clknet_1_0_1_clk_regs``,
  whose delay is 113.6 ps at SS against 96.3 ps in the ``f167f40`` run,
  from the slew at the end of that net. ``make skew`` judges the block's
  skew against 100 ps.
* The tile's repair planned 51 of 234 windows (at or above 2.001 mV, 0.58
  of the worst window's 3.450 mV), cleared 2,405 nets, and routed them to
  0 markers in one process, with no DRT-1231 stop. It kept its result
  without hold padding (``8_2_decision.txt``: keep): func +2.8 ps setup at
  SS and +2.4 ps hold at FF, shift +6.4 ps hold at FF.

Flat timing of the closed databases
-----------------------------------

``make flat-timing`` on the closed top (``build/top/7_eco``) and the closed
tile (``build/tile/7_eco``) of the rerun, run by hand in the clone beside
it (``build/checks2/flat``). The func session at FF::

   unannotated_drivers          0 on a net, 1834 outputs without a net
   setup_wns_ps                 152.3
   hold_wns_ps                  -0.4
   match_input_hold_ps          -0.4
   match_output_hold_ps         69.9
   u_stage0_input_hold_ps       7.1 at u_stage0/mi_hit[1], 0 of 706 timed inputs negative, 34 untimed
   u_stage4_input_hold_ps       0.1 at u_stage4/mi_hit[1], 0 of 706 timed inputs negative, 34 untimed
   u_stage7_input_hold_ps       -0.4 at u_stage7/mi_hit[1], 7 of 706 timed inputs negative, 34 untimed
   u_stage0_clock_offset_ps     +7.2 over 2826 registers
   u_stage4_clock_offset_ps     +13.9 over 2826 registers
   u_stage7_clock_offset_ps     +14.3 over 2826 registers
   FLAT-TIMING func ff: FAIL

The hold at ``core_rdata[27]`` that failed the ``f167f40`` run is gone
from the failing list. Seven match inputs of ``u_stage7`` now miss hold
by up to 0.4 ps at FF, and stages 4 to 7 read 0.1 to 0.5 ps against 7.1 to
7.8 ps for stages 0 to 3. Their clocks come 13.5 to 14.3 ps after the
spine's mean at FF, against 6.5 to 7.2 ps for stages 0 to 3; at SS all
eight read within 2.9 ps of each other (+5.9 to +8.8 ps in the ECO's
report). Before the ECO the routed top read +21.3 to +22.2 ps at FF for
stages 4 to 7 (tile pins at about 206 ps against 192 ps for stages 0 to
3); the ECO's trim, which takes the worst of both corners against a target
of 8 ps, brought them to +14.2 to +15.1 ps and stopped there (``tile trim
pass 1 to 3: worst offset from the target 7.1 ps``). The top's own reading
of those inputs, through the tile's early fast view, was +1.9 to +5.0 ps
(``hold: left ... held``): about 2 to 5 ps better than flat.

The cause, from the clock paths to ``u_stage3/clk`` and ``u_stage7/clk``
in the ECO's database (``report_checks -format full_clock_expanded``,
with the ECO's parasitics), in ps:

================================ ========= ========= ========= =========
cells from the split to the pin  stage 3   stage 3   stage 7   stage 7
                                 SS        FF        SS        FF
================================ ========= ========= ========= =========
branch, tap                      95.9      67.6      88.4      68.5
delay cells                      BUFx2 L   BUFx2 L   BUFx2 SL  BUFx2 SL
                                 x 2       x 2       x 3       x 3
delay cells' delay               44.3      25.1      53.3      32.3
tile driver and wire             36.4      26.1      32.7      25.5
at the pin                       304.9     204.7     302.7     212.2
================================ ========= ========= ========= =========

The east lines carry three delay cells and the west lines two. The trim
put the east line in SLVT: at SS its branch, tap and driver gain 11.2 ps
on the west line's LVT against the third cell's 9.0 ps, so the pins meet
within 2.2 ps; at FF they gain nothing (branch and tap 0.9 ps slower,
driver and wire 0.6 ps faster), and the third cell's 7.2 ps leaves the
east pins 7.5 ps late. A threshold voltage
trim alone cannot balance lines of unequal depth at both corners; the
east lines need the same number of delay cells as the west.

The func session at SS failed setup, and the one at TT passed::

   func ss: setup_wns_ps -15.1, setup_tns_ps -22.3, hold_wns_ps 16.0,
            match_input_setup_ps 11.0, match_input_hold_ps 40.0: FAIL
            u_stage7/u_cfg_store.bus_wdata[19]$_DFF_P_/D   -15.1
            u_stage6/u_cfg_store.bus_wdata[19]$_DFF_P_/D    -4.8
            u_hop0.u_gate.u_icg/ENA                         -2.5
   func tt: setup_wns_ps 104.2, hold_wns_ps 9.8,
            match_input_setup_ps 104.2, match_input_hold_ps 18.1: PASS

The worst path launches at the top's ``bus_wdata[19]`` register, whose
clock reaches it at 557.8 ps at SS, 86 ps after the spine's mean: the
leaf buffer ``clkbuf_leaf_3_clk_regs``, at the far west end of
``clknet_1_0_1_clk_regs``, takes 142.4 ps from the slew at the end of that
net. The same net puts the three latest spine registers 22 ps after the
rest (above), and its twin ``clknet_1_1_1_clk_regs`` made the late capture
of ``core_rdata`` in the ``f167f40`` run. Each of the two level-1 nets of
the top's register tree drives 26 loads spread over 135 um from one
BUFx16f; the tree stage's leaf and sibling repairs work below them. That
net, not the tile or its budgets, is what the rebuilt top must change:
more level-1 drivers, each over a shorter span, so that no leaf sits at
the end of a 275 um clock wire.

The shift sessions passed at SS, TT and FF (hold +16.0, +9.8 and +3.3
ps), and ``make flat-timing`` ended ``FLAT-TIMING FAIL: 2 of 6 sessions``.

Not run
-------

The top's sign-off, both repairs' sign-off runs, the top's repair, the
own checks and the hand-off had not ended when this record was written.

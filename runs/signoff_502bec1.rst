Make signoff of 502bec1 in the working tree (rehearsal)
========================================================

What was run
------------

``make -j 4 signoff`` at ``502bec1`` in the working tree, from a build
that held the placed tile and top of the same scripts (the tile's
placement and the top's front end do not change from ``c3ca7a8`` on). It
is a rehearsal, not a release: it started from a built placement, and the
tree took commits of documents and of the floorplan check
(``bcb70be``) while it ran. It was started 3 h 50 min before the session's
landing limit and had not ended when this record was written; the figures
below are those of the steps that had ended.

Verdicts so far
---------------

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
top repair, checks         running when this record was written
========================== =======================================================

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
midpoint); its sign-off had not run.

Port skew. ``u_hop0.out_valid``, the valid flop of the input bank at the
spine's west end, is clocked 54.3 ps after the port registers' mean at TT
and 58.8 ps at FF, against 47.15 ps. The run after ``0bfc312`` found the
spine's latest registers behind the far end of the register tree's
level-1 net on the west side, whose span also caused a flat setup miss
(``runs/signoff_0bfc312.rst``). The register tree is unchanged since;
which leaf drives ``u_hop0.out_valid`` in this build was not traced.

Make signoff of c3ca7a8 from a fresh clone (release attempt)
=============================================================

What was run
------------

``make -j 4 signoff`` at ``c3ca7a8``, in a fresh clone with ``build/``
linked to an empty cache folder and the locked limits beside it, with
nothing else running on the machine. The commit carries the bump array at
50 um pitch (``runs/bump_array.rst``), the tile tree's hold margin of 4 ps
(``runs/tile_tree_margin.rst``) and the top's floorplan step. The run
stopped after 1 h 17 min (``real 77m17.669s``) in the tile's ECO, so that
no sign-off configuration ran and the top's back end did not start.

Tile stages
-----------

``build/tile/reports/*_summary.txt``, in ps:

========== ========== ========== ========== ========== ========== ==========
stage      setup SS   TNS SS     hold FF    TNS FF     area um2   DRC
========== ========== ========== ========== ========== ========== ==========
cts        -1.4       -1.4       +4.0       0          3,472.0
grt        +14.8      0          -0.1       -0.1       3,485.3
route      +13.9      0          -4.5       -28.3      3,485.3    0
eco        +13.9      0          +3.9       0          3,504.9    92 markers
========== ========== ========== ========== ========== ========== ==========

The tree stage met its new check (``hold_margin_ps 4.0
fast_hold_after_repair_ps 4.0``), as in the trials.

The ECO's route
---------------

``build/tile/logs/7_1_eco.log``::

   slew: 17 drivers resized
   slew: 50 nets split
   hold: 163 delay cells
   rerouting 451 nets
   [ERROR DRT-1231] Pin hv_out_data\[266\]$_DFF_P_/SI does not have access point
   rerouting _00933_ for hv_out_data\[266\]$_DFF_P_/SI
   router markers after pass 1: 92
   rerouting 71 nets named by the markers
   router markers after pass 2: 92
   rerouting 71 nets named by the markers
   router markers after pass 3: 92
   Error: eco.tcl, 284 92 router markers left after 3 passes

The markers (26 shorts, 22 rechecks, 20 metal spacing, 18 end-of-line
keep-outs, 6 others) lie all over the tile on M2 to M5. 38 of them name an
``eco_split_net``, a net of one of the 50 buffers that the ECO puts in to
split nets over 280 ps of slew, and 6 an ``eco_hold_net``. The detailed router reached 92 in its
fourth iteration and kept it through the rest of each pass.

Cause
-----

The slew that the ECO split is on the scan enable's nets. The routed tile
(``6_final``) read 526 slew violations, the global route 1,793, all at SE
pins of scan flops and clock gates behind fanout buffers of 40 loads, up to
382 ps against 320 ps (``g_table[0].g_slot[1].u_operand_gate.u_icg/SE``).
The tree stage already left 123 pins over the limit without the hold
margin and 135 with it. ``repair_design`` runs in the tree and routing
stages, but with ``scan_en`` and ``test_mode`` under the constraints' case
analysis, and it leaves a net under case analysis alone: run by hand on
the run's ``5_1_grt.odb``, it inserted and resized nothing, and 1,793
violations stayed. Placement releases the scan controls around its own
``repair_design`` for that reason; the later stages did not.

Fix
---

``502bec1``: the tree and routing stages release the scan controls around
``repair_design``, as placement does, so that the scan enable's nets are
buffered against the placement estimate and again against the global
route, and the ECO is left with the few nets that only the extracted
layout shows. The fix is judged in the next build (``runs/runs.rst``).

Tile ECO on the routed database
===============================

The tile was rebuilt from a clean ``build/`` through routing with the
scripts of ``6b6f472`` (the 5.4 um grid of :doc:`tile_grid`), and the ECO
stage (``make tile-eco``, ``flow/tile/eco.tcl`` of ``f9783bc``) was run on
its routed and extracted database.

=================================== ============== ============== ==========
figure (flow's own extracted views) 6_final        7_eco          change
=================================== ============== ============== ==========
setup WNS at SS                     +1.5 ps        +0.2 ps
hold WNS at FF                      -5.4 ps        +2.8 ps
hold TNS at FF                      -49.9 ps       0
cell area                           3,486.6 um2    3,503.0 um2    +0.5%
=================================== ============== ============== ==========

The routed tile missed hold at FF on 54 endpoints, all match inputs, by up to
5.4 ps, with 60 ps of setup slack at SS. A first ECO with ``repair_timing
-hold`` inserted 19 buffers and read the same -5.4 ps afterwards: with the
extracted parasitics loaded, the resizer cannot see what a new net adds. The
ECO now names every endpoint below a 5 ps hold margin at FF, then puts the
smallest delay cell that covers the miss (HB1, HB2 or HB3, taken at 12, 20
and 29 ps at FF) ahead of each, where the setup slack at SS is at least
three times that delay and 5 ps. It placed 281 HB1 cells and left 20
endpoints whose hold was already 4.5 to 5 ps and whose setup slack was under
41 ps. 573 nets were rerouted.

The incremental detailed route stopped once on DRT-1231 (no access point
for the SI pin of ``u_cfg_store.g_word[0].check[2]``); the stage destroyed
that net's wires and routed again, which then finished. The router ended
with 293 markers that did not fall over 40 iterations: 213 of them are
spacing between a clock net and a rail on M1 or M2, on nets that carry the
clock tree's double-spacing rule. ``signoff run --only routing`` on the ECO
layout passed (6 of 6 items, 89 s) and notes that it holds nets with a
non-default rule to the LEF's spacing, not to that rule's. These places
therefore meet the kit's rules but not the tree's own double spacing, which
stands as a listed weakness of the ECO stage; the first route had none.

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

Second round
------------

The whole sign-off run of that ECO (``signoff run signoff/mau_tile.toml
--record``) passed ir (0.36%), routing, DRC, LVS, gatesim, mutants and the
rest, but failed slack by 1.3 ps at SS on ``mi_instr[63]`` into an HB1
placed for hold (42.5 ps at SS against the 12 ps taken at FF), and
electrical on 28 gate inputs over the 320 ps slew limit at SS, all on one
net that a BUFx5 drove to 69 loads. The ECO of ``54df86b`` (6 threads)
therefore rates each delay cell by its slow delay as well (HB1 45 ps, HB2 65
ps, HB3 88 ps, plus 5 ps), and first resizes the driver of each net over the
slew limit to a buffer of twice its drive. It resized ``place1875`` from
BUFx5 to BUFx10, placed 254 HB1 cells and rerouted 521 nets; the router
stopped once more on DRT-1231 at the same SI pin, and ended again with
markers of the clock tree's double spacing only.

=================================== ==============
figure                              second round
=================================== ==============
setup WNS at SS (flow)              +4.4 ps
hold WNS at FF (flow)               +2.8 ps
setup WNS at SS (sign-off)          +2.8 ps
hold WNS at FF (sign-off)           +2.9 ps
slew at FF (sign-off)               331.9 ps on 21 inputs of net1875
=================================== ==============

The slow corner's slew passes since the resize; the fast corner's 331.9 ps
comes from the net's wire, which a larger driver does not shorten. The net
needs its loads split by a buffer, which is left to the next ECO round and
stands in ``signoff/pending``.

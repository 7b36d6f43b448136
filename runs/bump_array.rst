Bump array at 50 um pitch
=========================

What changed
------------

The top's grid script placed a VDD bump every 50 um each way and a VSS bump
offset from it by 25 um in x and y: bumps on the sites of a 25 um grid, 27
VDD and 24 VSS on the 438.0 x 159.3 um die, each 35.4 um from its nearest
neighbours of the other rail. The requirement's array at 50 um pitch puts
neighbouring bumps 50 um apart, about 27 bumps for both rails on this die.
The script now places one array at 50 um pitch, VDD and VSS on alternating
sites (``a52154b``), and fails when two bumps stand closer than the
pitch. ``make top-grid-cases`` shows the rule passing the array and failing
the earlier plan::

   array: 27 bumps, closest pair 50.0 um
   27 VDD and 24 VSS bumps
   bumps VDD,19.024,17.150000000000006 and VSS,44.024,42.150000000000006 stand 35.4 um apart, closer than the 50.0 um pitch

The pdn stage of the new array::

   bumps: 14 VDD and 13 VSS at 50.0 um pitch, closest pair 50.0 um apart

Each pad still covers three M9 straps of its rail, since the M8 and M9
pairs repeat every 5 um and 50 um is a multiple of it. Sign-off's sources
are 294 VDD and 273 VSS points (567 and 504 before).

Estimate
--------

The own estimate (``eco/top/ir_estimate.tcl``: OpenROAD's solver with
sign-off's sheet and cut resistances, fed at the bumps' points) ran on the
pdn stage's database of each plan, built from the same floorplan, with the
eight tiles at 17.66 mW each and no power in the top's own cells, since
the top was not yet placed and no sign-off power report was at hand. It
reads the worst drop of each net, in mV at 0.7 V, which in the first two
rows lies at a tile's pins; the last two rows scale the resistance of the
named layers (``TOP_IR_ESTIMATE_SCALE``) as a what-if:

============================== ========= ========= ============= =============
plan                           VDD worst VSS worst VDD %         VSS %
============================== ========= ========= ============= =============
VSS offset by 25 um (earlier)  6.91      7.04      0.99          1.01
one array, 50 um pitch         10.06     7.78      1.44          1.11
the same, M8, M9, V8 at 0.75   8.84      6.95      1.26          0.99
the same, M8, M9, V8 at 0.5    7.52      6.04      1.07          0.86
============================== ========= ========= ============= =============

The VDD drop rises most at the tiles whose pins lie farthest from a VDD
bump: ``u_stage3`` (pins' midpoint at x 168.0, y 35.6 um) has VSS bumps at
(169.0, 29.7) and VDD bumps 44 to 51 um away. The earlier plan's closed top
read 1.219% in sign-off at the power virus's power where this estimate
read 1.01%; the same ratio puts the new array at about 1.7% before the
top's repair, against the top's 1.6% share, and the bumps-to-tile-pin
share of the clock cells' supply (1.0%) further out of reach.

M8 and M9 are 1.5 um wide every 2.5 um, with the deck's 1.0 um between
wires of 1 um and more; the deck's widest M8 and M9 wire is 2 um, which at
the same spacing would lower their resistance by a tenth. The grid is
therefore kept, the top's supply repair plans its straps from the new maps
as before, and the sign-off of the build records what the array gives.

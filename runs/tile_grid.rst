Tile power grid: straps every 5.4 um
====================================

The tile's first whole sign-off run measured a static drop of 2.04% on VSS
and 2.00% on VDD at 17.2 mW of power-virus power, against the tile's 0.8%
share, at the north-east corner (95.985, 58.59 um). The grid then had a VDD
and VSS pair every 10.8 um on M5 and M6, and a second, interleaved set only
over the middle half of the core. Near the east edge the M1 and M2 rails ran
about 8 um beyond the last M5 strap, and the rails carry the current between
M5 straps.

The grid script (``flow/tile/pdn.tcl``, commit ``4c686b4``) now lays the
interleaved set over the whole core on both layers, so that each M5 strap
stands 5.4 um from the next, and adds an edge pair where the pitch leaves
more than 1.5 um of rail: on this floorplan an M5 pair at 94.5 um and an M6
pair at 57.4 um from the core's origin.

Both grids were compared on one database, the tile's clock tree stage
(``build/tile/4_cts.odb`` of this commit), with OpenROAD's
``analyze_power_grid`` fed at the tile's M6 pins, typical-corner Liberty, the
timer's power with an activity of 0.5 on inputs and 0.3 elsewhere (19.4 mW),
and placement-estimated parasitics. The old grid was rebuilt on a copy of
the database with ``pdngen -ripup``.

============== ================= ================= ===========================
grid           drop on VDD       drop on VSS       worst point (um)
============== ================= ================= ===========================
10.8 um edges  1.86% (13.0 mV)   1.69% (11.8 mV)   (96.04, 59.13), north-east
5.4 um         0.43% (3.0 mV)    0.41% (2.9 mV)    (9.61, 31.05), gated clock
                                                   buffers of the
                                                   configuration words
============== ================= ================= ===========================

The own analysis placed the old grid's worst point where sign-off did, and
read 1.86% at 19.4 mW where sign-off read 2.04% at 17.2 mW. Scaled by that
ratio, the new grid should come to about 0.5% in sign-off. This is an
estimate; the tile's whole sign-off run gives the figure.

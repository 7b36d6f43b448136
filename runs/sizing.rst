Tile sizing
===========

``TABLES`` was chosen from a full synthesis of ``mau_tile`` at 3, 4 and 5
tables, as the value whose cell count is nearest the planned 26,000 cells.
Each run is the whole tile, with the table count given to the top module as a
parameter override and the RTL left as it is. Synthesis maps to LVT, RVT and
SLVT at the SS corner against the 943 ps clock, with flops in LVT and no
scan yet.

The runs were made with::

   make -j3 sizing

which synthesizes into ``build/tile_T3``, ``build/tile_T4`` and
``build/tile_T5`` (``make tile-synth TILE=build/tile_TN TILE_TABLES=N``) and
prints each ``reports/1_synth_cells.txt``.

====== ======= ========= ====== ======= ========= ===== ====== =======
tables cells   area um2  flops  buffers inverters LVT   RVT    SLVT
====== ======= ========= ====== ======= ========= ===== ====== =======
3      25,469  2,920     2,773  2,835   2,257     12.3% 76.1%  11.5%
4      32,722  3,631     3,104  3,827   2,532     11.1% 77.5%  11.4%
5      40,302  4,434     3,458  4,934   3,005     10.1% 78.4%  11.5%
====== ======= ========= ====== ======= ========= ===== ====== =======

Three tables give 25,469 cells, 531 below the plan, and are nearest to it.
Each table adds about 7,400 cells against the 4,000 of the plan. A table
brings two ALU slots with their operand selects over 27 sources, and two more
inputs to each of the 24 container write muxes. The buffers are those that
ABC inserts for fanout. Timing-driven global placement removes and resizes
many of them, so the placed tile at three tables holds 24,064 cells besides
its taps (``make tile``).

``TABLES`` = 3 is the RTL default in ``mau_pkg``.

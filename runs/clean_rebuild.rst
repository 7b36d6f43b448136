Clean rebuild: the tile signs off
=================================

Both levels were rebuilt by make from an empty ``build/`` at 8 threads: the
tile on the scripts of ``92d4057`` and ``f9ced92`` (``make tile-final``, then
``make top-eco``, which builds the tile's ECO and views first), the top on
those of ``e261fb8``.

The tile
--------

The ECO split the loads of the two signal nets whose slew still passed
280 ps after upsizing (flow estimate)::

   slew: net1875 307.4 ps, 35 of 69 loads to eco_split_0 at 79.9 19.5
   slew: net1746 299.4 ps, 28 of 55 loads to eco_split_1 at 36.1 44.9
   hold: 254 delay cells

Its router ended with 281 markers, which sign-off does not judge (see
``tile_eco.rst``). ``signoff run signoff/mau_tile.toml -j 6 --record`` then
read::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mau_tile:electrical: remove the row

With the row removed, the second whole run ended ``SIGNOFF PASS mau_tile: 26
passed``.

================================ ===================================
figure                           value
================================ ===================================
setup WNS, func, SS / TT / FF    +2.4 / +97.0 / +144.5 ps
hold WNS, func, SS / TT / FF     +7.6 / +5.4 / +2.9 ps
worst slew, SS / FF              314 ps (ICG enable) / 255 ps, limit 320
clock pin slew at TT             30.1 ps
clock skew / latency at SS       32.7 / 229.6 ps
power, power virus               17.66 mW (clock 3.73 mW)
static drop                      0.355% on VSS (2.49 mV), limit 0.8%
================================ ===================================

The views are now written without case analysis on ``scan_en`` and
``test_mode``, and give ``scan_out`` a ``clk`` arc and a ``test_mode`` arc.

The top
-------

The grid now has two M6 pairs inside the spine (at 74.99 and 84.34 um), and
each bump feeds its two M9 straps at seven points. The clock tree stage
upsized four register leaves (``clkbuf_leaf_{0,10,11,17}_clk_regs``) to
BUFx16f. The worst register clock pin then read 65.6 ps at SS with placement
estimates. The printed worst slew in the stage's loop did not change between
rounds (83.1 ps), so the loop read stale values and upsized twice where once
may have served. The shift stage found 129 hold misses in shift and
inserted 132 buffers, and left one slew miss (place1526, 327.7 ps at SS,
estimate).

Detailed routing of the top did not converge: it ran all 64 iterations and
ended with 12 violations, where the second run ended clean. The cause was
not read before the session ended; the wide clock line (double width and
spacing on M4 to M7) and the spine's M6 pairs are the changes in its path.
The finish stage's own timing with extracted parasitics (not sign-off):

=============================== ============== ==============
figure                          second run     this build
=============================== ============== ==============
setup WNS at SS                 +19.2 ps       +15.1 ps
hold WNS at SS / FF             +26.4 / +4.3   +14.8 / +0.1
worst tile clock offset, SS     +48.5 ps       +27.4 ps
worst tile clock offset, FF     +37.1 ps       -22.1 ps
block skew at SS                91.1 ps        58.2 ps
=============================== ============== ==============

The top's ECO stage (``make top-eco``) was started on this database and had
not finished when the session ended. No top sign-off run, flat timing or
clock supply check was made on this build, so the top's sign-off figures
stay those of the second run (``full_pass.rst``).

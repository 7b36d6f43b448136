Make signoff from a fresh clone of c4ae6f3
==========================================

``make -j 4 signoff`` ran from a fresh clone of ``c4ae6f3``, with
``build/`` linked to an empty cache folder and the locked limits beside the
clone, 28 minutes into a working session, with nothing else of the
project's running. It took 4 h 20 min (``real 259m51.682s``, 19:22 to
23:42) and ended::

   PASS    mau_tile
   FAILED  mau_top (status 1)
   PASS    tile_ir_build
   FAILED  mau_tile_ir_eco (status 1)
   PASS    top_maps
   FAILED  top_ir_build (status 2)
   FAILED  mau_top_ir_eco (status 1)
   PASS    xcheck
   PASS    scan_tile
   FAILED  scan_top (status 2)
   FAILED  scan_block (status 2)
   FAILED  flat_timing (status 2)
   FAILED  skew (status 2)
   PASS    cell_share_tile
   FAILED  cell_share_top (status 2)
   FAILED  handoff (status 2)
   FAILED  clock_supply (status 2)
   signoff steps failed: 11

It is not a release. Three faults of the project's own stopped it; none
is a miss of the match interface, which closed (below).

The three faults
----------------

1. ``mau_tile`` failed ``sdc`` on its first run: ``input_delay/shift:
   mi_data[0], ... and 264 more: [-0.026, 4] ns ... (min at most -0.03)``.
   ``c4ae6f3`` gave the match inputs a -26 ps minimum in the shift
   constraints as in func, and the configuration's shift entry for every
   port still asked for -30 ps. ``6cca64e`` gives the match inputs their
   own shift entry, in both tile configurations (configuration only). It
   was pulled into the clone during the run; ``signoff run --only sdc``
   then passed (20 of 20), and a whole ``signoff run
   signoff/mau_tile.toml --record`` of the same layout, started by hand in
   the clone at 21:59 so that the top's ``levels`` check would read it,
   ended ``SIGNOFF PASS mau_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record``. The PASS above is that run's.
2. The top's repair stopped on its own abstract check, and ``mau_top``
   failed ``macros`` on the same cause: ``lef/mau_tile: 12 differences
   from the LEF that the layout was made with: the obstructions on LVTN,
   ...``. The top is placed and routed with the placed tile's abstract,
   whose obstructions (``-bloat_occupied_layers``) ended at the core's east
   edge, x = 96.336 um; the routed tile has wire ends 12 nm past it, and its
   obstructions end at 96.371 um. ``1c4d2a7`` widens every obstruction of
   every tile abstract to the whole cell (97.632 x 60.48 um), which covers
   no further pin; written from this run's ``3_place.odb`` and ``7_eco.odb``
   the two abstracts' obstructions are identical. Every other check of
   ``mau_top`` passed (28), timing among them.
3. ``mau_tile_ir_eco`` failed its goal: ``ir_drop_pct: 0.31357 (at most
   0.3)``. The rebuilt tile reads 0.493% before repair (release 1.0's tile
   0.435%), and the repair's plan straps the windows at 0.64 of the worst
   window's drop, which leaves about that share: 0.64 x 3.454 mV is
   2.21 mV, 0.316%. Every other check passed (27). A plan at 0.58 of the
   worst window (2.003 mV, 50 windows of 234 instead of 33, 31 strap runs
   a net), started on the same tile after the run in a build of its own,
   was still rerouting with 20 router markers after 1 h 10 min, and was
   stopped unmeasured; ``TILE_IR_HOT_SHARE`` stays 0.64 in the repository.

Everything that reads the repaired top (its sign-off runs, the own checks
and the supply at the clock cells) failed for want of it.

The match interface
-------------------

The closed databases of this run, read by ``make flat-timing skew
CHECKS_DESIGN=closed`` in the clone after the run (the tile's ``7_eco``
and the top's ``7_eco``), pass all six sessions::

   FLAT-TIMING func ss: PASS   setup +13.6  hold +7.6   match inputs setup +14.5
   FLAT-TIMING func tt: PASS   setup +105.4 hold +6.5   match inputs hold +21.0
   FLAT-TIMING func ff: PASS   setup +152.4 hold +2.7   match inputs hold +4.7
   FLAT-TIMING shift ss/tt/ff: PASS (hold +7.6, +6.5 and at least +2.7)
   FLAT-TIMING PASS: 6 sessions
   SKEW PASS   block 71.0 ps at SS, 68.5 ps at TT, 72.3 ps at FF

Every tile lies in the window: +4.5 to +6.3 ps at SS, +6.0 to +6.6 ps at
TT and +6.1 to +8.7 ps at FF (window 0 to +20, -20 to +20 and -20 to
+17 ps). Every net of the flat sessions has parasitics (0 unannotated
drivers on a net). The match outputs pass by +65.5 ps at SS and +70.6 ps
of hold at FF.

The top's own sign-off (``mau_top``, the tile views written with the top's
slews) reads setup +16.7 ps and hold +5.1 ps over both modes and all
corners (``slack`` 30 of 30, ``corners`` 11 of 11); its worst setup path
and its match inputs' worst hold at FF (+5.1 ps) both start at a match
input, which flat timing reads at +14.5 and +4.7 ps. The tile alone reads
+8.5 ps of setup and +3.4 ps of hold (``mau_tile``).

Against the build of ``270a58c`` with the top of ``8220e03`` (record
*Match interface*): match-input setup at SS from -15.7 to +14.5 ps, their
hold at FF from +7.4 to +4.7 ps (+3.4 predicted for the 4 ps less
padding), and the top's sign-off from 236 failing match inputs to none.

The tile repair
---------------

The repair routed in one process: its first route pass ran to the end
(``route result: clean``) with no DRT-1231, where every run before it
stopped after about an hour on ``u_cfg_store.g_word[0].check[2]`` SI. The
plan cleared 1,364 signal nets, 32 of them past a pin's access point.

Stage times
-----------

From the files' times::

   tile, synthesis to placement           19:22 to 19:28
   tile, clock tree                        to 19:30
   tile, routing                           to 20:24   (54 min, 14 threads)
   tile, ECO and views                     to 20:57
   top, placement                          19:22 to 19:35
   top, clock tree (waits for the tile)    to 21:04
   top, global and detailed routing        to 22:27   (1 h 17 min, 8 threads)
   top, ECO and GDS                        to 23:00
   tile repair                             21:28 to 22:31
   mau_tile_ir_eco (--record only)         to 22:54
   mau_top                                 23:00 to 23:42

A whole run that passes would add the top's repair (about 46 min), its two
sign-off runs (about 1 h) and the own checks beside them: about 6 h.

Not done
--------

- ``runs/signoff.csv`` as the run recorded it is not committed: the
  record stays that of release 1.0 until a run passes.
- The scan simulations of the top and the block, and ``make cell-share``
  of the top, did not run on this build.

Hand-off, twice
---------------

After the run, ``make handoff`` ran twice in the clone, each time from an
empty ``build/handoff``, on the repaired tile (``build/eco/tile/8_ir``)
and, since the top's repair did not build, the closed top
(``build/top/7_eco``), with the flow of ``6cca64e`` (before the abstract fix), 18 min each at 2 threads. Both ended::

   HANDOFF-CHECK PASS: mau_tile, 10 files match the MANIFEST; ... (ss 1871 arcs, tt 1871 arcs, ff 1871 arcs)
   HANDOFF-CHECK PASS: mau_top, 10 files match the MANIFEST; ... (ss 5883 arcs, tt 5883 arcs, ff 5883 arcs)

and ``diff -r`` of the two folders, work files included, found no
difference.

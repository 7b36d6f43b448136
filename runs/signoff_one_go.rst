make signoff in one go
======================

``make -j 4 signoff`` ran once from a fresh clone of ``5819bd7``, with
``build/`` linked to an empty cache folder, on this machine's 15 cores. It
took 6 h 10 min (``real 370m27s``) and ended::

   PASS    mau_tile
   PASS    mau_top
   PASS    tile_ir_build
   PASS    mau_tile_ir_eco
   PASS    top_maps
   PASS    top_ir_build
   PASS    mau_top_ir_eco
   PASS    xcheck
   PASS    scan_tile
   PASS    scan_top
   PASS    scan_block
   FAILED  flat_timing (status 2)
   PASS    skew
   PASS    cell_share_tile
   PASS    cell_share_top
   PASS    handoff
   PASS    clock_supply
   signoff steps failed: 1

so the target failed, on flat timing alone, the open row of
``signoff/pending``. This run is release 1.0.

Why the schedule changed
------------------------

At the thread counts pinned before ``5819bd7`` (tile flow 6, top 8, tile
repair 8, top repair 4) the stage times measured in earlier runs gave a
longest chain of about 9 h: the tile to its closed database (2 h 11 min),
the top's back end (3 h 08 min), the closed top's whole sign-off run, whose
maps the top's repair read (59 min), the top's repair (about 1 h), its
recording and release runs (32 and 37 min) and the own checks in series
(about 30 min). A working session is 8 h. ``5819bd7`` changed three things:

- the tile's flow, which runs alone before the top can build its clock
  tree, runs at 14 threads;
- the top's repair reads its maps from a run of sign-off's ``power`` and
  ``ir`` checks alone (``make top-ir-before-maps``), and the closed top's
  whole sign-off run goes on beside the repair. On the closed top of
  ``3cdfa8c`` that run took 6 min 37 s at ``-j 8`` and wrote maps
  identical to the whole run's (same MD5 of ``VDD.voltage.csv`` and
  ``VSS.voltage.csv``);
- the own checks run beside the repaired top's sign-off runs, and only the
  supply at the clock cells, which reads those runs' maps, waits for them.

The counts that can change a result stand in the stamps of the stages
that they drive.

Same layouts at other thread counts
-----------------------------------

The tile's databases from this run are byte for byte those of the build at
6 threads (the working build from which the closed tile was signed off, made at 6): ``3_place.odb``,
``4_cts.odb``, ``5_2_route.odb``, ``6_final.odb`` and ``7_eco.odb`` have the
same MD5, and the detailed router reported the same violation count after
each iteration (9,945, 1,831, ... 0). Its routing took 54 min at 14
threads against 1 h 34 min at 6. The top's ``4_cts.odb`` and
``5_2_route.odb`` also equal the earlier build's at 8 threads. The tile
repair's first route pass stopped on DRT-1231 at the same pin
(``u_cfg_store.g_word[0].check[2]``, ``SI``) at 7 threads as at 8, after
61 min, and the driver went on in a new process as before.

Stage times
-----------

Wall clock, from the run's log and file times; the run began at 01:45:39::

   step                                          threads   took       ended
   tile, synthesis to GDS and views              14        1 h 22     03:07  (routing 54 min)
   top, synthesis to placement, beside it        8         12 min     01:57
   mau_tile sign-off, --record                   -j 6      21 min     03:28
   tile repair, make tile-ir-eco                 7         2 h 32     06:00
     first route pass, stopped on DRT-1231                 61 min
     pass in a new process, 0 markers                      1 h 25
   mau_tile_ir_eco, --record then --release      -j 6      53 min     06:53
   top, clock tree to GDS (top-eco)              8         2 h 50     05:58  (routing 1 h 39)
   mau_top power and ir run, for the maps        -j 6      7 min      06:05
   mau_top sign-off, --record                    -j 6      52 min     06:50
   top repair, make top-ir-eco                   8         46 min     06:51
   own checks, one after another                 3         25 min     07:16
   mau_top_ir_eco, --record                      -j 8      32 min     07:25
   mau_top_ir_eco, --release                     -j 8      31 min     07:56
   clock-supply, from the repaired runs' maps    3         4 s        07:56
   the whole run                                           6 h 10     07:56

The top's routing took 1 h 39 min here against 1 h 18 min in the earlier
build, since the tile's repair routed beside it; the two together kept
15 threads busy.

Verdicts
--------

``signoff`` in the clone, where no locked limits lie beside the
repository, so that ``lock`` is not applicable (in the working tree it
passes)::

   SIGNOFF PASS mau_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau_tile_ir_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau_tile_ir_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mau_top_ir_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mau_top_ir_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The closed top's power and ir run for the maps read ``PASS power``,
``PASS ir`` and ``SIGNOFF PARTIAL``, as a run of two checks does.
The four recording runs left ``runs/signoff.csv`` as committed: ``git
status`` in the clone showed no change, so every recorded figure came out
the same.

Own checks, in the order of the run::

   XCHECK PASS
   SCAN-SIM PASS: 8 chains, 418 shift cycles                  (tile, repaired netlist)
   SCAN-SIM PASS: 8 chains, 548 shift cycles                  (top, repaired netlist)
   SCAN-SIM PASS: 72 chains, 548 shift cycles                 (block, both repaired netlists)
   FLAT-TIMING func ss: FAIL  (setup -10.1 ps; the other five sessions pass)
   SKEW PASS  (block 47.7 ps at SS, 51.9 at TT, 64.8 at FF)
   CELL-SHARE tile PASS
   CELL-SHARE top PASS
   HANDOFF-CHECK PASS: mau_tile, 10 files match the MANIFEST ...
   HANDOFF-CHECK PASS: mau_top, 10 files match the MANIFEST ...
   CLOCK-SUPPLY PASS  (0.884% bumps to tile pins at u_stage3, 1.166% summed, 1.123% at the top's own)

Both release runs compared their figures with the record (``PASS record``,
18 and 19 items). The layout pictures in the README were drawn from this
run's databases afterwards (``make tile-units-picture
top-repaired-picture`` in the clone, 18 s): the top's came out identical
to the committed one, and the tile's now shows the repaired tile.

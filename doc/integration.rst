Chip integration
================

``mau_top`` is delivered as a hardened block of 438.048 x 159.300 um. It
contains eight placed copies of the hardened ``mau_tile`` (97.632 x
60.480 um), whose own views are delivered beside it. The block has two
clocks, ``clk`` and ``cfg_clk``, two asynchronous resets, a scan interface of
72 chains, and takes its supply from a bump array over the whole die. Its
ports and registers are given in :doc:`interface` (section *Top ports*), and
its structure and budgets in :doc:`plan`. This chapter gives what the chip
needs in order to place, route, time and supply the block, and what the
delivered views are and are not.

Figures below name the run or file that they come from. The delivered
views are those of release 1.1: the supply repairs of both levels, the
tile's ``8_ir`` stage (``make tile-ir-eco``) and the top's ``8_ir`` stage
(``make top-ir-eco``, with the repaired tile's views), as built by one
``make -j 4 signoff`` from a fresh clone of ``bcd283f``
(``runs/signoff_bcd283f.rst``), which wrote the views with
``HANDOFF_*_COMMIT`` set to that commit. Both are signed off with
``signoff run ... --record`` and then ``--release``
(``signoff/mau_tile_ir_eco.toml`` and ``signoff/mau_top_ir_eco.toml``,
reports in ``build/signoff/*_ir_eco/report.json``).
Figures of the closed databases say so.

Views
-----

``make handoff`` writes the views of each block into its own folder,
``build/handoff/mau_top`` and ``build/handoff/mau_tile``. The views are built,
not committed.

=================== ================================ ==========================================================
view                file                             written from
=================== ================================ ==========================================================
layout              ``<block>.gds``                  the stage's GDS, copied. The top's has the tiles' layout
                                                     merged in.
abstract            ``<block>.lef``                  ``write_abstract_lef -bloat_occupied_layers`` on the
                                                     stage's database
timing              ``<block>_ss.lib``,              ``write_timing_model`` on the stage's database and SPEF,
                    ``<block>_tt.lib``,              one OpenROAD session for each corner with only that
                    ``<block>_ff.lib``               corner's libraries loaded. The arcs then get the
                                                     derates (``flow/tile/view_derate.tcl``). The top's
                                                     sessions read the tile through the tile's view of the
                                                     same corner.
netlist             ``<block>.v``                    the stage's netlist, copied (fill, taps and decaps are
                                                     left out). The top's instantiates ``mau_tile`` by name.
parasitics          ``<block>.spef``                 the stage's extraction, copied. ASAP7 has one set of
                                                     extraction rules, so one SPEF serves every corner. The
                                                     tiles' nets are in ``mau_tile.spef``.
constraints         ``<block>_func.sdc``,            ``constraints/``, copied
                    ``<block>_shift.sdc``
pins                ``<block>_pins.txt``             ``flow/handoff/pins.py`` on the stage's database: every
                                                     signal port with its edge, layer and position
manifest            ``MANIFEST``                     ``flow/handoff/manifest.py``: every file with its sha256
                                                     and size, the database files with theirs, the commit,
                                                     and the corner or mode of each view. Sources inside
                                                     the hand-off folder are named relative to the
                                                     ``MANIFEST``.
=================== ================================ ==========================================================

The corners are those of the kit's libraries: ``ss`` at 0.63 V and 100 C,
``tt`` at 0.70 V and 25 C, ``ff`` at 0.77 V and 0 C. Each timing view is
written in a session of its own because, with several corners loaded,
``write_timing_model`` gives every view the slow corner's clock to output,
and the fast view would then hide hold misses at the integrating level.

The timing views are written from the functional constraints with two kinds
of line removed. ``set_driving_cell`` goes, because ``write_timing_model``
would count the clock port's driver into every arc. ``set_case_analysis``
goes too, so that the scan ports keep their arcs for shift timing at the chip.
The chip holds ``scan_en`` and ``test_mode`` by its own case analysis in each
mode. A model has no function, so a constant at ``test_mode`` does not
propagate through it, and the views carry the arcs of both modes (for
example ``test_mode`` to ``scan_out`` as a combinational arc).

Source databases
~~~~~~~~~~~~~~~~

Each block's views come from one database stage, named by make variables:

=========================== ======================== ==================================================
variable                    default                  meaning
=========================== ======================== ==================================================
``HANDOFF_TILE_DIR``        ``build/eco/tile``       folder of the tile's database stage
``HANDOFF_TOP_DIR``         ``build/eco/top``        folder of the top's database stage
``HANDOFF_STAGE``           ``8_ir``                 stage name: ``<stage>.odb``, ``.spef``, ``.v``, ``.gds``
``HANDOFF_TILE_COMMIT``     none, must be given      commit whose flow wrote the tile's database
``HANDOFF_TOP_COMMIT``      none, must be given      commit whose flow wrote the top's database
=========================== ======================== ==================================================

The defaults name the power-grid repair ECO's databases, and release 1.1's
``make signoff`` run wrote the delivered views with::

   make handoff HANDOFF_TILE_COMMIT=bcd283f HANDOFF_TOP_COMMIT=bcd283f

The repaired tile keeps the closed tile's abstract (pins, outline and
obstructions), which the top was routed with; the top's repair checks that
(``eco/top/check_tile_lef.py``). The top's repair with the closed tile
serves, on a build whose top repair read the closed tile, with::

   make handoff HANDOFF_TILE_DIR=build/tile HANDOFF_TILE_SOURCE=build/tile/7_eco \
     HANDOFF_TILE_COMMIT=bcd283f HANDOFF_TOP_COMMIT=bcd283f

Both blocks' closed databases serve with::

   make handoff HANDOFF_TILE_DIR=build/tile HANDOFF_TOP_DIR=build/top HANDOFF_STAGE=7_eco \
     HANDOFF_TILE_COMMIT=bcd283f HANDOFF_TOP_COMMIT=bcd283f

The databases carry no commit of their own, so ``make handoff`` stops before
writing any view when a commit is not given or is not one of the
repository's. The ``written_at`` line of each ``MANIFEST`` names the commit
that wrote the views and any local change to the hand-off scripts or the
constraints.

The views from the closed databases, written with the command above before
the top's views got their derates:

=================== ============ ============ ===============================================
file                mau_top      mau_tile     sha256 matches
=================== ============ ============ ===============================================
``.gds``            73,982,442   41,114,456   the GDS that sign-off read, both blocks
``.lef``            559,563      184,863      the tile's equals ``build/tile/eco_views``
``_ss.lib``         2,179,083    886,558
``_tt.lib``         2,177,463    885,816
``_ff.lib``         2,176,614    885,611
``.v``              2,250,632    3,389,927
``.spef``           34,355,126   52,460,884
=================== ============ ============ ===============================================

Sizes are in bytes. The tile's LEF is bit for bit that of ``make tile-eco``,
which the top's back end and sign-off read. The tile's Liberty views differ
from those by the derates alone.

Derates
~~~~~~~

``write_timing_model`` leaves ``set_timing_derate`` out, so
``flow/tile/view_derate.tcl`` adds the constraints' 5% derates to every
Liberty view of both blocks, in a session of its own after the one that
wrote the view. It reads each data port at a delay of 0 against an ideal
edge of the port's clock, once with the derates and once without, and shifts
each setup, hold and clock-to-output arc of the view by the difference. The
clocks are read one at a time and taken as asynchronous, because the model
times no path from one clock to the other. The reading without derates must
equal the view's own setup and hold values to 0.5 ps, or the script stops
and the view is not written. A copy of the top's slow view with one setup
value raised by 2 ps stopped it on that arc.

The top's sessions read the tiles through the tiles' views, which carry
their own derates already. The eight tile instances are therefore held at a
derate of 1.0, and only the top's own cells and nets are derated. Without
this, the clock-to-output arc of ``mo_s0_valid`` at SS would grow by a
further 19 ps.

In release 1.1's run the reading without derates equalled every view to
0.00 ps at each corner:

========== ============ ============
block      check arcs   arcs shifted
========== ============ ============
mau_tile   2,860        3,722
mau_top    10,568       11,614
========== ============ ============

In the views of release 1.0 (``eb48a00``), which were not measured again
for release 1.1, the top's arcs moved by the following, in ps, the
clock-to-output arcs by the same amount at every load:

=================================== ============== ============== ==============
arcs                                SS             TT             FF
=================================== ============== ============== ==============
``mi_s<k>_*`` setup                 13.5 to 14.2   10.1 to 11.1   8.1 to 9.5
``mi_s<k>_*`` hold                  14.0 to 14.7   10.5 to 11.5   8.3 to 9.8
``mo_s<k>_*`` clock to output       15.5 to 16.0   11.5 to 12.4   9.0 to 10.5
``hv_in_*`` setup                   22.0 to 34.0   16.8 to 24.9   13.8 to 19.8
``hv_out_*`` clock to output        30.3 to 35.3   23.0 to 26.2   18.8 to 21.0
=================================== ============== ============== ==============

At SS, for example, the rising setup arc of ``mi_s6_instr[96]`` went from
-231.70 to -218.19 ps, and the rising clock-to-output of ``mo_s6_valid`` at
the smallest load from 671.88 to 687.54 ps.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``make handoff-check``, which runs
``flow/handoff/check_views.py`` on each folder. It fails unless:

* every file that the ``MANIFEST`` names exists with its sha256, and every
  file of the folder is named,
* the LEF, the netlist and each of the three Liberty views have the same
  signal pins with the same directions, and each Liberty view has the LEF's
  supply pins,
* each Liberty view marks every clock of the functional constraints as a
  clock pin, gives every input that the functional constraints time a setup
  or hold check against a clock pin, and gives every output that they time
  an arc.

Which ports are timed is read in a session of its own
(``flow/handoff/ports.tcl``) with the committed functional constraints: a
port is timed when some constrained path starts or ends on it. Ports held by
case analysis and the unused match inputs (bits 23:20 of each slot's
instruction, 24 bits of each ``mi_s<k>_instr``) are not timed.

``make handoff-case`` runs the check on three damaged copies of the top's
views (a Liberty pin dropped, a timed output's arcs dropped, a view changed
behind the ``MANIFEST``) and passes only when the check fails on each, with
the expected message.

Pins
----

Every signal pin of the top lies on the die edge, 0.192 um deep. The groups
below are read from ``build/top/7_eco.odb`` by ``flow/handoff/pins.py``
(``mau_top_pins.txt`` lists every pin with its position). Positions are
measured from the die's lower left corner, along the edge.

===== ================================================== ====== ==================
edge  ports                                              layers span (um)
===== ================================================== ====== ==================
west  ``scan_in[71:0]``                                  M4, M6 60.348 to 99.088
west  ``hv_in_valid``, ``hv_in_data[383:0]``             M4, M6 63.084 to 90.732
west  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``     M4, M6 90.768 to 91.020
west  ``cfg_clk``, ``cfg_rst_n`` and every other         M4, M6 91.024 to 96.924
      ``cfg_*`` port
north ``mi_s<k>_*`` and ``mo_s<k>_*`` for k = 0, 2, 4,   M5     12.972 to 106.284
      6, in line with the tile pins that they feed              in column c
south the same for k = 1, 3, 5, 7                        M5     the same
east  ``hv_out_valid``, ``hv_out_data[383:0]``           M4, M6 66.396 to 93.756
east  ``scan_out[71:0]``                                 M4, M6 63.248 to 96.204
===== ================================================== ====== ==================

The west and east pins face the spine between the two rows of tiles, and
alternate between M4 and M6 along the edge. Stage k stands in column
c = k / 2, rounded down, and its match pins span one tile width from
``mo_s<k>_valid`` to the last ``mo_s<k>_commit`` bit. The span moves by
108.432 um from one column to the next (stage 6 from 338.268 to
431.580 um).

The tile's pins, for analysis inside the top, are read the same way from
``build/tile/7_eco.odb``: clock, reset, configuration, error and scan pins on
the west edge (M4), the header vector on the north edge (M5, inputs 2.076 to
47.772 um, outputs 49.884 to 95.580 um), and the match interface on the south
edge (M5).

Supply pins
~~~~~~~~~~~

The abstract's ``VDD`` and ``VSS`` pins are the stubs where the grid's M1,
M2, M6 and M8 wires meet the die edge. The M9 straps that the bumps feed are
not pins of the abstract, and the abstract blocks M1 to M9 over the whole die
(``-bloat_occupied_layers``). The chip therefore connects the supply through
the bumps of `Power`_, in the layout, and not by routing to the abstract's
supply pins. Signal pins are reached from outside the die edge only.

Clocks and resets
-----------------

=========== ========== ======== =================================================
clock       func       shift    reaches
=========== ========== ======== =================================================
``clk``     943 ps     10 ns    every pipeline register, the tiles' ``clk`` pins,
                                the core side of the configuration bridge
``cfg_clk`` 8 ns       10 ns    the host side of the configuration port
=========== ========== ======== =================================================

The two clocks are asynchronous. In shift both come from the tester at 10 ns
with one phase. Both constraint sets carry 28 ps of setup and 8 ps of hold
uncertainty and 5% derates, early and late, on cells and nets.

The top's tree takes ``clk`` from its pin to the spine registers and to the
eight tile ``clk`` pins, and is balanced against the tiles' own insertion
delay, so the chip's tree delivers ``clk`` to the block's pin only. The port
budgets count from the mean clock arrival at the top's own registers. Sign-off
reads it on its own extraction (``clock_arrival_*`` in the top's report). The
views' sessions read it on the flow's extraction, which the views are written
from (``build/handoff/work/mau_top_reports/mau_top_<corner>_clock.txt``,
written by ``flow/handoff/top_views.tcl``):

=============================== ========== ========== ==========
mean arrival                    SS         TT         FF
=============================== ========== ========== ==========
``clk``, sign-off               467.6 ps   361.5 ps   301.1 ps
``clk``, views' sessions        453.6 ps   352.8 ps   295.0 ps
``cfg_clk``, sign-off           101.5 ps   74.7 ps    60.4 ps
``cfg_clk``, views' sessions    77.3 ps    60.8 ps    51.6 ps
``clk`` at the tile pins,       262.9 to   213.7 to   182.8 to
views' sessions                 270.3 ps   216.0 ps   186.4 ps
=============================== ========== ========== ==========

(The sign-off figures are ``clock_arrival_*`` of ``mau_top_ir_eco``, and
the views' of ``build/handoff/work/mau_top_reports``, in release 1.1's
run.)

The timing views give the insertion delay as the clock tree path arcs of the
clock pins, and for ``clk`` these do not describe the block's registers. In
release 1.1's views the rising minimum of ``clk``'s clock tree path is
427.6, 334.4 and 277.3 ps at SS, TT and FF (``mau_top_ss.lib``,
``mau_top_tt.lib``, ``mau_top_ff.lib``), just ahead of the spine's earliest
registers (439.1, 342.6 and 283.7 ps in the views' sessions), and takes no
account of the tiles, whose registers lie behind the tile pins by the
tiles' own insertion. In release 1.0's views the minimum at TT and FF lay
at the tile pins instead; why it moved was not traced. A chip tree must
therefore balance the block's ``clk`` pin on the mean arrival, not on the
view's clock tree path.

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each reaches only
a two-flop synchronizer in its own domain (``u_core_reset_sync`` and
``u_host_reset_sync``), so the constraints bound the path from each pin by
one core period (``set_max_delay 943 -ignore_clock_latency``, 10 ns in
shift) and check no hold. The timing views give each of the two pins a
setup arc only. Each reset must be held low for at least 32 ns with both
clocks running. The effect of each is given in :doc:`interface`.

Interface timing
----------------

Port budgets count from the mean clock arrival at the block's own registers
of the port's clock, as described by ``signoff help timing``: an input delay
is the time after the clock edge reaches that mean at which the data may
still change, and an output delay is the time that the chip needs before
the next such edge. The budgets are those of
``signoff/mau_top.limits.toml``, which sign-off holds the SDC to, and
``constraints/mau_top_func.sdc`` sets them exactly:

=========================================== =========== ============ ============ ============ ============
ports                                       clock       input max    input min    output max   output min
=========================================== =========== ============ ============ ============ ============
``mi_s<k>_*`` in, ``mo_s<k>_*`` out         ``clk``     613 ps       0            613 ps       0
``hv_in_*``                                 ``clk``     425 ps       0
``hv_out_*``                                ``clk``                               470 ps       0
``cfg_req``, ``cfg_write``, ``cfg_addr``,   ``cfg_clk`` 3,200 ps     0
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``, ``cfg_err``     ``cfg_clk``                           3,200 ps     0
every port except clocks and resets, shift  both        4,000 ps     0            4,000 ps     0
=========================================== =========== ============ ============ ============ ============

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.
When the chip's tree balances the block's ``clk`` pin by the mean arrival, the
block's registers and the chip's see the edge together, and the budgets read
as times in the chip's own cycle: the cluster's match results must be
stable at the block's pins 613 ps after the common edge at the latest, and
the chip keeps 613 ps of the cycle for the commit vector, 470 ps for
``hv_out_*``. The block's own share of each budget is derived in
:doc:`plan`, section *Timing budgets*.

In functional operation ``scan_en`` and ``test_mode`` must be 0. The
functional constraints then hold ``scan_in`` and ``scan_out`` at 0 as well,
so the scan ports are timed in shift only. The top's sign-off reads the
tiles through their views, which carry the constraints' derates (see
`Limits of the views`_).

Match memory clusters
---------------------

Each stage k has a match memory cluster beside its tile, on the top's north
edge for even k and on its south edge for odd k. The cluster looks up the
stage's candidate tables with a key taken from the header as it entered the
pipeline (the parser's copy), and returns the results on ``mi_s<k>_*`` in the
cycle in which the vector reaches stage k, n + 1 + 5k for a vector on
``hv_in_*`` in cycle n. The block has no key output.

Because the lookups are speculative on the entry header, the program loaded
into the switch must never key a table of stage k on a container that a stage
before k can write. A gateway predicate may read such a container, since the
gateway sees the vector as it reaches its own stage.

The cluster must keep the counter and meter updates of a table only when the
table's bit of ``mo_s<k>_commit`` is 1 in cycle n + 4 + 5k, and drop them
otherwise. ``mo_s<k>_commit`` is zero whenever ``mo_s<k>_valid`` is low.

A core reset clears every configuration word, disables every gateway and
clears every stage word's enable bit, so vectors pass unchanged until the
host has configured the stages. The host should check ``STATUS.core_reset``
after any core reset that it did not order, because a write acknowledged
within four ``cfg_clk`` cycles of the reset may have been lost. To change
both words of a table, the host disables the table's gateway first, writes
the words, and enables the gateway last.

Power
-----

The block takes VDD and VSS from one bump array over the whole die, 16 um
pads at 50 um pitch, VDD and VSS on alternating sites, so that each bump's
nearest neighbours, 50 um away, are of the other rail. The positions are
those of ``build/top/reports/2_2_bumps.csv``, written by
``flow/top/pdn.tcl``:

===== ====== ================================= ================================
rail  bumps  x (um) at y = 29.650 and 129.650  x (um) at y = 79.650
===== ====== ================================= ================================
VDD   14     19.024 + 100 i, i = 0 to 4        69.024 + 100 i, i = 0 to 3
VSS   13     69.024 + 100 i, i = 0 to 3        19.024 + 100 i, i = 0 to 4
===== ====== ================================= ================================

Under each pad lie three M9 straps of its rail. M8 and M9 carry a VDD and
VSS pair every 5 um, 1.5 um wide, and feed M7 pairs every 5.4 um, which
reach the tiles' M6 pins and the spine's grid. Sign-off feeds each bump at
up to seven points 2.5 um apart along each of its three straps, 294 VDD and
273 VSS points in all (``[power]`` of ``signoff/mau_top.toml``), and takes
each point as an ideal source. Drop ahead of the bumps, in the bumps and the
package, is outside the block's budget.

The static drop limit is 3% at 1.25 times the power-virus power, which is
2.4% at the measured power, shared as 0.8% inside the tile and 1.6% from the
bumps to the tile pins (:doc:`plan`, section *Power*). In release 1.1's
run the repaired top drops 1.407% at ``u_stage1``'s pins at 191.94 mW and
the repaired tile 0.284% at 21.56 mW; the closed top dropped 1.804%,
before the repair's straps. The block uses M8
and M9 over its whole area, so the chip must not route signals on them
over the block.

Scan
----

====== ====== ============================ ============================= ====================================
chains count  ports                        flops per chain               source
====== ====== ============================ ============================= ====================================
top    8      ``scan_in[71:64]`` to        483 or 484 (3,869 flops).     ``build/top/reports/3_2_chains.txt``
              ``scan_out[71:64]``          Chain 64 begins with the 93
                                           ``cfg_clk`` flops and a
                                           ``DLLx1`` lockup latch.
tile k 8      ``scan_in[8k+7:8k]`` to      353 or 354 (2,826 flops)      ``build/tile/reports/3_2_chains.txt``
              ``scan_out[8k+7:8k]``
====== ====== ============================ ============================= ====================================

The block thus has 72 chains at its ports, the longest of 484 flops. The
top's ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` connect to the scan pins
of tile k (``rtl/mau_top.sv``). Chains are stitched by location after global
placement (``flow/top/stitch_chains.py`` for the top's,
``flow/common/scan_stitch.py`` for the tile's), and no chain ends on the first
stage of a synchronizer. Every scan output is gated by ``test_mode`` and is 0
while ``test_mode`` is 0.

For shift, the tester drives ``scan_en`` and ``test_mode`` at 1 and both
clocks at 10 ns with one phase. The shift constraints budget 4.0 ns of the
cycle at every port. In release 1.1's run ``make scan-sim-block`` shifted a
pattern through all 72 chains of both ``8_ir`` netlists in 548 cycles and
passed, as did ``make scan-sim`` at each level.
Capture is not a separate sign-off mode.

Limits of the views
-------------------

The following were not done or not checked:

* The Liberty views are timing models extracted by ``write_timing_model``,
  not characterised. Setup and hold checks are single values, independent
  of the input slew and of the clock pin's slew. Output arcs depend on the
  load alone. The clock tree path is a single value for each edge. The views
  have no power data, no slew or capacitance limits on the pins, and
  ``VDD`` and ``VSS`` appear as plain input pins.
* ``write_timing_model`` leaves the constraints' derates out. A session on
  ``build/tile/7_eco.odb`` wrote the slow tile view twice, once with the
  constraints' 5% derates and once with cell derates of 0.5 and 1.5, and the
  two files were identical. Both blocks' views get the derates afterwards
  (see `Derates`_). A cell delay derate set at the chip does not reach a
  model's checks.
* The derates shift the setup, hold and clock-to-output arcs only. The
  combinational arcs from ``test_mode`` to ``scan_out`` and the clock tree
  path arcs keep their values without derate. A clock-to-output arc is one
  table for the late and the early delay alike. In the slow and typical
  views it takes the late reading, so a hold check at the chip that reads
  it is optimistic by about twice the shift (some 32 ps on ``mo_s<k>_*`` at
  SS). In the fast views it takes the early reading (the derated earliest
  arrival at the pin), so that hold at FF, where it binds, is not read too
  well; a setup check at FF that reads it is optimistic by as much. On the
  tile of the ``f167f40`` run the top read the hold of ``core_rdata[27]``
  at FF at +10.8 ps with the late table, -14.8 ps with the early one, and
  flat timing read -6.7 ps (``runs/signoff_f167f40.rst``).
* The tile views that the top's own back end and sign-off read are those of
  ``make tile-eco``, and for the repaired top those of the tile's repair.
  They carry the constraints' 5% derates, added by ``view_derate.tcl`` as
  in the hand-off views, and their fast views' clock-to-output arcs take the
  early reading. The eight tile instances are held at a derate of 1.0 in
  the top's sessions. Flat timing (``make flat-timing``), which reads the
  tile netlists and parasitics, is the check of the views in context.
* ``make clock-supply`` sums the drop from the bumps to the tile pins and
  from the tile pins to the tile's clock buffers, against 1.6%. In release
  1.1's run it failed: 1.407% from the bumps to ``u_stage1``'s pins
  against the 1.0% split, and 1.625% summed at that tile's clock buffers.
* The delivered views of both repaired databases passed the hand-off check
  (pins, arcs and MANIFEST of both blocks), as did those of the top's repair
  with the closed tile.
* No signal-integrity (crosstalk) or electromigration analysis was run at
  either level, and no dynamic drop analysis. The drop figures are static.
* There is one extraction corner, since ASAP7 has one set of rules. No
  RC corners are modelled.
* The abstract's supply pins are edge stubs, and M9 is obstructed (see
  `Supply pins`_).
* The GDS was checked by sign-off at block level (DRC, routing) but not in a
  chip context. The views were not compared to each other beyond the pin
  sets and directions of the hand-off check: the LEF's pin shapes against
  the GDS, and the netlist against the GDS, were not checked here.
* The SDC views source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
  which is not among the views. A tool without it must set the port delays
  against the mean arrivals above by other means.
* The clock tree path arcs of ``clk`` in the top's views do not count the
  tiles' own insertion delay (see `Clocks and resets`_).
* The first ``make handoff`` on the closed databases wrote top Liberty views
  of the same size as every later run but with other contents, and the cause
  was not found. Two runs from scratch on the repaired databases, each into
  a folder of its own, wrote every view byte for byte the same, and so did a
  run with one thread a session and two corners side by side. With the same
  commit given, the two ``MANIFEST`` files of each block were the same too.

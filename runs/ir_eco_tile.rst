Tile power grid: hot-spot repair
================================

The closed tile (``build/tile/7_eco.odb``, SIGNOFF PASS in
``build/signoff/mau_tile``) dropped 0.355% on VSS and 0.345% on VDD at 17.66
mW in its whole sign-off run, and 0.435% at 21.2 mW since power is read
over the traffic window, against its 0.8% share. The drop is inside the
share, but the top
misses its 1.0% split from the bumps to the tile pins at ``u_stage5`` and
``u_stage6``, and the tile's own drop at its clock buffers adds to that
split in the 1.6% sum. The repair lowers the tile's hot spots, with the
ports, pins, outline and logic kept. It runs on a copy of the closed tile
(``make tile-ir-eco``, ``eco/tile.mk``), so that the frozen flow still
rebuilds ``build/tile/7_eco.odb``.

Diagnosis
---------

``make tile-ir-maps`` (``eco/tile/ir_maps.py``) reads the sign-off maps of
the whole run (17.66 mW, ``build/signoff/mau_tile/ir`` as it was then) and
sorts every terminal into the window between two M5 straps and two M6
straps of its rail, 5.4 um by 5.4 um; the straps are found as the crossings
of M5 and M6 in ``NET.current.csv``. Of the 221 full-width windows, the
worst are these (``build/eco/tile/before/hotspots.txt``)::

   net   drop mV       x       y  window (um)            via uA stack uA  unit, instance
   VSS     2.486   48.87   41.04  44.8-50.2 x 39.4-44.8   233.5     46.0  g_header_group[0] + g_header_group[1], clkbuf_3_1__f_g_header_bank[1].g_group[2].u_gate.gated_clk
   VDD     2.413   85.81   59.13  82.8-88.2 x 58.9-inf    153.0     66.2  port buffers + hv_out_data registers, clkbuf_3_2__f_g_header_bank[3].g_group[3].u_gate.gated_clk
   VDD     2.302   42.01   56.97  39.6-45.0 x 55.9-58.9   196.2     39.5  g_header_group[3] + clock tree, clkbuf_3_6__f_g_header_bank[0].g_group[3].u_gate.gated_clk
   VDD     2.267   47.30   42.39  45.0-50.4 x 39.7-45.1   238.5     42.9  g_header_group[0] + g_header_group[1], clkbuf_3_1__f_g_header_bank[2].g_group[0].u_gate.gated_clk
   VDD     2.241   64.31   33.75  61.2-66.6 x 28.9-34.3   166.8     38.9  clock tree + u_commit, clkbuf_1_1__f_clk

Two areas stand out (``pictures/ir/tile_vss_before.png`` and
``tile_vdd_before.png``). The first is the tile's centre, where the header
groups, the header banks' clock gates and buffers, the clock root
(``clkbuf_1_1__f_clk``) and the commit logic lie (x of 40 to 66 um, y of 33
to 45 um). The second is the north edge band above the last M6 pair, the
header-vector output (``hv_out_data`` registers and their 352 port buffers
in the top row, y = 59.13 um). The match interface (``mi_*``, ``mo_*``)
enters on the south edge, and its band reads up to 1.87 mV, below both.

The via currents in ``NET.current.csv`` show where the drop is taken. Each
M5 and M6 crossing has two V5 bar cuts, and the one at (50.196, 39.393) um
under the worst VSS point carries 234 uA, the most of the 228 VSS crossings
(25 mA over 228 gives 110 uA on average). Each M2 rail reaches M5 through a
stack of V2, V3 and V4 cuts at every crossing of its strap, which carries up
to 67 uA in the north band. The M1 and M2 rails (0.018 um wide) carry the
current up to 2.7 um to the nearest stack. A wider V5 array is not
possible on the 0.12 um M5 straps: the deck wants every V5 as wide as the
M6 it lands on (``V5.M6.AUX.2``), so the crossing already holds the two bar
cuts that fit. More crossings and more stacks are the remedy.

Repair
------

``eco/tile/plan_straps.py`` picks every window whose worst terminal, on
either rail, reads at least 1.6 mV (``TILE_IR_HOT_MV``) and places a VDD and
VSS M5 pair in its middle, 2.7 um from the pairs on each side, running from
the M6 strap below the window to the one above it (to the core's edge for
the edge rows). Each new strap is a copy of the strap of its rail 2.7 um to
the left, shifted: the same 0.12 um M5 wire, the same V5 bars at each M6
crossing and the same V2, V3 and V4 stack with its M3 patch at each rail, so
that nothing new reaches the deck. Windows of one column that touch are
joined into one strap. The plan then lists every signal net whose wires or
vias come within 0.08 um of a new M3, M4 or M5 shape, and ``eco/tile/
straps.tcl`` adds the shapes on a wire of their own, removes those nets'
wires and routes them again from their guides with the stage's marker rule
(``eco_route_clean`` of ``flow/common/eco_common.tcl``). No cell is added or
moved for the grid: the pairs come to the clock buffers, so the buffers stay
where the tree put them.

=================================== ============ ============
plan                                VDD          VSS
=================================== ============ ============
hot windows (of 221)                63           63
strap runs                          43           43
strap length                        275.2 um     281.1 um
V5 vias (two bars each)             97           97
V2, V3 and V4 stacks with M3 patch  530          539
signal nets rerouted                2,917
cells added or moved                0
=================================== ============ ============

The plan is written to ``build/eco/tile/reports/8_1_plan.txt``.

Routing
-------

The new shapes touched 2,917 of the 28,636 signal nets, nearly all of them
M3 wires that cross a rail where a new stack lands, and M5 wires in the new
pairs' tracks. Their wires were removed and the detailed router took them
from their global-route guides, with 3 threads on a shared machine
(``build/eco/tile/logs/8_1_straps.log``). It took 2 h 51 min, with these
markers after each iteration::

   0th 13,229   1st 1,647   2nd 959   3rd 63   4th 11   5th 8   6th 7   7th 7   8th (stubborn tiles) 0
   router markers after pass 1: 0

``check_power_grid`` then found both nets connected.

Timing
------

The stage reads the slack of the closed tile and of the rerouted tile with
the same script (``eco/tile/timing.tcl``, the flow's own extraction, func
and shift at the slow and fast corners), and starts the flow's timing ECO
(``flow/tile/eco.tcl``, unchanged, with its margins) when a slack falls by
more than 1 ps or below zero.

====== ====== ====== ================ =================
mode   corner check  closed tile (ps) after reroute (ps)
====== ====== ====== ================ =================
func   slow   setup  +5.1             +4.9
func   slow   hold   +8.0             +8.0
func   fast   setup  +146.6           +146.9
func   fast   hold   +2.1             +0.3
shift  slow   setup  +5441.4          +5440.0
shift  slow   hold   +25.3            +24.7
shift  fast   setup  +5692.2          +5691.2
shift  fast   hold   +5.1             +4.7
====== ====== ====== ================ =================

Hold at the fast corner fell by 1.8 ps, at ``g_table[2].data_t0[20]`` and
its neighbours, whose inputs were among the rerouted nets, so the timing ECO
ran. It placed 44 HB1 delay cells, all before scan inputs that had 2 to 5 ps
of hold before the repair too, and changed the threshold voltage of one
cell for setup. It left the endpoints at 0.3 to 0.8 ps: their setup slack
at the slow corner (37 to 39 ps) is below the 50 ps that an HB1 needs there.
It rerouted 92 nets; the router stopped once on DRT-1231 (no access point on
the SE pin of ``g_table[1].data_t0[20]``), and the stage removed that net's
wires and routed again, as it does by design. The route ended without a
marker after 1 h 10 min.

The plan bounded the cells that the repair adds and moves at 20 each (the
``[[goal]]`` entries of ``signoff/mau_tile_ir_eco.toml``), with none for the
grid itself. The timing ECO's 44 delay cells exceed that bound, so a whole
sign-off run will fail the ``cells_added`` goal as the configuration stands.
The cells mend older low-margin endpoints rather than a loss of the repair,
and the worst endpoint is left where it was, so the timing ECO buys little
here. The final slack check of the stage (``8_ir_timing.txt``) passes: no
slack is negative, and none is more than 3 ps below the closed tile's.

Sign-off
--------

Between the hot-spot analysis and the after-repair runs, the tile's
configuration came to read power over the workload's traffic window
(``from_ns`` and ``to_ns``), which raised the closed tile's power from 17.66
to 21.2 mW and its drop from 0.355% to 0.435%. The repair's configuration
carries that window and names the virus run as its workload. Sign-off
refused ``workload = "test=virus +seed=1"`` (``power.workload is plusargs,
or one of the bench's runs: test=workload, ...``) and accepted the same run
written as plusargs, ``+test=virus +seed=1``. To compare like with like, the
closed tile was run again with the same ``[power]`` table, from a copy of
the configuration that names ``build/tile/7_eco.*`` (not committed)::

   signoff run signoff/mau_tile_ir_eco.toml --only power,ir -j 3 --out build/eco/tile/signoff_ir            10.4 min
   signoff run build/eco/tile/mau_tile_virus_before.toml --only power,ir -j 3 --out build/eco/tile/signoff_ir_before  9.8 min
   signoff run signoff/mau_tile_ir_eco.toml --only routing,timing,frozen -j 3 --out build/eco/tile/signoff_route_timing  12.2 min

   drop/VDD 0.271 % (at most 0.8), 1.9 mV at clkbuf_0_g_table[0].g_slot[1].clk_operand (52.11, 18.09)
   drop/VSS 0.28143 % (at most 0.8), 1.97 mV at clkbuf_3_1__f_g_header_bank[1].g_group[2].u_gate.gated_clk (48.87, 41.04)

=========================== =============================== ===============================
figure                      closed tile                     after repair
=========================== =============================== ===============================
power, virus run, window    21.23 mW                        21.26 mW
VDD worst drop              2.96 mV (0.423%) at 85.8, 59.1  1.90 mV (0.271%) at 52.1, 18.1
VSS worst drop              3.05 mV (0.435%) at 48.9, 41.0  1.97 mV (0.281%) at 48.9, 41.0
VDD worst clock cell        2.96 mV (0.423%)                1.90 mV (0.271%)
VSS worst clock cell        3.05 mV (0.435%)                1.97 mV (0.281%)
mean drop, VDD and VSS      0.797 and 0.789 mV              0.607 and 0.601 mV
setup func SS               +2.7 ps                         +6.6 ps
hold func FF                +4.1 ps                         +2.7 ps
hold func SS and TT         +8.0 and +5.8 ps                +8.0 and +5.8 ps
setup shift SS              +5,443.6 ps                     +5,445.2 ps
hold shift FF               +4.1 ps                         +2.7 ps
router markers              0                               0
cells added, moved          (start)                         44, 0 (1 resized)
nets rerouted               (start)                         3,374
signal wire                 180,831 um                      181,048 um
=========================== =============================== ===============================

The slack and wire figures of the closed tile are those of its whole run
(``build/signoff/mau_tile``, ``test=workload`` power); slack does not depend
on the workload. ``frozen`` passes: ports, logic, pins, pin order and
outline are unchanged. The worst clock cells are the worst terminals in both
runs. Inside the tile the repair takes 0.15% from the drop at its clock
buffers, which is what the summed 1.6% at the top gains from it. The
tighter aim is ``ir_drop_pct`` at most 0.30%, a goal of the configuration.

The before and after maps are in ``pictures/ir/tile_vdd_before_same.png``,
``tile_vss_before_same.png``, ``tile_vdd_after.png`` and
``tile_vss_after.png`` (``make tile-ir-maps-after``, ``eco/ir_picture.py``,
one scale of 2.5 mV, so the closed tile's worst windows saturate). The
remaining hot spots lie at 1.7 to 1.97 mV: the window of the old worst
point, now halved (47.5 to 50.2 um), the clock buffers of the ALU slots
(``clkbuf_0_g_table[0].g_slot[1].clk_operand``) at y = 18 um, whose windows
read below 1.6 mV in the first maps and got no pair, and the header groups'
clock gates near (79, 52) um.

The whole sign-off run (``make tile-ir-eco-signoff``) was not made, and
``make clock-supply`` was not run on the repaired tile.

Weaknesses
----------

- The windows were chosen on the maps of the run ``test=workload`` without
  the traffic window (17.66 mW). The ALU slots' clock buffers at y = 18 um
  read just under 1.6 mV there and are now among the worst.
- The strap route took almost three hours on 3 threads for 2,917 nets. A
  smaller plan (``TILE_IR_HOT_MV`` of 1.8 mV, 1,863 nets) would route sooner
  for a smaller gain.
- The stage's own estimate of the new drop was not made: OpenROAD's
  ``analyze_power_grid`` on this machine read 122 mV on the closed tile with
  the sign-off power of each instance, against sign-off's 2.49 mV, and was
  not used.

Second run: plan by share of the worst window
---------------------------------------------

The first plan took its windows at 1.6 mV on maps read over the whole bench
run. Once power was read over the traffic window, the same bar would have
chosen another plan, and the ALU slots' clock buffers at y = 18 um had got
no pair. The bar became a share of the worst window (``TILE_IR_HOT_SHARE`` of
0.64, the first plan's 1.6 of 2.486 mV), and the timing ECO after the strap
route now starts on a negative slack only, since in the first run a hold
loss of 1.8 ps that stayed positive set it padding 44 endpoints that the
repair had not touched. ``make tile-ir-eco`` ran from ``05d9935`` on the maps
of the tile's sign-off at the traffic window, with 8 threads::

   hot windows 60 (at or above 1.948 mV, 0.64 of the worst window's 3.044 mV), strap runs 38 a net
   VDD straps 38, 255.1 um, 490 V2 to V4 stacks with M3 patch, 89 V5 vias
   VSS straps 38, 261.0 um, 499 V2 to V4 stacks with M3 patch, 89 V5 vias
   signal nets cleared 2688

The plan now covers the ALU slots' clock buffer windows in the south half.
The detailed route stopped in its second iteration on DRT-1231 (no access
point on the SI pin of ``u_cfg_store.g_word[0].check[2]``), and the stage
removed that net's wires and routed again from the start. That route and
the pass after it, which rerouted the 618 nets that the markers named, both
stuck at the same markers from the fifth iteration on::

   pass 1: 0th 13,254   1st 2,488   2nd 1,796   3rd 1,072   4th 991   5th to 64th 988
   pass 2: 0th 7,203    1st 1,732   2nd 1,445   ...         5th to 17th 989

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0     22      0      8      0
   EOL                 50     13      0      8      0      1
   Metal Spacing       25    187      0     23      0      2
   Short               95     75      1     34      0      4
   eolKeepOut         336     50      0     37      0      6

The run was stopped in the second pass after 2 h 40 min, since a third pass
reroutes the same nets. Markers that survive a reroute of every net that
they name are tied to fixed shapes. The stage deletes its marker report at
the start of each pass, so the markers' places were not read. A one-off
query on the closed tile found no new shape of the plan that overlaps, or
comes within the layer's spacing of, a cell pin, a cell obstruction, a
block pin or a shape of the other rail on M1 to M5. The likely cause, not
confirmed, is the M2 end of the new V2 stacks at the rails: a cell pin next
to a rail is reached by a V1 onto the M2 track beside it, which the new
stack's enclosure closes, as the DRT-1231 stop shows for one pin. The first
plan put its stacks at other rails and its route converged.

The repaired tile of the first run (``f43a881``) remains in ``build/eco/tile``
(its ``8_ir`` stage), but the committed scripts no longer make it, and the
top's repair was signed off against the closed tile instead. The tile's
repair is open: the plan must keep its V2 stacks clear of the pins' access
tracks, and the stage must keep each pass's marker report.

The closed tile, which the top's repair reads, passed a release run of its
own configuration at ``9eee38b`` (``signoff run signoff/mau_tile.toml -j 10
--release``, 30 min): SIGNOFF PASS, 28 checks, ``record`` within the
recorded figures.


Third run: each route pass in a process of its own
--------------------------------------------------

The second plan was compared with the first run's added shapes (read from
its routed database against the closed tile): 961 of the second plan's 989
V2 stacks stand where the first plan put one, and the 28 others lie in the
north band (x of 30 to 60 um, y above 50 um). The first plan routed to no
marker, so the stacks' places do not explain 988 fixed markers, and the
likely cause named above was wrong. The pin of the DRT-1231 stop lies 4 um
from the nearest new shape, on a net that the plan did not clear.

A copy of the stage with the same inputs and 8 threads (not committed)
reproduced the second run to the figure (0th iteration 12,277 markers, 1st
1,510) and was stopped, since the committed stage's first pass repeats it.
In the second run the stop on DRT-1231 came in the 2nd iteration with the
count at 988, and the restart in the same process began its 0th iteration
at 988 markers and ended every later iteration, and the pass after it, at
988 or 989: the markers of the stopped iteration were carried and never
checked again. The router writes nothing back on that stop: the database
written after it holds the input's 25,924 routed nets less the stopped
pin's net.

The stage now has two steps (``eco/tile.mk``). ``eco/tile/straps.tcl`` adds
the plan's shapes, unroutes the nets that they touch, runs the incremental
global route, fails if either rail has an unconnected node
(``check_power_grid``) and writes ``8_1_applied.odb``, whose nets keep their
guides. ``eco/tile/route_passes.py`` then runs ``eco/tile/route_pass.tcl``
in a new OpenROAD process for each pass, with its own database, log and
marker report (``build/eco/tile/route``, ``logs/8_1_route_*.log``,
``reports/8_1_route_*_drc.rpt``). A DRT-1231 stop unroutes the named pin's
net and starts a new process, at most 3 times; markers unroute the nets that
they name for a next pass, at most 2 more; anything else fails.
``make tile-ir-cases`` shows the driver failing on markers left after the
last pass, on a fourth stop and on a result line that it does not read.

``make tile-ir-eco`` at ``eb48a00``, 8 threads, the same plan (60 windows,
38 strap runs a net, 2,688 signal nets cleared)::

   pass1            DRT-1231 in the 2nd iteration (SI of u_cfg_store.g_word[0].check[2]), 53 min
   pass1_restart1   0th 12,261   1st 1,507   2nd 812   3rd 93   4th 8   5th 7   6th 7   7th 0   1 h 03 min, 13.8 GB
   router markers after pass 1: 0

The signal wire is 180,978 um (180,831 um in the closed tile). The stopped
first pass costs 53 min of the stage and repeats at this thread count.

The slack after the reroute, by the stage's own script::

   mode   corner check   before ps   after ps
   func   slow   setup         5.1        4.9
   func   slow   hold          8.0        8.0
   func   fast   setup       146.6      146.5
   func   fast   hold          2.1        0.9
   shift  slow   setup      5441.4     5441.6
   shift  slow   hold         25.3       24.6
   shift  fast   setup      5692.2     5690.5
   shift  fast   hold          5.1        4.6

No slack is negative, so the flow's timing ECO did not run and the
extracted tile is the result (``8_ir``): no cell is added, moved or resized.
Fast hold fell by 1.2 ps. Since the second run a loss starts the timing
ECO only when a slack is negative, and the final check allows 3 ps.

Sign-off of the repaired tile, at ``eb48a00`` (``signoff run
signoff/mau_tile_ir_eco.toml -j 8 --record``, 16 min)::

   PASS  frozen       5 of 5 items passed
   PASS  ir           2 of 2 items passed
     drop/VDD 0.27329 % (at most 0.8), 1.91 mV at clkbuf_0_clk_regs (32.778, 33.21)
     drop/VSS 0.28129 % (at most 0.8), 1.97 mV at clkbuf_3_1__f_g_header_bank[1].g_group[2].u_gate.gated_clk (48.87, 41.04)
   PASS  goals        5 of 5 items passed   (ir_drop_pct 0.28129 at most 0.3; cells_added 0, cells_moved 0, at most 20)
   SIGNOFF PASS mau_tile_ir_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Power 21.249 mW over the virus's traffic window, setup +6.2 ps, hold
+2.1 ps, wire 180,978 um. Against the closed tile at the same window
(2.96 mV VDD, 3.05 mV VSS) the worst drop falls by a third on both rails.
The worst VSS point is the first run's, in the window that the first plan
already halved; the VDD worst point moved from the ALU slots' clock buffer
at y = 18 um, which this plan covers, to the clock root's buffer
``clkbuf_0_clk_regs`` in the tile's centre.

Then ``signoff run signoff/mau_tile_ir_eco.toml -j 8 --release --out
build/signoff/mau_tile_ir_eco_release`` at ``a5b94d2`` (16 min)::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS mau_tile_ir_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The own checks on the repaired tile's netlist and database:
``make scan-sim LEVEL=tile NETLIST=build/eco/tile/8_ir.v`` passes (8 chains,
418 shift cycles), and ``make cell-share LEVEL=tile CHECKS_DESIGN=repaired
CELL_SHARE_DB=build/eco/tile/8_ir.odb`` passes. The maps after repair and the
table against the closed tile at the same window (``make tile-ir-maps-after
TILE_IR_BEFORE_SIGNOFF=build/eco/tile/signoff_ir_before``) replace those of
the first run in ``pictures/ir/tile_vdd_after.png`` and
``tile_vss_after.png``::

   figure                before                            after
   VDD worst drop        2.96 mV (0.423%) at 85.8, 59.1    1.91 mV (0.273%) at 32.8, 33.2
   VSS worst drop        3.05 mV (0.435%) at 48.9, 41.0    1.97 mV (0.281%) at 48.9, 41.0
   VDD and VSS mean      0.797 and 0.789 mV                0.619 and 0.613 mV
   cells added, moved    (start)                           0, 0
   nets rerouted         (start)                           3,023
   power                 21.23 mW                          21.25 mW

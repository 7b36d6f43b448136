Top supply grid repair
======================

The closed top (``build/top/7_eco.odb``, the layout of ``3cdfa8c``, signed
off in ``789b45d``) met
the top's 1.6% drop share, but two tiles missed the clock split of 1.0% from
the bumps to any tile pin: ``make clock-supply`` on the closed databases
read::

   bumps_to_tile_drop     1.016% at u_stage5 (VDD 5.53 mV, VSS 7.11 mV), over 1.0%
     u_stage5 pins 1.016%
     u_stage6 pins 1.008%
   tile_clock_drop_total  1.371% at u_stage5/clkbuf_3_1__f_g_header_bank[1].g_group[2].u_gate.gated_clk (VDD 7.67 mV, VSS 9.60 mV), within 1.6%
   top_clock_drop         1.044% at clkbuf_1_1_1_clk_regs (VDD 7.31 mV, VSS 7.08 mV), within 1.6%
   CLOCK-SUPPLY FAIL

This record covers the repair of the top's grid on a copy of that database
(``make top-ir-eco``, scripts under ``eco/top``). Every run below was made
from the working tree of ``7837a80`` with those scripts not yet committed. The tile's own repair is
recorded apart.

Hot spots before repair
-----------------------

``make top-ir-maps`` reads sign-off's maps of the closed top
(``build/signoff/mau_top/ir``) and lists the worst drop of each rail, the
drop at each tile's pins and the worst drop in each named area
(``build/eco/top/before/hotspots.txt``)::

   worst VDD 7.31 mV 1.0437% at clkbuf_1_1_1_clk_regs (287.442, 82.620): spine bank hop5
   worst VSS 7.11 mV 1.0157% at u_stage5 (276.480, 35.166): u_stage5, its center
     u_stage5 1.0157% VDD 5.533 mV VSS 7.110 mV, nearest M7 strap to the pins' midpoint VDD 1.620 um VSS 1.080 um
     u_stage6 1.0081% VDD 7.057 mV VSS 5.629 mV, nearest M7 strap to the pins' midpoint VDD 1.188 um VSS 1.512 um
     u_stage1 0.8199% VDD 5.739 mV VSS 4.778 mV, nearest M7 strap to the pins' midpoint VDD 2.484 um VSS 0.216 um
     spine bank hop5: VDD 7.31 mV at clkbuf_1_1_1_clk_regs (287.4, 82.6), VSS 7.08 mV at clkbuf_1_1_1_clk_regs (287.4, 82.3)
     spine bank hop8 (output bank): VDD 4.67 mV at clkbuf_1_1__f_u_hop8.data_clk (428.5, 79.4), VSS 5.68 mV at hv_out_data[363]$_DFF_P_ (430.3, 73.2)
     u_stage5 match-interface edge band: VDD 2.79 mV at FILLER_1_5161 (278.9, 0.5), VSS 5.15 mV at input3924 (277.2, 0.3)

The top's map holds one node for each tile and rail. The tile's center and
its ALU slots and commit network are the tile's own map's hot spots; the
top sees only the tile's pins. The match-interface edge band is taken as
the strip of port buffers between a tile's match edge and the die edge,
with the tile's first 5.4 um.

.. image:: pictures/ir/top_vss_before.png

.. image:: pictures/ir/top_vdd_before.png

Diagnosis
---------

Sign-off's top analysis takes each tile as one instance of 17.66 mW and
draws its current at the midpoint of each supply pin, where the voltage
map also reads the tile (``u_stage5`` at x 276.48 um, the pins' centroid
in y). The current map (``VSS.current.csv``) shows it: on u_stage5's VSS pin
at y 32.673 um, 1.59 mA leave the node at x 276.48 through 1.08 um of the
0.288 um M6 pin to the VSS strap at x 275.4, and 0.64 mA through 4.32 um to
the strap at 280.8. Those few micrometres of M6 (1.32 ohm/um) make about a
third of the tile's drop.

The M7 pairs repeat every 5.4 um from x = 2.7 um, and the tile columns every
108.432 um, so that the pattern falls differently on each column's pin
midpoints: the nearest VSS strap lies 0.216, 0.648, 1.080 and 1.512 um away
in the four columns, and the nearest VDD strap 2.484, 2.052, 1.620 and
1.188 um. The bump rows set the rest: VDD rows lie at y 17.15, 67.15 and
117.15 um and VSS rows at 42.15, 92.15 and 142.15 um, so that the south
tiles have one VSS row across them and the north tiles one VDD row. The
south tiles are thus worst on VSS (u_stage5, column 3), the north ones on
VDD (u_stage6, the east column).

An own estimate (``make top-ir-estimate TOP_IR_ESTIMATE_DB=build/eco/top/7_eco.odb``,
OpenROAD's solver with sign-off's sheet and cut resistances, its power and
its bump points, 90 seconds) read u_stage5 VSS at 7.13 mV against
sign-off's 7.11 mV. With one layer's resistance set to 1% of its value
(``TOP_IR_ESTIMATE_SCALE="M6 0.01"`` and so on) it read:

========= =====================
layer     u_stage5 VSS (mV)
========= =====================
none      7.13
M6        0.91
M8        3.69
M7        5.76
M9        5.77
V8        6.56
V7        6.82
V6        6.85
========= =====================

M6 is the tiles' pins (and six straps of the top's own), and M8 the only
horizontal layer from the bumps. M8 and M9 are already 1.5 um every 5 um,
the widest the deck allows at that pitch, and more bumps are not a hot-spot
repair. The local lever is the stretch of M6 pin between the midpoint and
the nearest strap: an M7 strap of each rail over the midpoint, with vias
down to the pins, takes it out.

Repair
------

``eco/top/plan_straps.py`` reads the tiles' pin drops from the maps before
repair and plans, for each tile over 0.8% (the 1.0% split less 0.2% for the
repaired tile's own power and the power-virus workload), one VDD and one
VSS M7 strap on the free M7 track nearest the midpoint of the tile's pins of
that rail, the worse rail first. A rail whose strap already lies within
0.3 um gets none, which left u_stage0 and u_stage1 with a VDD strap alone.
Each strap is 0.544 um wide, keeps 0.1 um from every other M7 shape of the
grid, runs over its tile only, from the M8 strap of its rail below the
lowest pin to the one above the highest, and takes the grid's own via
arrays: 12 ``via6_7_544_288_4_7_78_78`` down to the pins and 13
``via7_8_544_1500_19_7_78_78`` up to M8. In all, 14 straps, 168 pin vias
and 182 M8 vias (``build/eco/top/reports/8_0_plan.txt``)::

   u_stage5 VSS strap at x 276.496 um, +0.016 um from the pins' midpoint, y 2.650 to 64.150 um, 12 pin vias, 13 M8 vias
   u_stage5 VDD strap at x 277.200 um, +0.720 um from the pins' midpoint, y 5.150 to 66.650 um, 12 pin vias, 13 M8 vias
   u_stage6 VDD strap at x 384.912 um, +0.000 um from the pins' midpoint, y 95.150 to 156.650 um, 12 pin vias, 13 M8 vias
   u_stage6 VSS strap at x 384.208 um, -0.704 um from the pins' midpoint, y 92.650 to 154.150 um, 12 pin vias, 13 M8 vias
   signal nets cleared 0

No cell is added or moved. The straps lie over the tiles, where the top
routes only on M7 (1,933 um of M7 wire in all), and no signal wire came
within 0.1 um of them. At each end a strap reaches 1.4 to 2.1 um past its
tile, to the M8 strap of its rail: on the match side over the strip of
port buffers, on the header side over the keep-out and about 1 um into the
spine's edge rows, where it crosses the spine's edge M6 pair without vias.
No spine bank lies under a strap, and the straps take no track of the
spine's M4 and M6, which carry its horizontal nets.

Before routing, the grid alone was judged by sign-off
(``make top-ir-grid-judge``: ``signoff run signoff/mau_top_ir_eco.toml
--only power,ir -j 4``, 7 minutes)::

   PASS  power        4 of 4 items passed, 153 s
   PASS  ir           2 of 2 items passed, 422 s
   1.0481 % (at most 1.6), 7.34 mV at clkbuf_1_1_1_clk_regs (287.442, 82.62)
   1.0177 % (at most 1.6), 7.12 mV at clkbuf_1_1_1_clk_regs (287.442, 82.35)

with the tiles' pins at 0.610% to 0.736% (u_stage3 VSS 5.15 mV the worst).

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The configuration ``signoff/mau_top_ir_eco.toml`` takes the power-virus
run as its workload. Given as ``test=virus +seed=1``, sign-off refused it::

   error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=random,seed=1, ...

since ``test=virus`` is no run of the bench. Given as plusargs alone,
``+test=virus +seed=1``, it ran: 158.3 mW, the same as the bench's
workload within 0.1 mW, since each tile counts with the 17.66 mW of its own
run and the top's own cells draw about 17 mW in either run.

Routing and timing
------------------

``make top-ir-eco TOP_IR_TILE_VIEWS=build/tile/eco_views`` (the closed
tile's views, since the repaired tile was not built yet), 4 threads, 55
minutes in all. The stage copies the closed database, adds the plan's
shapes on wires of their own, and routes incrementally. No signal net lost
its wires, but the detailed router still runs over the whole die and checks
every wire against the new shapes: one pass, 39 minutes, 15.9 GB::

   [INFO DRT-0199]   Number of violations = 0.
   router markers after pass 1: 0

The stage would have routed again the nets that markers name, twice, and
stopped on any marker left. Fill, the netlist and the parasitics are then
written as the flow's final stage writes them (``flow/top/finish.tcl``).
The netlist equals the closed top's, and the fill is unchanged (53,312
fill cells in both DEFs).

Both modes are timed at SS and FF on the extracted layout
(``eco/top/timing_check.tcl``, ``build/eco/top/8_2_timing.txt``); a
negative slack in either would have run the timing repair
(``eco/top/timing_repair.tcl``: sizing for setup, a delay cell ahead of each
hold endpoint in func and in shift, then legalizing and routing the changed
nets). Nothing missed::

   func slow setup_wns_ps 3.2      func fast hold_wns_ps 8.9
   shift slow hold_wns_ps 32.8     shift fast hold_wns_ps 12.8
   timing met in both modes at both corners: no repair

These equal the closed top's final figures (setup +3.2 ps at SS, hold +8.9
ps at FF in func); the straps over the tiles run beside no signal wire. The
final database was timed again (``build/eco/top/8_ir_timing.txt``), with
the same figures.

Results
-------

``make top-ir-eco-signoff TOP_IR_SIGNOFF_ARGS="-D tile=build/eco/top/closed_tile"``
(``signoff run signoff/mau_top_ir_eco.toml -j 4``, with the closed tile's
views and layout linked where the configuration looks for the repaired
tile's, by ``make top-ir-closed-tile``), 57 minutes::

   SIGNOFF FAIL mau_top_ir_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mau_top_ir_eco: run once with --record, and commit it
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  goals        6 of 6 items passed, 0 s

Every check but ``record`` passed, drc and the bench included. ``record``
wants a row of the new configuration in ``runs/signoff.csv``, which this
run did not write. ``frozen`` read no cell added, removed, resized or moved,
and two nets rerouted, which are VDD and VSS: the DEF's signal nets equal
the closed top's.

``make top-ir-maps-after`` gives the maps, pictures and table after repair
(``build/eco/top/after``), the supply at the clock cells over both levels
(``make clock-supply`` with the repaired top's database and sign-off maps,
and the closed tile's) and flat timing of the repaired netlists::

   bumps_to_tile_drop     0.736% at u_stage3 (VDD 3.27 mV, VSS 5.15 mV), within 1.0%
   tile_clock_drop_total  1.091% at u_stage3/clkbuf_3_1__f_g_header_bank[1].g_group[2].u_gate.gated_clk (VDD 5.40 mV, VSS 7.63 mV), within 1.6%
   top_clock_drop         1.048% at clkbuf_1_1_1_clk_regs (VDD 7.34 mV, VSS 7.12 mV), within 1.6%
   CLOCK-SUPPLY PASS

.. image:: pictures/ir/top_vss_after.png

.. image:: pictures/ir/top_vdd_after.png

Before-and-after figures. The closed top's sign-off ran the bench's
workload, the repaired top's the power-virus run; both read 158.3 mW.

======================================= ========================= =========================
figure                                  closed top                repaired top
======================================= ========================= =========================
worst drop VDD                          7.31 mV (1.044%), spine   7.34 mV (1.048%), spine
                                        clock buffer              clock buffer
worst drop VSS                          7.11 mV (1.016%),         7.12 mV (1.018%), spine
                                        u_stage5's pins           clock buffer
worst tile pins, bumps to pin (1.0%)    1.016% (u_stage5)         0.736% (u_stage3)
tile clock cells, both levels (1.6%)    1.371%                    1.091%
top clock cells (1.6%)                  1.044%                    1.048%
make clock-supply                       FAIL                      PASS
setup func SS / TT / FF                 +3.2 / +92.5 / +134.8 ps  +3.2 / +92.5 / +134.8 ps
hold func SS / TT / FF                  +25.8 / +19.1 / +8.9 ps   +25.8 / +19.1 / +8.9 ps
setup shift SS / TT / FF (ns)           +4.891 / +4.915 / +4.928  +4.891 / +4.915 / +4.928
hold shift SS / TT / FF                 +25.8 / +19.1 / +8.9 ps   +25.8 / +19.1 / +8.9 ps
router markers                          0                         0
drc violations                          0                         0
cells added / moved                                               0 / 0
flat timing, setup func SS              -11.0 ps (FAIL)           -11.0 ps (FAIL)
flat timing, hold func FF               +3.8 ps                   +3.8 ps
======================================= ========================= =========================

Bumps to each tile's pins, in mV, from the sign-off maps:

========= ============== ============== ==============
tile      VDD            VSS            worst
========= ============== ============== ==============
u_stage0  6.23 to 3.92   4.27 to 4.27   0.890% to 0.610%
u_stage1  5.74 to 3.51   4.78 to 4.78   0.820% to 0.683%
u_stage2  5.63 to 3.62   6.06 to 4.63   0.866% to 0.662%
u_stage3  5.20 to 3.27   6.60 to 5.15   0.942% to 0.736%
u_stage4  5.99 to 4.75   6.55 to 4.56   0.935% to 0.678%
u_stage5  5.53 to 4.28   7.11 to 5.07   1.016% to 0.724%
u_stage6  7.06 to 4.91   5.63 to 4.33   1.008% to 0.701%
u_stage7  6.64 to 4.52   6.22 to 4.90   0.948% to 0.699%
========= ============== ============== ==============

Flat timing (``make flat-timing`` with the repaired top's netlist and
parasitics and the closed tile's, 12 minutes at ``-j 2``) reads every
session as it read on the closed databases this morning
(``build/checks2/flat``, not rerun here): the same tile clock offsets, and
the same one failing session::

   fail: setup slack -11.0 ps
   FLAT-TIMING func ss: FAIL
   FLAT-TIMING FAIL: 1 of 6 sessions

That miss predates the repair and is not answered by it.

The worst tile is now 0.26% under the 1.0% split. The top's own worst, 1.048%
at ``clkbuf_1_1_1_clk_regs`` (BUFx12f, 48 uW, at x 287.4 um in the hop5
bank), stands 4 um and 6.8 um from the spine's nearest M5 straps of each
rail, so that most of its drop lies in the M1 and M2 rails beside it. It
is within the top's 1.6% and the top's clock split, and was left where it
is: moving it would change the clock tree's arrivals, which the closed
top's trim balanced.

The power window
~~~~~~~~~~~~~~~~

While the sign-off above ran, ``signoff/mau_top.toml`` took a window for
the power-virus run (``from_ns = "workload_start_ns"``, ``to_ns =
"workload_end_ns"``), which the generated configuration now carries. The
repaired top's power and ir checks were run once more with it
(``signoff run signoff/mau_top_ir_eco.toml --only power,ir -j 4 -D
tile=build/eco/top/closed_tile --out build/eco/top/window``, 5 minutes)::

   note: activity is counted from 3447.6 to 22335.4 ns of the run's 23179.4
   note: the power of mau_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   0.94857 % (at most 1.6), 6.64 mV at clkbuf_1_1_1_clk_regs (287.442, 82.62)
   1.0287 % (at most 1.6), 7.2 mV at output4864 (437.805, 71.55)

With the window, sign-off no longer counts each tile with its own run's
17.66 mW (``macro_power_mw`` 0, ``power_mw`` 19.87): the top's own cells
draw 19.9 mW inside the window against 17.1 mW over the whole run, and the
tiles draw nothing, so that this ir check no longer covers the tiles' pins.
The own estimate with the window's instance power and 17.66 mW a tile read
7.66 mV (1.094%) on VDD at ``clkbuf_1_1_1_clk_regs`` and the tiles' pins
at 0.736% at most (u_stage3 VSS 5.15 mV), unchanged. It read 5.58 mV at
``output4864``, where sign-off read 7.20 mV without the tiles, so the
estimate misses some local drop in the east port strip and is no sign-off
figure. The ``ir_drop_pct`` goal of 1.1% stands close to that estimate.

What was not done
-----------------

- The repaired tile was not built when this ran, so every figure above is
  on the closed tile's views, layout and map (``make top-ir-eco
  TOP_IR_TILE_VIEWS=build/tile/eco_views``). Once ``make tile-ir-eco`` has
  run, ``make top-ir-eco`` (the repaired tile's views by default) routes
  again, since its stage takes the tile's views among its inputs, and
  ``make top-ir-eco-signoff`` and ``make top-ir-maps-after`` must be run
  again. The stage stops if the repaired tile's LEF differs from the
  abstract the top was routed with (``eco/top/check_tile_lef.py``). The
  tile's power in the top's sign-off is the 17.66 mW of the tile's own
  sign-off run (``build/signoff/mau_tile``), whatever the repaired tile
  draws.
- The full sign-off ran on the configuration before the power window was
  added; only power and ir were run with the window, and then without the
  tiles' power. Sign-off of the tiles' pins under the window needs
  ``power.macro_mw`` for the tile, or the tile's own windowed figure, in
  ``signoff/mau_top.toml``.
- ``record`` fails: ``runs/signoff.csv`` has no row for
  ``mau_top_ir_eco``, and this run was not made with ``--record``.
- The timing repair (``eco/top/timing_repair.tcl``) did not run, since
  nothing missed; it is untried.
- Flat timing still fails at SS in func (-11.0 ps), as it did before.
- The spine's clock buffer ``clkbuf_1_1_1_clk_regs`` was not moved onto
  stronger grid (see above).
- The top's maps hold the tiles as one node each, at the pins' midpoint.
  The straps answer that model: the tile's real current enters along its
  pins, where the existing straps already cross them every 5.4 um, so the
  drop that the top's map shows at a tile is pessimistic before the repair
  and the gain is partly the model's. The tile's own map, fed over its
  whole pins, does not hold the resistance of the M6 pins between the top's
  vias either.

At the power virus's traffic window
-----------------------------------

The figures above count power over the whole bench run, reset and
programming included. The gate-level virus activity (``runs/virus_activity.rst``)
read 18 to 20% more, and both levels' configurations now read power over
the workload's traffic window (``[power] from_ns = "workload_start_ns"``,
``to_ns = "workload_end_ns"``). The tile then draws 21.2 mW (its whole
sign-off, SIGNOFF PASS, 0.435% of drop) and the block 189.4 mW. Power and
drop of both tops were read again with ``signoff run ... --only power,ir
-j 4`` (the closed top into ``build/signoff/mau_top_power``, the repaired
one with ``-D tile=build/eco/top/closed_tile`` into
``build/signoff/mau_top_ir_eco_power``), and ``make clock-supply`` on those
maps:

======================================= ========================= =========================
at 21.2 mW a tile, 189.4 mW in all      closed top                repaired top
======================================= ========================= =========================
worst drop VDD                          1.210% (u_stage6's pins)  1.123% (spine clock buffer)
worst drop VSS                          1.219% (u_stage5's pins)  1.114% (``output4864``)
bumps to tile pins (1.0%)               1.219% (u_stage5)         0.882% (u_stage3)
tile clock cells, both levels (1.6%)    1.654%                    1.317%
top clock cells (1.6%)                  1.118%                    1.123%
make clock-supply                       FAIL                      PASS
======================================= ========================= =========================

At the virus's power the closed layout misses the requirement itself (2%
at 1.25 times the power, 1.6% here) at the tiles' clock cells, not only the
plan's split, and the repair brings every figure back within its limit.
The goal on the repaired top's drop is the top's 1.6% share; the first
aim of 1.1%, set at the lower power, would fail at 1.123%. Every tile was
counted with the closed tile's own run, since the repaired tile was not
built in this session, and the repaired top was not routed again against
a repaired tile.

Whole sign-off at the traffic window
------------------------------------

Both tops then had their whole sign-off runs with power over the traffic
window, on the tree of ``05d9935`` (the repair's scripts as in ``dbcc1eb``,
its database unchanged since that commit), each with ``-j 4`` and
``--record``::

   signoff run signoff/mau_top.toml -j 4 --record                                            SIGNOFF PASS mau_top: 29 passed        58 min
   signoff run signoff/mau_top_ir_eco.toml -D tile=build/eco/top/closed_tile -j 4 --record   SIGNOFF PASS mau_top_ir_eco: 30 passed 64 min

   drop/VDD 1.123 % (at most 1.6), 7.86 mV at clkbuf_1_1_1_clk_regs (287.442, 82.62)
   drop/VSS 1.1137 % (at most 1.6), 7.8 mV at output4864 (437.805, 71.55)
   goals: 1.123 (at most 1.6), cells_added 0 (at most 0), cells_moved 0 (at most 0)
   frozen: 0 changes in ports, logic, pins, pin order and outline

A release run then compared its figures with that record (sign-off refuses
``--release`` together with ``--record``)::

   signoff run signoff/mau_top_ir_eco.toml -D tile=build/eco/top/closed_tile -j 8 --release --out build/signoff/mau_top_ir_eco_release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mau_top_ir_eco: 31 passed; not applicable: antenna, rebuilt, faults      49 min

``make top-ir-maps-after TOP_IR_TILE_VIEWS=build/tile/eco_views`` then drew
the maps after repair (``pictures/ir/top_vdd_after.png`` and
``top_vss_after.png``) and read the supply at the clock cells from both
runs' maps:

===================================== ================================ ================================
figure                                closed top                       repaired top
===================================== ================================ ================================
worst drop VDD                        8.47 mV (1.210%) at u_stage6     7.86 mV (1.123%), spine clock
worst drop VSS                        8.53 mV (1.219%) at u_stage5     7.80 mV (1.114%), east port strip
bumps to tile pins (1.0%)             1.219% at u_stage5               0.882% at u_stage3
inside the tile (0.6%)                0.435%                           0.435%
tile clock cells, both levels (1.6%)  1.654%                           1.317%
top clock cells (1.6%)                1.118%                           1.123%
make clock-supply                     FAIL                             PASS
setup func SS, hold func FF           +3.2 ps, +8.9 ps                 +3.2 ps, +8.9 ps
router violations, DRC                0, 0                             0, 0
cells added, moved                                                     0, 0
===================================== ================================ ================================

The own checks on the repaired top with the closed tile gave the same
figures as on the closed top: ``make flat-timing CHECKS_DESIGN=repaired``
with the closed tile's netlist and parasitics fails one of six sessions
(setup -11.0 ps at SS on the match inputs, the row ``flat_timing`` of
``signoff/pending``), ``make skew`` passes (65.8 ps at FF against 100 ps),
``make cell-share`` passes at both levels, and ``make scan-sim-block`` with
``build/eco/top/8_ir.v`` flushed all 72 chains in 548 shift cycles.

The repaired tile's second run did not converge (``ir_eco_tile.rst``), so
the top was not routed again against a repaired tile, and each tile is
counted with the closed tile's 21.2 mW.

With the repaired tile
----------------------

Once the tile's repair built (``ir_eco_tile.rst``, *Third run*), ``make
top-ir-eco`` ran again at ``eb48a00`` with its default, the repaired tile's
views (``build/eco/tile/views``). The tile abstract check passed (the
repaired tile keeps the closed tile's LEF), and the stage was redone from
the straps on, since the tile views are among its inputs. The plan and the
route are the same as before: 14 M7 straps, no signal net cleared, no
router marker, 52 min at 4 threads. The stage's own timing of ``8_ir``::

   func  slow setup +4.3 ps   hold +25.8 ps     fast setup +135.4 ps   hold +8.9 ps
   shift slow setup +4891.2   hold +32.8 ps     fast setup +4928.1 ps  hold +12.8 ps

Sign-off, without ``-D tile``, so that the repaired tile's views, layout and
own power run are read::

   signoff run signoff/mau_top_ir_eco.toml -j 8 --record                                         (64eaae6, 32 min)
     drop/VDD 1.1234 % (at most 1.6), 7.86 mV at clkbuf_1_1_1_clk_regs (287.442, 82.62)
     drop/VSS 1.114 % (at most 1.6), 7.8 mV at output4864 (437.805, 71.55)
     goals 6 of 6: ir_drop_pct 1.1234 (at most 1.6), cells_added 0, cells_moved 0 (at most 0)
     note: each mau_tile counts with the 21.25 mW of its own run
   SIGNOFF PASS mau_top_ir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff run signoff/mau_top_ir_eco.toml -j 8 --release --out build/signoff/mau_top_ir_eco_release
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mau_top_ir_eco: 31 passed; not applicable: antenna, rebuilt, faults   (64eaae6, 37 min)

Power is 189.87 mW over the traffic window, setup +4.3 ps at SS (from
``mi_s4_instr[139]`` into ``u_stage4``), hold +8.9 ps at FF. ``make
top-ir-maps-after`` then drew the maps again (``pictures/ir/top_vdd_after.png``
and ``top_vss_after.png``) and read the clock cells on both repaired levels:

===================================== ================================ ================================
figure                                closed top and tile              both repaired
===================================== ================================ ================================
worst drop VDD                        8.47 mV (1.210%) at u_stage6     7.86 mV (1.123%), spine clock
worst drop VSS                        8.53 mV (1.219%) at u_stage5     7.80 mV (1.114%), east port strip
bumps to tile pins (1.0%)             1.219% at u_stage5               0.884% at u_stage3
inside the tile (0.6%)                0.435%                           0.281%
tile clock cells, both levels (1.6%)  1.654%                           1.166%
top clock cells (1.6%)                1.118%                           1.123%
make clock-supply                     FAIL                             PASS
setup func SS, hold func FF           +3.2 ps, +8.9 ps                 +4.3 ps, +8.9 ps
router violations, DRC                0, 0                             0, 0
cells added, moved                                                     0, 0 at each level
===================================== ================================ ================================

The own checks on both repaired databases (``make signoff``'s steps, run one
by one at ``64eaae6``):

- ``make flat-timing CHECKS_DESIGN=repaired`` with the repaired tile's
  netlist and parasitics fails one of six sessions: func at SS, setup
  -10.1 ps on 175 endpoints, the ``data_t0`` and ``instruction`` registers
  behind ``mi_data`` and ``mi_instr`` (11 to 36 a tile, worst in
  ``u_stage6`` and ``u_stage7``). Hold is at least +2.1 ps, tile input hold
  at least +7.2 ps (``u_stage7`` at FF), and the tile clock offsets lie at
  +9.8 to +14.9 ps at SS and -14.0 to +12.8 ps at FF. The miss stays the row
  ``flat_timing`` of ``signoff/pending``.
- ``make skew``: 47.7 ps at SS, 51.9 ps at TT, 64.8 ps at FF (100 ps), PASS.
- ``make clock-supply``: PASS, as in the table.
- ``make cell-share``, both levels: PASS.
- ``make scan-sim`` at the tile and the top, and ``make scan-sim-block``
  (72 chains, 548 shift cycles, 6 min): PASS.
- ``make xcheck``: PASS.
- ``make handoff HANDOFF_TILE_COMMIT=eb48a00 HANDOFF_TOP_COMMIT=eb48a00``:
  HANDOFF-CHECK PASS at both blocks (1,172 tile pins, 3,360 top pins).

First full pass of both levels
==============================

Both levels were rebuilt from a clean ``build/`` on one machine, taken to
GDS, and run through a whole ``signoff run`` each. The tile's figures are
those of :doc:`tile_grid` and :doc:`tile_eco`; this record holds the top's
and those across the hierarchy.

Tile
----

Built by ``make tile-eco`` (8 threads to the ECO, 6 for the ECO's second
round) with the scripts of ``6b6f472`` to routing and of ``54df86b`` for
the ECO. Whole run ``signoff run signoff/mau_tile.toml --record``::

   FAIL  electrical   11 of 13 items passed, 342 s
           fail slew/func/FF: 21 pins over; worst _42705_/B 0.3319 ns (at most 0.32), _34973_/B 0.3317 ns (at most 0.32)
           fail slew/shift/FF: 21 pins over; worst _42705_/B 0.3319 ns (at most 0.32), _34973_/B 0.3317 ns (at most 0.32)
   SIGNOFF FAIL mau_tile (not signed off): 25 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check passed: lock, placement, grid, size, structure, design,
equivalence, LVS as the kit allows, routing, crossings, parasitics, slack
(30 of 30 items), corners, coverage (100% of lines and branches), power, ir,
exceptions, clocks, constrained, sdc, rtl, bench, DRC, gatesim (22 of 22)
and mutants (96.7%).

================================ ===================================
figure                           value
================================ ===================================
setup WNS, func, SS / TT / FF    +2.8 / +96.5 / +143.7 ps
hold WNS, func, SS / TT / FF     +7.6 / +5.5 / +2.9 ps
shift, setup / hold at SS        +5.44 ns / +7.6 ps
clock skew / latency at SS       32.6 / 229.5 ps
clock slew at TT                 30.1 ps
cells placed, taps and fill out  28,117 (22,684 logic)
utilization                      63.2% (sign-off), 62.8% (make cell-share)
SLVT share                       3.9% (make cell-share)
wire length                      180,819 um
router violations, DRC           0, 0
power, power virus               17.66 mW (clock 3.73 mW)
static drop                      0.36% (2.49 mV), limit 0.8%
================================ ===================================

Top, first run
--------------

The top's placement (``make top``, 4 threads) read the placed tile's views.
Its clock tree (``flow/top/cts.tcl`` of ``54df86b``) and route stage
(``flow/top/route.tcl`` of ``13732bb``) read the views of the tile's first
ECO round and ran at 8 threads; the route stage and the finish stage
(``flow/top/finish.tcl`` of ``a9a1f34``) were run outside make into a
scratch folder and copied into ``build/top``, and the GDS was written by
``flow/top/gds.py`` with the second round's tile GDS. The tile's LEF did not
change between the rounds.

The route stage first stopped twice on EST-0104 (an inconsistent parasitics
state): once in repair_design after the tile clock trim's incremental global
routes, and once in repair_timing -hold after a global_connect there. Both
were mended in the script (``54df86b``, ``13732bb``). The finish stage first
stopped on DPL-0050 (no RVT filler) and then read -66.6 ps of setup from
its own SPEF, whose clock line's nets share their names with their buffers;
both were mended in ``a9a1f34``.

=============================== ============== ============== ==============
figure                          clock tree     global route   extracted
=============================== ============== ============== ==============
setup WNS at SS                 +0.2 ps        +10.0 ps       +35.4 ps
hold WNS at SS / FF             +22.8 / +9.3   +27.4 / +10.0  +22.5 / -3.4
tile clock offsets at SS        -1.7 to +15.0  -3.8 to +5.6   up to +29.5
tile clock offsets at FF        -9.1 to +19.0  -15.3 to +1.6  up to +26.0
skew across the block at SS     74.4 ps        68.4 ps        63.3 ps
hold buffers added at the stage                509            
=============================== ============== ============== ==============

Global routing ended with no overflow (finding 9)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              429882        119164           27.72%             0 /  0 /  0
   M3              815482        160315           19.66%             0 /  0 /  0
   M4              690619        259851           37.63%             0 /  0 /  0
   M5              680005         94226           13.86%             0 /  0 /  0
   M6              460542         83225           18.07%             0 /  0 /  0
   M7              431968          3196            0.74%             0 /  0 /  0
   Total          3508498        719977           20.52%             0 /  0 /  0

Detailed routing took 26.5 minutes at 8 threads and ended with no violation.
Whole run ``signoff run signoff/mau_top.toml -j 10 --record``::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 51 pins over; worst port_buffer_scan_in_605169/Y 0.7063 ns (at most 0.32)
   FAIL  slack        27 of 30 items passed
           fail hold/shift/SS: -0.3181 ns (at least 0), request$_SDFFE_PN0P_/QN to u_cfg_bridge.u_request_sync.meta$_SDFF_PN0_/D; 81 of 13458 endpoints miss
   FAIL  crossings    7 of 11 items passed
           fail unlisted/func: 327 crossings with no [[crossing]] entry: core_rdata[9] (clk) to cfg_rdata[9] (cfg_clk), ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0753 % (at most 1.6), 35.5 mV at hold6147 (0.27, 67.5)
           fail drop/VSS: 4.853 % (at most 1.6), 34 mV at output4849 (437.805, 72.09)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 78.05 ps (at most 60), hop0_rst_n$_DFF_P_/CLK; 8 of 3870 pins over
   FAIL  constrained  18 of 19 items passed
           fail endpoints/shift: 64 endpoints are unconstrained: scan_out[0], scan_out[10], ... and 59 more
   FAIL  levels       0 of 1 items passed
           fail mau_tile: build/signoff/mau_tile/report.json says FAIL
   SIGNOFF FAIL mau_top (not signed off): 22 passed; failed: crossings, ir, slack, clocks, electrical, constrained, levels

It passed lock, placement, size, grid, structure, design, parasitics,
macros, corners, equivalence, bench, power, coverage (98.9% of lines, 98.0%
of branches), routing, LVS as the kit allows, gatesim (22 of 22), rtl,
exceptions, sdc, mutants (96.7%), DRC and goals.

================================ ===================================
figure                           value
================================ ===================================
setup WNS, func, SS / TT / FF    +15.6 / +104.3 / +147.3 ps
hold WNS, func, SS / TT / FF     +22.5 / +17.3 / +6.6 ps
clock skew / latency at SS       58.4 / 449.8 ps (the top's registers)
cells, all levels                190,189
the top's own cells placed       14,942 (8,717 logic)
power, power virus               156.6 mW (141.3 mW in the tiles)
static drop                      5.08% (35.5 mV), limit 1.6%
================================ ===================================

The drop maps are drawn in ``runs/pictures/tile_ir_vdd.png`` and
``runs/pictures/top_ir_vdd_first.png`` (``flow/common/ir_picture.py``, VDD,
each on a scale that ends at the level's limit). The tile's is even, at
2.41 mV at most. In the top's, the whole spine stands over the 1.6% limit,
and its two ends are worst. The spine's rails reach M7 only through its M5
straps, 0.12 um wide, which meet M6 only in the pairs along the spine's
edges, so the middle of the 30 um spine is fed over some 15 um of thin M5.

The causes, and what the next run changed (``6c744ff``):

- ir: the worst points lie at the spine's two ends, where the rails ran up
  to 10.8 um from an M5 strap under the configuration port, the input bank
  and its hold buffers. The grid now puts M5 pairs at most 5.4 um apart in
  every gap between tile columns and at the die's ends. This does not feed
  the spine's middle any better; that needs M6 inside the spine, against
  the plan's spine without M6 straps (finding 9), or wider M5 there.
- electrical: repair_design left the scan inputs' long nets to the tiles
  alone, since the functional constraints hold ``scan_in`` by case analysis.
  The placement, tree and route stages now free it for repair.
- slack: in shift both tester clocks are timed together, and the 81
  endpoints are functional crossings between cfg_clk and clk, whose trees
  differ by about 400 ps. In shift no flop samples its D input; the shift
  constraints cut hold on the registers' D inputs between the two clocks.
  ``--only crossings,sdc,exceptions,constrained,slack`` with the new
  constraints left 7 endpoints: the first flops of the top's chains, behind
  ``scan_in[64..71]``, by up to 50.4 ps, which the flow does not repair,
  since its constraints are the functional ones.
- crossings: two qualified entries named ``request_addr$*`` and
  ``core_rdata$*``, which match no register of the netlist
  (``request_addr[9]$_DFFE_PP_``). With ``request_addr*`` and
  ``core_rdata*``, and without an entry for shift, which crossings does not
  search, crossings passed 10 of 10.
- clocks and constrained: not changed yet. Eight register clock pins see
  78 ps of slew at TT against 60 ps, and the tile's views give its
  ``scan_out`` pins no arc, since they are written from the functional
  constraints, so the top's ``scan_out[63:0]`` are unconstrained in shift.
- levels: follows the tile's verdict.

Top, second run
---------------

``make top-back`` (8 threads) on the scripts of ``6c744ff``, from the power
grid on, with the views and GDS of the tile's second ECO round throughout;
the GDS came from ``make top-gds``. The grid script put two M5 pairs in each
10.8 um gap (three, 3.6 um apart, in one, where the gap measured a hair over
10.8 um) and one at the east end.

=============================== ============== ============== ==============
figure                          clock tree     global route   extracted
=============================== ============== ============== ==============
setup WNS at SS                 +0.9 ps        -4.0 ps        +19.2 ps
hold WNS at SS / FF             +27.6 / +8.6   +23.7 / +10.0  +26.4 / +4.3
tile clock offsets at SS        +1.5 to +18.7  -5.7 to +16.2  +19.2 to +48.5
tile clock offsets at FF        -9.1 to +19.1  -23.0 to +2.7  -6.6 to +37.1
skew across the block at SS     53.5 ps        68.3 ps        91.1 ps
hold buffers added at the stage                973
=============================== ============== ============== ==============

Global routing again ended with no overflow (M4 the busiest at 37.2%), and
detailed routing with no violation. Repair freed ``scan_in`` but still left
the worst scan input at 362 ps of slew after global routing. The extracted
clock line is slower than its global-route estimate, so the far tiles come
late; the route stage's trim, made against the estimate, cannot see that.

Whole run ``signoff run signoff/mau_top.toml -j 11 --record``::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2707 % (at most 1.6), 15.9 mV at clkbuf_1_0__f_u_hop8.data_clk (419.31, 78.84)
           fail drop/VSS: 2.7197 % (at most 1.6), 19 mV at clkbuf_leaf_10_u_hop8.data_clk (430.488, 74.25)
   OPEN  electrical   5 of 13 items passed
           fail slew/func/SS: 43 pins over; worst port_buffer_scan_in_625164/Y 0.4908 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _08984_/Y 24.4 fF (at most 23.04)
   OPEN  slack        26 of 30 items passed
           fail hold/func/FF: -0.005598 ns (at least 0), mi_s6_instr[75] to u_stage6/mi_instr[75]; 182 of 13385 endpoints miss
           fail hold/shift/SS: -0.057715 ns (at least 0), scan_in[65] to u_hop0.out_data[254]$_DFF_P_/SI; 7 of 13458 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 71.778 ps (at most 60), hop0_rst_n$_DFF_P_/CLK; 8 of 3870 pins over
   OPEN  constrained  18 of 19 items passed
           fail endpoints/shift: 64 endpoints are unconstrained: scan_out[0], scan_out[10], ... and 59 more
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 20 exceptions match no path in any mode: set_false_path at constraints/mau_top_shift.sdc:64, set_false_path at constraints/mau_top_shift.sdc:65
   OPEN  levels       0 of 1 items passed
           fail mau_tile: build/signoff/mau_tile/report.json says OPEN
   SIGNOFF FAIL mau_top (not signed off): 22 passed; failed: exceptions; open: ir, slack, clocks, electrical, constrained, levels

Crossings passed 10 of 10 with the entries of ``6c744ff``, and every check
that passed in the first run passed again. The two exceptions that fail are
the shift constraints' hold cuts, written with ``-through`` the registers' D
inputs and ``-to`` a clock: they cut the paths (the 81 shift hold misses
fell to the 7 chain heads), but sign-off's exception audit finds no path for
them. They are rewritten to end ``-to`` the D inputs of the other clock's
registers; that form has not had a whole run.

================================ ===================================
figure                           value
================================ ===================================
setup WNS, func, SS / TT / FF    +25.6 / +107.6 / +148.6 ps
hold WNS, func, SS / TT / FF     +26.4 / +11.4 / -5.6 ps
shift, setup / hold at SS        +4.91 ns / -57.7 ps
clock skew / latency at SS       67.1 / 449.5 ps (the top's registers)
the top's own cells placed       15,432 (8,717 logic), 2,302.9 um2
power, power virus               157.0 mW (141.3 mW in the tiles)
static drop                      2.72% on VSS (19.0 mV), 2.27% on VDD
================================ ===================================

The drop fell from 5.08% to 2.72% with the straps in the gaps; its worst
points are now the output bank's clock buffers at the east end, and the
spine's middle still stands over the limit (``runs/pictures/top_ir_vdd.png``;
the first run's map is ``runs/pictures/top_ir_vdd_first.png``).

Across the hierarchy
--------------------

On the final netlists and parasitics of the tile's second ECO round and the
top's second run (``make flat-timing``, ``make skew``, ``make clock-supply``
on the two sign-off drop maps; the shift sessions read the shift
constraints before their last change):

- ``make flat-timing``: FAIL. At SS, setup -31.8 ps into ``u_stage1``'s
  match input registers (``mi_s1_instr[139]``); the first run's worst,
  -46.2 ps from the bridge's ``tile_wr[7]`` into ``u_stage7``, where an INVx2
  of the top drives the tile pin over a long wire, is gone. Hold on the tile
  inputs is positive at SS (worst +46.1 ps) and TT (+17.8 ps) and -1.3 ps at
  FF on ``u_stage6/mi_data[134]``. The tile clock offsets from the spine's
  mean are +28.2 to +57.1 ps at SS, +8.8 to +47.4 ps at TT and -2.2 to +41.3
  ps at FF, against 10 ps (finding 10). Every session reports about 1,820
  drivers without parasitics, which were not looked into.
- ``make skew``: PASS, barely. Inside each tile at most 32.6 ps at SS
  (limit 80); across the block 99.7 ps at SS, 80.1 at TT and 72.1 at FF
  (limit 100), from ``stage6_rst_n`` in the spine to ``u_stage6``'s table
  registers. The first run gave 71.8 ps at SS.
- ``make clock-supply``: FAIL. Inside the tile 0.661% at a gated clock
  buffer of the header banks (limit 0.6%), bumps to tile pins 3.52% (limit
  1.0%), in total 4.18% (limit 1.6%), and 4.98% at the top's own clock
  buffers of the output bank (limit 1.6%; 9.03% in the first run). The
  shares count the VDD drop and the VSS rise together.
- ``make scan-sim``: PASS on both final netlists; the tile's 8 chains in
  418 shift cycles, the top's 8 chains in 548. The top's run
  simulates the tile as an empty module, so the tiles' chains through the
  top's ports were flushed only at the tile's level.
- ``make cell-share``: PASS; SLVT 3.9% of the tile's 28,117 cells and 1.7%
  of the top's 15,432.
- ``make xcheck`` (RTL): PASS.
- Each own check's failing case (``make checks-cases signoff-checks-cases
  check-cases top-check-cases``): each failed as it should.

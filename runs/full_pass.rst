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

The causes, and what the next run changed (``6c744ff``):

- ir: the worst points lie at the spine's two ends, where the rails ran up
  to 10.8 um from an M5 strap under the configuration port, the input bank
  and its hold buffers. The grid now puts M5 pairs at most 5.4 um apart in
  every gap between tile columns and at the die's ends.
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

Across the hierarchy
--------------------

On the final netlists and parasitics of this run (tile ``7_eco``, top
``6_final``):

- ``make flat-timing`` (6 sessions, 3 threads each): FAIL. At SS, setup
  -46.2 ps from ``tile_wr[7]`` in the bridge to ``u_stage7``'s configuration
  write register, where an INVx2 of the top drives the tile pin with 226 ps
  of delay and the tile's first delay cell then takes 266 ps; the stage-5
  match inputs miss by up to 29.7 ps. Hold on every tile input is positive
  at every corner (worst +2.3 ps at FF, ``u_stage7/mi_data[134]``). The
  tile clock offsets from the spine's mean are +22.7 to +38.0 ps at SS,
  +8.9 to +33.2 ps at TT and -1.9 to +30.2 ps at FF, against 10 ps
  (finding 10). In shift, hold misses by up to 318 ps on the same
  cfg_clk-to-clk paths as sign-off's, since the session reads the shift
  constraints as they were. Every session reports 1,820 drivers without
  parasitics, which were not looked into.
- ``make skew``: PASS. Inside each tile 24.6 to 24.7 ps (limit 80), across
  the block 71.8 ps at SS, 61.0 at TT, 58.5 at FF (limit 100).
- ``make clock-supply`` on the two sign-off drop maps: FAIL. Inside the
  tile 0.661% at a gated clock buffer of the header banks (limit 0.6%),
  bumps to tile pins 3.23% to 3.52% (limit 1.0%), in total 4.18% (limit
  1.6%), and 9.03% at the top's own clock buffers at the east end (limit
  1.6%). The shares count the VDD drop and the VSS rise together.
- ``make scan-sim``: PASS on both final netlists; the tile's 8 chains in 418
  shift cycles, the top's 8 chains in 548. The top's run simulates the tile
  as an empty module, so the tiles' chains through the top's ports were
  flushed only at the tile's level.
- ``make cell-share``: PASS; SLVT 3.9% of the tile's 28,117 cells and 1.0% of
  the top's 14,942.
- ``make xcheck`` (RTL): PASS.
- Each own check's failing case (``make checks-cases signoff-checks-cases
  check-cases top-check-cases``): each failed as it should.

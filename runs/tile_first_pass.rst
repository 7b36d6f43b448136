Tile first pass to GDS and sign-off
===================================

The tile was taken from the placed database of ``757a2fe`` through the clock
tree, routing and finishing (``make tile-back``, scripts as committed in
``a536e28``), and a whole ``signoff run signoff/mau_tile.toml`` was made on its
GDS. It took 17 minutes at 4 threads and ended::

   FAIL  electrical   12 of 13 items passed, 193 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between: cfg_rd, cfg_wr, hv_in_valid, scan_out[0], scan_out[1] and 6 more
   FAIL  slack        29 of 30 items passed, 194 s
           fail setup/func/SS: -0.019689 ns (at least 0), u_cfg_store.g_word[0].data[6]$_SDFF_PN0_/QN to predicate_t1[0]$_DFF_P_/D; 6 of 5693 endpoints miss, by 0.04209 ns in all
   FAIL  ir           0 of 2 items passed, 656 s
           fail drop/VDD: 1.9994 % (at most 0.8), 14 mV at _25933_ (95.985, 58.59)
           fail drop/VSS: 2.0387 % (at most 0.8), 14.3 mV at _25933_ (95.985, 58.86)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mau_tile: run once with --record, and commit it
   SIGNOFF FAIL mau_tile (not signed off): 23 passed; failed: ir, slack, electrical, record

Every other check passed, among them bench, gatesim from random and all-ones
starts, coverage (100% of lines and branches), mutants (29 of 30 and 19 of
20), equivalence, RTL against the final netlist, crossings, routing, DRC,
LVS as the kit allows, clocks and the SDC checks.

The slack miss is the gateway path of table 0, from a configuration word
through the 24-to-1 container select into the masked compare. The flow's
last report after routing showed the same -19.7 ps. The port buffer miss
lies in the place stage, whose port buffering left these inputs and outputs
without a buffer (the ``scan_out`` ports are driven by the chains' AND
gates, which are added after it). Both go to an ECO stage on the routed
database.

The static drop of 2.0% on each rail, at 17.2 mW of power-virus power, is 2.5
times the tile's 0.8% share. The worst point is the north-east corner
(95.985, 58.59 um), farthest from the nine M6 pin shapes that feed the grid.
The grid was drawn before any drop was measured. This is the figure before
repair.

================================ ===================================
figure                           value
================================ ===================================
setup WNS, func, SS / TT / FF    -19.7 / +91.0 / +144.4 ps
hold WNS, func, SS / TT / FF     +22.1 / +14.2 / +4.7 ps
clock skew at registers          24.7 ps
clock latency at SS              226 ps
clock slew at TT                 35.7 ps
cells placed, with fill excluded 27,437
utilization                      62.4%
wire length                      176,301 um
router violations                0
power, power virus               17.24 mW (clock 3.68 mW)
static drop                      2.04% (14.3 mV)
================================ ===================================

A second pass with the scripts as committed in ``a536e28``, which buffer the
ports at the clock tree stage and keep a margin in the repair after global
routing, was checked with ``--only placement,grid,routing,antenna,timing``.
Electrical passed, setup at SS improved to -16.0 ps on one endpoint and hold
at FF fell to +0.16 ps. The remaining path starts at a configuration bit of
word 4 that fans out to about 120 gates of the gateway compare (a BUFx24
with 104 loads, then a BUFx4 with 17 loads taking 81 ps). Its finished files
stand apart from the first pass's, because the ECO stage and the top's views
were built from the first pass.

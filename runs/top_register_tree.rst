Trial: the register tree's branch drivers at the middle of their loads
======================================================================

What was run
------------

The top's tree stage (``flow/top/cts.tcl`` of ``308ffbc``) on the placed
top of the ``502bec1`` rehearsal (``build/top/3_place.odb``, closed tile's
views), 4 threads, stopped after the tree's offsets report, four times:
as committed, with ``-distance_between_buffers`` 40 and 25 um, and with
one step added after ``clock_tree_synthesis`` that moves each clock net's
driver to the median of its loads' places where it stands more than 20 um
from it and the net has at least 4 loads. Figures are placement estimates,
clock arrival against the mean of the top's 3,776 registers of ``clk``.

Results
-------

=================== ============ ============ ============ ============ ==========
tree stage          SS latest    FF latest    SS skew      FF skew      block FF
=================== ============ ============ ============ ============ ==========
as committed        +32.9 ps     +48.1 ps     42.1 ps      58.8 ps      60.9 ps
buffers every 40 um +32.9 ps     +48.1 ps     42.1 ps      58.8 ps      60.9 ps
buffers every 25 um +45.4 ps     +53.3 ps     (not read)   (not read)   (not read)
drivers centred     +22.4 ps     +25.3 ps     32.4 ps      35.9 ps      39.1 ps
=================== ============ ============ ============ ============ ==========

As committed, the latest registers at FF are ``tile_wr[5]``,
``reg_rdata[*]`` and the west port registers at +45.7 to +48.1 ps, behind
``clknet_1_0_1_clk_regs`` (26 loads from x = 10 to 145 um, its BUFx16f at
x = 123 um). The builder places its branch buffers on its H-tree's
geometry, not at their loads: the centring step moved five drivers,
``clkbuf_1_0_1_clk_regs`` from x = 123.0 to 86.5 um among them. Wire
buffers (``-distance_between_buffers``) left that net as it was at 40 um
and made the tree later at 25 um. With the drivers centred,
``u_hop0.out_valid`` is no longer among the latest registers, the tiles'
offsets move by 1 to 2 ps, and the stage placed 100 leaf padding buffers
and 41 sibling drivers where it placed 83 and 23.

Through the shift stage and the global route
---------------------------------------------

The stage with the centring step, then the shift stage and the routing
stage as far as its global route (``flow/top/shift.tcl`` and
``flow/top/route.tcl`` of ``308ffbc``), 4 threads, against the same stages
of the rehearsal:

==================== ================= =================
global route         as committed      drivers centred
==================== ================= =================
spine skew SS / FF   90.0 / 81.5 ps    41.9 / 41.5 ps
latest at FF         +70.7 ps          +29.9 ps
block skew FF        81.5 ps           41.5 ps
worst tile offset    +5.4 / +8.4 ps    +5.6 / +10.3 ps
setup SS             +16.7 ps          +9.0 ps
hold SS / FF         -3.1 / -31.6 ps   +22.9 / -0.7 ps
==================== ================= =================

Sign-off reads port skew after routing, where the closed top of
``502bec1`` read 58.8 ps at FF. The step entered the tree stage in
``bcd283f``; the flow's stage, stopped at the same point, moved the same
five drivers and read the same figures as the trial.

The top repair's timing gate and the port skew at u_hop0.out_valid
==================================================================

What was run
------------

OpenSTA sessions by hand (``openroad``, 2 to 8 threads) on the databases
of the ``502bec1`` rehearsal (``runs/signoff_502bec1.rst``): the closed
top ``build/top/7_eco`` with the closed tile's views, and the repaired top
``build/eco/top/8_ir`` with the repaired tile's views, each with its own
extracted parasitics. Nothing was rebuilt.

The gate's shift miss
---------------------

The repair's gate (``eco/top/timing_check.tcl``) read hold in shift at FF
at -24.1 ps at ``scan_out[60]``. Its port budgets count from the register
that the constraints choose at the mean clock arrival (midway between the
early and the late arrival). In the gate's session the mean at FF was
344.2 ps and the register ``bus_addr[4]`` (early arrival 320.0 ps, with
fast alone); in sign-off's the mean was 306.6 ps and the register
``hv_out_data[189]``:

================================ ================ =====================
session                          registers found  hold at scan_out[60]
================================ ================ =====================
gate, slow and fast loaded       320              -24.1 ps
gate, fast alone                 320              -23.6 ps
sign-off's timing (closed top)   3,870            +12.9 ps
================================ ================ =====================

The gate's session found a clock arrival at 320 of the top's 3,870 flop
and latch clock pins. Traced back from ``hv_out_data[189]``, the clock stops at
``u_hop8.u_gate.u_icg``: the shift constraints hold ``scan_en``, the clock
gates' SE, at 1, and the kit's ICG views condition the CLK to GCLK fall
arc on ``(ENA) + (!ENA * SE)``, through which OpenSTA then passes no
clock. Only the ungated registers were timed, and their mean lies
37.6 ps after the mean of all (the message of ``985be90`` gives 13.4 ps,
the offset of the first register chosen with both corners loaded against
the mean of the functional session; 37.6 ps is the figure). Sign-off's
timing reads SEQ views without that condition.

The gate now reads copies of the kit's SEQ views without it
(``eco/top/gate_liberty.awk``, ``985be90``). On ``8_ir``::

   func  slow setup_wns_ps 14.9   hold_wns_ps 12.3
   func  fast setup_wns_ps 158.6  hold_wns_ps 5.1
   shift slow setup_wns_ps 4893.8 hold_wns_ps 12.3
   shift fast setup_wns_ps 4929.2 hold_wns_ps 5.1

Still open: the gate loads slow and fast in one session, where the
constraints choose the register nearest the mean at both corners at once,
and sign-off one corner a session; the top's own shift stage
(``flow/top/shift.tcl``) reads the shift constraints with the kit's views
before it moves scan_en's 1 to the scan flops, so its port budgets count
from the ungated registers' mean too. Neither was changed.

Port skew at u_hop0.out_valid
-----------------------------

Sign-off read ``u_hop0.out_valid`` 58.8 ps after the port registers' mean
at FF. Its clock path in ``7_eco`` at FF (arrival at the driver's output,
then at the load)::

   clkbuf_1_0_0_clk_regs  BUFx12f  (169.0, 82.6)  2 loads   216.8 ps
   clkbuf_1_0_1_clk_regs  BUFx16f  (123.1, 82.6)  26 loads  246.6 ps -> 332.1 ps at the far load, slew 277.8 ps
   clock_slew_sibling5    BUFx4    (10.6, 84.5)   1 load    365.3 ps
   u_hop0.out_valid CLK                                     365.4 ps  (mean 306.6 ps)

The register tree's level-1 net ``clknet_1_0_1_clk_regs`` carries 26 leaf
and sibling drivers over 112 um west of its BUFx16f, and spends 85.5 ps of
wire to its far end. The sibling driver that the tree stage gave
``u_hop0.out_valid`` for slew is fed from that end. No leaf size or
padding reaches it: the wire lies above the leaves. A fix belongs in the
tree stage (``flow/top/cts.tcl``), with the register tree's upper nets
split by span; it was not made or tried.

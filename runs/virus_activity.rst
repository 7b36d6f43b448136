Power-virus activity at gate level
=================================

The power-virus activity is a SAIF of the bench's virus run
(``+test=virus +seed=1``) on the final netlists: the top's
``build/top/7_eco.v`` with the tile's ``build/tile/7_eco.v`` in all eight
stages. ``make virus-activity`` builds it as ``build/virus/gate/virus.saif``
and checks it. It was run on the working tree of ``9e54136`` with the files
of this change (``tb/virus.mk``, ``tb/virus_dump.sv``,
``checks/virus_activity.py``, ``checks/vcd_annotation.tcl``). The SAIF is
built and not committed. It is read with ``read_saif -scope mau_top_tb/dut``
for the block, or ``-scope mau_top_tb/dut/u_stage0`` (any ``u_stageN``) for a
tile. A repair ECO names its own netlists, for example
``make virus-activity VIRUS_TILE_NETLIST=build/eco/tile/8_ir.v
VIRUS_TOP_NETLIST=build/eco/top/8_ir.v``. Parasitics follow the netlist's
name (``.spef``), and the tile's Liberty view is ``VIRUS_TILE_LIB``.

How it is built
---------------

Verilator builds the bench with the two netlists and cell models made by
Yosys from the TT Liberty functions of all three threshold voltages. The
clock gate, which has no function in Liberty, keeps the model of
``tb/cells``. Only cell outputs and ports are traced. A first build that
traced every pin produced 657 MB of C++, whose first 25 MB took over four
minutes to compile at ``-Os``, so it was stopped. The build that traces
outputs compiles at ``-O0`` in about 12 minutes. The SAIF writer gives each
input pin the activity of its net's driver, which is the same waveform in a
zero-delay run, so every leaf pin and port of the netlists has an entry
(863,384 of them, 256,265 traced).

The bench opens its dump window on ``+vcd=``. The dumper, bound into this
build alone, opens the SAIF there and closes it one picosecond after the
window's last clock edge, since ``$dumpoff`` has no effect in Verilator.
Verilator's SAIF counts one toggle on every bit that is high when the file
opens and measures its times from zero. A second file, open for the
window's first picosecond alone, names those bits, and the writer removes
the extra toggle and restates the times over the window. The writer checks
that the two files end exactly at ``FIGURE dump_start_ps`` and
``FIGURE dump_end_ps``, and the check confirms that clk toggles twice in
each cycle of the window.

The window is the last 19,900 cycles of the 20,000 cycles of traffic, the
longest that the bench accepts:

================ ============================================
start            3,540,965 ps (cycle 3,755)
end              22,306,665 ps (cycle 23,655)
length           19,900 cycles of 943 ps (18,765.7 ns)
traffic          every slot a vector, 192 of 384 header bits
                 flipped from the vector before, bench passes
================ ============================================

A short run without a dump (``+limit_ns=4000``) simulated 1.02 us a
second. The whole run with the window traced took 648 s and 710 s in two
runs (about 35 ns a second), and the build 17 minutes (Verilator 4.5
minutes, C++ 12 minutes at 2 jobs). The whole block therefore needs no
fallback to one tile.

Annotation and toggle rates
---------------------------

OpenSTA reads the SAIF with each level's netlist, SDC (``func``) and
extracted parasitics. The tile level is ``mau_tile`` at ``u_stage0``. The
block is ``mau_top`` with all eight tile netlists. The top's own cells are
``mau_top`` with the tile as its TT Liberty view, as sign-off sees it. The
check fails when a level has less than 95% of its pins annotated, or when
the SAIF is missing, empty or without toggles.

================ ============ ========== ============ =========== ===========
level            pins         annotated  register Q   clock pins  all nets
================ ============ ========== ============ =========== ===========
tile (u_stage0)  101,440      100.00%    0.398        1.774       0.400
block            854,008      100.00%    0.398        1.801       0.395
top's own cells  61,256       99.97%     0.439        1.957       0.436
================ ============ ========== ============ =========== ===========

Rates are mean toggles per cycle: on the flops' QN pins, on the clock pins
of flops, latches and clock gates, and on every net by its driver. The 16
pins left in the top's own count are the tile views' VDD and VSS. Clock pins
stay below 2 because of clock gating. The most active register groups of the
tile are the header groups (1,152 bits, 0.500) and ``hv_out_data`` (384 bits,
0.499), then the table slots (723 bits, 0.403), ``u_commit`` (0.204) and
``u_cfg_store`` (0.110). Register activity falls slowly along the pipeline,
from 0.398 in ``u_stage0`` to 0.386 in ``u_stage7``, and the top's hop
registers ``u_hop0`` to ``u_hop2`` run at 0.496 to 0.499. The cells of
highest power are clock buffers, ``clkbuf_1_1_1_clk_regs`` of the top
(0.048 mW) and, in each tile, ``clkbuf_0_g_table[0].g_slot[1].clk_operand``
and the roots of the header banks' gated clocks (0.023 mW each).

Power against sign-off
----------------------

``report_power`` at TT with this activity, against the figures of
``build/signoff/mau_tile/report.json`` and ``mau_top/report.json``:

=============================================== ========== ========== =======
figure                                          virus      sign-off   ratio
=============================================== ========== ========== =======
tile                                            21.27 mW   17.66 mW   1.204
top's own cells                                 18.07 mW   17.04 mW   1.061
block, each tile with its own activity          186.46 mW  158.31 mW  1.178
block, own cells + 8 x the ``u_stage0`` tile    188.21 mW  158.31 mW  1.189
=============================================== ========== ========== =======

The virus reads 18% above sign-off's block figure and 20% above its tile.
Sign-off's power comes from ``test=workload`` averaged over the whole run
(``workload_ns`` 23,219), reset and programming included, and its top counts
each tile at the 17.66 mW of the tile's own run. The workload flips each
header bit with probability one half, so in traffic its mean activity is
close to the virus's. Most of the difference is therefore likely to come
from the 3.5 us before the traffic and the 0.8 us after it, which sign-off
averages in. This was not measured, because the bench opens a dump window
in the virus test only. The tile's split is 6.28 mW sequential, 10.61 mW
combinational and 4.39 mW clock (sign-off 5.18, 8.75 and 3.72 mW).

Checks and what was not done
----------------------------

``make virus-case`` fails the RTL check on the unchanging dumps of
``tests/cases/virus_empty`` and the gate check on an empty and a missing
SAIF. ``make virus-case-share`` fails the gate check on a SAIF of the tile's
ports alone (1.16% of pins). Both cases pass. The RTL dumps of ``make virus``
are now closed by the dumper as well, and have the same size in bytes as
the earlier ones cut at the window's end.

The first run of the check annotated 99.78% of the tile, because the 224
open outputs in each tile (the clock tree's dummy loads and a few buffers)
had no entry. They are traced, and the writer now gives every output of a
cell its entry. 248 drivers of the tile, 1,817 of the block and 25 of the
top have no parasitics. These are the open outputs, and in the tile alone
24 ``mi_instr`` input ports that drive nothing.

The activity is zero-delay, so glitches are not counted, as in sign-off.
Power was computed at TT only, and the drop analysis was not run here. The
first 100 cycles of traffic lie outside the window. The tile instances of
the Liberty view read 0 mW, so the top's own figure leaves the tiles out, as
intended.

Integration notes
=================

``mau_top`` is delivered as a hardened block with its GDS, LEF, Liberty for
each corner, netlist, SPEF and SDC. It contains eight placed copies of the
hardened ``mau_tile``, whose own views are delivered as well. This chapter
lists what the chip must provide around it.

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

Timing at the boundary
----------------------

============================ ====================================================
interface                    the chip provides
============================ ====================================================
``mi_*`` in, ``mo_*`` out    at most 613 ps of the 943 ps cycle on the cluster's
                             side, from the block's mean clock arrival
``hv_in_*``                  valid 425 ps after the clock at most
``hv_out_*``                 captured with 470 ps of the cycle for the chip's side
``cfg_*``                    3.2 ns of the 8 ns ``cfg_clk`` cycle, in and out
scan ports                   4.0 ns of the 10 ns shift cycle, in and out
============================ ====================================================

Every port is characterized with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF
load. ``clk`` and ``cfg_clk`` are asynchronous to each other.

Resets and configuration
------------------------

``rst_n`` and ``cfg_rst_n`` may be asserted and released asynchronously. Each
must be held low for at least 32 ns with both clocks running. After a core
reset every configuration word is zero, every gateway is disabled and every
stage word's enable bit is 0, so vectors pass unchanged until the host has
configured the stages. The host should check ``STATUS.core_reset`` after any
core reset that it did not order, because a write acknowledged within four
``cfg_clk`` cycles of the reset may have been lost.

A table's configuration spans two words. To change both, the host disables
the table's gateway first, writes the words, and enables the gateway last.

Power and clock
---------------

The block is fed from a VDD and VSS bump array on M9 at 50 um per rail over
the whole die, with VSS offset by 25 um in x and y. The chip must not route
signals on M8 or M9 over the block. The top's clock tree is balanced against
the tile's insertion delay from its Liberty view, so a chip-level tree only
needs to deliver ``clk`` to the block's pin. ``scan_en`` and ``test_mode``
must be 0 in functional operation.

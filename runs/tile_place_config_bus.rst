Tile placement: configuration bus into the encoder
==================================================

The first placed tile at ``TABLES`` = 3 (RTL at commit ``ce5a4a5``,
``make tile``) missed setup at SS by 22.6 ps on 7 endpoints. Every failing
path ran from a ``cfg_wdata`` pin through the SEC-DED check-bit encoder into
the check bits of a configuration word (``u_cfg_store``). The report of that
run was overwritten by the next one, so its lines are not kept here.

The pin carries a 400 ps input budget, because the configuration bus
crosses up to four tile widths of the spine from the bridge. The encoder
therefore had about 480 ps, less setup, and the XOR tree did not fit. An
earlier synthesis had left the tree as a serial chain (-59.9 ps), which
``opt_balance_tree -logic`` in the synthesis script rebuilt as a tree.

The fix was in the RTL: ``mau_cfg_store`` registers the bus at the tile
inputs, so the encoder starts from a flop. The bridge captures read data
one edge later and delays its own register strobes to match, so nothing
changes at the top's ports. The bench passed all 11 runs after the change.

=============================== ============ ============
figure (SS, 5% OCV, 28 ps)      ``ce5a4a5``  ``757a2fe``
=============================== ============ ============
setup WNS                       -22.6 ps     -8.6 ps
setup TNS                       -144.2 ps    -39.1 ps
failing endpoints               7            6
worst path                      encoder      ALU slot
cells, without taps             24,064       24,122
utilization after placement     55.3%        55.9%
=============================== ============ ============

The worst paths are now in the ALU of slot 3, from an operand register
through the shifter into the result register, and are left to the repair
after the clock tree. Hold (-37.5 ps) is measured with ideal clocks against
the -30 ps minimum input delay and is repaired after the clock tree.

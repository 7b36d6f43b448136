Hold margin of the tile's clock-tree stage
==========================================

What was run
------------

The tile's tree stage (``flow/tile/cts.tcl``) on one placed tile
(``build/tile/3_place.odb`` of ``21a3aad``, whose placement the later
commits leave as it is), seven times beside each other at 3 or 4 threads,
each from a copy of the script in a folder of its own. The stage's closing
check, which fails when hold at the fast corner ends below
``HOLD_MARGIN_PS``, was in every trial. The stage as committed then set
``TILE_HOLD_MARGIN_PS`` to 10 ps but called both of its hold repairs
without ``-hold_margin``, so that they repaired to 0 ps.

Results
-------

At the stage's end, after legalizing, in ps; buffers are the hold cells
that the repairs inserted (delay cells, plain buffers, and the repair after
legalizing where there was one):

================================ ======== ======== ======== ============ =========
trial                            setup SS TNS SS   hold FF  buffers      area um2
================================ ======== ======== ======== ============ =========
repairs without margin           +2.4     0        -0.9     49 + 87      3,450.8
margin 10                        -9.8     -83.5    +8.8     266 + 286    3,538.4
margin 7                         -9.8     -67.8    +6.6     144 + 238    3,500.0
margin 4                         +1.3     0        +2.7     84 + 148     3,471.3
margin 4, repair after legalizing -1.4    -1.4     +4.0     84 + 148 + 10 3,472.0
margin 5, repair after legalizing -8.5    -21.3    +5.0     97 + 179 + 10 3,479.9
margin 6, repair after legalizing -9.2    -57.3    +6.0     117 + 212 + 12 3,489.7
================================ ======== ======== ======== ============ =========

Every trial but the last three failed the check. The stage as it was read
-0.9 ps against the 10 ps that its setting names::

   Error: cts.tcl, 143 hold at the fast corner is -0.9 ps after the repair, below the 10.0 ps margin

At 10 ps the repair stopped short of its margin (``RSZ-0064 Unable to
repair all hold checks within margin``, +9.3 ps) and legalizing took
another 0.5 ps. At 4 ps the repair reached +4.008 ps, and legalizing took
1.3 ps of it; one more repair after legalizing, with plain buffers, puts
back what legalizing takes (10 cells).

The setup that the margin costs is on the match inputs. Their budget counts
from the mean register's early arrival, so each needs 70 to 100 ps of
padding at FF, and LVT padding is about 2.2 times as slow at SS. At 5 ps
the worst setup is ``mi_data[69]`` into ``g_table[1].data_t0[21]``
(-8.5 ps), at 6 ps ``mi_data[76]`` (-9.2 ps), and at 10 ps ``mi_data[58]``
(-9.8 ps) behind two BUFx2 and two HB3xp67 of padding. At 4 ps every
match input meets setup; the worst path is an ALU path inside the tile
(``u_slot.operand_b[1]`` to ``result[9]``, -1.4 ps), which the routing
stage's setup repair at its 20 ps margin takes.

Decision
--------

``TILE_HOLD_MARGIN_PS`` is 4 ps, both repairs apply it, the stage repairs
once more after legalizing, and it fails when hold at the fast corner ends
below the margin, to the summary's 0.1 ps (``e947417``). The routing
stage's 2 ps and the ECO's 5 ps stay. With 14 threads, in the builds that
followed, the stage ended as the 4 ps trial did: -1.4 ps of setup at SS
and +4.0 ps of hold at FF.

Flat timing had read the match inputs of the east tiles at -0.4 ps of hold
at FF and +11.0 ps of setup at SS (``runs/signoff_0bfc312.rst``), with the
tiles' inputs padded to 0 ps here and to 5 ps by the ECO; the east tiles'
clocks then came 7.5 ps later at FF than the west's. Padding to 5 ps or
more at this stage costs the match inputs their setup in the tile's own
timing. In the rehearsal of ``502bec1`` (``runs/signoff_502bec1.rst``),
with this margin, flat timing read the match inputs at +3.6 ps of hold at
FF and +16.4 ps of setup at SS, and passed all six sessions.

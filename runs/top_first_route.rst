Top first clock tree and global route
=====================================

The top was taken from placement through the clock tree and global routing
against the routed tile's views (``make top-back``, scripts as committed in
``267df1a``). This run decided two review items: the spine carries the
horizontal traffic, and the tile clock offsets need another pass.

Global routing ended with no overflow on any layer. The router writes no
congestion map when nothing overflows, so its final table stands here::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              430030        121879           28.34%             0 /  0 /  0
   M3              815482        171902           21.08%             0 /  0 /  0
   M4              690619        251940           36.48%             0 /  0 /  0
   M5              679978         89008           13.09%             0 /  0 /  0
   M6              460542         87078           18.91%             0 /  0 /  0
   M7              431968          2254            0.52%             0 /  0 /  0
   Total          3508619        724061           20.64%             0 /  0 /  0

The stock tree put the eight tile clock pins on one branch with about 1.1 ns
of latency and offsets of 350 ps between tiles. The tree script therefore
builds the register trees with the tile pins apart, runs a buffered line
east along the spine with a tap west of each tile column, and delays each
tile against its own insertion delay from the tile's Liberty view (197 ps at
SS, 120 ps at FF).

============================== ===================== =====================
figure                         after the tree        after global route
============================== ===================== =====================
setup WNS at SS                -6.1 ps               -14.9 ps
hold WNS at SS / FF            +15.9 / +9.7 ps       +25.1 / +9.8 ps
tile clock offsets at SS       +3.9 to +10.9 ps      -29.3 to +2.2 ps
tile clock offsets at FF       -14.9 to +12.9 ps     -17.1 to -9.2 ps
skew across the block at SS    98 ps                 119.9 ps
hold buffers                   1,935                 2,520 more
============================== ===================== =====================

The offsets miss the 10 ps of the plan and the skew across the block misses
100 ps after global routing, because the long clock line routes faster than
its M5 estimate and the far tiles come early. The route script now trims the
tile delays again after global routing, before hold repair. Most hold
buffers sit on the header inputs, where 5% OCV on about 480 ps of latency
costs about 60 ps of hold.

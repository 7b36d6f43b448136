Runs
====

Each row is one run of the flow from the commit named. Times are at SS with
5% OCV and 28 ps setup uncertainty, hold at the same corner with ideal
clocks before the clock tree. Records of the runs that decided something are
beside this table.

======= ======== ======== ========= ========== ========= ========== ====== ============= =============================
level   commit   stage    WNS (ps)  TNS (ps)   hold (ps) overflow   DRC    area (um2)    record
======= ======== ======== ========= ========== ========= ========== ====== ============= =============================
tile    5dac7d4  synth                                                     2,920 (T=3)   :doc:`sizing`
tile    5dac7d4  synth                                                     3,633 (T=4)   :doc:`sizing`
tile    5dac7d4  synth                                                     4,420 (T=5)   :doc:`sizing`
tile    ce5a4a5  place    -22.6     -144.2     -37.5                       3,053         :doc:`tile_place_config_bus`
tile    757a2fe  place    -8.6      -39.1      -37.5                       3,098         :doc:`tile_place_config_bus`
======= ======== ======== ========= ========== ========= ========== ====== ============= =============================

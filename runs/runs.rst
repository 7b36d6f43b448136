Runs
====

Each row is one run of the flow from the commit named. Setup is at SS with
5% OCV and 28 ps uncertainty. Hold is at SS with ideal clocks before the
clock tree, and at the corner named after it. Overflow is that of global
routing, DRC the router's violations. Area is cell area, and for the top
after placement it includes the eight tiles. For the ECO, DRC counts the
router's markers, all of the clock tree's double spacing (NDR), which
sign-off does not judge. Records of the runs that decided something are
beside this table.

======= ======== ======== ========= ========== ============ ========== ========= ============= =============================
level   commit   stage    WNS (ps)  TNS (ps)   hold (ps)    overflow   DRC       area (um2)    record
======= ======== ======== ========= ========== ============ ========== ========= ============= =============================
tile    5dac7d4  synth                                                           2,920 (T=3)   :doc:`sizing`
tile    5dac7d4  synth                                                           3,633 (T=4)   :doc:`sizing`
tile    5dac7d4  synth                                                           4,420 (T=5)   :doc:`sizing`
tile    ce5a4a5  place    -22.6     -144.2     -37.5                             3,053         :doc:`tile_place_config_bus`
tile    757a2fe  place    -8.6      -39.1      -37.5                             3,098         :doc:`tile_place_config_bus`
tile    757a2fe  cts      +2.3      0          -1.3 (FF)                         3,382
tile    757a2fe  grt      -0.7      -1.2       +3.8 (FF)    0                    3,458
tile    a536e28  route    -19.7     -38.7      +3.8 (FF)    0          0         3,458         :doc:`tile_first_pass`
tile    a536e28  signoff  -19.7     -42.1      +4.7 (FF)    0          0         3,436         :doc:`tile_first_pass`
top     3ff02f4  place    +83.4     0          +13.8                             2,093
top     267df1a  cts      -6.1      -6.1       +9.7 (FF)                         49,567        :doc:`top_first_route`
top     267df1a  grt      -14.9     -1,704     +9.8 (FF)    0                    49,778        :doc:`top_first_route`
tile    a536e28  signoff  -16.0     -16.0      +0.2 (FF)    0          0         3,462         :doc:`tile_first_pass`
tile    6b6f472  place    -5.5      -17.7      -38.0                             3,098         :doc:`tile_grid`
tile    6b6f472  cts      -15.1     -108.0     -1.0 (FF)                         3,457
tile    6b6f472  grt      -0.0      0          +1.2 (FF)    0                    3,487
tile    6b6f472  route    +1.5      0          -5.4 (FF)    0          0         3,487         :doc:`tile_eco`
tile    f9783bc  eco      +0.2      0          +2.8 (FF)    0          293 (NDR) 3,503         :doc:`tile_eco`
tile    f9783bc  signoff  -1.3      -1.3       +2.9 (FF)    0          0         3,480         :doc:`tile_eco`
tile    54df86b  eco      +4.4      0          +2.8 (FF)    0          293 (NDR) 3,502         :doc:`tile_eco`
tile    54df86b  signoff  +2.8      0          +2.9 (FF)    0          0         3,479         :doc:`full_pass`
top     68fb9e1  place    +225.2    0          +13.9                             2,095
top     54df86b  cts      +0.2      0          +9.3 (FF)                         49,501        :doc:`full_pass`
top     13732bb  grt      +10.0     0          +10.0 (FF)   0                    49,540        :doc:`full_pass`
top     a9a1f34  route    +35.4     0          -3.4 (FF)    0          0         49,540        :doc:`full_pass`
top     a9a1f34  signoff  +15.6     0          -318 (shift) 0          0         2,262 (own)   :doc:`full_pass`
top     6c744ff  place    +207.0    0          +14.0                             2,095
top     6c744ff  cts      +0.9      0          +8.6 (FF)                         49,505        :doc:`full_pass`
top     6c744ff  grt      -4.0      -42.2      +10.0 (FF)   0                    49,581        :doc:`full_pass`
top     6c744ff  route    +19.2     0          +4.3 (FF)    0          0         49,581        :doc:`full_pass`
top     6c744ff  signoff  +25.6     0          -5.6 (FF)    0          0         2,303 (own)   :doc:`full_pass`
tile    92d4057  cts      -15.1     -108.0     -1.0 (FF)                         3,457         :doc:`clean_rebuild`
tile    92d4057  grt      -0.0      0          +1.2 (FF)    0                    3,487         :doc:`clean_rebuild`
tile    92d4057  route    -0.0      0          -5.4 (FF)    0          0         3,487         :doc:`clean_rebuild`
tile    92d4057  eco      +5.0      0          +2.3 (FF)    0          281 (NDR) 3,502         :doc:`clean_rebuild`
tile    92d4057  signoff  +2.4      0          +2.9 (FF)    0          0         3,480         :doc:`clean_rebuild`
top     e261fb8  place    +188.1    0          +13.7                             2,096         :doc:`clean_rebuild`
top     e261fb8  cts      +3.2      0          +8.4 (FF)                         49,499        :doc:`clean_rebuild`
top     e261fb8  route    +15.1     0          +0.1 (FF)    0          12        49,608        :doc:`clean_rebuild`
top     9084505  signoff  +0.8      0          -51 (shift)  0          12        2,331 (own)   :doc:`top_closure`
tile    9f0f40e  eco      +5.1      0          +2.1 (FF)    0          0         3,502         :doc:`top_closure`
tile    9f0f40e  signoff  +2.7      0          +4.1         0          0         3,480         :doc:`top_closure`
top     31a120e  place    +207.7    0          +13.5                             2,221         :doc:`top_closure`
top     ff3fb85  route    +12.0     0          +0.6 (FF)    0          0         49,675        :doc:`top_closure`
top     775b9a2  eco                           -23.0 (FF)   0          0         49,685        :doc:`top_closure`
top     775b9a2  signoff  -14.0     -1,833     -23.0 (FF)   0          0                       :doc:`top_closure`
tile    c00024c  eco      +5.1      0          +2.1 (FF)    0          0         3,502         :doc:`top_closure`
tile    c00024c  signoff  +2.7      0          +4.1         0          0         3,480         :doc:`top_closure`
top     51ce3b8  cts      -11.9     -655.6     +9.6 (FF)                         49,724        :doc:`top_closure`
top     f1926e6  grt      -16.9     -1,559     +8.9 (FF)    0                    49,871        :doc:`top_closure`
top     f1926e6  route    -6.0      -129.9     +6.5 (FF)    0          0         49,871        :doc:`top_closure`
top     3cdfa8c  eco      +3.2      0          +8.9 (FF)    0          0         49,871        :doc:`top_closure`
top     3cdfa8c  signoff  +3.2      0          +8.9 (FF)    0          0         2,593 (own)   :doc:`top_closure`
top     dbcc1eb  ir eco   +3.2      0          +8.9 (FF)    0          0         49,871        :doc:`ir_eco_top`
tile    c00024c  signoff  +2.7      0          +4.1         0          0         3,480         :doc:`ir_eco_top`
top     05d9935  signoff  +3.2      0          +8.9 (FF)    0          0         2,593 (own)   :doc:`ir_eco_top`
top     05d9935  ir eco   +3.2      0          +8.9 (FF)    0          0         2,593 (own)   :doc:`ir_eco_top`
tile    05d9935  ir eco                                                988                     :doc:`ir_eco_tile`
tile    eb48a00  ir eco   +4.9      0          +0.9 (FF)    0          0         3,502         :doc:`ir_eco_tile`
tile    eb48a00  signoff  +6.2      0          +2.1 (FF)    0          0         3,480         :doc:`ir_eco_tile`
top     eb48a00  ir eco   +4.3      0          +8.9 (FF)    0          0         49,871        :doc:`ir_eco_top`
top     64eaae6  signoff  +4.3      0          +8.9 (FF)    0          0         2,593 (own)   :doc:`ir_eco_top`
tile    5819bd7  signoff  +2.7      0          +4.1         0          0         3,480         :doc:`signoff_one_go`
tile    5819bd7  ir eco   +6.2      0          +2.1 (FF)    0          0         3,480         :doc:`signoff_one_go`
top     5819bd7  signoff  +3.2      0          +8.9 (FF)    0          0         2,593 (own)   :doc:`signoff_one_go`
top     5819bd7  ir eco   +4.3      0          +8.9 (FF)    0          0         2,593 (own)   :doc:`signoff_one_go`
tile    9dbc2ee  place    -11.9     -74.3      -37.9                             3,098         :doc:`match_interface`
tile    9dbc2ee  cts      +3.7      0          -2.5 (FF)                         3,461         :doc:`match_interface`
tile    9dbc2ee  grt      +5.4      0          +2.0 (FF)    0                    3,479         :doc:`match_interface`
tile    9dbc2ee  route    -20.3     -21.5      -0.8 (FF)    0          0         3,479         :doc:`match_interface`
tile    9dbc2ee  eco      -21.7     -21.7      -0.8 (FF)    0          0         3,488         :doc:`match_interface`
tile    9056cce  eco      -27.7     -27.7      -0.8 (FF)    0          0         3,490         :doc:`match_interface`
tile    3a4e2c3  eco      -12.2     -13.8      -0.8 (FF)    0          0         3,489         :doc:`match_interface`
tile    3a4e2c3  place    -107.9    -2,364     -37.9                             3,086         :doc:`match_interface`
tile    3a4e2c3  cts      +2.6      0          -2.3 (FF)                         3,450         :doc:`match_interface`
top     8220e03  cts      +2.5      0          +8.2 (FF)                         49,612        :doc:`match_interface`
top     8220e03  grt      +6.1      0          -2.7 (FF)    0                    49,657        :doc:`match_interface`
top     8220e03  route    +20.9     0          +0.7 (FF)    0          0         49,657        :doc:`match_interface`
tile    c4ae6f3  place    -110.6    -1,401.5   -37.7                             3,084         :doc:`signoff_c4ae6f3`
tile    c4ae6f3  cts      +2.4      0          -0.9 (FF)                         3,451         :doc:`signoff_c4ae6f3`
tile    c4ae6f3  grt      +15.8     0          +2.0 (FF)    0                    3,467         :doc:`signoff_c4ae6f3`
tile    c4ae6f3  route    +9.5      0          -4.6 (FF)    0          0         3,467         :doc:`signoff_c4ae6f3`
tile    c4ae6f3  eco      +6.6      0          +4.8 (FF)    0                    3,496         :doc:`signoff_c4ae6f3`
tile    6cca64e  signoff  +8.5      0          +3.4         0          0         3,474         :doc:`signoff_c4ae6f3`
tile    c4ae6f3  ir eco   +6.1      0          +3.1 (FF)    0          0         3,474         :doc:`signoff_c4ae6f3`
top     c4ae6f3  cts      +3.9      0          +8.8 (FF)                         49,617        :doc:`signoff_c4ae6f3`
top     c4ae6f3  grt      +5.1      0          -0.7 (FF)    0                    49,657        :doc:`signoff_c4ae6f3`
top     c4ae6f3  route    +12.3     0          +1.5 (FF)    0          0         49,657        :doc:`signoff_c4ae6f3`
top     c4ae6f3  eco      +17.4     0          +5.5 (FF)                         49,657        :doc:`signoff_c4ae6f3`
top     c4ae6f3  signoff  +16.7     0          +5.1         0          0         2,379 (own)   :doc:`signoff_c4ae6f3`
tile    f167f40  ir eco   +5.7      0          +1.3 (FF)    0          0         3,474         :doc:`signoff_f167f40`
tile    116af4e  ir eco   +5.7      0          +3.9 (FF)    0          0         3,474         :doc:`signoff_f167f40`
tile    116af4e  signoff  +7.3      0          +3.3         0          0         3,474         :doc:`signoff_f167f40`
top     f167f40  cts      +3.4      0          +9.0 (FF)                         49,616        :doc:`signoff_f167f40`
top     f167f40  grt      +9.7      0          +3.4 (FF)    0                    49,666        :doc:`signoff_f167f40`
top     f167f40  route    +19.1     0          +4.1 (FF)    0          0         49,666        :doc:`signoff_f167f40`
top     f167f40  eco      +19.1     0          +5.7 (FF)                         49,666        :doc:`signoff_f167f40`
top     f167f40  signoff  +17.9     0          +4.2         0          0         2,388 (own)   :doc:`signoff_f167f40`
tile    0bfc312  cts      +2.4      0          -0.9 (FF)                         3,451         :doc:`signoff_0bfc312`
tile    0bfc312  grt      +15.8     0          +2.0 (FF)    0                    3,467         :doc:`signoff_0bfc312`
tile    0bfc312  route    +9.4      0          -4.2 (FF)    0          0         3,467         :doc:`signoff_0bfc312`
tile    0bfc312  eco      +3.1      0          +3.3 (FF)                         3,499         :doc:`signoff_0bfc312`
tile    0bfc312  signoff  +4.6      0          +2.5         0          0         3,477         :doc:`signoff_0bfc312`
top     0bfc312  cts      +2.3      0          +5.9 (FF)                         49,728        :doc:`signoff_0bfc312`
top     0bfc312  shift                                                           stopped       :doc:`signoff_0bfc312`
tile    1c82b1c  ir eco   +2.8      0          +2.4 (FF)    0          0                       :doc:`signoff_0bfc312`
top     1c82b1c  grt      -1.1      -1.1       -19.2 (FF)   0                    49,797        :doc:`signoff_0bfc312`
top     1c82b1c  route    +0.4      0          -18.8 (FF)   0          0         49,797        :doc:`signoff_0bfc312`
top     1c82b1c  eco      +10.0     0          +1.9 (FF)               0         49,801        :doc:`signoff_0bfc312`
tile    e947417  cts      -1.4      -1.4       +4.0 (FF)                         3,472         :doc:`tile_tree_margin`
tile    c3ca7a8  cts      -1.4      -1.4       +4.0 (FF)                         3,472         :doc:`signoff_c3ca7a8`
tile    c3ca7a8  grt      +14.8     0          -0.1 (FF)    0                    3,485         :doc:`signoff_c3ca7a8`
tile    c3ca7a8  route    +13.9     0          -4.5 (FF)    0          0         3,485         :doc:`signoff_c3ca7a8`
tile    c3ca7a8  eco      +13.9     0          +3.9 (FF)               92        3,505         :doc:`signoff_c3ca7a8`
tile    502bec1  cts      -1.4      -1.4       +4.0 (FF)                         3,475         :doc:`signoff_502bec1`
tile    502bec1  grt      +15.3     0          +0.1 (FF)    0                    3,512         :doc:`signoff_502bec1`
tile    502bec1  route    +18.8     0          -5.6 (FF)    0          0         3,512         :doc:`signoff_502bec1`
tile    502bec1  eco      +9.8      0          +4.9 (FF)               0         3,531         :doc:`signoff_502bec1`
tile    502bec1  signoff  +14.5     0          +1.9         0          0         3,508         :doc:`signoff_502bec1`
tile    502bec1  ir eco   +12.0     0          +1.7         0          0         3,509         :doc:`signoff_502bec1`
top     502bec1  cts      +6.7      0          +4.3 (FF)                         49,690        :doc:`signoff_502bec1`
top     502bec1  grt      +16.7     0          -31.6 (FF)   0                    49,795        :doc:`signoff_502bec1`
top     502bec1  route    +8.7      0          -32.2 (FF)   0          0         49,795        :doc:`signoff_502bec1`
top     502bec1  signoff  +11.4     0          +4.9         0          0         2,520 (own)   :doc:`signoff_502bec1`
top     985be90  ir gate  +14.9     0          +5.1 (FF)                                       :doc:`top_repair_gate`
top     308ffbc  cts      +0.5      0          +9.0 (FF)                         49,728        :doc:`top_register_tree`
top     308ffbc  grt      +9.0      0          -0.7 (FF)    0                    49,804        :doc:`top_register_tree`
tile    bcd283f  cts      -1.4      -1.4       +4.0 (FF)                         3,475         :doc:`signoff_bcd283f`
tile    bcd283f  grt      +15.3     0          +0.1 (FF)    0                    3,512         :doc:`signoff_bcd283f`
tile    bcd283f  route    +18.8     0          -5.6 (FF)    0          0         3,512         :doc:`signoff_bcd283f`
tile    bcd283f  eco      +9.8      0          +4.9 (FF)               0         3,531         :doc:`signoff_bcd283f`
tile    bcd283f  signoff  +14.5     0          +1.9         0          0         3,508         :doc:`signoff_bcd283f`
tile    bcd283f  ir eco   +12.0     0          +1.7         0          0         3,509         :doc:`signoff_bcd283f`
top     bcd283f  cts      +0.5      0          +9.0 (FF)                         49,728        :doc:`signoff_bcd283f`
top     bcd283f  grt      +9.0      0          -0.7 (FF)    0                    49,804        :doc:`signoff_bcd283f`
top     bcd283f  route    +22.6     0          -1.0 (FF)    0          0         49,804        :doc:`signoff_bcd283f`
top     bcd283f  eco      +18.0     0          +4.3 (FF)               0         49,804        :doc:`signoff_bcd283f`
top     bcd283f  signoff  +14.0     0          +2.1         0          0         2,526 (own)   :doc:`signoff_bcd283f`
top     bcd283f  ir eco   +15.6     0          +1.3         0          0         2,526 (own)   :doc:`signoff_bcd283f`
======= ======== ======== ========= ========== ============ ========== ========= ============= =============================

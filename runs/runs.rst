.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table
gives the stage reached and the figures at that stage: slack in ps at SS
(setup) and FF (hold), with ideal clocks up to placement and propagated
clocks from the clock tree on, routing overflow as the share of
global-placement tiles (from global route on, FastRoute's total overflow in
tracks), the detailed router's violations, and standard-cell area in um2. A
dash marks a figure that the stage does not produce, "open" one that the
run had not reached when it was recorded, and "lost" one whose log was lost
with the machine that ran it. Routed slack is the final stage's
own, on its extracted parasitics.

========================  ==========  ======  ==========  ======  ========  ======  ======  =======================
Run                       Stage       WNS     TNS         Hold    Overflow  DRC     Area    Record
========================  ==========  ======  ==========  ======  ========  ======  ======  =======================
First synthesis outline   floorplan   \-      \-          \-      \-        \-      13,333  floorplan_outline.rst
Bank trial, four banks    synth       \-      \-          \-      \-        \-      10,173  banks_trial.rst
Early IR, first grid      place       \-      \-          \-      \-        \-      15,182  early_ir_grid.rst
First placement, run 1    place       +2.0    0           +10.0   7.4%      \-      15,182  first_placement.rst
First placement, run 2    place       +0.7    0           +10.6   7.2%      \-      15,251  first_placement.rst
Four banks, 4e81f3b       place       +1.0    0           +10.1   9.9%      \-      11,696  four_bank_placement.rst
First tree, run 1         cts         -308.9  -167,716    -95.7   \-        \-      16,541  cts_first.rst
First tree, run 2         repair      -173.9  -47,691     -52.4   \-        \-      18,021  cts_first.rst
First route               grt         \-      \-          \-      open      \-      18,021  route_first.rst
Placement at RTL freeze   place       +4.7    0           +10.0   8.8%      \-      11,729  cts_gates.rst
Copied gates, run A       cts         -597.4  -193,793    -250.8  \-        \-      13,597  cts_gates.rst
No gated trees, run C     cts         -524.8  -162,052    -218.3  \-        \-      12,125  cts_gates.rst
Run C repaired            repair      -241.2  -65,619     -0.5    \-        \-      12,377  cts_gates.rst
Frozen RTL, global route  grt         -736.1  -2,018,400  -124.8  594       \-      12,377  route_second.rst
Frozen RTL, routed        final       -905.7  -2,592,836  -132.9  594       28,911  12,377  route_second.rst
Lighter grid, placement   place       +0.2    0           +9.8    8.6%      \-      11,701  route_third.rst
Lighter grid, repaired    repair      -42.7   -463        -0.0    \-        \-      12,378  route_third.rst
M2 and M3 held back       grt         -531.3  -1,172,782  -69.1   1,050     \-      12,370  route_third.rst
Lighter grid, old tree    grt         -723.2  -1,675,889  -95.0   25        \-      12,370  route_third.rst
Repair on old tree route  grt_repair  -141.2  -45,424     -13.3   \-        \-      12,755  route_third.rst
Lighter grid, route       grt         -474.1  -1,267,898  -94.4   28        \-      12,378  route_third.rst
Repair on this route      grt_repair  -73.6   -8,130      -9.5    \-        \-      12,615  route_third.rst
Lighter grid, routed      final       -612.2  -1,821,073  -123.1  28        160     12,378  route_third.rst
CI, parts side by side    gplace      -33.8   -300        \-      8.6%      \-      11,612  ci_parallel.rst
Start a2efee1, route      grt         -411.0  -1,080,081  -47.5   8         \-      12,402  estimate_trial.rst
Start 2fc36db, route      grt         -527.0  lost        -43.9   16        \-      12,402  route_fourth.rst
Start 2fc36db, repaired   grt_repair  -33.8   -375        -5.4    \-        \-      lost    route_fourth.rst
Start a2efee1, repaired   grt_repair  -29.5   -277        -5.2    \-        \-      12,552  route_fourth.rst
Start a2efee1, routing    drt iter 0  \-      \-          \-      \-        90,304  12,552  route_fourth.rst
Channel blockages, route  grt         -30.8   -522        -5.9    0         \-      12,454  estimate_trial.rst
Fourth pass, repaired     grt_repair  -48.3   -10,448     -1.4    \-        \-      12,486  route_fourth.rst
Fourth pass, routing      drt iter 8  \-      \-          \-      \-        3,503   12,486  route_fourth.rst
Padding 1+1, routing      drt iter 0  -3.1    -11         -1.1    0         61,566  12,486  pin_density_trial.rst
Whole route, repaired     grt_repair  +2.2    0           -10.0   0         \-      12,486  whole_route_trial.rst
Fifth pass, route         grt         -24.2   -235        -0.6    0         \-      12,466  route_fifth.rst
Fifth pass, repaired      grt_repair  +0.1    0           -4.6    0         \-      12,496  route_fifth.rst
Fifth pass, routed        final       -107.2  -45,107     -6.0    0         0       12,496  route_fifth.rst
ECO every move, f5261ef   eco final   -213.6  -154,766    +0.3    \-        0       12,539  eco_round.rst
ECO Vt swaps, bcdf456     eco final   -62.3   -1,115      +0.2    \-        0       12,533  eco_round.rst
ECO taps, 798b429         drt iter 1  \-      \-          \-      \-        5,098   \-      eco_round.rst
GRT repair, route twice   grt         -8.8    -25         -7.9    \-        \-      \-      eco_round.rst
Sixth pass, placement     place       +2.9    0           +9.9    \-        \-      11,771  route_sixth.rst
Sixth pass, repaired      repair      +17.1   0           -0.1    \-        \-      12,469  route_sixth.rst
Sixth pass, route         grt         -15.1   -130        -3.3    0         \-      12,469  route_sixth.rst
Sixth pass, GRT repair    grt_repair  -0.8    -1          -5.0    \-        \-      12,501  route_sixth.rst
Sixth pass, routed        final       -104.8  -45,110     -9.5    0         24      12,501  route_sixth.rst
Fitted RC, GRT repair     grt_repair  -25.8   -1,329      +1.2    0         \-      \-      route_sixth.rst
ECO margin 30%, 3f50b27   drt iter 7  \-      \-          \-      \-        42,498  \-      route_sixth.rst
ECO in-session, 84ab58f   drt iter 7  \-      \-          \-      \-        15,000  \-      route_sixth.rst
ECO sessions, c22b644     eco final   -40.4   -1,194      +3.9    \-        0       12,553  route_sixth.rst
Fanout 24, GRT, 7f76087   grt         -291.0  -489,102    -38.6   17        \-      12,535  route_seventh.rst
Fanout 24, GRT repair     grt_repair  -267.7  -434,283    -25.3   \-        \-      \-      route_seventh.rst
Fanout and fitted RC      grt         -735.6  -1,694,664  -57.2   190       \-      12,576  route_seventh.rst
No fanout limit, f7dc67a  grt         -380.0  -808,113    -40.9   17        \-      12,381  route_seventh.rst
ECO taps on sixth pass    eco final   -50.2   -1,828      -20.6   \-        0       \-      route_seventh.rst
Upper reserve, 054a5f6    grt         -12.3   -292        -3.6    0         \-      12,535  route_seventh.rst
Upper reserve, GRT rep.   grt_repair  -10.0   -38         -1.8    0         \-      \-      route_seventh.rst
Upper reserve, routed     drt it. 12  \-      \-          \-      \-        417     \-      route_seventh.rst
M4 at 15%, GRT, 98e06de   grt         -19.6   -214        -5.3    0         \-      \-      route_eighth.rst
M4 at 15%, GRT repair     grt_repair  -10.0   -72         +0.1    0         \-      12,585  route_eighth.rst
M4 at 15%, routing        drt it. 17  \-      \-          \-      \-        119     12,585  route_eighth.rst
No fanout limit, GRT      grt         -14.0   -276        -4.4    0         \-      \-      route_eighth.rst
No fanout limit, repair   grt_repair  +9.1    0           -1.1    0         \-      12,427  route_eighth.rst
No fanout limit, routing  drt iter 9  \-      \-          \-      \-        433     12,427  route_eighth.rst
Eighth pass, 503a323      grt_repair  +9.1    0           -1.1    0         \-      12,427  route_eighth.rst
Eighth pass, main route   drt it. 14  \-      \-          \-      \-        55      12,427  route_eighth.rst
Eighth pass, routed       final       -125.4  -38,685     -9.4    0         55      12,427  route_eighth.rst
Eighth pass, ECO route    eco drt 2   \-      \-          \-      \-        55,328  \-      route_eighth.rst
ECO, no spreading         eco drt 16  \-      \-          \-      \-        0       \-      route_eighth.rst
ECO, no spreading, final  final       -66.4   -238        +3.7    \-        0       12,494  route_eighth.rst
Sign-off at d3b14fc       signoff     -82.8   -278        +3.7    \-        0       12,494  route_eighth.rst
Box region adjustment     grt         -283.3  -585,914    -32.7   2,505     \-      \-      route_eighth.rst
Box blockage, GRT         grt         -9.3    -56         -3.5    0         \-      \-      route_eighth.rst
Box blockage, GRT repair  grt_repair  -14.7   -260        +1.1    0         \-      \-      route_eighth.rst
ECO 5bd0ac8, routed       eco drt 19  -102.3  -323        +4.5    \-        0       \-      route_eighth.rst
ECO 58c8bd1, Vt swaps     final       +15.8   0           -14.1   \-        0       \-      route_eighth.rst
Ninth pass, GRT repair    grt_repair  +9.1    0           -1.1    0         \-      \-      route_ninth.rst
Ninth pass, main route    drt it. 12  \-      \-          \-      \-        90      \-      route_ninth.rst
Ninth pass, routed        final       -125.4  -38,651     -9.4    0         90      \-      route_ninth.rst
ECO 3fb8bcc, routed       eco drt 20  -53.7   -797        -21.3   \-        0       \-      route_ninth.rst
ECO 3fb8bcc, lost wires   eco final   +1.8    0           -21.1   \-        0       \-      route_ninth.rst
Round 2, lost wires       eco final   -22.2   -219        +3.3    \-        0       \-      route_ninth.rst
ECO 060379c, Vt swaps     eco final   -36.9   -393        -21.3   \-        0       \-      route_ninth.rst
Round 2, 060379c          eco final   -27.3   -285        +5.0    \-        0       \-      route_ninth.rst
Sign-off at acc2c30       signoff     -27.3   -292        +5.0    \-        0       12,514  route_ninth.rst
Tenth pass, GRT repair    grt_repair  -21.0   -535        +1.9    0         \-      \-      route_tenth.rst
Tenth pass, main route    drt it. 12  \-      \-          \-      \-        167     \-      route_tenth.rst
Tenth pass, routed        final       -116.8  -49,925     -2.1    0         167     \-      route_tenth.rst
Tenth, first round        eco final   -94.7   -364        +4.0    \-        0       \-      route_tenth.rst
Tenth, second round       eco final   -15.7   -43         +5.0    \-        0       \-      route_tenth.rst
Sign-off at 79852ce       signoff     -15.7   -43         +4.6    \-        0       12,875  route_tenth.rst
Third round, routed       eco final   -15.3   -43         +5.0    \-        0       \-      route_tenth.rst
Third round, final        eco final   -6.8    -17         +5.0    \-        0       \-      route_tenth.rst
Sign-off at e5e4d5d       signoff     -6.8    -17         +4.6    \-        0       12,878  route_tenth.rst
Fourth round, routed      eco final   -191.4  -104,096    +5.0    \-        0       \-      route_tenth.rst
Sign-off at 3f21791       signoff     -15.7   -43         +4.6    \-        0       12,875  route_tenth.rst
========================  ==========  ======  ==========  ======  ========  ======  ======  =======================

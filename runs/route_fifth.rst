.. ----------------------------------------------------------------------------
.. route_fifth.rst
.. Clean-checkout pass with cell padding and a whole route after repair
.. ----------------------------------------------------------------------------

=====================================================
Clean-checkout pass with padding and a whole route
=====================================================

This pass built the block from a clean clone at commit ec0190e, into an
empty build folder, with 12 threads throughout:
``make views NUM_THREADS=12 DRT_END_ITER=9``, then sign-off as given in
section 5. Against the previous pass (Clean-checkout pass after the RTL
change) it has two changes.

=====================================  =====================================================
Change                                 Reason
=====================================  =====================================================
One site of padding each side of       the router's first iteration left 92,859 violations,
every cell, in every legalizing        50,904 of them on M2 round abutting cells' pins;
stage (fillers placed without it)      61,566 with the padding (Pin density trial)
A whole global route after the GRT     the incremental route after legalization gave back
repair, in place of the incremental    50 ps (-48.3 against +2.2 ps on the same cells,
one                                    Whole global route after the GRT repair)
=====================================  =====================================================

The router's iterations are capped at ten (``DRT_END_ITER=9``, iterations
0 to 9), so that the pass ends inside the session that started it.

1  Stages to global route
=========================

Slack in ps at SS (setup) and FF (hold); each figure is the stage log's
own. Global route and its repair read global-route parasitics.

======================  ======================  ======================
Stage                   Previous pass (6ebaf2c) This pass (ec0190e)
======================  ======================  ======================
Synthesis               75,249 cells            75,249 cells
Global placement        -73.6                   -73.6
Placement, legal        -76.8                   -80.2
Placement, repaired     +0.3 / +10.0            +2.9 / +9.9
Tree, before repair     -292.3 / -230.7         -270.9 / -227.8
Tree, repaired          +15.7 / +0.1            +12.0 / -0.1
Hold buffers (tree)     2,213                   2,309
Global route            -30.8 / -5.9            -24.2 / -0.6
Overflow                0                       0
Wire length             1,200.9 mm              1,222.6 mm
GRT repair, setup       +12.1                   +13.0
GRT repair, final       -48.3 / -1.4            +0.1 / -4.6
Hold buffers (GRT)      not recorded            173
Slew misses after GRT   33                      109
Cells after GRT repair  82,426                  82,537
Cell area               12,485.8 um2            12,496.4 um2
======================  ======================  ======================

The GRT repair stage took 1,178 s with its whole route (375 s with the
incremental one). After the whole route, repair_design had not seen the new
parasitics: 109 pins are over the 320 ps slew limit at SS, the worst
453.7 ps (``grt_repair_drv.txt``). They are left to the ECO round.

Clock on global-route parasitics (``scripts/clock_tree.tcl`` with
``CHECK_GRT=1``, ``clock_tree_grt.txt``): insertion 351.3 ps and skew
65.4 ps at SS (previous pass 369.0 and 76.4), both within the limits; 8 of
the 20 macro leads at FF within 40 to 60 ps (previous pass 10), from -1.3
to 66.6 ps.

2  Detailed route
=================

The router converged to no violations in its ten iterations, in 88 minutes
(``5_3_route.log``: ``DRT violations 0``, ``DRT antenna violations 0``,
``DRT unrouted nets 0``). Its counts after each iteration are given in the
table below, beside those of the previous pass, which was stopped in its
tenth iteration.

==========  ==================  ======  ==================  ======
Iteration   Previous pass       min     This pass           min
==========  ==================  ======  ==================  ======
0           92,859              35      61,639              22.8
1           34,119              33      19,339              23.7
2           29,239              28      17,563              16.6
3           9,296               23      2,003               10.0
4           6,117               14      458                 3.6
5           4,951               10      203                 2.0
6           4,393               10      40                  1.2
7           3,998               12      22                  1.7
8           3,503               14      22                  1.9
9           stopped             \-      0                   4.5
==========  ==================  ======  ==================  ======

Iteration 0 left 17,316 end-of-line keep-outs and 6,620 shorts on M2
(50,904 violations on M2 in the previous pass). Routed wire length is
1,057.1 mm, 161.9 mm of it on M2. Filling placed 352,514 filler cells.

3  Routed timing
================

The final stage read -107.2 ps setup at SS (TNS -45.1 ns) and -6.0 ps hold
at FF on its extracted parasitics (``6_final.log``), against +0.1 and
-4.6 ps on the global route after repair. The worst path starts at the
reply head tag ``g_rpl[1].u_reply.head_tag[6]`` and ends at the step gate
enable of ``g_pipe[1].u_half.g_row[10]``; its largest stage is an AND3x1
(``_085873_``) that drives 31.1 fF with a 494 ps output slew and takes
314 ps (``6_final_setup_ss.txt``)::

   3   31.07  494.32  314.12 1194.99 ^ _085873_/Y (AND3x1_ASAP7_75t_R)
   5   19.42  131.85  162.77 1357.76 ^ place20238/Y (BUFx2_ASAP7_75t_L)

Its load ``place20238/A`` heads the slew misses of the global route after
repair (453 ps, ``grt_repair_drv.txt``) and of the routed database (510 ps).
The GRT repair's repair_design ran on the route before its whole new route,
so it did not see these nets, and no stage after it repairs: the 109 slew
misses of the new global route became 707 pins over the limit on the
extracted parasitics. The cause of the routed setup misses is therefore the
missing repair on the last routes, not the tree or the placement.

Clock on the extracted parasitics (``scripts/clock_tree.tcl``, own check of
``make signoff``): insertion 359.9 ps and skew 75.9 ps at SS, both within
the limits of 450 and 80 ps; 9 of the 20 macro leads at FF within 40 to
60 ps, from -9.6 to 64.9 ps, the two profile macros of half 1 lowest.

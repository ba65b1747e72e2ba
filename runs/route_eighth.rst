.. ----------------------------------------------------------------------------
.. route_eighth.rst
.. Eighth pass: M4 reserve, fanout limit withdrawn
.. ----------------------------------------------------------------------------

==================================================
Eighth pass: M4 reserve and fanout limit withdrawn
==================================================

The seventh pass's router stalled south of bank 1 (runs/route_seventh.rst,
section 5). This record covers two trials that led to the flow of 503a323
and the pass built from it. Every trial read the netlist of f7dc67a
(74,586 cells at synthesis). The trials' build folders were lost with the
machine that ran them, so their figures below come from the logs as they
were read during the runs.

1  M4 reserve given back
========================

Trial: a clone of 054a5f6 with M2 to M4 at 15% reserve and M5 to M7 at 5%
(98e06de), on the seventh pass's tree with the fanout limit of 24, 8 threads.
Global route read -19.6 ps (TNS -214.4 ps, FF hold -5.3 ps) with no
overflow and 1,262,578 um of wire. Its repair reached +13.0 ps on the route
that it repaired and -10.0 ps (TNS -72.4 ps, hold +0.1 ps, 1,287,363 um)
after legalization and the whole new route.

The router's violations after each iteration, against the seventh pass
(M4 at 5%):

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7      8      9      10     11
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Seventh    67,173  27,327  24,536  6,222  3,425  2,363  1,854  1,332  1,070  983    585    481
M4 at 15%  65,036  24,420  22,742  4,828  2,487  1,582  1,126  780    682    604    361    278
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

Iterations 12 to 17 left 232, 152, 128, 119, 119 and 119, each taking up
to 26 minutes, and the router was stopped there. The report after
iteration 10 (361 markers) placed every marker within x 140 to 170 um and
y 10 to 40 um, south of bank 1. The nets in them were mostly the repairs'
buffer nets (340 markers on ``place*`` nets, 72 on the fanout limit's
``fanout*`` nets), of 8 to 25 pins spanning 10 to 66 um.

In that box the cell utilization was 0.63 (0.59 on the sixth pass, which
routed) and the pin density 23 per um2 (22). Against the sixth pass, the
global-route guides in the box covered 10% more area on M4 and 14% more on
M6 with M4 at 5%, and about as much on M4 with M4 at 15%. The sixth pass
had pipe 1's in-flight table and bank 1's controller in the box. This
placement had pipe 0's in-flight table there instead (its centroid at
x 99.6 um, 58% of it west of the centre line, pipe 1's at x 161.8 um). The
halves are reported by region but are not bound to them in placement.

The M4 reserve stays. It cut the tail by about a third but did not let the
router converge.

2  Fanout limit withdrawn
=========================

Trial: the seventh pass's pass C (no fanout limit, same netlist, runs/
route_seventh.rst, section 2) from its repaired tree, with the reserve of
98e06de, global route at 7 threads and its repair.

=================================  =========  =========  ======  ========  ===========
Stage                              Setup WNS  TNS        Hold    Overflow  Wire (um)
=================================  =========  =========  ======  ========  ===========
Fanout limit 24, global route      -19.6      -214.4     -5.3    0         1,262,578
Fanout limit 24, GRT repair        -10.0      -72.4      +0.1    0         1,287,363
No limit, global route             -14.0      -276.2     -4.4    0         1,234,879
No limit, GRT repair               +9.1       0          -1.1    0         1,249,791
=================================  =========  =========  ======  ========  ===========

(Slack in ps at SS setup and FF hold; GRT repair figures after
legalization and the whole new route.) Without the limit the repaired
netlist had 82,142 cells and 12,426.6 um2 of cell area (12,584.9 um2 with
the limit). The limit's gain at global route in the seventh pass came with
the 15% reserve on every layer. With the upper layers at 5% the pass
without it has less wire, better slack and fewer pins round the stalled
box, so the limit was withdrawn (503a323, a revert of 7f76087).

This trial's router, at 12 threads, left 61,741, 21,808, 19,915, 3,620,
1,599, 1,153, 846, 688, 493 and 433 violations after iterations 0 to 9,
about two thirds of the first trial's at each iteration. Its machine was
replaced before it ended, so whether it converged is not known.

The global-route scripts of that trial differ from 503a323 only in their
comments. Their stamps in the trial's folder were rewritten by hand so that
make did not redo global route for a comment. The pass below was built from
503a323 from synthesis on.

.. ----------------------------------------------------------------------------
.. route_third.rst
.. Clean-checkout pass with the lighter M6 grid
.. ----------------------------------------------------------------------------

=============================================
Clean-checkout pass with the lighter M6 grid
=============================================

This pass rebuilt the block from a clean clone of the repository with
``make signoff`` and carried four changes, each taken from a report of the
pass before (Global and detailed route of the frozen RTL): a power grid with
fewer M6 straps, smaller clock tree leaves, setup repair after the tree, and
own checks that run even when the sign-off run fails. The RTL and the
outline are those of the freeze.

1  Changes
==========

Power grid
  The first pass overflowed M2, M4 and M6 in global route with M7 at 8%,
  and two 0.288 um M6 straps every 2.7 um took about a quarter of M6. The
  early IR analysis (Power grid from early IR analysis, section 2) gave the
  same drop for M6 at 2.7 um as for M7 at 5 um, so M6 is back at the kit's
  5.4 um and M7 runs at 5 um. Global route counts 623,968 M6 tracks instead
  of 536,864.

Clock tree leaves
  A routed leaf of 20 registers 42 um across had 121 ps of wire delay and
  403 ps of slew at its far register. Leaves now hold at most 16 registers
  within 20 um (``-sink_clustering_size 16 -sink_clustering_max_diameter
  20``).

Setup repair after the tree
  ``repair_timing -setup`` had seemed to hang. It does not: without
  ``-verbose`` it prints its first row and then nothing until it ends, and
  each move took 4 to 7 s because STA keeps some 60,000 clock infos with
  clock reconvergence pessimism removal (CRPR) on the built tree, against
  20 with it off. ``flow/cts_repair.tcl`` now repairs setup with CRPR off
  for the repair loop only, which is pessimistic, and repairs hold with it
  on. On the previous pass's tree this took setup from -241.2 ps to
  +0.4 ps in 14 minutes with four threads.

make signoff
  The own checks now run when the sign-off run does not pass, and the
  target fails at the end if either failed.

The counts of STA's state after a full timing update of the previous pass's
repaired tree are given in the table below.

======  ========  ==========  ===========
CRPR    Tags      Tag groups  Clock infos
======  ========  ==========  ===========
on      127,956   55,645      60,380
off     7,236     36          20
======  ========  ==========  ===========

2  Global route
===============

Two layer settings were compared on the same repaired tree. Keeping 35% of
M2 and M3 in reserve, to move wires off the pin layers where two thirds of
the router's violations lay, pushed the demand onto M4 and M6 and ended with
1,050 tracks of overflow, so the stage keeps 0.15 on every layer. The
overflow of each run, after 15 extra iterations, is given in the table
below. The last row is the run of this pass.

=========================================  ========  ======  ======  ======  =====
Grid, tree, layer adjustment               Overflow  M2      M4      M6      Setup
=========================================  ========  ======  ======  ======  =====
M6 at 2.7 um, first pass, 0.15             594       113     261     209     -736
M6 at 5.4 um, 0.35 on M2 and M3            1,050     78      302     665     -531
M6 at 5.4 um, 0.15, tree before repair     25        2       7       10      -723
M6 at 5.4 um, 0.15, this pass              28        5       15      8       -474
=========================================  ========  ======  ======  ======  =====

Setup is the worst slack at SS in ps on global-route parasitics. The second
and third rows started from this pass's tree before setup repair was added,
so their setup figures differ from the last row's by that repair and by the
route itself. In this pass's route the overflow lies in 11 gcells of the
north strip, 11 in the halves and 3 in the channels.

3  Clean-checkout build
=======================

The repository was cloned into an empty folder and built with
``make cts NUM_THREADS=8`` and then ``make signoff NUM_THREADS=12``, with
``DRT_END_ITER=7``. The build was stopped twice between stages to take the
clock-leaf and setup-repair commits; the stamps kept every stage whose inputs
were unchanged, and the last invocation ran at commit 7b8d6f3. The figures of
each stage are given in the table below.

=====================  =========  ==========  ======  =============================================
Stage                  Setup WNS  Setup TNS   Hold    Notes
=====================  =========  ==========  ======  =============================================
Synthesis              \-         \-          \-      75,157 cells, 15,070 flops
Global placement       -33.8      -300        \-      52.1% of the free area, 8.6% of tiles overflow
Detailed placement     +0.2       0           +9.8    52.5%
Clock tree             -465.7     -147,758    -221.4  skew 66.4 ps at SS, insertion 293 to 359 ps
Setup and hold repair  -42.7      -463        -0.0    2,199 hold buffers, 81,757 cells, 55.5%
Global route           -474.1     -1,267,898  -94.4   28 tracks of overflow
=====================  =========  ==========  ======  =============================================

Setup is at SS and hold at FF, in ps, on placement parasitics up to the
repair and on global-route parasitics after it. The scan reorder after the
tree cut the SI hold misses at FF from 627 to 387.

4  Detailed route
=================

The router ran with 12 threads and stopped after its eighth iteration
(``DRT_END_ITER=7``), which the time of this pass allowed. Pin access took
7 minutes and the whole stage 111 minutes. The first iteration left fewer
violations than in the first pass (67,167 against 82,883), and the count then
fell in every iteration, as given in the table below.

=========  ==========  ==========
Iteration  Violations  Minutes
=========  ==========  ==========
0          67,167      26.9
1          19,839      29.7
2          17,322      22.0
3          2,744       10.8
4          722         4.3
5          251         3.5
6          190         2.3
7          160         2.4
=========  ==========  ==========

The 160 violations left lie on M2 to M4 (shorts 55, end-of-line keep-out 56,
spacing 28, end-of-line 14, cut spacing on V3 7):

::

   Viol/Layer          M2     V2     M3     V3     M4     M6
   CutSpcTbl            0      0      0      7      0      0
   EOL                  8      0      4      0      2      0
   Metal Spacing        6      0     15      0      7      0
   Short               36      1      9      0      8      1
   eolKeepOut          33      0     11      0     12      0

No net is unrouted and the antenna check finds nothing. The routed wire is
1,058 mm. In the first iteration, as in the first pass, most violations lay
on M2 around the cell pins (19,176 end-of-line keep-outs and 7,288 shorts on
M2), although global route left only 28 tracks of overflow, so the pin
density of the halves (57% after repair) is the next candidate.

5  Routed timing
================

The final stage's own extraction gives the figures below, against those of
the first routed pass.

===================================  ==============  ==============
Item                                 First pass      This pass
===================================  ==============  ==============
Setup WNS at SS                      -905.7 ps       -612.2 ps
Setup TNS at SS                      -2,592.8 ns     -1,821.1 ns
Hold WNS at FF                       -132.9 ps       -123.1 ps
Router violations                    28,911          160
===================================  ==============  ==============

No stage of this pass repaired on routed or global-route parasitics, and
global route already read -474 ps. The worst paths end at the enables of
copied in-flight slot gates, and their largest single delays are long
wires: 405 ps from a 24-load buffer to one far AND-OR gate on the worst
path. The stage that repairs on global-route parasitics (``flow/grt_repair.tcl``)
was added after this pass started. On a copy of the third global route of
section 2 it took setup from -723.2 to -141.2 ps, TNS from -1,675.9 to
-45.4 ns and hold from -95.0 to -13.3 ps in 57 minutes with four threads, for
3,076 more cells (84,803) and 57.2% of the free area. Run afterwards on a
copy of this pass's own global route, with three threads, it took setup from
-474.1 to -73.6 ps, TNS from -1,267.9 to -8.1 ns and hold from -94.4 to
-9.5 ps in 30 minutes, for 1,808 more cells (83,565) and 56.6% of the free
area. That database was not routed further.

6  Sign-off
===========

``make signoff`` then ran the whole sign-off run (38 minutes with 12 jobs)
and the own checks. Against the first whole run, LVS fell from 869 shorts to
31, the DRC deck from 16 failing rules to 5 (20 markers in the 68 windows
drawn), slew misses at SS from 2,443 to 1,798, and the clock slew item now
passes. The run's verdict was SIGNOFF FAIL on one check, ``record``, because
``runs/signoff.csv`` still held the first run's figures. Every other failure
is on the pending list. The results that changed are given in the table
below.

===========  ==========  ============================================================
Check        Result      Figure
===========  ==========  ============================================================
slack        OPEN        setup -612.2 ps at SS (5,585 endpoints), output budget -304.5 ps, hold -123.1 ps at FF
electrical   OPEN        1,798 slew and 4 capacitance misses at SS
clocks       OPEN        30 port registers up to 129.5 ps from the mean arrival (limit 62.5 ps)
routing      OPEN        160 router violations, 156 of them within 10 um of the centre line
drc          OPEN        5 rules, 20 markers in 68 of 338 windows
lvs          OPEN        31 shorts
power        PASS        133.3 mW on the workload
ir           PASS        1.01% on VDD, 1.12% on VSS (limit 2%), at the 32 VDD and 36 VSS feed points
record       FAIL        the committed figures were the first run's
===========  ==========  ============================================================

Lock, design, bench, size, placement, structure, coverage, grid, crossings,
equivalence, mutants, macros, gate-level simulation, parasitics, corners,
RTL match, exceptions, constrained, sdc and goals pass, as in the first
run. The own checks gave the figures below.

================  ======  ===========================================================
Check             Result  Figure
================  ======  ===========================================================
xcheck_reset      PASS    no control output unknown after reset
scan_shift        PASS    48 chains shift in simulation of the routed netlist
check_scan        PASS    15,055 scan flops on 48 chains, at most 319 a chain
check_floorplan   PASS    50.9% at the start of placement, 55.5% routed, pins in order
check_sources     PASS    committed feed points equal the grid's
slvt_share        PASS    10.0% of 81,757 cells
clock_tree        FAIL    insertion 538.9 ps, skew 224.2 ps at SS, 2 of 20 macro leads in 40 to 60 ps
================  ======  ===========================================================

A second whole run on the same database with ``--record`` (45 minutes)
wrote this pass's figures into ``runs/signoff.csv`` and gave the same results
with the record check not applicable. Its verdict is SIGNOFF OPEN: every
failure is on the pending list.

::

   SIGNOFF OPEN ferrara_lks (not signed off): 22 passed; open: routing, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The routed clock tree again lost its balance in routing (skew 66 ps before
routing, 224 ps after), which with the unrepaired long wires gives most of
the timing misses.

7  Open
=======

The next pass should run the global-route repair stage, which this pass did
not, and let the router run to its default of 64 iterations, since eight left
160 violations and the last iterations took two to four minutes each. The
clock nets need a non-default rule and upper layers, routed ahead of the
signals, because the tree's skew grows by 158 ps in routing. The pin density
of the halves on M2 (section 4) and the ECO round on the routed database were
not worked on in this pass.

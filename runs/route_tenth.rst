.. ----------------------------------------------------------------------------
.. route_tenth.rst
.. Tenth pass: skid reply check, timed scan enable
.. ----------------------------------------------------------------------------

================================================
Tenth pass: skid reply check, timed scan enable
================================================

The pass lays out two changes made together at 9058fa7. The reply in each
channel's skid register is now checked in every cycle against its context's
pending and sequence bits, and a failed check is carried into R0, where the
reply is dropped. ``scan_en`` is no longer held by case analysis in the
shift mode but carries input delays against both clocks, in the shift
constraints and in the functional ones that the flow reads with the case
analysis lifted, so the placement stage's constraint check keeps no filter
for scan enable pins.

The machine was new, so every stage ran in a clean clone of 9058fa7 into an
empty folder, by ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record``.
The clone was brought to 79852ce before its sign-off step. The commits
between change only documents, the testbench, the reference model and the
shift constraints (section 3), none of them an input of a flow stage.
Two further ECO rounds were then tried in the same clone on ``8_final``
(sections 6 and 7); neither was kept, and ``8_final`` was signed off again
at 3f21791 (section 8).

1  Up to the main route
=======================

Synthesis gave 78,864 cells (74,566 on the eighth and ninth passes' RTL).
The skid check adds, for each of the four channels and each half, a read of
the 128 pending and sequence bits. The stages' own figures are given in the
table below, beside the ninth pass's.

=====================  ==========  =========  ========  ==========  ========
Stage                  Setup WNS   Setup TNS  Hold WNS  Ninth pass  Time
=====================  ==========  =========  ========  ==========  ========
Placement, repaired    +0.1 ps     0          +9.9 ps   +0.5 ps     10 min
Tree, before repair    -509.5 ps   -45.4 ns   -228.0    -438.5 ps
Tree, repaired         +19.2 ps    0          +2.8 ps   +23.7 ps    11 min
Global route           -12.9 ps    -0.30 ns   -7.0 ps   -14.0 ps    15 min
GRT repair, new route  -21.0 ps    -0.53 ns   +1.9 ps   +9.1 ps     18 min
=====================  ==========  =========  ========  ==========  ========

Setup is at SS and hold at FF. The ninth pass's column gives its setup at
the same stage, and the times are those of the stage files.

Global route had no overflow in any region, with 1,284,753 um of wire. The
placement stage's constraint check, without its filter for ``*/SE``, found
no unconstrained endpoint other than the scan inputs that the stitch joins
after it (15,063).

The main route, capped after iteration 12, left 70,158 violations after
iteration 0 and 1,090, 841, 704, 439, 381 and 167 after iterations 7 to 12
(4,658 s at 12 threads, 17.5 GB at its peak). ``6_final`` read setup
-116.8 ps (TNS 49.9 ns) and hold -2.1 ps at FF on its extraction
(ninth pass: -125.4 ps, -9.4 ps).

2  First ECO round
==================

The edit stage's Vt swaps took setup from -116.8 to -10.6 ps on the
estimate. repair_design added 143 buffers on 179 nets, the long-wire step
46 and the step for the round's own long nets 112 and 23 in two passes. No
register clock pin was over 64 ps at SS, so no trunk net was touched.
Hold repair added 342 buffers, and 1,201 nets lost their wires (248 s).

The router's first two sessions stopped in pin access with DRT-1231, each
after a few minutes::

   [ERROR DRT-1231] Pin g_pipe\[1\].u_issue.k4_data\[65\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_rpl\[3\].u_reply.head_data\[15\]$_DFF_P_/SE does not have access point

Both pins are scan enables, on nets (``net25787``, ``net25765``) that the
round did not change. The third session went from 26,519 violations after
iteration 0 to 100 after iteration 11 and 0 after iteration 21. Iteration
12 ran on one thread for about 40 minutes. The third session took 6,210 s,
and the router 1 h 53 min with the two stopped sessions (ninth pass: 49
minutes).

``7_routed`` read setup -120.5 ps (TNS 5.12 ns) and hold +4.0 ps at FF. The
worst path runs from ``g_pipe[1].u_issue.u_fifo.read_ptr[0]`` through the
read pointer's buffer tree and then through two of the round's own
buffers, ``eco_wire_buf_2829763`` (BUFx4f, 172.9 ps on 26.4 fF) and
``eco_span_buf_429785`` (103.2 ps), to
``g_chan[3].u_req.req_data[45]``::

     1   26.35   76.07  172.94 1525.65 v eco_wire_buf_2829763/Y (BUFx4f_ASAP7_75t_L)
     1   10.18   37.36  103.24 1628.89 v eco_span_buf_429785/Y (BUFx4f_ASAP7_75t_L)
                 45.46    9.48 1638.37 v g_chan[3].u_req.req_data[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               -120.49   slack (VIOLATED)

The swap stage swapped 266 cells and read -94.7 ps (TNS 0.36 ns), and the
guard's extraction agreed and kept all 266. ``7_final`` therefore reads
setup -94.7 ps and hold +4.0 ps at FF. As on the ninth pass, the round's
fixed BUFx4f on long wires sets the worst setup path.

3  Scan enable in the shift mode
================================

While the first round routed, sign-off's slack, SDC, constraint and
exception checks were run on ``6_final`` with a copy of the configuration
that names it (``--only slack,sdc,constrained,exceptions``). The SDC,
constraint and exception checks passed, and no hold item failed on
``scan_en``. One setup item failed on it::

   fail setup/shift/SS: -0.10684 ns (at least 0), scan_en to g_pipe[1].u_inflight.g_bank[0].g_slot[1].u_cg_slot.u_icg_copy1/SE; 109 of 50591 endpoints miss, by 4.737 ns in all

The path starts from the input delay that refers to ``pclk`` and ends at a
``clk`` clock gate, so the crossing bound of one core period applied, with
the reference pin's ``pclk`` latency (156.5 ps) and the 450 ps budget ahead
of a tree of 683 ps. Each input delay of ``scan_en`` stands for the
tester's timing against one test clock, so the pairs across the clocks are
not real paths. Since 90b1fe9 the shift constraints declare them false, and
the same run on ``6_final`` then passed ``setup/shift/SS`` (35 of 42 slack
items, the rest being the setup and hold items that the ECO rounds
repair). The functional constraints, which the flow reads with the case
analysis lifted, still hold the pairs across the clocks. That only
tightens the flow's own timing of the tree, and it was left as built, so
that this pass's stages stay up to date.

4  Second ECO round
===================

The second round ran on ``7_final`` and its extraction. Its edit stage's
Vt swaps read -14.2 ps on the estimate. It added 3 buffers in
repair_design, 3 long-wire and 3 span buffers and 23 hold buffers, moved no
clock pin, and took the wires of 151 nets (275 s). Its router finished in
one session, from 1,805 violations after iteration 0 to 0 after iteration 8
(854 s). ``8_routed`` read setup -15.7 ps (TNS 0.29 ns) and hold +5.0 ps at
FF. The swap stage swapped 343 cells to its margin of 20 ps and read -15.7
ps (TNS 0.04 ns), and the guard's extraction agreed, found no net without
wires and kept every swap. ``8_final`` reads setup -15.7 ps (TNS 0.04 ns)
and hold +5.0 ps at FF.

The pass's figures are given in the table below, beside the ninth pass's.

=======================  ====================  ====================
Database                 Tenth pass            Ninth pass
=======================  ====================  ====================
``6_final``              -116.8 ps, -2.1 ps    -125.4 ps, -9.4 ps
``7_routed``             -120.5 ps, +4.0 ps    -53.7 ps, -21.3 ps
``7_final``              -94.7 ps, +4.0 ps     -36.9 ps, -21.3 ps
``8_final``              -15.7 ps, +5.0 ps     -27.3 ps, +5.0 ps
=======================  ====================  ====================

Each entry gives setup at SS and hold at FF on the flow's extraction.

5  Sign-off
===========

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in the pass's clone
ran the sign-off command on ``8_final`` at 79852ce (about 27 minutes)::

   SIGNOFF FAIL ferrara_lks (not signed off): 26 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

* slack: 41 of 43 items pass, hold at every corner in both modes and every
  shift-mode item with the timed ``scan_en`` among them. ``setup/func/SS``
  fails at -15.7 ps on 5 of 34,135 endpoints (0.0425 ns in all), from
  ``g_rpl[1].u_reply.head_tag[4]`` to the enable of
  ``g_rpl[2].u_reply.u_cg_port.u_icg_copy1``. The pending row was keyed
  ``setup/func/ss``, which matches no item, because the items name the
  corner in capitals::

     fail pending/setup/func/ss: nothing fails under the pending row ferrara_lks:slack:setup/func/ss: remove the row

  The row is now keyed ``ferrara_lks:slack:setup/func/SS``.
* rebuilt: the committed views were still the ninth pass's. The views of
  this run were committed at 099758d.
* routing, DRC, LVS, clocks, electrical, constrained, exceptions, SDC,
  IR, power (137.0 mW), bench, gatesim, coverage, mutants, equivalence,
  crossings and the rest pass. Lock is not applicable in the clone, which
  has no locked copy beside it.

``signoff run signoff/ferrara_lks.toml --only slack,rebuilt -j 8`` was then
run on the same ``8_final`` in the pass's clone at 3661220, with the row
keyed by the item and the views committed::

   PASS  rebuilt      3 of 3 items passed, 2 s
   OPEN  slack        41 of 42 items passed, 447 s
           fail setup/func/SS: -0.015718 ns (at least 0), g_rpl[1].u_reply.head_tag[4]$_DFF_P_/QN to g_rpl[2].u_reply.u_cg_port.u_icg_copy1/ENA; 5 of 34135 endpoints miss, by 0.0425 ns in all [open: ...]
   SIGNOFF PARTIAL ferrara_lks (not signed off): 1 passed; open: slack; not run: ...

So the setup miss is open under its own row, and every other slack item
passes.

Own checks: ``xcheck_reset``, ``scan_shift``, ``check_scan``,
``check_floorplan``, ``check_sources``, ``slvt_share`` (10.8% SLVT) and
``check_lef`` pass. ``clock_tree`` fails on the macro clock leads alone:
insertion 359.6 ps and skew 77.3 ps at SS pass (ninth pass: 388.3 and
107.5 ps, with the trunk rerouted by a pin move that this pass did not
need), and 14 of the 20 leads at FF lie outside 40 to 60 ps (19.0 to 71.3
ps).

6  Third ECO round
==================

The third round (e5e4d5d, ``flow/eco_size.tcl``) ran in the pass's clone
on ``8_final`` and its extraction, with 8 threads for its edit stage and
12 for the rest (``make signoff NUM_THREADS=12``). Its edit stage swapped
to SLVT the five clock gates whose enables missed setup, which took the
worst path from -15.7 to -9.5 ps (ICGx3's library setup on that path from
54.5 to 48.2 ps), and sized up 34 cells to a margin of 20 ps with clock
reconvergence pessimism removed, which read +19.5 ps with the changed nets
estimated from placement and hold +5.0 ps at FF. No slew or capacitance
violator was reported, 74 nets lost their wires (222 s), and the router
went from 1,588 violations after iteration 0 to 0 after iteration 6 in one
session (1,110 s).

Trial sessions on ``8_final`` with the clock gates swapped chose the
margin: with clock reconvergence pessimism removal off, sizing resized 207
cells at a margin of 20 ps (+22.9 ps on the estimate) and 103 at 5 ps
(+23.8 ps); with it on, 33 at 10 ps (+10.1 ps). A trial with sizing and
buffering in one sequence stopped with RSZ-0074 (a buffering tree built
from the global routes found 1 of 4 pins of ``_029909_``), and the stage's
first run, with ``repair_design`` after the sizing, stopped the same way on
``net17819``: a resized cell's pins no longer meet its nets' routes. The
stage therefore adds no buffer.

``9_routed`` read setup -15.3 ps (TNS 0.04 ns) and hold +5.0 ps at FF: the
sizing's estimate was not borne out. The worst path, now from
``g_rpl[1].u_reply.head_tag[5]`` to the same clock gate enable, crosses
the die three times, and three of its wires took most of the time::

     26   70.73   28.00   35.63  503.41 v place24047/Y (BUFx16f_ASAP7_75t_SL)
      2   10.93   36.12  120.04  623.45 v _082196_/Y (AND2x4_ASAP7_75t_SL)
      3   48.46   20.80   29.27  684.14 v place21266/Y (BUFx10_ASAP7_75t_SL)
      1    0.78   24.85  153.99  838.13 v _107293_/Y (OA21x2_ASAP7_75t_SL)
     10   56.85   51.80   36.61 1138.52 v place19347/Y (BUFx12_ASAP7_75t_SL)
      2    1.25   22.47  103.20 1241.72 v _124728_/Y (OR3x2_ASAP7_75t_SL)

``place21266`` stands at x 144 um and its three loads at x 35 to 50 um,
``place19347`` at x 54 um and ``_124728_`` at x 181 um. The swap stage
swapped 102 cells and read -6.8 ps (TNS 0.02 ns), and the guard kept all
of them. ``9_final`` reads setup -6.8 ps and hold +5.0 ps at FF.

Its final stage's report showed four loads of ``net22892`` (``place22892``,
a BUFx5) at up to 322.1 ps of slew against the limit of 320 ps, none of
them in ``8_final``. The round does not judge slew after routing, and
sign-off on ``9_final`` (e5e4d5d, ``make signoff``) failed its electrical
check on them::

   FAIL  electrical   11 of 13 items passed, 497 s
           fail slew/func/SS: 4 pins over; worst _102192_/A 0.3221 ns (at most 0.32), _102189_/A1 0.322 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 501 s
           fail setup/func/SS: -0.006758 ns (at least 0), g_rpl[1].u_reply.head_tag[5]$_DFF_P_/QN to g_rpl[2].u_reply.u_cg_port.u_icg_copy1/ENA; 6 of 34135 endpoints miss, by 0.01677 ns in all

7  Fourth ECO round
===================

The fourth round (2b2cc80, ``flow/eco_repeat.tcl``) ran on ``9_final``
and its extraction, with 6 threads. It traced the worst path of each of
the 25 endpoints within 20 ps of missing setup at SS and put a repeater
(BUFx6f, SLVT) halfway between the driver and the loads of each wire whose
delay exceeded 30 ps over more than 30 um, taking the critical loads and
every load of the net that lay nearer to them than to the driver, and one
on ``net22892`` for its four slew misses: 10 repeaters on 10 nets, which
read +22.9 ps with the new nets estimated from placement (126 s, 20 nets
without wires). The repeaters were legalized within 9 um of their
locations. The router went from 775 violations after iteration 0 to 0
after iteration 5 in one session (1,070 s).

``10_routed`` read setup -191.4 ps (TNS 104.1 ns) and hold +5.0 ps at FF.
The worst path runs through three of the new repeaters::

     8   45.52   19.17   32.03  499.84 v place24047/Y (BUFx16f_ASAP7_75t_SL)
    19   49.20   42.97   65.42  565.26 v eco_repeat_buf_030290/Y (BUFx6f_ASAP7_75t_SL)
     2   23.14   45.79  151.60  716.86 v _082516_/Y (OR2x6_ASAP7_75t_SL)
     1   24.82   17.03   26.54 1283.16 v place18910/Y (BUFx10_ASAP7_75t_SL)
     1   23.00   30.20   81.95 1365.11 v eco_repeat_buf_330293/Y (BUFx6f_ASAP7_75t_SL)
     2    3.74   29.44  102.17 1467.28 v _123454_/Y (AO22x2_ASAP7_75t_SL)

The repeater on ``net24047`` took 19 of its 26 loads, spread over about
40 by 40 um, and a BUFx6f drives them where a BUFx16f drove the whole net.
On ``net18910``, whose one load had 45.6 ps of wire on ``9_final``, the
repeater's stage and the load's stage took 82.0 and 102.2 ps. Why the new nets came out that slow was not traced further:
their routes and extracted resistance were not read. The round was
stopped before its swap stage, and the flow went back to two rounds
(3f21791).

8  Sign-off of 8_final at 3f21791
==================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in the pass's clone
at 3f21791 rebuilt the views from ``8_final``, which matched the committed
ones, and ran the sign-off command on ``8_final`` (about 40 minutes)::

   OPEN  slack        41 of 42 items passed, 653 s
   SIGNOFF OPEN ferrara_lks (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, levels, faults, record

* slack: ``setup/func/SS`` misses by 15.7 ps on 5 of 34,135 endpoints
  (0.0425 ns in all) under its pending row; hold passes at every corner in
  both modes (worst +4.6 ps), and so does every shift item.
* rebuilt, electrical, routing, DRC, LVS, clocks, IR (1.01% on VDD, 1.00%
  on VSS), power (137.0 mW), SDC, constrained, exceptions and the function
  checks pass. Lock is not applicable in the clone; ``signoff lock`` in the
  project's own checkout passes.

Own checks: every one passes except ``clock_tree``, whose figures equal the
first sign-off run's (insertion 359.6 ps and skew 77.3 ps at SS pass, 14 of
the 20 macro clock leads at FF outside 40 to 60 ps), under its pending row.
SLVT is 10.8% of 86,644 cells, and ``check_scan`` finds 15,063 scan flops
on 48 chains.

9  What was not done
====================

* The functional constraints still time ``scan_en`` across the clocks in
  the flow. The shift constraints' bound of one shift period was not
  carried into them, so that this pass's stages stay up to date.
* The first round's fixed BUFx4f on long wires again set its worst path,
  and the second round recovered it. Sizing that buffer to its loads was
  not tried.
* The ECO router's first sessions still stop with DRT-1231 on untouched
  scan enable pins, and one iteration of the third session ran on one
  thread for about 40 minutes.
* The setup miss lies on a path that crosses the die three times, from
  one channel's reply head tag to another channel's reply port clock
  gates. The ECO rounds cannot shorten it; placing that logic together, or
  a register on the path in the RTL, was not tried on this pass.
* The third round's sizing was judged on placement estimates of the nets
  that it changed, which the routed extraction did not bear out, and its
  rerouted nets can break slew. The fourth round's repeaters were not
  sized to their loads, and the routes of its new nets were not read.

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

6  What was not done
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

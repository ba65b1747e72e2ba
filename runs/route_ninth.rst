.. ----------------------------------------------------------------------------
.. route_ninth.rst
.. Ninth pass: hold guard, long new nets, second ECO round
.. ----------------------------------------------------------------------------

=======================================================
Ninth pass: hold guard, long new nets, second ECO round
=======================================================

The machine was replaced, so every stage was built again, as a clean clone
into an empty folder. Synthesis to the GRT repair ran at f2e1013 with 8
threads (``make build/flow/5_2_grt_repair.odb NUM_THREADS=8``), and every
later stage at 12 threads: the main route, the final stage and the first
ECO round at 3fb8bcc (``make build/flow/7_final.odb``), the second round at
7908e7b with the swap stage of 02abef4 (``make build/flow/8_final.odb``),
and the sign-off run at 9e6e4a5. The inputs of the stages up to the GRT
repair are the same at f2e1013 and 3fb8bcc.

1  Up to the main route
=======================

Every stage up to the GRT repair gave the eighth pass's figures exactly
(runs/route_eighth.rst, section 4), in 52 minutes against about 80:

==========================  =========  ===========  =========
Stage                       Setup WNS  Setup TNS    Hold WNS
==========================  =========  ===========  =========
Placement, repaired         +0.5 ps    0            +10.0 ps
Tree, repaired              +23.7 ps   0            +0.5 ps
Global route                -14.0 ps   -0.28 ns     -4.4 ps
GRT repair, legalized       +9.1 ps    0            -1.1 ps
==========================  =========  ===========  =========

The main route now stops after iteration 12 by default (4e36008). Its
violations after iterations 0 to 12 were those of the eighth pass,
61,741 / 21,808 / 19,915 / 3,620 / 1,599 / 1,153 / 846 / 688 / 493 / 433
/ 242 / 126 / 90, and it ended with 90 markers, no unrouted net and no
antenna violation after 3,962 s. The final stage read the eighth pass's
-125.4 ps setup at SS and -9.4 ps hold at FF on its extraction.

2  First ECO round
==================

The round of 3fb8bcc adds three changes to the eighth pass's round:

* each cell that the round adds, and whose output net has a load more than
  50 um from it, gets a BUFx4f halfway to those loads, for at most three
  passes (b573faa), since the worst routed slew pin of the eighth pass
  (0.738 ns) lay behind one of repair_design's own buffers that its
  estimate read under the limit;
* the swap stage keeps every cell other than a register that lies on an FF
  hold path within 20 ps of a miss from its repair (dont_touch), and hold
  after the swaps is judged in a stage of its own on a new extraction
  (b573faa);
* register clock pins are moved at 64 ps at SS instead of 66 (3fb8bcc).

Figures from the round's logs (the edit stage's log was overwritten by a
stopped make run later, so its lines here are those read during the run):

* edit: Vt swaps -125.4 to -15.8 ps; repair_design 129 buffers on 123
  nets; 23 long-wire buffers (estimate +11.3 ps); 81 and 10 buffers on
  long new nets in two passes; one clock pin moved,
  ``u_egress.read_bank[0][4]`` from ``clknet_4_8__leaf_net25272_regs`` to
  ``clknet_leaf_143_net25272_regs``; 414 hold buffers (hold -23.4 to
  +5.0 ps on the estimate); 1,211 nets' wires removed; 248 s;
* router: the first session stopped with DRT-1231 at
  ``g_pipe[1].u_issue.u_fifo.g_slot[2].data[123]$_DFF_P_/D`` after 16,108
  and 2,289 violations (9 minutes), as on the eighth pass; the second gave
  16,108 / 2,297 / 1,582 / 527 / 247 / 176 / 130 / 110 / 70 / 59 / 40 /
  34 / 34 / 1 / 1 / 1 / 1 / 1 / 1 / 1 and 0 after iteration 20 (40
  minutes, 17.3 GB at its peak), clearing the main route's 90 markers;
* ``7_routed``: setup -53.7 ps (TNS 0.80 ns), hold -21.3 ps at FF (TNS
  0.25 ns), 16 slew pins (160 after the eighth pass's round, 53 after its
  second);
* swaps: 2,004 cells kept, 188 swapped, none resized; the session read
  setup -36.9 ps.

3  Wires lost in the swap stage
===============================

As landed at b573faa, the swap stage saved its own database, and the guard
and the final stage read that. The guard's extraction then read setup
+1.8 ps and hold -21.1 ps, and a second round was built on that
``7_final`` (7908e7b). Sign-off's LVS on the second round's database
stopped the run::

   FAIL  lvs          6 of 7 items passed, 321 s
           fail opens: 654 of 84788 nets open: rpl3_data[34] (hold25822/A on M1 at 225.270 1.962 um does not reach port rpl3_data[34]), ...

A count of the nets with two pins or more and no wire, on each database
of the round: 0 in ``7_eco`` and ``7_routed``, 552 in ``7_swap`` and
``7_final``, 0 in the second round's ``8_eco``, 654 in its ``8_final``.
The swap repair needs the incremental global route, and ending it took up
the detailed wires of the swapped cells' nets. The final extraction timed
those nets with pin loads alone (the buffer ``eco_wire_buf_328248``
drove 18.2 fF of its 30 loads on ``7_final``, and 41.5 fF once the second
round had routed the net again), which made setup look 38.7 ps better,
and a hold path through such a net look worse. The eighth pass's gap between the swap session (+4.5 ps of
hold) and its final extraction (-14.1 ps), left unexplained there, has
the same cause.

Fix (060379c): the swap stage saves only its list of swaps. The guard
reads ``7_routed``, gives the listed cells their new masters, stops if any
net has lost its wires, extracts, and writes the swaps that it keeps; the
final stage applies them to ``7_routed``. Run again from ``7_routed``:

* guard: 188 swaps applied, no net without wires; setup -36.9 ps (TNS
  0.39 ns), hold -21.3 ps at FF, on paths without a swapped cell, so all
  188 were kept;
* ``7_final``: setup -36.9 ps, hold -21.3 ps, 16 slew pins.

The swap session's own figures (-36.9 ps) now equal the extraction's.

4  Causes of the first round's misses
=====================================

Hold. The worst hold paths end at registers under ``clkbuf_leaf_143`` and
``clkbuf_leaf_147``, the leaves of the trunk net that lost the moved clock
pin. The pin move changed the trunk's pins, so the round removed its wires
and routed it again. From the DEFs of ``6_final`` and the first
``7_final`` (the trunk was not among the swap stage's lost nets):

=====================================  ======  ======  ======  ======  ======  ======  =========
``clknet_4_8__leaf_net25272_regs``     M2      M3      M4      M5      M6      M7      Total
=====================================  ======  ======  ======  ======  ======  ======  =========
Main route (``6_final``)               0.4     1.5     1.3     1.7     51.7    88.1    144.8 um
First round (``7_final``)              16.8    19.6    33.5    85.7    6.5     30.1    192.3 um
=====================================  ======  ======  ======  ======  ======  ======  =========

The rerouted trunk is a third longer and lies largely on M2 to M5, where
the clock's layers are M4 to M7, and ``clkbuf_leaf_147`` went from 48.7
to 77.4 ps at FF. On ``6_final`` the path from input ``ctx_in_profile[4]``
to ``u_ingress.current_profile[4]`` read +9.5 ps of hold at FF, and -21.1
ps after the round, with the same data path. The round's hold repair ran
on the estimate of the trunk, before its new wires.

Setup at the ports. The SDC refers each port budget to the register
nearest the mean clock arrival (``at_mean_arrival``), taken over every
corner loaded. The flow times SS and FF in one session, and sign-off one
corner at a time, so the two choose different registers. A run of
sign-off's slack, clocks and electrical checks on the first ``7_final``
(``signoff run --only slack,clocks,electrical`` on a copy of it) read the
path from ``rpl3_data[34]`` at -14.7 ps where the flow read +1.8 ps, with
equal data delays: the flow's reference clock pin (in ``g_bank[2]``) read
331.7 ps at SS, and sign-off's (in ``g_pipe[1].u_issue``) 348.2 ps.
Internal hold paths agreed (``u_rst_core.rst_early`` at -17.65 ps in
both). The same run passed every clock item; the swap stage's lost nets
held no clock net.

5  Second ECO round
===================

The round (7908e7b, ``$(call eco_round,8,7_final)`` in the Makefile) runs
the same scripts on ``7_final`` and its extraction, and the sign-off reads
its ``8_final``. Its swap stage repairs setup to a margin of 20 ps
(02abef4), which covers the reference gap above; the first round's swaps
keep no margin, so that its stages stay as they ran. Its first build, on
the ``7_final`` with lost wires, is the one that sign-off's LVS stopped
(section 3). Built again at 060379c on the corrected ``7_final``:

* edit: setup -36.9 ps before and after its Vt swaps; repair_design 3
  buffers on 5 nets; 2 long-wire buffers; 3 buffers on long new nets; no
  clock pin moved; 52 hold buffers on 46 endpoints (-21.3 to +5.0 ps on
  the estimate); 122 nets' wires removed; 237 s;
* router: 1,463 / 244 / 118 / 6 / 1 / 1 and 0 after iteration 6, 591 s,
  in one session;
* ``8_routed``: setup -27.3 ps (TNS 0.29 ns), hold +5.0 ps at FF, no slew
  pin over the limit;
* swaps: 1,901 cells kept, 200 swapped (one hold buffer sized up by the
  repair and put back); the session read -27.3 ps, and so did the guard's
  extraction, which found no net without wires and put nothing back;
* ``8_final``: setup -27.3 ps (TNS 0.29 ns), hold +5.0 ps at FF, no slew
  pin over the limit in ``8_final_drv.txt``, no net without wires.

The worst setup path runs from ``g_rpl[1].u_reply.head_tag[3]`` to
``g_pipe[0].u_inflight.g_bank[0].g_slot[0].data_q[114]``, as on
``7_final``, through ``eco_wire_buf_328248``: a BUFx4f that the first
round's long-wire step put on a net of 30 loads (41.5 fF, 99.9 ps at SS).
Most cells on the path are already SLVT, so the swaps could not recover
it.

The guard's wire check was run once on the lost-wire ``7_swap`` (as the
routed database of a round numbered 9, with no swaps) and stopped with
``GUARD: 552 nets without wires``.

6  Sign-off
===========

``make views_commit`` (views committed at acc2c30), then ``make signoff
NUM_THREADS=12 SIGNOFF_FLAGS=--record`` at acc2c30 in the pass's clone,
every stage up to date (``signoff.log``, about 30 minutes for the sign-off
command)::

   SIGNOFF FAIL ferrara_lks (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, levels, faults, record

* slack: setup -27.3 ps at SS in func, 12 of 34,070 endpoints, 0.292 ns
  in all, from ``g_rpl[1].u_reply.head_tag[3]`` to
  ``g_pipe[0].u_inflight.g_bank[0].g_slot[0].data_q[123]``; every other
  item passes, hold at every corner in both modes among them;
* electrical: every slew, capacitance and port-buffer item passes, and the
  check fails only on its pending row, under which nothing fails any more
  (the row is removed);
* clocks: all 16 items pass, the register clock pin of the eighth pass
  among them;
* routing, DRC, LVS (no open net), IR, power (136.8 mW), bench, gatesim,
  coverage, mutants, equivalence, crossings and the rest pass;
* lock is not applicable in the pass's clone, which has no locked copy
  beside it; ``signoff lock`` in the project's checkout passes.

Own checks: ``xcheck_reset``, ``scan_shift``, ``check_scan``,
``check_floorplan``, ``check_sources``, ``slvt_share`` (12.5% SLVT) and
``check_lef`` pass. ``clock_tree`` fails: insertion 388.3 ps at SS passes
against 450 ps, but skew is 107.5 ps at SS against 80 ps, and 9 of the 20
macro clock leads at FF lie outside 40 to 60 ps (25.5 to 65.6 ps). The
skew was not broken down by leaf; the trunk net of section 4, whose leaves
came 29 ps later after the first round, is the first suspect.

7  What was not done
====================

* A moved clock pin's trunk net is routed again off its layers, which
  caused the first round's hold misses; the second round repairs only
  their effect. Keeping the trunk on the clock layers, or moving the pin
  without removing the trunk's wires, was not tried.
* The long-wire buffer is a BUFx4f whatever the load, and the worst setup
  path of ``8_final`` runs through one that drives 30 loads; a buffer
  sized to its loads was not tried.
* The flow's port budgets still follow the two-corner reference; the
  second round's margin covers the gap on this pass only. Timing each
  corner in a session of its own in the swap stage was not tried.
* The ECO router's first session stops with DRT-1231 at the same pin as on
  the eighth pass; it cost 9 minutes here.
* The cause of the clock skew of 107.5 ps at SS was not traced; the
  clock-tree figures of the eighth pass's routed database were never
  measured, so there is no figure to compare with.

# Ferrara-LKS

Ferrara-LKS is the banked lookup scheduler of one packet-engine cluster of a
1 Tb/s network processor. It stores up to 256 packet contexts in four banks
of two-port SRAM, walks each context through a profile of up to eight lookups
on four shared table engines over credit-based request channels, merges the
out-of-order replies into the context under byte masks, and returns finished
contexts in arrival order. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V,
100 C) with 20 SRAM macros, built from hand-written SystemVerilog by the
project's own Yosys and OpenROAD scripts.

![Routed block](runs/ferrara_lks_route.png)

The picture shows the routed block after the ECO round of the eighth pass
(built at commit 503a323, round at 3b7c6f4, signed off at d3b14fc; die,
macros dark, standard cells blue, fillers left out). The context store
sits in the north centre, the two profile copies in the north corners, and
the 1,529 fabric pins along the south edge.

## Release

Release 1.0 is tagged `v1.0`. The block is **not signed off**: the
clean-checkout run of the release ends SIGNOFF OPEN, with setup and hold
slack and slew open on its routed database and every other sign-off check
passing, and the project's own clock check fails on the macro clock leads.
The tag marks the commit that adds the release's records to 998b11f; RTL,
constraints, flow and sign-off configuration are those of 998b11f.

The release pass is a clean clone at commit ec0190e built into an empty
folder with 12 threads (`make views NUM_THREADS=12 DRT_END_ITER=9`,
runs/route_fifth.rst). Its router converged to no violations in ten
iterations (88 minutes). Its views were committed at 60f9fb4 and the pending
list brought to its figures at 998b11f. The sign-off run of the release is
`make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record` in that clone at
998b11f, on the same build, whose stages were all up to date. It ends SIGNOFF OPEN: 27 checks pass
(routing, DRC, LVS, clocks, IR and power among them), slack and electrical
are open on the pending list, and of the own checks only `clock_tree` fails.

## Since release 1.0: the ECO round in sign-off

`make signoff` now runs the ECO round (`make eco`) on the routed database
and signs off its result, `7_final`; the hand-off views come from it too
(runs/eco_round.rst). The last whole run, the ECO pass, is `make signoff
NUM_THREADS=12 SIGNOFF_FLAGS=--record` at bcdf456 in a clean clone, on a
copy of the release pass's build folder, in which every stage up to
`6_final` was up to date by content; the flow of the commits after it is
that of bcdf456. The round swaps threshold voltages for setup, repairs slew
and hold with new buffers, and routes only the changed nets (722). It ends
SIGNOFF FAIL only on `rebuilt`, because the committed views were those of
the release pass until they were copied from that run's build afterwards
(`signoff run --only rebuilt` then passes), and OPEN on slack and
electrical; 26 checks pass, hold at every corner among them.

What remains (each stands in `signoff/pending` with its figure and cause):

- setup at SS, -72.4 ps on 44 of 34,159 endpoints (1.15 ns in all), from
  -107.2 ps on 2,020 in the release pass. The worst path enters at
  `rpl3_data[48]` with its 650 ps input budget and runs through a hold
  delay cell behind the port and a long wire of the round's slew repair.
  Hold passes at SS, TT and FF (+0.2 ps at FF);
- electrical: 248 pins over the 320 ps slew limit at SS (707 in the release
  pass); the round repairs the 102 nets that it sees on the flow's
  extraction, and sign-off counts more. Sign-off's `port_buffers` item also
  fails: five scan inputs meet their chain's first flop with no buffer
  between, and one scan output shares its flop's output with logic,
  because the scan stitch joins chains to ports after placement buffered
  them. This item failed in the release pass too and was not
  named in its pending row. The stitch buffers every scan port since
  1070004 (sixth pass, below); no sign-off run has yet read a database
  built with it;
- 12 of the 20 macro clock leads lie outside 40 to 60 ps at FF (own
  `clock_tree` check, from -9.9 to 65.0 ps; 11 in the release pass); the
  tree's insertion (360.2 ps) and skew (76.3 ps) pass;
- the bench run `apb_boundary` failed: a write whose setup phase is sampled
  at the pclk edge at which the APB internal reset asserts was performed but
  ended with `pslverr`, against the Interface Specification, section 8.3.
  Fixed in the RTL at f7dc67a (seventh pass, below); the run is in the bench
  list and passes.

Tried and not kept (runs/eco_round.rst): the round with every repair move
(f5261ef) rerouted 2,686 nets and read -213.6 ps extracted; the round with
macro clock taps and port buffers (798b429) stopped in the router with
DRT-1231 on the scan enable pin of a flop that the round did not move. The tap search stays as a probe
(`make macro_clock_taps`): on the release pass's database it plans all 20
macro leads within the window.

The hand-off views committed under `views/` (LEF abstract, Liberty at SS and
FF) come from the ECO pass's `7_final`. Chip integration reads
doc/integration.rst.

## Sixth pass: scan port buffers at the stitch

The machine was replaced and every stage was built again, as a clean clone
into an empty folder with 12 threads (`make final NUM_THREADS=12
DRT_END_ITER=9`, runs/route_sixth.rst). Synthesis, floorplan and global
placement ran at f13ba2a, whose inputs to them are those of 1070004; every
later stage ran at 1070004, which gives each scan port that the stitch
joins to a chain a buffer of its own (96 buffers), so that the cause of the
`port_buffers` miss is removed where it arises. From the stitch to the
final database the pass took 77 minutes. Its figures: setup +17.1 ps after
the tree's repair, -15.1 ps on global route with no overflow, -0.8 ps after
the GRT repair, and -104.8 ps (TNS 45.1 ns) routed on its extraction, hold
-9.5 ps at FF; the router stopped at its cap of ten iterations with 24
violations, which the ECO round's router takes up.

The worst 20 routed endpoints all pass through three high-fanout nets
(98, 34 and 25 loads), each with one wire of 75 to 88 ps to a far load. A
new probe (`make rc_correlation`) fits per-layer wire RC to the extraction:
it holds 16.8% more wire capacitance than the platform's `setRC.tcl` values
on the same routed lengths, which accounts for about a fifth of the
routed loss (placement estimate +2.2 ps with setRC, -21.5 ps with the fit,
-104.8 ps extracted on the same database). A trial with the fitted values
was taken to the GRT repair only (-25.8 ps there) and is not part of the
flow.

Five ECO rounds on this pass stopped or stalled in the router: every one
stopped in its first iteration with DRT-1231 on the same two scan enable
pins, and a router started again in the session that had stopped stalled
at 15,000 to 42,498 violations. Since c22b644 the round's router runs in
sessions of its own, each started on the database that the last one saved
with the named pin's net unrouted. That round (829 Vt swaps, 95 slew
buffers, 330 hold buffers, 841 nets routed again) took its third session's
router from 24,536 violations to 0 in 31 iterations (61 minutes), and its
final stage read setup -40.4 ps and hold +3.9 ps on the new extraction.
The rounds with macro clock taps (the tap stage planned all 20 leads within
40 to 60 ps, with 18 taps) used the old retry and were stopped, so the taps
remain unrouted. A slew margin of 30% in the round's repair made 1,033
buffers where none made 95, and its router did not converge; the round
repairs slew without margin.

The sign-off run of the sixth pass is `make signoff NUM_THREADS=12
SIGNOFF_FLAGS=--record` at eb6e6f6 in the pass's clone, whose stages were
all up to date (the views committed at eb6e6f6 come from its `7_final`).
It ends SIGNOFF OPEN: 27 checks pass (routing, DRC, LVS, clocks, IR and
power among them, and `electrical`'s `port_buffers` item now too), slack
and electrical are open on the pending list, and of the own checks only
`clock_tree` fails. Setup misses by 40.4 ps at SS on 85 of 34,159
endpoints (1.19 ns in all; -72.4 ps on 44 in the ECO pass), all on the
reply tag's high-fanout nets; hold passes at every corner (+3.9 ps at FF,
+9.5 at TT, +14.3 at SS); 202 pins are over the slew limit at SS (248 in
the ECO pass), the worst the scan enable of a clock gate copy (0.434 ns);
13 of the 20 macro clock leads lie outside 40 to 60 ps at FF (-8.4 to
65.9 ps), with insertion 363.9 ps and skew 77.4 ps passing.

## Seventh pass: the APB boundary fix, a fanout limit and the global-route reserve

Record: runs/route_seventh.rst.

- RTL (f7dc67a): the APB slave raises no request at the pclk edge at which
  its internal reset asserts, so a write whose access phase begins in the
  reset waits and is performed once after the release (Interface
  Specification, section 8.3). The bench run `apb_boundary` passes and is in
  the bench list (twelve runs); sign-off's lock, design, bench, coverage
  and mutant checks pass at f7dc67a, and so does the four-state reset check.
- Flow (7f76087): every repair keeps a signal net to at most 24 loads, set in
  the flow's sessions only. On the new netlist it took global route from
  -380.0 ps (no limit) to -291.0 ps.
- Flow (054a5f6): global route keeps 15% of M2 and M3 in reserve and 5% of M4
  to M7, where it kept 15% of every layer. The new netlist's global route
  had detoured critical nets round horizontal congestion (one 81 um net
  routed to 50 fF and 330 ps); with the upper layers' reserve at 5% it reads
  -12.3 ps with no overflow (was -291.0 ps with 17 overflowing gcells), and
  -10.0 ps after the GRT repair and its whole new route.
- Trials not kept: the fitted wire RC with the fanout limit (global route
  -735.6 ps, 186 overflowing gcells); timing-critical nets first in global
  route (no change); a second ECO round with the macro clock taps on the
  sixth pass's database, which brought 17 of 20 macro leads into 40 to 60 ps
  but left skew at 82.6 ps and hold at -20.6 ps at FF.

The pass with both flow changes (placement and tree at 7f76087, global
route and its repair at 054a5f6) went on to detailed routing, which
converged far more slowly than the sixth pass's: 481 violations after
iteration 11 and 417 after iteration 12, against 24 after iteration 9 on
the sixth pass, with its later iterations taking up to 12 minutes each. It
was stopped there, and the router saves nothing before it ends. So no
routed database, ECO round or sign-off run of the RTL at f7dc67a exists:
every sign-off figure below is still that of the sixth pass, built from the
RTL before f7dc67a, and sign-off's equivalence and gate-level checks have
not yet read the new RTL's netlist. CI runs of `.ci/run` from clean
clones with an empty HOME passed all six parts at 054a5f6 (658 s) and at
7616e4f (692 s).

## Eighth pass: M4 reserve, fanout limit withdrawn, spreading in the ECO round

Record: runs/route_eighth.rst.

- Flow (98e06de): global route keeps 15% of M2 to M4 in reserve and 5% of
  M5 to M7. With M4 at 5% the router had stalled south of bank 1; with 15%
  its violations after iteration 11 fell from 481 to 278, but it stopped
  making progress at 119 after iteration 15.
- Flow (503a323): the fanout limit of 7f76087 is withdrawn. With the new
  reserve the pass without it reads +9.1 ps, TNS 0 and hold -1.1 ps after
  the GRT repair, against -10.0 ps with the limit, with 2.9% less wire and
  158 um2 less cell area.
- Trial not kept: binding each half's `g_pipe` cells to its side of the
  centre line for global placement. The placer keeps every other cell out
  of a region and counts the macro keep-outs against it, so it stopped
  with GPL-0301 (138% to 148% utilization).
- Flow (80edf1b): the ECO round gives the cells round the main route's
  remaining violation markers one more site of padding and leaves them
  free in legalization, and its router takes an iteration cap
  (`ECO_DRT_END_ITER`) as the main route does.

The pass of 503a323 (clean clone, empty folder, 8 threads to the GRT
repair, then the main route at 12 threads capped at 15 iterations) repeats
the trial's figures exactly up to the GRT repair: setup +23.7 ps after the
tree's repair, -14.0 ps on global route with no overflow, +9.1 ps after the
GRT repair. The main route left 61,741 violations after iteration 0 and
433, 242, 126, 90 and 67 after iterations 9 to 13, all within x 140 to
170 um and y 10 to 40 um south of bank 1, and 55 at its cap after
iteration 14, which ran on one thread for 70 minutes (3 h 48 min of
detailed routing in all). Routed setup read -125.4 ps on the extraction.
The ECO round's Vt swaps took it to -16.0 ps (TNS 0.16 ns) before its
slew and hold buffers, and the round spread 1,758 cells round the 55
markers and removed the wires of 3,075 nets for its router, which was
stopped in its fourth iteration at about 55,000 violations. A CI run of
`.ci/run` from a clean clone at 70fb312 with an empty HOME passed all six
parts in 1,330 s beside these runs.

The ECO round without the spreading (3b7c6f4, spreading optional and off)
on the same `6_final`: Vt swaps to -16.0 ps, 129 slew and 413 hold
buffers, 1,070 nets rerouted; its router's first session stopped with
DRT-1231 and its second converged to 0 violations after 17 iterations (69
minutes), clearing the main route's 55 markers. Routed setup read -66.4 ps
and hold +3.7 ps. The sign-off run at d3b14fc ends SIGNOFF FAIL: clocks
fails on one register clock pin at 62.1 ps against 60 ps at TT (a register
hung on a trunk net), slack is open at -82.8 ps (33 endpoints, from input
`res_out_ready`), electrical at 146 slew pins at SS (19 long nets that
repair_design judged on its lighter estimate); routing, DRC, LVS, IR,
power and the function checks pass. Fixes for each
(runs/route_eighth.rst, sections 6 and 8): long-wire buffers on the loads
that the extraction shows over the slew limit, and Vt swaps on the routed
round's own extraction with a hold guard (both at 5bd0ac8; on the d3b14fc
database by hand: no slew pin left on the estimate, setup -66.4 to +12.2
ps on the session's own timing), and moving a register clock pin over 66
ps at SS to the nearest leaf net of its tree (not yet routed). The round
at 5bd0ac8 to 58c8bd1 routed to 0 violations and its swaps reached +15.8
ps on the final extraction, with hold -14.1 ps at FF (section 8). Two
trials against the box south of bank 1 (section 7): a global-route region
adjustment overflowed by 2,505 tracks; a 50% soft blockage in global
placement brought the box's guides to its neighbours' level with no
overflow but cost 24 ps at the GRT repair, and was not routed.

## Ninth pass: lost wires in the swap stage, a second ECO round

The machine was replaced again, and the pass is a clean clone built into
an empty folder (runs/route_ninth.rst): synthesis to the GRT repair at
f2e1013 with 8 threads, which repeated the eighth pass's figures exactly
in 52 minutes; the main route, now capped after iteration 12 by default
(4e36008), to 90 markers in 3,962 s at 12 threads; and two ECO rounds at
12 threads. The first round (3fb8bcc) adds buffers on its own nets with a
load over 50 um away, keeps cells on FF hold paths within 20 ps from the
swaps, judges hold after the swaps in a stage of its own on a new
extraction, and moves one register clock pin (the one that failed
`clocks` at d3b14fc). Its router converged to 0 violations after 20
iterations in its second session, and its routed database read setup
-53.7 ps and hold -21.3 ps at FF, the hold misses caused by the moved
pin's trunk net, which the round routed again off the clock layers.

The swap stage as landed at b573faa saved its own database, and ending the
incremental global route that the repair needs had taken up the wires of
the swapped cells' nets: 552 nets without wires in `7_swap`, none in
`7_routed`. The extraction timed those nets without wire, and sign-off's
LVS on the second round's database found 654 open nets. This is also the
cause of the eighth pass's unexplained hold gap. Since 060379c the swap
stage writes only a list, the guard applies it to `N_routed` and stops on
any net without wires (seen to fail on that `7_swap`, 552 nets), and the
final stage writes `N_final` from `N_routed` with the kept swaps. The
first round then read setup -36.9 ps and hold -21.3 ps; the second round
(7908e7b, swaps to a 20 ps margin at 02abef4 for the port budgets'
reference register, which differs between the flow's two-corner sessions
and sign-off's one-corner runs by 16.5 ps at SS) read setup -27.3 ps, hold +5.0 ps at FF and no slew miss on its extraction, with every net routed.

The sign-off run at acc2c30 on the second round's `8_final` ends SIGNOFF
FAIL with 26 checks passing: slack is open at -27.3 ps of setup on 12
endpoints (hold passes at every corner), and electrical fails only on its
pending row, under which nothing fails any more (the row is now removed).
Clocks, routing, DRC, LVS, IR, power and the function checks pass. Of the
own checks only `clock_tree` fails, on skew (107.5 ps at SS against 80)
and on 9 of the 20 macro clock leads. A CI run of `.ci/run` from a clean
clone at b573faa with an empty HOME passed all six parts in 811 s.

## Targets

The table gives each target of the requirements against the latest measured
figure, with the run and commit that gave it. "Release pass" is the pass at
ec0190e with its sign-off run at 998b11f; "ECO pass" is the sign-off run
at bcdf456 on its routed database after the ECO round; "sixth pass" is the
pass built at 1070004 with its ECO round at c22b644 and its sign-off run at
eb6e6f6; "eighth pass" is the pass built at 503a323 (RTL of f7dc67a) with
its ECO round at 3b7c6f4 and its sign-off run at d3b14fc.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz at SS | ninth pass: -27.3 ps in sign-off at acc2c30 (12 endpoints, 0.292 ns in all), through a long-wire buffer of the first ECO round; eighth pass: -82.8 ps in sign-off at d3b14fc; sixth pass: -40.4 ps in sign-off at eb6e6f6 | `flow/eco.tcl`, `flow/eco_swap.tcl`, `flow/eco_guard.tcl`; sign-off `slack` |
| Hold | met at SS and FF | met at every corner in sign-off at acc2c30 (ninth pass; +5.0 ps at FF on the flow's extraction); +3.7 ps at FF in sign-off (eighth pass at d3b14fc) | `flow/eco.tcl`, `flow/eco_guard.tcl`; sign-off `slack` |
| Cells | about 50,000 (ceiling 100,000) | 74,566 synthesized, 12,494 um2 of cells after the ECO round (eighth pass, sign-off at d3b14fc); 83,087 cells after the sixth pass's ECO round | `make synth`, sign-off `size` |
| SLVT share | at most 28% | 9.9% of the cells after the ECO round (sixth pass; 10.1% in the ECO pass) | `scripts/slvt_share.tcl` |
| Starting utilization | 50% of the area free of macros and halos | 51.0% at the start of placement, 56.1% routed (release pass) | `scripts/check_floorplan.tcl`, utilization report |
| Outline | 2:1, frozen at RTL freeze | 259.74 x 129.87 um die, 257.58 x 127.71 um core | `make floorplan`, sign-off `goals` |
| Sustained rate | at most 4 cycles per context | 2,688 cycles for 672 contexts = 4.0 | bench `+test=workload`, sign-off `bench` (release pass) |
| Key read | at most 6 cycles from any bank | 5 on every bank | bench `+test=latency` (release pass) |
| Reply to request | at most 11 cycles | 10 on every channel | bench `+test=latency` (release pass) |
| Scan chains | at most 500 flops | 48 chains, 15,055 flops, at most 319 a chain, each scan port behind a buffer of its own; every chain shifts in simulation of the routed netlist (sixth pass) | `scripts/check_scan.tcl`, `scripts/scan_shift.sh` |
| Static IR drop | at most 2% per rail (estimate) | 1.00% VDD (7.02 mV), 1.00% VSS (6.97 mV) at 137.0 mW on the workload, fed at the 30 um bump points (sixth pass, as in the ECO pass) | sign-off `ir` and `power` |
| South pin order | the fabric's order | placed pins and abstract pins in the order of `flow/pin_order.txt` (release pass) | `scripts/check_floorplan.tcl`, `scripts/check_lef.tcl` |
| Routing, DRC, LVS | clean | ninth pass: main route capped after iteration 12 with 90 violations, the first ECO round's router at 0 after 20 iterations, the second's after 6; sign-off `routing`, `drc` and `lvs` pass (acc2c30) | `flow/drt.tcl`, `flow/eco_route.tcl`; sign-off |
| Clock tree (Design Specification, section 6.1) | insertion at most 450 ps and skew at most 80 ps at SS, macro lead 40 to 60 ps at FF | routed: insertion 388.3 ps (passes), skew 107.5 ps at SS (fails), 11 of 20 macro leads within 40 to 60 ps (ninth pass, sign-off run at acc2c30); sixth pass: 363.9 ps, 77.4 ps, 7 of 20 | `scripts/clock_tree.tcl` |

IR figures rest on fixed macro powers and typical-only SRAM views, so they are
estimates. The block is flat, so there is no timing across levels to run.

## Status

The RTL is frozen, and the outline and the south pin order are frozen with
it: die 259.74 x 129.87 um (33,732 um2), core 257.58 x 127.71 um
(32,896 um2), pins in the order of `flow/pin_order.txt` (Design
Specification, section 8.5). Three RTL changes were made after the freeze,
each for a report of the clean-checkout pass before (runs/rtl_ports_gates.rst):
the handshake port registers are cleared one edge early so that every
output comes straight from a flop, and the slot gates of the FIFOs and the
in-flight table take their enables from local flops. A third, for the
failing bench run `apb_boundary`, keeps the APB slave from raising a
request at the edge at which its internal reset asserts (f7dc67a,
runs/route_seventh.rst).

Closed: the specification (doc/), the protocol models (`make model`), the
RTL at full size, the self-checking testbench with its twelve runs, constraints for modes `func` and `shift`, a flow
from RTL to a routed, filled and streamed GDS with `make signoff`, routing,
DRC and LVS clean in sign-off, the clock tree's insertion, port skew and
the register clock pins' slew (`clocks`), slew and capacitance
(`electrical`, ninth pass), hold at every corner, the scan port buffers
(sixth pass), the hand-off views and their checks, and the integration
notes. The clock tree's skew passed on the sixth pass and fails on the
ninth (107.5 ps at SS). Fixed
at their causes on the way (each with its record in runs/): logic of the
halves in the macro channels (soft blockages in global placement, setup at
global route -411.0 to -30.8 ps, runs/estimate_trial.rst), pin density
round abutting cells (one site of padding a side in every legalization,
router's first iteration 92,859 to 61,639 violations and convergence in ten
iterations, runs/pin_density_trial.rst and runs/route_fifth.rst), and the
incremental route after the GRT repair (a whole route, -48.3 to +2.2 ps on
the same cells, runs/whole_route_trial.rst). CI passes in 19 to 35 minutes
with the machine's load; a dry run of `.ci/run` from a clean clone at
468b8db with an empty HOME took 29 minutes beside a 12-thread ECO round, all
six parts passing (function 722 s, flow 1,439 s, early 270 s).

The ECO round is part of `make signoff` (runs/eco_round.rst): its first
trial's overlaps came from locking resized cells, and a round that resized
cells rerouted their nets into worse wires, so the round now swaps Vt only
and routes only the nets whose pins change. Hold closed with it.

Open, in the order they would be taken: setup, at -27.3 ps on 12
endpoints in sign-off at acc2c30 (ninth pass), through a BUFx4f that the
first ECO round's long-wire step put on a net of 30 loads, on a path whose
cells are mostly SLVT already (runs/route_ninth.rst, section 5); a buffer
sized to its loads is the next step. Then the moved clock pin's trunk net,
which the ECO router lays again off the clock layers (a third longer, and
29 ps later at a leaf), so that the first round leaves hold misses for the
second to repair. Then the macro clock leads, where taps routed in a
second ECO round brought 17 of 20 leads into the window but broke skew and
hold on the sixth pass. The flow's port budgets follow the register
nearest the mean arrival over both corners of its sessions, 16.5 ps at SS
away from sign-off's one-corner choice; the second round's 20 ps margin
covers it on this pass only.

## Sign-off

`make signoff` builds every stage from a clean checkout to the final GDS and
the views, makes the whole sign-off run in both modes at the slow, typical
and fast corners, and then runs the project's own checks of what the
sign-off command does not measure: the scan shift through all 48 chains
(`scripts/scan_shift.sh`), the four-state reset simulation
(`scripts/xcheck_reset.sh`), the starting utilization, pin order and
floorplan (`scripts/check_floorplan.tcl`), the chain lengths
(`scripts/check_scan.tcl`), the SLVT share (`scripts/slvt_share.tcl`), the
committed feed points (`make check_sources`), the clock tree's insertion,
skew and macro lead (`scripts/clock_tree.tcl`) and the abstract's pin order
and pin access (`scripts/check_lef.tcl`). Each own check has been seen to
fail on a bad input (`tests/cases/`). `SIGNOFF_FLAGS=--record` writes the
run's figures into `runs/signoff.csv`.

The last whole sign-off run is that of the ninth pass, at acc2c30
(runs/route_ninth.rst, section 6): SIGNOFF FAIL, with slack open at
-27.3 ps of setup and electrical failing only on its stale pending row;
every own check passes but `clock_tree` (skew 107.5 ps at SS, 9 of 20
macro leads outside the window). Its figures are in
`runs/signoff.csv`.

## Building

The test command is `make ci`, which `.ci/run` calls once it has found the
design tools and installed any missing system tool. It runs the six parts in
the table below side by side, prints each part's verdict and time as it ends,
and fails if any part did not pass. Every part runs even when another fails,
and a part whose input failed counts as failed. Logs are kept in
`build/flow/ci`.

| Part | Runs | Threads |
|---|---|---|
| `function` | the sign-off command on the lock, the design and the bench, with mutants and coverage | 3 |
| `xcheck` | the four-state reset check | 1 |
| `flow` | synthesis to global placement and scan stitching | 2 |
| `targets` | the floorplan check and SLVT share of the global placement, and the chain check of the stitched one | 1 |
| `shift` | the shift through every chain of the stitched placement | 1 |
| `early` | the sign-off command's early checks on the stitched placement | 4 |

An unconstrained endpoint stops the placement stage. An illegal macro or an
unconnected supply fails the floorplan check, and a constraint that matches
nothing fails the early checks (the flow only warns of it). The thread counts
are pinned so that the parts running at one time use six threads. The
function checks end before placement does, and the early checks then take
four. Two CI runs took 24 and 19 minutes from a clean clone with an empty
HOME, as the load of the shared machine varied, against 36 minutes with the
parts run one after the other (runs/ci_parallel.rst). A dry run at commit
fe8e6c6, with the channel blockages in placement, took 35 minutes at the
lowest priority beside a 12-thread detailed route, all six parts passing. The flow and
the early checks set that time, with 4 to 5 minutes of synthesis, 11 to 14
of placement and 3 to 4 of early checks. Most of the placement time is
timing-driven buffering on one thread, which more threads do not shorten.

| Command | Result |
|---|---|
| `make synth` | netlist, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, pins and power grid |
| `make place` | scan swap, global placement with soft blockages over the context block's channels, stitching, repair and detailed placement |
| `make ir_early` | early static IR estimate on the placed block |
| `make cts` | clock tree with copied gates, scan reorder by clock arrival, electrical and hold repair at SS and FF |
| `make route` | global route with resistance-aware layers (overflow reported by region), repair on global-route parasitics, the clock report on global-route parasitics, and detailed route to iteration 12 (`DRT_END_ITER` sets another cap), whose leftover markers the ECO round's router clears |
| `make final` | fill, final database, DEF, netlist, GDS, SPEF and routed timing |
| `make views` | abstract LEF, one Liberty model a corner (SS, FF), netlist and SDC for chip integration, from the database that sign-off reads, the ECO round's `7_final` (`VIEW_SOURCE=6_final` for the final stage's) |
| `make views_commit` | the views, their LEF check and the comparison with the block's own timing, copied over the committed `views/` and the tables of the integration notes |
| `make eco` | two ECO rounds, the first on the final database and the second on the first round's `7_final`. Each round: setup by Vt swaps on the extracted parasitics, then electrical repair on the extraction over a placement estimate, a buffer on each net that still shows a slew miss and on each net of the round's own cells with a load over 50 um away, register clock pins over 64 ps at SS moved to their tree's nearest leaf net, and hold repair (`N_eco_edit`); the routing of the changed nets in sessions of their own (a session stopped by DRT-1231 hands the next one the database with the named pin's net unrouted); the routed round's extraction (`N_routed`); Vt swaps chosen on it where setup still misses, with cells on hold paths near a miss kept from them (a list, `N_swap_cells.txt`; the second round to a margin of 20 ps); a hold guard that applies them to `N_routed`, checks every net's wires and judges hold on a new extraction (`N_guard_cells.txt`); and the final stage `N_final` from `N_routed` with the kept swaps. `make signoff` signs off `8_final` |
| `make signoff` | everything from a clean checkout to the final GDS and the views, the whole sign-off run, then the own checks |
| `make macro_clock_taps` | probe: the macro clock taps that would bring every macro lead into 40 to 60 ps on the final database's extracted parasitics (a report, not a stage) |
| `make rc_correlation` | probe: one wire capacitance and resistance per um for each layer, fitted to the final database's DEF and extraction, beside the platform's `setRC.tcl` values that the stages before extraction use (a report, not a stage) |
| `make clock_tree_case`, `make check_floorplan_case`, `make scan_shift_case`, `make check_lef_case` | the own checks on their bad inputs, each of which must fail |
| `make model` | the Murphi models and their weakened variants (outside CI) |
| `make ci` | the CI run above |

Each stage writes its database under `build/flow` and is redone only when the
content of one of its inputs changes. Thread count is `NUM_THREADS` (4), which
CI sets for itself as above. The release pass ran every stage with 12
threads from an empty folder: synthesis 5 minutes, placement 37, the tree
and its repair 17, global route 16, the GRT repair with its whole new route
20, detailed routing 90, fill and the final stage 5, the views 4, and the
sign-off run with the own checks about 55 (runs/route_fifth.rst). The ECO
round adds 80 minutes (65 of them routing) and its final stage 5
(runs/eco_round.rst). The sixth pass ran on a faster machine: from the
scan stitch to the final database 77 minutes at 12 threads, detailed routing
37 of them (runs/route_sixth.rst).

The project needs these tools where the machine installs them: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, and Rumur (Debian package `rumur`) for
`make model`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `model/` | reference model and the Murphi protocol models |
| `tb/` | top-level testbench |
| `tests/` | unit benches, the four-state reset check and bad-input cases |
| `constraints/` | SDC by mode |
| `flow/` | one Tcl script per flow stage, settings and the pin order |
| `scripts/` | the project's own checks, the layout and IR pictures, the macro clock tap probe and the wire RC probe |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and run records |
| `views/` | hand-off abstract (LEF) and port timing models (Liberty, SS and FF), generated by `make views_commit` |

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

The picture shows the routed block `8_final` of the tenth pass (built at 9058fa7;
die, macros dark, standard cells blue, fillers left out). The context store
sits in the north centre, the two profile copies in the north corners, and
the 1,529 fabric pins along the south edge.

## Status

The block is **not signed off**. The whole sign-off run on `8_final` of the
tenth pass (built from the RTL and flow of 9058fa7), made at 3f21791, ends
SIGNOFF OPEN with 27 checks passing: everything that fails is listed in
`signoff/pending` with its figure and cause. Two items are open:

- setup in mode `func` at SS misses by 15.7 ps on 5 endpoints, from one
  reply channel's head tag to another channel's reply port clock gate
  enable, on a path that crosses the die three times. Hold passes at every
  corner in both modes (worst +4.6 ps);
- 14 of the 20 macro clock leads at FF lie outside 40 to 60 ps (own check
  `clock_tree`), while the tree's insertion and skew pass.

Routing, DRC, LVS, clocks, slew, IR, power, the function checks, the views'
`rebuilt` check and every other own check pass. Two further ECO rounds on
`8_final` were tried and not kept: clock gate Vt swaps with gate sizing
reached -6.8 ps but broke the slew limit on a rerouted net, and repeaters
on the long wires made setup worse (runs/route_tenth.rst, sections 6 and
7). The views under `views/` and the figures of the integration notes come
from the same `8_final`.

## Targets

The table gives each target of the requirements against the figure of the
tenth pass, a clean clone at 9058fa7 built into an empty folder with 12
threads by `make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`, and signed
off again at 3f21791 (runs/route_tenth.rst, section 8), unless the row names
another run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Clock | 800 MHz at SS | -15.7 ps on 5 endpoints (0.0425 ns in all) in sign-off | sign-off `slack` |
| Hold | met at SS and FF | met at every corner in both modes in sign-off (worst +4.6 ps) | sign-off `slack` |
| Cells | about 50,000 (ceiling 100,000) | 78,844 synthesized, 12,875 um2 of cells routed | sign-off `size` |
| SLVT share | at most 28% | 10.8% of 86,644 cells | `scripts/slvt_share.tcl` |
| Starting utilization | 50% of the area free of macros and halos | within the limit of the floorplan check (passes); 57.1% of the free area at global route | `scripts/check_floorplan.tcl`, utilization report |
| Outline | 2:1, frozen at RTL freeze | 259.74 x 129.87 um die, 257.58 x 127.71 um core | sign-off `goals` |
| Sustained rate | at most 4 cycles per context | 2,688 cycles for 672 contexts = 4.0 | bench `+test=workload`, sign-off `bench` |
| Key read | at most 6 cycles from any bank | 5 on every bank | bench `+test=latency` |
| Reply to request | at most 11 cycles | 10 on every channel | bench `+test=latency` |
| Scan chains | at most 500 flops | 48 chains, every one shifts in simulation of the routed netlist | `scripts/check_scan.tcl`, `scripts/scan_shift.sh` |
| Static IR drop | at most 2% per rail (estimate) | passes at 137.0 mW on the workload | sign-off `ir` and `power` |
| South pin order | the fabric's order | placed pins and abstract pins in the order of `flow/pin_order.txt` | `scripts/check_floorplan.tcl`, `scripts/check_lef.tcl` |
| Routing, DRC, LVS | clean | main route capped after iteration 12 with 167 violations, both ECO routers at 0; sign-off `routing`, `drc` and `lvs` pass | `flow/drt.tcl`, `flow/eco_route.tcl`; sign-off |
| Clock tree (Design Specification, section 6.1) | insertion at most 450 ps and skew at most 80 ps at SS, macro lead 40 to 60 ps at FF | insertion 359.6 ps and skew 77.3 ps at SS (pass), 6 of 20 macro leads within 40 to 60 ps at FF (fails) | `scripts/clock_tree.tcl` |

IR figures rest on fixed macro powers and typical-only SRAM views, so they are
estimates. The block is flat, so there is no timing across levels to run.

## Sign-off

`make signoff` builds every stage from a clean checkout to the final GDS,
both ECO rounds and the views, makes the whole sign-off run in both modes at
the slow, typical and fast corners, and then runs the project's own checks
of what the sign-off command does not measure: the scan shift through all 48
chains (`scripts/scan_shift.sh`), the four-state reset simulation
(`scripts/xcheck_reset.sh`), the starting utilization, pin order and
floorplan (`scripts/check_floorplan.tcl`), the chain lengths
(`scripts/check_scan.tcl`), the SLVT share (`scripts/slvt_share.tcl`), the
committed feed points (`make check_sources`), the clock tree's insertion,
skew and macro lead (`scripts/clock_tree.tcl`) and the abstract's pin order
and pin access (`scripts/check_lef.tcl`). Each own check has been seen to
fail on a bad input (`tests/cases/`). `SIGNOFF_FLAGS=--record` writes the
run's figures into `runs/signoff.csv`. What is not met stands in
`signoff/pending`, a row for each item with its figure and cause.

Release 1.0 (998b11f) was not signed off. The runs since, their figures and
what each decided are in `runs/runs.rst` and the records beside it.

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
are pinned so that the parts running at one time use six threads. A dry run of `.ci/run` from a clean clone at 3f21791
with an empty HOME passed all six parts in 899 s.

| Command | Result |
|---|---|
| `make synth` | netlist, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, pins and power grid |
| `make place` | scan swap, global placement with soft blockages over the context block's channels, stitching, repair and detailed placement |
| `make ir_early` | early static IR estimate on the placed block |
| `make cts` | clock tree with copied gates, scan reorder by clock arrival, electrical and hold repair at SS and FF |
| `make route` | global route with resistance-aware layers (overflow reported by region), repair on global-route parasitics, the clock report on global-route parasitics, and detailed route to iteration 12 (`DRT_END_ITER` sets another cap), whose leftover markers the ECO round's router clears |
| `make final` | fill, final database `6_final`, DEF, netlist, GDS, SPEF and routed timing |
| `make eco` | two ECO rounds, the first on `6_final` and the second on the first round's `7_final`, which give `8_final`, the database that sign-off reads (below) |
| `make views` | abstract LEF, one Liberty model a corner (SS, FF), netlist and SDC for chip integration, from `8_final` (`VIEW_SOURCE` names another database) |
| `make views_commit` | the views, their LEF check and the comparison with the block's own timing, copied over the committed `views/` and the tables of the integration notes |
| `make signoff` | everything from a clean checkout to the final GDS and the views, the whole sign-off run, then the own checks |
| `make macro_clock_taps` | probe: the macro clock taps that would bring every macro lead into 40 to 60 ps on the final database's extracted parasitics (a report, not a stage) |
| `make rc_correlation` | probe: one wire capacitance and resistance per um for each layer, fitted to the final database's DEF and extraction, beside the platform's `setRC.tcl` values that the stages before extraction use (a report, not a stage) |
| `make clock_tree_case`, `make check_floorplan_case`, `make scan_shift_case`, `make check_lef_case` | the own checks on their bad inputs, each of which must fail |
| `make model` | the Murphi models and their weakened variants (outside CI) |
| `make ci` | the CI run above |

Each ECO round has these stages, named after the round (7 or 8):
`N_eco_edit` swaps Vt for setup on the extracted parasitics, repairs slew
on the extraction over a placement estimate, buffers each net that still
shows a slew miss and each net of the round's own cells with a load over
50 um away, moves register clock pins over 64 ps at SS to their tree's
nearest leaf net, and repairs hold. `N_eco` routes the changed nets in
sessions of their own (a session stopped by DRT-1231 hands the next one the
database with the named pin's net unrouted), and `N_routed` is its
extraction. `N_swap` chooses Vt swaps on that extraction where setup still
misses, keeping cells on hold paths near a miss out of them (the second
round to a margin of 20 ps), and writes only a list. `N_guard` applies the
list to `N_routed`, checks that every net keeps its wires and judges hold on
a new extraction, and `N_final` is `N_routed` with the swaps that the guard
keeps.

Each stage writes its database under `build/flow` and is redone only when the
content of one of its inputs changes. Thread count is `NUM_THREADS` (4), which
CI sets for itself as above. The tenth pass took, at 12 threads from an empty
folder: synthesis to placement 10 minutes, the tree and its repair 11,
global route 15, the GRT repair with its new route 18, the main route 78,
the final stage 3, the first ECO round 2 h 13 min (its router 1 h 53 min,
three sessions), the second 32 minutes (router 14), the views and the
sign-off run about 35 minutes
(runs/route_tenth.rst).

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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and run records |
| `views/` | hand-off abstract (LEF) and port timing models (Liberty, SS and FF), generated by `make views_commit` |

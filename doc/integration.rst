.. ============================================================================
.. integration.rst
.. Rules and views for chip integration
.. ============================================================================

=============================
Ferrara-LKS Integration Notes
=============================

==========
1  Block
==========

Ferrara-LKS is the lookup scheduler of one packet-engine cluster, a flat
ASAP7 block at 800 MHz with one instance in each of the chip's eight
clusters. Its long south edge abuts the cluster's lookup fabric and carries
every wide port. Its north edge carries the clocks, resets, APB slave,
interrupt and scan ports. The ports and registers are specified in the
Ferrara-LKS Interface Specification, and the floorplan, clocking and power
grid in the Ferrara-LKS Design Specification.

Every figure that was measured on a layout is collected in section 9 and
names the run that gave it. The figures there come from the last whole
routed pass and are replaced when the views are regenerated from the next
final database (section 7.3). The other sections hold the frozen and
specified figures, which do not change with a run, and the pin positions,
which the pin stage places from the frozen order and outline.

======================
2  Outline and pins
======================

2.1  Outline
-------------

The outline and the pin order were frozen together with the RTL. The frozen
figures and the pin spans are given in the table below.

===========================  ======================================================
Item                         Value
===========================  ======================================================
Die                          259.74 x 129.87 um (2:1), origin at the south-west corner
Core                         257.58 x 127.71 um, 1.08 um (four rows) inside the die
South edge                   1,529 pins, x = 19.836 to 239.868 um
North edge                   185 pins, x = 80.892 to 186.876 um
Pin layers                   M3 and M5, alternating, 0.144 um deep from the die edge
Signal routing               M1 to M7
Power                        M8 and M9 straps, block pins on M9 only
===========================  ======================================================

2.2  South pin order
---------------------

The south order, west to east, is req0, rpl0, req1, rpl1, ctx_in, res_out,
req2, rpl2, req3, rpl3, with each interface's bits contiguous and in
ascending bit order. The exact sequence is the one given in the Ferrara-LKS
Interface Specification, section 2.8, and in the pin-order list of the flow
(``flow/pin_order.txt``). The fabric is floorplanned first, shares this order
with every cluster and must not change it. The span of each interface on the
south edge is given in the table below, as the pin stage places the pins
from the frozen order and outline. No later stage moves them, and the
positions were read from the abstract of the release pass at ec0190e
(section 9).

==============  ===========  ===========  =====
Interface       First x, um  Last x, um   Pins
==============  ===========  ===========  =====
``req0_``       19.836       41.148       149
``rpl0_``       41.280       65.052       166
``req1_``       65.184       86.496       149
``rpl1_``       86.652       110.400      166
``ctx_in_``     110.556      130.140      137
``res_out_``    130.272      149.148      132
``req2_``       149.280      170.592      149
``rpl2_``       170.748      194.496      166
``req3_``       194.652      215.964      149
``rpl3_``       216.096      239.868      166
==============  ===========  ===========  =====

The order is checked twice. ``scripts/check_floorplan.tcl`` reads the placed
and the final database, and ``scripts/check_lef.tcl`` (``make check_lef``)
reads the hand-off abstract. Both sort the south pins by their centres and
compare them with the pin-order list, and each has been seen to fail on a
block with two neighbouring pins exchanged (``make check_floorplan_case``,
``make check_lef_case``).

2.3  North pins
----------------

The north pins are grouped about ``clk``, as given in the table below.

==========================================  ===================  =====
Pins                                        x, um                Layer
==========================================  ===================  =====
``pclk``                                    80.892               M3
``presetn``                                 81.456               M5
APB slave, ``apb_psel`` to ``apb_pslverr``  82.044 to 128.688    M3, M5
``irq``                                     129.276              M3
``clk``                                     129.840              M5
``rst_n``                                   130.428              M3
``scan_en``                                 130.992              M5
``test_mode``                               131.580              M3
``scan_in[0]`` to ``scan_in[47]``           132.144 to 159.228   M3, M5
``scan_out[0]`` to ``scan_out[47]``         159.792 to 186.876   M3, M5
==========================================  ===================  =====

===========================
3  Clocks and port budgets
===========================

3.1  Clock entry points
------------------------

``clk`` is the core clock, 800 MHz in functional mode and 100 MHz in scan
shift. It enters on M5 at the middle of the north edge and is buffered down
the die's centre line to a root below the context block, from which it is
balanced to every register and to the 36 SRAM clock pins. ``pclk`` is the
APB clock, 100 MHz and asynchronous to ``clk``. It enters on M3 at the west
end of the north pins and clocks only the APB slave, its side of the
handshake and ``irq``, all in the north strip. Every other functional port
is in the ``clk`` domain.

The port budgets of section 3.2 count from the mean arrival of the clock at
the block's registers. The chip's tree must therefore reach each clock pin of
the block earlier than the registers that talk to the block, by the block's
mean insertion delay (section 9.1). The timing models carry the insertion
delay as the minimum and maximum clock tree path of each clock pin, which a
clock tree tool that reads them takes as the pin's own insertion delay, and
their checks and clock-to-output arcs count from the clock pin.

3.2  Port budgets
------------------

The budgets that the block meets at its ports are given in the table below.
They count from the mean arrival of the clock at the block's registers, so
the chip's paths to and from these ports must fit in the rest of each period
measured from that arrival. The mean arrival at each corner is given in
section 9.1.

===========================  ===========================  ===================
Ports                        Input and output delay       Clock
===========================  ===========================  ===================
``ctx_in_*``, ``res_out_*``  450 ps                       ``clk``
``reqN_*``, ``rplN_*``       650 ps                       ``clk``
``apb_*``, ``irq``           4 ns                         ``pclk``
===========================  ===========================  ===================

The clock uncertainty of the block's own analysis is 35 ps for setup and
8 ps for hold, with 5% on-chip variation on cells and nets and 10% on the
SRAMs. The worst figure of each interface at the block's pins, as the timing
models give it, is listed in section 9.2 together with the largest input
capacitance that the chip's drivers see.

=============================
4  Resets and fabric rules
=============================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, can be asserted at any time and in any order, and are released
through synchronizers inside the block. A reset of one domain alone leaves
the other running, as specified in the Ferrara-LKS Interface Specification,
section 8. Inside the block, assertion reaches the reset synchronizers within
one core period of the pin, and release is not timed.

Chip integration must follow two rules for ``rst_n``:

1. ``rst_n`` also resets this cluster's port of the lookup fabric. The port
   drops every request and reply of the cluster that it holds, returns no
   credit and offers no reply while in reset, and restarts with the block's
   full credit count of 8 per request channel. It must be out of reset before
   software sets ``CTRL.enable`` again.
2. ``rst_n`` also resets the framing of the receiver on the result port. The
   receiver discards a result whose fourth beat it has not received.

The port and the receiver stay in reset through the third rising edge of
``clk`` after ``rst_n`` falls, so that they drop the transfers that the block
makes before its internal reset asserts.

The senders of contexts need not be reset. The block frames their remaining
beats after a core reset as described in the Ferrara-LKS Interface
Specification, section 8.2.

The lookup fabric must also meet two rules for replies, which follow from the
block's one-bit sequence check (Ferrara-LKS Interface Specification, section
3.5). A duplicate of a reply must be taken at the port before the reply to
the next request on the same context identifier. A reply that answers no
request must never carry the identifier and sequence bit of a request that is
outstanding at the edge that takes the reply at the port.

===========
5  Power
===========

The block's supplies are VDD and VSS, both on M9 straps 3.2 um wide that run
from y = 1.071 to 128.799 um. The strap centres are given in the table below.

======  ======  ==========================================
Rail    Straps  Centre x, um
======  ======  ==========================================
VDD     8       23.58 + 30 k, k = 0 to 7 (23.58 to 233.58)
VSS     9       8.58 + 30 k, k = 0 to 8 (8.58 to 248.58)
======  ======  ==========================================

The chip must feed each rail at one point every 30 um along each of its
straps, through its bumps and top grid: VDD at y = 16.08, 46.08, 76.08 and
106.08 um (32 points) and VSS at y = 31.08, 61.08, 91.08 and 121.08 um
(36 points). The points are listed in ``signoff/ferrara_lks.sources.toml``,
which is generated from the grid and checked against it by
``make check_sources``. They are the ideal sources of the block's static IR
analysis, which holds the drop inside the block to 2% of the supply on each
rail, the specification's limit. The chip's own drop from the bumps to these points adds to this and
lies outside the block's share.

The IR analysis runs at the typical corner (0.70 V) on the power of the
workload run, with fixed SRAM powers of 2.0 mW for each context macro
(``fakeregfile_128x64``) and 1.2 mW for each profile macro
(``fakeram_256x64``). The sign-off run adds these to each macro's own
Liberty power on the workload's activity. Every IR and power figure is an
estimate, because the SRAM views exist for the typical corner only and the
macro powers are assumed. The figures are given in section 9.4.

=========
6  Scan
=========

The block has full scan with clock gating. Its scan ports and the modes are
given in the table below.

=================  ===========  =======================================================
Port               Width        Use
=================  ===========  =======================================================
``scan_en``        1            0 in mode func. In mode shift 1 to shift and 0 to capture, with an input delay of 450 ps (0 ps minimum) against the mean clock arrival of ``clk`` and of ``pclk``. Drives every clock gate's test enable.
``test_mode``      1            0 in mode func, 1 in mode shift. Takes the two synchronizing flops of each reset synchronizer out of its reset path.
``scan_in``        48           Chain inputs. Chains 0 to 46 on ``clk``, chain 47 on ``pclk``.
``scan_out``       48           Chain outputs, in the same order.
=================  ===========  =======================================================

Every flop is on a chain except the first stages of the synchronizers and the
four flops of each reset synchronizer. Each chain holds flops of one
clock domain, no more than 450 (the specification's limit is 500), and is
stitched by placement and ordered again by clock arrival after the tree. Scan
shift runs at 100 MHz on both clocks, with ``rst_n`` and ``presetn`` held by
the tester. In test mode each reset pin reaches its internal reset through the
two plain flops of its synchronizer, which are off the chains, so the
internal resets are held by the pins with a delay of two edges of the test
clock.
The kit's scan flop has only an inverting output and each flop's scan input
takes the previous flop's inverted output, so a chain inverts the data it
shifts when its length is odd. The chain lengths are given in section 9.5,
and the stitch stage writes each chain's length, first and last flop to
``build/flow/reports/scan_chains.txt``. In mode func ``scan_in`` is ignored
and ``scan_out`` carries the last flop of each chain.

==================
7  Hand-off views
==================

7.1  Views
-----------

The views handed over with the block are listed in the table below. Every
view is built by make from the block's own checkout. The abstract and the two
timing models are committed under ``views/``, each with a first line that
says it was generated by ``make views``. The other views stay in the build
folder.

=================================  =====================================  ============================================================
View                               File                                   Content
=================================  =====================================  ============================================================
GDS                                ``build/flow/8_final.gds``             Full layout of the block, SRAMs as empty cells
LEF abstract                       ``views/ferrara_lks.lef``              Outline, signal pins as placed, VDD and VSS pins on M9, blockages
Liberty model, SS                  ``views/ferrara_lks_ss.lib``           Port timing of mode func at SS, 0.63 V, 100 C
Liberty model, FF                  ``views/ferrara_lks_ff.lib``           Port timing of mode func at FF, 0.77 V, 0 C
Netlist                            ``build/flow/views/ferrara_lks.v``     Final netlist, scan inserted, without taps, fillers and decaps
SPEF                               ``build/flow/8_final.spef``            Extracted parasitics of the final routing
SDC                                ``build/flow/views/ferrara_lks.sdc``   Functional constraints as the views read them, budgets resolved to their reference registers
=================================  =====================================  ============================================================

The views are written from ``8_final``, the second ECO round's database, which
sign-off reads (``VIEW_SOURCE=6_final`` takes the final stage's).
``make views`` writes the abstract, netlist and SDC in the SS session and
each Liberty model in a session of its own corner, checks the abstract
(``make check_lef``) and compares each model with the block's own timing
(``make views_compare``, section 9.3). ``make signoff`` builds the views
ahead of the sign-off run, whose ``rebuilt`` check requires the committed
abstract and models to equal the built ones.

7.2  What the views are valid for
----------------------------------

The abstract blocks M1 to M9 and the implant layers from the west to the east
core edge over the full die height, so the chip routes around the block and
never over it, as the block's extracted timing assumes. The 1.08 um between
the core and the west and east die edges holds no shape of the block and is
not blocked. The signal pins stay under the blockages on their own layers.
The router reaches them from outside the block: ``make check_lef`` places
the abstract in a top and finds an access point for every signal pin, and
fails (DRT-0073) on an abstract whose pins are cut out of the blockages. The
abstract holds no antenna figures for its pins.

Each Liberty model is written from the routed block with its extracted
parasitics, the functional constraints and no driving cell on the ports, in a
session with only its own corner loaded. Its contents and limits are as
follows:

* Mode func only. ``scan_en`` and ``test_mode`` have no arcs, since the mode
  holds them at 0, and shift timing is signed off on the block itself.
* Input checks are single setup and hold values against the rising edge of
  ``clk`` or ``pclk``, taken with a sharp edge at the pin, so they do not
  follow the slew of the chip's driver.
* ``rst_n`` and ``presetn`` carry only a setup check on their rising edge,
  from the recovery checks at the clear pins of the reset synchronizers.
  Release is resynchronized inside the block, and every one of these checks
  is negative at both corners.
* Clock-to-output arcs are tables over the output load. They hold the
  latest arrival only, so a hold check at a receiver that uses the model's
  arc for the earliest arrival is optimistic (section 9.3).
* The model carries no on-chip variation and no clock uncertainty. Its
  input checks are exactly the block's own figures without derates, and they
  lie below the block's derated figures by the amounts in section 9.3. The
  chip must apply its uncertainty and keep that margin at the block's
  inputs.
* The model must be timed with propagated clocks. With ideal clocks STA
  takes the model's clock tree path off its clock-to-output arcs and not off
  its checks.
* The block's own timing at the SRAM pins uses the typical SRAM views with a
  10% derate, which the model leaves out with the other derates. Every figure
  that crosses an SRAM is an estimate.

The netlist, SPEF and SDC serve a flat analysis of the block inside the
chip. The SDC names registers of the block as the reference pins of its port
budgets.

7.3  Regeneration
------------------

The committed views are regenerated from a new final database by one
command, ``make views_commit``. It runs ``make views``, copies the abstract
and both models over the committed ones, and copies the comparison's tables
(``build/flow/reports/views_*.inc``) into ``doc/``, where sections 9.2 and 9.3
include them. The other figures of section 9 and the ranges quoted in its
text are taken again by hand from the reports named there.

===========================================
8  Estimates
===========================================

The following figures are estimates and are marked as such wherever they are
reported:

* Every IR-drop and power figure, because it rests on fixed SRAM powers and on
  SRAM views that exist only for the typical corner.
* Timing at the SRAM pins, which uses the SRAM views of the typical corner
  with a derate, and every port figure whose path crosses an SRAM.

===============================================
9  Figures of the current database
===============================================

The figures of this section come from ``8_final`` of the tenth pass, the
database that sign-off reads, built at commit 9058fa7 and signed off at
commit 3f21791 (run record Tenth pass, section 8). It does not sign off:
setup misses by 15.7 ps at SS on five internal endpoints, and 14 of the 20
macro clock leads lie outside their window, both listed in
``signoff/pending``.

9.1  Clock insertion
---------------------

The insertion delay from each clock port to the clock pins of the block's
registers is given in the table below, in ps, from ``scripts/clock_tree.tcl``
on that database with its extracted parasitics and the functional
constraints (own check of ``make signoff``). A register's arrival is taken
midway between its earliest and latest arrival with the constraints'
derates, as the port budgets take it. Mean is the mean over the registers,
the arrival from which the port budgets of section 3.2 count: the
constraints refer each budget to the register whose arrival lies nearest
that mean at every corner. Skew is maximum less minimum. Clock gates and
SRAM clock pins are not counted.

========  ======  =========  ========  ========  ========  ========
Clock     Corner  Registers  Min       Mean      Max       Skew
========  ======  =========  ========  ========  ========  ========
``clk``   SS      14,985     282.3     330.3     359.6     77.3
``clk``   FF      14,985     175.8     203.0     223.0     47.2
``pclk``  SS      93         128.8     147.4     154.8     26.0
``pclk``  FF      93         70.8      82.6      88.9      18.0
========  ======  =========  ========  ========  ========  ========

The timing models written from the same database carry the clock tree paths
given in the table below, in ps, for the rising edge. They span every clock
sink, the SRAM clock pins included, and carry no derate.

========  ======  ========  ========
Clock     Corner  Min       Max
========  ======  ========  ========
``clk``   SS      201.5     353.2
``clk``   FF      124.1     220.0
``pclk``  SS      74.7      107.2
``pclk``  FF      48.2      70.4
========  ======  ========  ========

9.2  Port figures by interface
-------------------------------

The worst figure of each interface at the block's pins is given in the
tables below, from the timing models of ``make views`` on the final
database of the tenth pass (``make views_commit`` in its build). Setup and hold
are the values that an input must meet against the rising edge of its clock
at the clock pin, and clock-to-output is the latest arrival at an output
after that edge with the functional load (5 fF, 10 fF on the APB outputs).
The capacitance is the largest load that an input presents, the block's own
wire included. Every figure is in ps, except the capacitance in fF.

The figures at SS are given in the table below.

.. include:: views_summary_ss.inc

The figures at FF are given in the table below.

.. include:: views_summary_ff.inc

Sign-off's worst setup path on this database is internal: from a reply
head tag to the enable of a reply port's clock gate, 15.7 ps short at SS
(``signoff/pending``). The port budgets pass.

9.3  Models against the block's own timing
-------------------------------------------

Each model was compared with the block's own timing at three or four ports
of each interface by ``make views_compare``, in the same run as section 9.2.
The block figures are measured in the session that writes the model, as the
model measures them: an input check against the clock pin's edge and a
clock-to-output from it, without clock uncertainty, first with the
functional constraints' derates (Block) and then without them (No derate).
The model figures are timed at a top that holds the model alone with
propagated clocks and the functional loads. The difference is the model's
figure less the block's, so a negative setup, hold or clock-to-output
difference and a positive minimum clock-to-output difference are optimistic
in the model.

The comparison at SS is given in the table below, in ps.

.. include:: views_compare_ss.inc

The comparison at FF is given in the table below, in ps.

.. include:: views_compare_ff.inc

The input checks of both models equal the block's figures without derates to
0.1 ps, and the on-chip variation that the model leaves out is worth 6 to
42 ps at SS and 4 to 24 ps at FF. The latest clock-to-output lies 12 to
27 ps (SS) and 6 to 12 ps (FF) above the block's figure without derates,
from the load model, and within 16 ps (SS) and 11 ps (FF) of the derated
figure. The earliest clock-to-output of the model is its latest arc, which
lies 39 to 57 ps (SS) and 21 to 32 ps (FF) above the block's earliest
arrival, so a hold check at a receiver of these outputs must use the block's
own earliest figure less that margin.

9.4  Power and IR drop
-----------------------

The power on the workload run (``test=workload,seed=1``, 8,393 ns) and the
static IR drop were measured by the sign-off run at 3f21791 at the typical
corner. The figures are given in the table below. They are estimates
(section 8).

=====================================  =================================================
Item                                   Figure
=====================================  =================================================
Total power                            137.0 mW
SRAM macros                            117.0 mW, of which 36.8 mW fixed (2.0 mW for each
                                       of the 16 context macros, 1.2 mW for each of the
                                       4 profile macros)
Standard cells                         20.0 mW: clock 8.0 (gates and tree buffers), sequential
                                       6.9, combinational 5.2, by cell in sign-off's instance
                                       table
Leakage, included above                2.8 mW
Static IR drop on VDD                  1.01% (7.04 mV at 0.70 V), at the SRAM g_bank[1].u_bank.g_deep[1].u_ram_hi
Static IR drop on VSS                  1.00% (6.98 mV), at x 150.4 um, y 81.5 um, near the centre of the die
Limit on each rail                     2%
=====================================  =================================================

The drop over the die is shown in the picture below, VDD above VSS, from
white for no drop to dark red for the rail's largest drop. Grey squares hold
no supply pin of a cell, most of them over the SRAMs, whose dots are their
own supply pins. The picture was drawn by ``scripts/ir_map.py`` (0.70 V)
from the voltage files of the sign-off run at 3f21791.

.. image:: ../runs/ferrara_lks_ir.png
   :alt: Static IR drop on VDD and VSS of 8_final of the tenth pass

9.5  Scan chains
-----------------

The chains of ``8_final``, traced by ``scripts/check_scan.tcl`` in the
own checks of the sign-off run at 3f21791, are given in the table below.
Every chain shifted in the simulation of the routed netlist by
``scripts/scan_shift.sh`` in the same run.

==========  ======  ======  ======================
Chains      Clock   Count   Flops each
==========  ======  ======  ======================
0 to 46     clk     47      318 or 319
47          pclk    1       83
All         n/a     48      15,063 in all
==========  ======  ======  ======================

.. ============================================================================
.. spec.rst
.. Architecture, floorplan, clocking and sizing
.. ============================================================================

=================================
Ferrara-LKS Design Specification
=================================

==========
1  Design
==========

Ferrara-LKS is one flat ASAP7 block clocked at 800 MHz (1.25 ns) at the SS
corner (0.63 V, 100 C), with about 75,000 standard cells at synthesis and 20
SRAM macros.
Contexts arrive on the south edge and are written into a 256-entry context
store of four banks, each bank made of four 128 x 64 two-port macros, two deep
and two words wide. The block is split into two halves by context parity. Each
half owns the two banks of its parity, one issue pipeline, one copy of the
profile table, its part of the context state and its own in-flight write
table. An issue pipeline selects the oldest ready context of its half, reads
the step's profile entry and the key row, merges the result writes that have
not yet reached the bank, and sends a tagged request through a credit-based
channel to one of four table engines. Replies return out of order, are decoded
from their tags without a table lookup, and queue their result writes in the
in-flight write table. Finished contexts leave in arrival order. Everything
seen at the ports and registers is specified in the Ferrara-LKS Interface
Specification, which this document does not repeat.

====================
2  Units and places
====================

Every module below the top carries the prefix ``lks_``. The units, their work
and their regions (section 8) are listed in the table below.

===================  ===========================================================  ======================
Module               Work                                                         Region
===================  ===========================================================  ======================
``lks_apb_slave``    APB protocol, request level, core-in-reset synchronizer,      north strip
                     ``irq`` register
``lks_regs``         Registers, core side of the handshake, profile holding         north strip
                     register, strobes to the profile copies
``lks_ingress``      Context framing, identifier ring, bank writes of beats         port band
``lks_egress``       In-order done check, bank bookings, output FIFO                port band
``lks_reply_in``     Reply input register R0 and skid register per channel          port band
``lks_req_channel``  Credit counter, round-robin of the two pipelines, request       port band
                     output register, one per channel
``lks_half``         State table, ready, pending, done and sequence bitmaps, R1,    half p
                     select
``lks_issue``        Stages I0 to K4, output FIFO                                   half p
``lks_inflight``     In-flight write table, bank write order, keep rule, merge      half p
``lks_profile``      One profile copy, two ``lks_ram_1p_256x64``                    profile pair p
``lks_bank``         Bank address, data, mask, deep select and read data            context block channel
                     registers, four ``lks_ram_2p_128x64``
bank crossbars       Write-source multiplexers, egress bookings, return             bank logic band
                     registers
===================  ===========================================================  ======================

SRAMs, clock gates and synchronizers are used only through the wrappers
``lks_ram_2p_128x64``, ``lks_ram_1p_256x64``, ``lks_clock_gate``,
``lks_sync`` and ``lks_reset_sync``. The behavioural models of the two macros
are the project's own, because the kit's fakeregfile model has the wrong
ports. Each model returns X on the whole 64-bit word for a read whose row is
written at the same edge, so a hazard that reaches a macro fails in
simulation.

============
3  Pipeline
============

3.1  Stages
------------

Every memory is used as a registered read. The macro samples its address at
a clock edge and its data is valid about 0.24 ns later (typical view with a
10% derate), so the read data is registered in the next stage. The stages, in
the order of the uncontended path from a reply to the request that keys on
its result, are listed in the table below. The edge of each stage is given in
the Ferrara-LKS Interface Specification, section 7.1.

=====  ===========================  ================================================================
Stage  Place                        Register loaded
=====  ===========================  ================================================================
R0     port band                    Reply input register
R1     half p                       Tag decode, sequence and pending check, state write, ready set, in-flight entry
I0     issue pipeline p             Oldest ready context not in a bank that egress has booked
I1     profile pair p               Profile macro address
I2     bank channel                 Entry decode and checks, bank address register at the bank
K1     bank channel                 Bank macro address
K2     bank channel                 Read data register
K3     bank logic band              Return register
K4     issue pipeline p             Key after the in-flight compare and byte merge
Q      port band                    Key mask, tag, channel arbitration, request output register
=====  ===========================  ================================================================

Every bank has the same registers whatever its distance from the pipeline,
so the key read takes the same number of cycles from every bank. The far
banks' paths run between 20 macros, and if they do not close in one cycle, a
register is added to every bank between K2 and K4.

A request is pending from its I2 edge, at which its profile entry passes the
checks, the pending bit is set and the sequence bit toggles. A step whose
entry fails the checks ends the context at its I2 edge instead. Its done and
error bits are set, no key read is made, the stages K1 to Q stay empty in
its slot, and ERROR_COUNT counts it one cycle later.

3.2  Latency budget
--------------------

The two latencies that the requirements limit are budgeted in the table
below.

===============================  ===========  ======  =========  ==========================
Path                             Stages       Design  Limit      With one far-bank register
===============================  ===========  ======  =========  ==========================
Key read                         I2 to K4     5       6          6
Reply to request                 R0 to take   10      11         11
===============================  ===========  ======  =========  ==========================

The spare cycle in both budgets is kept for the far-bank register. No other
register may be added to either path.

3.3  Selection, bookings and output FIFOs
------------------------------------------

I0 selects the oldest ready context of its half. Egress books every bank read
(K1 - I0) + 1 cycles ahead, which is 4 cycles with these stages and one more
for each register added between I0 and K1. The extra cycle is needed because
the I0 register loaded at the booking edge was chosen from the bookings of
the cycle before. I0 skips every context whose bank is booked, so an egress
read is never refused and never delays a key read that has started. The two
pipelines never meet in a bank, because each reads only the banks of its own
half.

A context's four row reads are booked at four consecutive edges, each for
the read 4 edges later. I0 at edge E checks only the booking made at edge
E - 1, because that is the only booking whose read falls on E + 3, the K1
edge of the context selected at E. Earlier bookings read before E + 3, and a
booking made at E is seen by the selection at E + 1.

Each pipeline has an output FIFO of 8 requests. Selection stops while the
FIFO's free slots are not more than the requests in I0 to K4 of that
pipeline, so a selected step never stalls on its way to the FIFO. The FIFO
is in order, and a head waiting for a credit blocks the requests behind it.

An APB profile write or read takes one select cycle, as given in the
Ferrara-LKS Interface Specification, section 9. In that cycle the profile
macros are accessed at the I1 edge that no selected context uses. Profile
strobes come at most once every 4 cycles.

3.4  Egress
------------

Egress books the context at the head of the identifier ring when the head
has ended and the associative search of its half's in-flight write table,
made at the booking edge, finds no entry of it (section 5, rule 7). The
other three rows follow at the next three edges without a new search. No
entry can appear after the search, because an ended context has no request
pending and every reply to it is dropped. Two bookings are at least 4 cycles
apart, and each reserves four beats of the egress FIFO.

The bank samples the fourth row 7 edges after the booking, and the
identifier is free from the next edge on. It leaves LIVE at that edge and
``ctx_in_ready`` can rise for it, so the first row of a new context on the
identifier is written at least 4 edges after the last read. The result beats
of the old context leave later, from the egress FIFO.

=============
4  Memories
=============

4.1  Macros
------------

The macros are listed in the table below. Sizes exclude the 2 um halo.

=================  ===================  =====  ==================  =================================================
Memory             Macro                Count  Size (um)           Use
=================  ===================  =====  ==================  =================================================
Context store      fakeregfile_128x64   16     8.36 x 33.6         1R1W, bit write mask, 4 banks x 2 deep x (bits 63:0, 127:64)
Profile table      fakeram_256x64       4      16.72 x 42          1RW, no write mask, 2 copies x (entries 0 to 255, 256 to 511)
=================  ===================  =====  ==================  =================================================

The read and write ports of every context macro share ``clk``. The macro
instance paths are ``g_bank[b].u_bank.g_deep[d].u_ram_lo.u_macro`` and
``g_bank[b].u_bank.g_deep[d].u_ram_hi.u_macro`` for bank b and deep pair d,
and ``g_pipe[p].u_profile.u_ram_0.u_macro`` and
``g_pipe[p].u_profile.u_ram_1.u_macro`` for profile copy p. The floorplan
finds them by these paths.

4.2  Bank mapping
------------------

The store has four banks (section 11.1). Context c lives in bank c mod 4, at
bank rows (c div 4) x 4 + r for its rows r = 0 to 3, so each bank holds 64
contexts in 256 rows. A bank row is 128 bits, held as two 64-bit macro words
at the same address. Rows 0 to 127 are in deep pair 0 and rows 128 to 255 in
deep pair 1. Row bit 7 enables the reads and writes of one pair, and bits 6:0
address its macros. Half p holds the contexts with c[0] = p and therefore
banks p and p + 2.

The deep select of a read is registered at the edge at which the macros
sample the address, and it picks the pair's data ahead of the read data
register. The key read therefore keeps its 5 cycles.

4.3  Profile table and state
-----------------------------

The profile table holds 512 entries of 64 bits, entry profile x 8 + step,
split over two macros per copy. Each copy serves one pipeline, and the copies
are written together. The state table of a half holds 128 x 9 bits (profile
number and next step). The bitmaps of a half hold a ready, pending, done,
error and sequence bit for each of its 128 contexts.

The sequence bit belongs to the identifier, not to the context. It toggles
at every request and is kept when the identifier is reused, and only a core
reset clears it. A bit cleared at allocation would let a late duplicate of
the previous context's last reply match the new context's first request.

=============================
5  In-flight write table
=============================

Each half has an in-flight write table of 8 entries, a queue of 4 for each of
its two banks (section 11.4). An entry holds the context, the result row, 128
bits of data and the 16-bit byte mask, and its place in the queue gives its
age. Edges are counted as in section 3.1, with the reply in R0 at edge 0. The
table works by the rules below.

1. A reply that passes the checks at R1 is accepted only when its bank's
   queue has a free entry for it, counting the replies accepted for the same
   bank on lower-numbered channels in the same cycle. It creates its entry at
   R1 (edge 1). Replies accepted in one cycle enter in channel order, lowest
   first. A reply that finds no free entry waits in R0.
2. Each bank's entries are written to the bank in arrival order, one per
   cycle, through the bank's write port. The bank write register is loaded at
   edge 2 at the earliest, and the macro is written at edge 3.
3. Ingress writes have priority at every bank write port. Otherwise the
   oldest unwritten entry of the bank takes the port. An entry that cannot be
   written blocks every younger entry of its bank, and a held entry (rule 4)
   that meets an ingress write gives way and is offered again.
4. A reply write is held for one cycle when the bank write register holds it
   and the bank address register holds a read of the same row, so that the
   macro would write and read that row at one edge. A key read loads the bank
   address register at I2, one edge before K1, so the hold is decided from
   registers alone. Ingress writes need no hold, because ingress writes a
   context that is not yet ready. Egress reads a context with no entry and no
   request pending, so it never meets a reply write of its row.
5. An entry written at edge W is removed at edge W + 3, and its slot takes a
   new reply from W + 4. Until then its data stays in place for the K4 of
   every read whose K1 came before W.
6. K1 compares the key's context and row with every entry of the key's bank
   queue that has not been written by the K1 edge. K4 merges every matching
   entry into the key in arrival order, the newest byte winning. Entries
   written by the K1 edge are already in the macro's read data.
7. A context is done only when its done bit is set and no entry of that
   context is present in its half's table. This holds for every end, normal
   or on an error. The check is an associative search on the context number,
   made for the egress head at the booking edge only (section 3.4).

Several entries of one row can be present at once, because an entry can
outlive its reply while its bank works off a backlog. Rule 6 makes the newest
write win, and rule 2 makes the bank hold the same bytes once every entry is
written. Rule 7 holds the identifier until its last entry is removed, so a
queued write never lands in a reused identifier's row.

The read that needs an entry longest has its K1 at W - 1 and its K4 at
W + 2. The hold of rule 4 keeps every K1 of the row off edge W, so removal at
W + 2 would be enough. Without the hold, an entry with a partial mask written
at the K1 edge of a read of its row leaves the other bytes of that read
undefined, whatever the keep rule. The third cycle of rule 5 is kept as
margin. It covers the far-bank register of section 3.1, which moves K4 one
edge later, without a change to the table, and it costs one cycle of entry
life, which the queue depth of section 11.4 includes.

A reply that waits in R0 blocks its own channel only. The next reply on that
channel goes to the skid register, and ``rplN_ready`` is low while the skid
register is in use. The reply in the skid register can wait for as long as
lower-numbered channels keep taking the freed entries of the bank that R0
waits for, long enough for its context to make two further requests and
toggle its sequence bit back. The reply in each skid register is therefore
checked in every cycle against its context's pending and sequence bits, with
the same check as R0. A failed check is kept with the entry (``skid_failed``)
and carried into R0 when the entry moves there (``port_failed``), and the
reply is then dropped from R0 like any other stale reply, at the edge after
it reaches R0. A reply taken straight into R0 is checked there from the cycle
after the edge that takes it. A reply is thus judged from the edge that takes
it at the port, and a request that its context makes later cannot make it
pass. Dropped replies need no entry and are never held.

=======================
6  Clocks and resets
=======================

6.1  Clocks
------------

``clk`` enters on the north edge at mid-width. It is buffered down to a root
on the die centre line below the context block, where rows are not cut by
macros, and balanced to about 15,000 flops and 36 macro clock pins. The macro
clock pins are clocked 40 to 60 ps ahead of the bank registers that drive
them. The register-to-macro paths have setup slack, and the macros need 50 ps
of hold at every corner, so this replaces most hold buffers at the 2,600 macro
inputs. ``pclk`` clocks only the APB slave, its half of the handshake and the
``irq`` register, all in the north strip.

Registers with an enable are clock-gated in groups through
``lks_clock_gate``. Every gate's enable includes the synchronous reset, so a
gated register is reset even when its group is idle. A gate's clock pin leads
its registers by the gate's delay and the tree below it, and its enable check
pays for that lead. Before the tree is built, the flow therefore copies every
gate whose registers number more than 24 or spread over more than 30 um, so
that each copy drives one nearby group of registers directly.

A gate whose registers spread widely gets its copies across the block, and
one enable net then reaches all of them. The slots of every FIFO and of the
in-flight write tables are such groups, so their enables come from registers
of the same FIFO or slot and not from the logic that fills them. A FIFO
clocks the slot at its write pointer whenever it is not full, push or not,
and an in-flight slot is clocked in every cycle in which it is free. A free
slot's contents are never used, so the extra loads change nothing at the
ports.

The tree is held to the limits in the table below. Arrivals are taken at each
register's clock pin, midway between the early and late arrival, with the
parasitics of the final layout.

=====================================================  ======  ===============
Figure                                                 Corner  Limit
=====================================================  ======  ===============
``clk`` insertion delay, latest register               SS      450 ps
``clk`` skew over every register                       SS      80 ps
Macro clock lead over the registers driving the macro  FF      40 to 60 ps
=====================================================  ======  ===============

The lead is judged at the fast corner, where the macros' hold binds. It comes
out about half as long again at the slow corner.

6.2  Reset synchronizers
-------------------------

Each reset pin drives a ``lks_reset_sync`` in its own domain. Its two first
flops (``meta``, ``sync``) are asserted asynchronously and released through
the clock. Two more plain flops (``pipe1``, ``pipe2``) follow, and only
``pipe2`` drives the synchronous resets and the clock-gate enables. The
assertion of a reset is therefore a timed event too. Without the two plain
flops, an assertion close to a clock edge would reach part of the reset tree
before the edge and part after it, so one cycle would run with a partial
reset, and the enable of a clock gate could change inside its latch's window.
``test_mode`` takes ``meta`` and ``sync`` out of the path.

A register with a synchronous reset still loads its next state at the edge
at which ``pipe2`` rises, and would drive that value for one more cycle. The
registers behind the handshake outputs are therefore cleared by ``pipe1`` as
well as ``pipe2``, one edge ahead of the rest of their domain. These are
``apb_pready``, ``apb_pslverr`` and ``irq`` in the APB domain, and
``ctx_in_ready``, ``res_out_valid``, ``res_out_last``, ``res_out_error``,
every ``rplN_ready`` and every ``reqN_valid`` in the core domain. Each output
is low from the first cycle of its domain's internal reset and is driven from
its register through buffers alone, so no reset path reaches a pin. Before
``pipe2`` rises the outputs follow their registers, so ``apb_pready`` can
still rise at the 2 or 3 edges between the fall of ``presetn`` and the
internal reset. At every port this is the same sequence of values as a
register ANDed with ``pipe2``.

The core reset clears every control register of the core domain. Data
registers and the context and profile macros keep their contents. The state
cleared includes the ready,
pending, done, error and sequence bits, both ends of the identifier ring,
the ingress framing, the in-flight write tables, the egress bookings, every
FIFO and the credit counters, which are set to 8. Chip integration resets
this cluster's port of the lookup fabric and the result receiver's framing
with ``rst_n`` (Ferrara-LKS Integration Notes, section 4). The three are
reset together for the following reasons:

* A pending bit kept through the reset would wait for a reply that the reset
  fabric port never sends, so its identifier would never end and the ring
  would stop behind it.
* A fabric port kept through the reset would return the credits of requests
  sent before it, which overflow the reloaded count, and would deliver old
  replies to reused identifiers.
* With both reset, the credit count plus the credits and requests in flight
  always equals 8 per channel, so a credit at the full count can only come
  from a fault of the fabric.

The sequence bits start from 0, so the first request on each identifier
after a core reset carries ``seq`` = 1. The APB reset clears the APB slave
and the ``irq`` register only. A reset of one domain alone leaves the other domain
running, as specified in the Ferrara-LKS Interface Specification, section 8.

6.3  APB handshake
-------------------

An APB access reaches the core through a four-phase level handshake. The
request level ``req_p`` (``pclk``) and the acknowledge level ``ack_c``
(``clk``) each cross through a two-flop ``lks_sync`` without reset. The
direction, the 11-bit word offset ``apb_paddr[12:2]`` and the write data are
held in ``pclk`` registers while ``req_p`` is 1. The read data is captured in
a ``clk`` register at the access and held while ``ack_c`` is 1. The core
returns no error. Every ``apb_pslverr`` is decided on the APB side, for an
unmapped or misaligned address, for the core in reset as seen through
``core_in_reset``, or for an access lost to an APB reset.

The APB side raises ``req_p`` only when ``req_p`` is 0, the synchronized
acknowledge is 0 and the core is out of reset as seen through its own reset
synchronizer of ``rst_n`` (``core_in_reset`` at 0). It drops ``req_p`` and
ends the access when the synchronized acknowledge is 1, with ``apb_pready``,
or when ``core_in_reset`` is 1, with ``apb_pslverr``. When both hold at one
edge, the access ends with ``apb_pslverr``.

The core side performs an access once when the synchronized request is 1,
``ack_c`` is 0 and the core side is armed. Otherwise ``ack_c`` follows the
synchronized request. The core reset clears ``ack_c`` and the armed flag, and
the flag is set when the synchronized request has been seen at 0. A request
left over from before a core reset is therefore never taken as a new one,
whatever the width of the reset pulse.

This handshake replaced a pair of toggles. With toggles, a new request was a
difference between two levels, and each side had to take the other side's
synchronized level as its starting value during either reset. A short core
reset could then copy a pending request toggle into the acknowledge toggle,
so the APB side saw the access acknowledged although it was never performed.
In the four-phase handshake both levels are 0 when idle, a request must be
seen at 0 before it is taken, and an access cut by a core reset always ends
with ``apb_pslverr``.

The flag ``taken`` in the APB slave has no reset. It is set when an access
raises ``req_p`` and cleared when the bus leaves the access phase or the
access ends. The APB internal reset asserts 2 or 3 edges after ``presetn``
falls, so an access can raise ``req_p`` just before it, be performed by the
core, and still be on the bus when the reset is released, with ``req_p``
cleared. A reset flag would let that access raise ``req_p`` a second time.
Because ``taken`` survives the reset, the access ends with ``apb_pslverr``
instead, and the core never performs one APB access twice.

The data registers of the handshake have no reset, because a reset of one
side must not change data that the other side can still sample. The table
below lists them.

=====================================  =====  ==========================================================
Registers                              Clock  Loaded when, and why they are not reset
=====================================  =====  ==========================================================
``write_p``, ``addr_p``, ``wdata_p``   pclk   When ``req_p`` rises. After an APB reset has cleared
                                              ``req_p`` the core can still see the request for a few
                                              ``clk`` cycles and capture these registers, so the reset
                                              must not change them.
``write_c``, ``addr_c``, ``wdata_c``   clk    When an access is performed. Nothing reads them before,
                                              and their clock-gate enable stays a function of the
                                              request synchronizer alone.
``rdata_c``                            clk    At a read. The APB side samples it while its
                                              synchronized acknowledge is 1, which lasts up to 2
                                              ``pclk`` edges after a core reset has cleared ``ack_c``.
``apb_prdata``                         pclk   At the end of a read. Not defined otherwise.
=====================================  =====  ==========================================================

The clock gate of ``write_c``, ``addr_c`` and ``wdata_c`` is enabled only
when an access is performed, which follows from the request synchronizer, and
the clock gate of ``apb_prdata`` only while the acknowledge synchronizer gives
1. Each transfer of held data between the domains is therefore qualified by a
synchronized level in the receiving domain.

6.4  Clock-domain crossings
----------------------------

The crossings and the asynchronous reset pins are listed in the table below.
No other signal crosses between ``clk`` and ``pclk``.

=======================  =============  =====================================================
Signal                   Direction      Crossing
=======================  =============  =====================================================
``req_p``                pclk to clk    ``lks_sync``
``ack_c``                clk to pclk    ``lks_sync``
``write_p``, ``addr_p``  pclk to clk    Held stable while ``req_p`` is 1, captured at the access
``wdata_p``              pclk to clk    Held stable while ``req_p`` is 1, captured at the access
``rdata_c``              clk to pclk    Held stable while ``ack_c`` is 1, captured into ``apb_prdata``
``irq_level``            clk to pclk    ``lks_sync``, then the ``irq`` register
``rst_n``                to clk         ``lks_reset_sync`` giving the core reset
``rst_n``                to pclk        ``lks_reset_sync`` giving ``core_in_reset``
``presetn``              to pclk        ``lks_reset_sync`` giving the APB reset
=======================  =============  =====================================================

============================
7  Scan and clock gating
============================

The flow swaps every flop for the kit's scan flop, which has no asynchronous
reset and only an inverting output. Every flop therefore uses a synchronous
reset, and the chains invert. Every flop is on a chain except the first stage
of each ``lks_sync`` and the four flops of each ``lks_reset_sync``. No chain
ends on a synchronizer's first stage.

There are 48 chains. Chains 0 to 46 hold ``clk`` flops and chain 47 holds the
``pclk`` flops, so every chain is in one domain. No chain holds more than 450
flops (the limit is 500), and chains are stitched by placement. Scan shift
runs at 100 MHz on both clocks.

``scan_en`` drives the test enable of every clock gate, so every gated flop
shifts. ``test_mode`` takes ``meta`` and ``sync`` out of each reset
synchronizer. Because ``pipe1`` and ``pipe2`` are off the chains, a reset pin
in test mode still reaches its internal reset through them, so the internal
resets are held by the pins with a delay of two edges of the test clock.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0. The flow
lifts that case analysis, so that the scan enable tree is timed and repaired
through the input delays that ``scan_en`` carries against both clocks. The
shift constraints hold ``test_mode`` at 1 and time ``scan_en`` with the same
input delays, so the switch between shift and capture is timed at 100 MHz.

=============
8  Floorplan
=============

8.1  Regions
-------------

The die is a 2:1 rectangle, planned at 250 x 125 um. The regions follow the
data flow from the macros in the north to the fabric on the south edge. Their
places and planned sizes, halos included, are given in the table below.

=====================  ==================================================  =============  ==================================================
Region                 Place                                               Size (um)      Contents
=====================  ==================================================  =============  ==================================================
North strip            Full width along the north edge                     250 x 10       APB slave, registers, synchronizers, reset synchronizers, scan port logic
Profile pair 0, 1      North-west and north-east corners, below the strip  51.4 x 46      One profile copy each, the pin edges facing a 14 um channel
Context block          North centre, below the strip                       132.9 x 71.2   16 context macros in four columns of four, one bank per column, even banks west, odd banks east
Bank logic band        Directly below the context block                    132.9 x 8      Write-source multiplexers, egress bookings, return registers
Half 0, half 1         West and east of the centre line, from below the    n/a            Issue pipeline, state table, bitmaps, in-flight write table, output FIFO
                       profile pairs and the bank logic down to the port
                       band
Port band              Full width along the south edge                     250 x 15       Port registers, ingress, egress FIFO, reply input registers, request output registers, channel arbiters
=====================  ==================================================  =============  ==================================================

Each column of the context block is 8.36 + 14 + 8.36 um wide and two macros
(67.2 um) high, with 2 um between columns. A column holds one bank, its deep
pair 0 below its deep pair 1, with the low word west and the high word east
of the channel. Banks 0 and 2 take the west columns and banks 1 and 3 the
east columns, banks 0 and 1 next to the centre line. Every macro keeps its
pins on a vertical edge (M4). The western macro of each pair is mirrored, so
both pin edges face the column's 14 um channel, which holds the macro
address, data, mask, deep select and read data registers and the hold
buffers at the macro pins. Signals cross the macros on M5 to M7.

8.2  Die size
--------------

The outline is computed from the synthesized netlist with every flop counted
at the area of its scan flop, so that the standard cells at the start of
placement fill 50% of the area left free by the macros and their 2 um halos.
The planned figures behind 250 x 125 um are derived in the table below.

===============================================  ============  ==============
Item                                             Planned       Basis
===============================================  ============  ==============
Standard cells, every flop as a scan flop        10,000 um2    50,000 cells, 19,000 flops at 0.36 um2 (SDFHx1)
Free area at 50%                                 20,000 um2    Twice the cell area
Context macros with halos, 16 x 12.36 x 37.6     7,436 um2     8.36 x 33.6 um plus 2 um on each side
Profile macros with halos, 4 x 20.72 x 46        3,812 um2     16.72 x 42 um plus 2 um on each side
Core area                                        31,248 um2    Sum of the three lines above
Outline at 2:1                                   250 x 125 um  Width is the square root of twice the core area
===============================================  ============  ==============

Sizing from plain flops and swapping them for scan flops later would add
about 1,400 um2 and start placement near 58%. The floorplan sets the core a
margin of four rows inside the die and counts the halos as placed, so a halo
shared by two neighbouring macros or lying outside the core is counted once.
Its outline therefore differs slightly from this table.
Hold buffers, the clock tree and repair come on top of the 50%, and the
utilization is reported after every stage.

The floorplan stage computes the outline from the four-bank netlist as given
in the table below, for the RTL at its freeze. The outline was frozen at this
size with the RTL (section 8.5).

===============================================  ======================
Item                                             Computed, four banks
===============================================  ======================
Flops                                            15,070
Standard cells, every flop as a scan flop        11,319.6 um2
Macros and 2 um halos, as placed                 10,241.5 um2
Core area needed                                 32,880.8 um2
Core                                             257.58 x 127.71 um
Die, 2:1                                         259.74 x 129.87 um
===============================================  ======================

The trial netlist of the bank choice needed 11,273.3 um2 and gave the same
die, since the height is rounded up to whole rows.

The eight-bank netlist needed 14,715.9 um2 of standard cells and a
285.12 x 142.56 um die. Four banks (section 11.1) bring the die within about
10 um of the planned width, and the south pins, which span about 220 um,
still fit.

8.3  Area by region
--------------------

The planned cell area of each region and its planned utilization of the
region's free area are given in the table below. All figures in this table
are planned. The measured figures by module and by region in section 8.4
replace them, and the region heights are set again from those, each region
at about 50%.

=====================  ==============  ===================  =================  ===========
Region                 Region (um2)    Free area (um2)      Cells, planned     Planned use
=====================  ==============  ===================  =================  ===========
North strip            2,500           2,500                500                20%
Profile pair, each     2,366           460                  200                43%
Context block          9,461           2,848                1,420              50%
Bank logic band        1,063           1,063                530                50%
Half, each             4,872           4,872                2,650              54%
Port band              3,750           3,750                1,850              49%
Total                  31,250          20,824               10,000             48%
=====================  ==============  ===================  =================  ===========

With four banks (section 11.1) the in-flight write tables, which lie in the
halves, take about 2,330 um2 for both halves in the trial synthesis, against
4,616 um2 with eight banks. The context block keeps its 16 macros in the same
places, and the channel of each column holds the registers of one bank
instead of two.

The north strip is held at 10 um by the macro arrangement and the north pins,
and its logic fills a fifth of it, so the halves run above 50% in the plan.
If synthesis confirms this, the strip is lowered to about 5 um and the macros
move north with it, which gives each half about 650 um2 and brings the halves
to about 48%.

8.4  Measured area by module
-----------------------------

The area of each module was measured by a synthesis by module of the RTL at
commit ef99a8d, with the flow's script and libraries. That run keeps the
hierarchy, so the delay-driven mapping works on each module alone, and is
otherwise the flow's synthesis. Every flop is counted at the area of its scan
flop (SDFHx1, 0.3645 um2), as in the floorplan stage, and the SRAM macros are
left out. The figures of a module include its FIFOs and synchronizers. They
are given in the table below for all instances of the module together and as
the mean of one instance.

=====================  =========  ==========  ==========  ===============  ================  ===================
Module                 Instances  Cells, all  Flops, all  Area, all (um2)  Area, each (um2)  Region
=====================  =========  ==========  ==========  ===============  ================  ===================
``lks_apb_slave``      1          219         93          41.9             41.9              north strip
``lks_regs``           1          801         161         115.4            115.4             north strip
``lks_ingress``        1          589         186         97.4             97.4              port band
``lks_egress``         1          6,129       1,760       1,027.9          1,027.9           port band
``lks_reply_in``       4          3,516       1,324       685.6            171.4             port band
``lks_req_channel``    4          2,786       620         405.7            101.4             port band
``lks_half``           2          27,320      3,584       3,739.2          1,869.6           half p
``lks_issue``          2          11,850      3,316       1,903.3          951.7             half p
``lks_inflight``       2          17,682      2,848       2,629.0          1,314.5           half p
``lks_profile``        2          324         2           28.6             14.3              profile pair p
``lks_bank``           4          5,136       1,172       730.0            182.5             context block
Top level              1          100         4           9.5              9.5               north strip
Sum                    n/a        76,452      15,070      11,413.5         n/a               n/a
=====================  =========  ==========  ==========  ===============  ================  ===================

The instances of one module differ by at most 2.5% in area, the largest
spread being between the two halves (1,892.6 and 1,846.6 um2). The bank
crossbars are no module of their own. Their write-source multiplexers are
counted in ``lks_bank``, the reply write queues in ``lks_inflight``, the key
return registers in ``lks_issue``, the egress bookings and return multiplexer
in ``lks_egress``, and the bank-select decodes in the top level. The top level
also holds the core reset synchronizer, the event counts and the 47 buffers
on the scan outputs, which stand until the chains are stitched.

The flat synthesis of the same commit, as the flow runs it, gives 75,157
cells, 15,070 flops and 11,319.6 um2. The sum over the modules has the same
flops, 1.7% more cells and 0.8% more area. Flattening lets synthesis merge
logic across module boundaries and drop the buffers and tie cells that each
module needs at its own ports, so the flat netlist is the smaller, and the
floorplan is sized from it.

Summed by region, the measured areas compare with the planned cell areas of
section 8.3 as given in the table below. The bank logic band has no figure of
its own, because its logic is counted in the modules named above.

=====================  ==============  ==============
Region                 Planned (um2)   Measured (um2)
=====================  ==============  ==============
North strip            500             166.7
Profile pair, each     200             14.3
Context block          1,420           730.0
Bank logic band        530             n/a
Half, each             2,650           4,135.8
Port band              1,850           2,216.6
Total                  10,000          11,413.5
=====================  ==============  ==============

Each half holds 56% more cell area than planned, so at 50% it needs about
8,270 um2 of free area against the 4,872 um2 of the planned region. The
north strip, the profile pairs and the context block need less than planned.

8.5  Freeze
------------

The RTL, the outline and the south pin order are frozen together. The frozen
outline is given in the table below.

===========================  ==========================  ==============
Item                         Frozen                      Area
===========================  ==========================  ==============
Die                          259.74 x 129.87 um          33,732.4 um2
Core                         257.58 x 127.71 um          32,895.5 um2
Core margin                  1.08 um (four rows)         n/a
South pin order              ``flow/pin_order.txt``      n/a
===========================  ==========================  ==============

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and each change is recorded in the run records
with that reason. The floorplan stage builds the frozen outline and still
reports the width that the netlist would give, so a drift in cell area is
seen.

============
9  Pin plan
============

Every wide port is on the south edge, in the order given in the Ferrara-LKS
Interface Specification, section 2.8, which is the fabric's order. The 1,529
pins alternate between the vertical layers M3 and M5 at a mean pitch of
0.144 um and span about 220 um, centred on the edge. The order is held in one
pin-order list in the repository, written from the port list, and it is
frozen with the outline.

The north edge carries the clocks, the resets, the APB slave, ``irq`` and the
scan ports, 185 pins grouped about ``clk`` at mid-width. ``clk`` sits at the
point where the clock tree starts down to its root.

=====================
10  Power grid and IR
=====================

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps only where they
connect M6 to M8, and M8 and M9 straps. Every macro has its own M5 grid over
its M4 supply pins. The M9 straps of each rail run at a 30 um pitch. Signals
do not use M8 or M9.

The chip feeds the block's M9 straps through its bump and top-grid
connections at a 30 um pitch for each rail. This is an integration
requirement, and these connections are the feed points of the block's IR
analysis. The chip's own drop lies outside the block's 2% per rail, since the
drops of the two levels add.

The macros draw fixed powers in the IR analysis, as given in the table below.
The standard cells draw the power computed from the workload run's
activity.

===================  =====  ==============  ============
Macro                Count  Power, each     Total
===================  =====  ==============  ============
fakeregfile_128x64   16     2.0 mW          32.0 mW
fakeram_256x64       4      1.2 mW          4.8 mW
===================  =====  ==============  ============

The context block draws 32 mW in 9,461 um2, about 3.4 W/mm2, several times the
die average. With feed points 50 um apart the estimated drop over the block
is about 3.3% (Ferrara-LKS Design Review, finding B3), so the feed pitch is
30 um and the grid over the block is sized from an early IR run on the first
placement. Every IR figure rests on
fixed macro powers and typical-only SRAM views, so every IR figure is an
estimate.

=============================
11  Sizes and margins
=============================

11.1  Bank count
-----------------

The store has four banks. The plan sets the bank count after the first
synthesis to 8 or 4, whichever brings the block nearer its estimate of
50,000 cells (Ferrara-LKS architecture plan, section 7). Both counts were
synthesized from the same RTL at an in-flight queue depth of 4 entries per
bank (Trial synthesis with four context banks, section 2). The figures that
decide the count are compared in the table below.

==================================  ==========  ==========
Figure                              8 banks     4 banks
==================================  ==========  ==========
Cells                               95,309      74,638
Flops                               19,013      15,070
Standard-cell area                  13,180 um2  10,173 um2
In-flight entries per half          16          8
Use of each bank port, sustained    25%         50%
Banks per half                      4           2
==================================  ==========  ==========

Four banks come nearer the estimate, so BANKS is 4. Most of the saving comes
from the halved in-flight write tables and not from the banks themselves. With
four banks the workload run of the testbench holds one context every four
cycles (2,688 cycles for 672 contexts), and the latency run gives a key read
of 5 cycles and a reply-to-request latency of 10 cycles, the same as with
eight banks.

The planned size of the block is about 75,000 cells at synthesis
and about 82,000 after placement repair and hold buffers, against the
estimate of 50,000. Most of the difference lies in the state tables of the
halves (about 26,000 cells) and the in-flight write tables. The ceiling of
100,000 cells stays as it was.

The cost falls on the bank ports and the bookings. Each bank carries twice
the traffic, so its ports are busy about half the time at the sustained rate
instead of a quarter (section 11.2), and reply writes wait behind ingress
bursts twice as often. Egress bookings block one of the two banks of a half
for 4 of every 8 cycles, and in those cycles half of that half's contexts
cannot be selected, against a quarter with eight banks. A context held back
by a booking waits at most 4 cycles.

11.2  Identifiers and sustained rate
-------------------------------------

At one context every 4 cycles, 256 identifiers allow a mean stay of 1,024
cycles per context. On an idle path a context of four lookups holds its
identifier for 59 + 4L cycles, where L is the fabric's and engine's round trip
from the take of a request to the take of its reply. The 59 cycles are 3 from
the first beat to the fourth, 11 to the first request, 3 x 10 from a reply to
the next request and 15 from the last reply until the identifier is free. Of
these 15, 7 pass before egress books the context, which it does only once the
last in-flight entry has been removed, and 8 before the bank has read the
fourth row. The first result beat is taken at the same edge when the result
port is ready. The bare path would allow a mean round trip of about 240
cycles, but a context also waits for every older context to leave first, so
the identifiers carry the sustained rate up to a mean round trip of about
220 cycles per lookup.

The sustained rate needs one request per cycle, half a request per pipeline,
against a pipeline capacity of one. Each bank sees one context every 16
cycles, with 4 ingress writes and up to 4 result writes on its write port and
4 key reads and 4 result reads on its read port, so each port is busy at most
half the time. The context and result ports run at one beat per cycle at this
rate, so both must run without bubbles.

11.3  Credits and FIFOs
------------------------

A credit returned at edge e is used by a request loaded at e + 1 and taken at
e + 2, so the block's share of the credit loop is 2 cycles. Eight credits
keep a channel at one request per cycle when the fabric returns each credit
within 6 cycles of taking the request. At the sustained rate, with the
lookups spread over the four engines, eight credits cover a loop of 24
cycles, which is a credit returned within 22 cycles of the take. The mean load
of a quarter request per cycle on each channel would allow 32, but a request
that waits for a credit at the head of its pipeline's in-order output FIFO
(section 3.3) also holds back the requests for other channels behind it.

Up to 7 requests can be in I0 to K4 of one pipeline, and selection needs one
free FIFO slot more than that. An output FIFO of 8 requests is therefore the
smallest that lets a pipeline select in every cycle while its channel drains.

Egress books one context every 4 cycles at most and reserves FIFO space for
all four of its rows at the booking, so a booked read is never refused. The
rows reach the FIFO 7 to 10 cycles after the booking. At each booking the two
contexts booked before still hold their space while the result port runs at
one beat per cycle, so the egress FIFO holds 12 beats, three contexts.

Each reply channel has R0 and one skid register. ``rplN_ready`` is
registered, so the skid register takes the reply that arrives in the cycle
in which ready falls.

11.4  In-flight write table
----------------------------

An entry is created at R1, written two edges later when its bank port is free
and removed 3 edges after the write (section 5). Its slot takes the next
reply one edge later, so each slot serves one reply every 6 cycles. A queue
of 4 entries therefore takes a reply to its bank every 1.5 cycles, and a half
takes one reply per cycle, its long-run maximum since its pipeline issues at
most one request per cycle, as long as the replies spread over both of its
banks. A burst of four replies to one bank fills that bank's queue, and
further replies to it wait at the ports. At the sustained rate a bank
receives about one reply every 4 cycles and holds one or two entries at a
time, so the 8 entries of a half leave a margin for bursts and ingress
writes. A burst of replies to one half fills its two queues sooner than the
four queues of an eight-bank half would, and a full queue holds the reply
channel.

11.5  Scan chains
------------------

About 15,000 flops on 47 ``clk`` chains give about 320 flops per chain. The
chains can take up to 21,150 ``clk`` flops before any exceeds 450. The
``pclk`` domain holds a few hundred flops on chain 47.

====================
12  Protocol model
====================

12.1  Models
-------------

Two Murphi models, checked with Rumur, stand behind the rules of sections
3.3, 3.4, 4.3, 5 and 6.2 and the reply rules of the Ferrara-LKS Interface
Specification, section 3.5. They are described in Ferrara-LKS lookup
protocol models. What each holds, at the smallest size that still shows
every rule, is given in the table below.

================  ======================================  ==================================  ==================================================
Model             Holds                                   Size                                Leaves out
================  ======================================  ==================================  ==================================================
``lks_protocol``  Sender, block, fabric with engines      2 identifiers, 2 rows, 1 channel    Timing, the second half, byte masks, more than one
                  and result receiver, messages in any    with 1 credit, 2 valid steps and    channel (so two replies of one context in one
                  order, with one duplicate reply, stray  an invalid one, 3 fabric message    cycle), ``CTRL.enable``, APB, the profile table
                  replies, one spurious credit and one    slots                               and the egress FIFO
                  core reset
``lks_pipeline``  One half cycle by cycle, R0 to Q, the   2 banks, 3 identifiers, 2 rows of   The other half, more than one reply per cycle, the
                  in-flight write table, the bank ports   2 bytes, a table of 4 entries       skid register, credits and the output FIFO, the
                  and the egress bookings, with free                                          profile table and APB, the egress FIFO and the
                  traffic of other contexts on the bank                                       result port, sequence bits and duplicates
                  write ports
================  ======================================  ==================================  ==================================================

Both models check ownership of identifiers and rows, result data against a
reference, arrival order and deadlock. The protocol model also checks the
result framing, credit conservation, one request outstanding per context and
that every context leaves. The pipeline model also checks that no key or
result holds the undefined data of a same-edge read, that egress and a key
read never sample one bank at one edge, and that the table never overflows.

12.2  Runs
-----------

``make model`` runs both models and one weakened variant for each rule that
they rely on, each on 4 threads with a limit of 300 s. It fails unless both
models and pipeline variant 7 pass and every other variant stops with its
expected error. The runs, as recorded on a 15-core machine (7 minutes in
all), are given in the table below.

===============  ======================================  =======  =========  ========
Run              Change                                  Outcome     States  Time (s)
===============  ======================================  =======  =========  ========
lks_protocol     none                                    pass     1,383,576        56
lks_protocol_v1  no sequence bit check                   fails          741         0
lks_protocol_v2  fabric port kept through a core reset   fails          474         0
lks_protocol_v3  sequence bit cleared at allocation      fails        1,091         0
lks_protocol_v4  pending bits kept through a core reset  fails          887         0
lks_pipeline     none                                    pass     9,528,616       214
lks_pipeline_v7  entry removed at W + 2, with the hold   pass     5,675,824       117
lks_pipeline_v1  bookings (K1 - I0) edges ahead          fails       13,548         0
lks_pipeline_v2  entry removed at W + 2, no hold         fails        4,759         0
lks_pipeline_v3  K4 merges the oldest match only         fails      215,061         3
lks_pipeline_v4  error end skips its entries             fails       20,338         1
lks_pipeline_v5  one flag per context                    fails      228,772         3
lks_pipeline_v6  no same-row hold                        fails      177,642         3
lks_pipeline_v8  entry removed only by a merging read    fails       31,948         1
===============  ======================================  =======  =========  ========

12.3  Rules settled
--------------------

The rules settled while the models were written, and the sections that
now hold them, are listed in the table below.

===================================================================  ========================================
Rule                                                                 Section
===================================================================  ========================================
Sequence bit kept across identifier reuse, cleared by a core reset   4.3
Duplicate must arrive before the reply to the next request           Interface Specification, section 3.5
Stray reply safe only while its context has nothing outstanding      Interface Specification, section 3.5
State cleared by a core reset, with the fabric port and receiver     6.2
Entry created at R1, earliest bank write at edge 3                   5, rules 1 and 2
Bank write port priority, an unwritten entry blocks younger ones     5, rule 3
Same-row hold decided from the I2 bank address register              5, rule 4
Entry removed at W + 3, one cycle of margin over W + 2               5, rule 5
Merge of every matching unwritten entry in arrival order             5, rule 6
Done check at the booking edge only                                  3.4 and 5, rule 7
I0 checks only the booking of the previous edge                      3.3
Identifier free after the bank samples its last row                  3.4
Step error ends at I2 with no key read                               3.1
Queue of 4 entries per bank, a reply waits in R0 when it is full     5, rule 1, and 11.4
===================================================================  ========================================

The pipeline model holds one table of 4 entries for its two banks and takes
a reply into R0 only while the free entries outnumber the replies held
there. The RTL has a queue of 4 entries for each bank and holds a reply in
R0 until its queue has room, which loses no reply either. The pipeline model
merges written entries as well as unwritten ones, which gives the same key.

12.4  Counterexamples and testbench runs
-----------------------------------------

Each failing variant gives a trace that is also a testbench case. The
testbench run that now covers each of them, selected with ``+test=``, is
given in the table below.

===============  ===================================================================  ====================================
Run              Counterexample                                                       Testbench run
===============  ===================================================================  ====================================
lks_protocol_v1  A duplicate of the step-0 reply arrives while step 1 is              ``replies``
                 outstanding and is taken as its reply.
lks_protocol_v2  A request's credit returns after the core reset at the full count    ``core_reset`` and ``credits``
                 and sets the credit error with no spurious credit.
lks_protocol_v3  The next context on an identifier starts from bit 0 and takes a      none
                 duplicate of the previous context's last reply.
lks_protocol_v4  A pending bit kept through the reset stops the next context on       ``core_reset``
                 its identifier, and the ring stops behind it.
lks_pipeline_v1  An egress read booked 3 edges ahead meets the key read of a          ``hazards``
                 context selected from the bookings of the edge before.
lks_pipeline_v2  A reply write delayed to the K1 edge of its row is removed before    ``hazards``
                 that read's K4, so the key holds undefined data.
lks_pipeline_v3  Two queued writes of one row, and K4 merges the older one only.      ``queues``
lks_pipeline_v4  A context ends on a step error, egress reads it before its queued    ``errors``
                 write lands, and the result row is stale.
lks_pipeline_v5  The first write clears a per-context flag while the second is        ``hazards``
                 still queued, and egress reads the row too early.
lks_pipeline_v6  A partial-mask write lands at the K1 edge of its row, and the key's  ``hazards``
                 other bytes are undefined.
lks_pipeline_v8  Last entries are never read again, so no context can leave.          every run
===============  ===================================================================  ====================================

The testbench keeps the sequence bit of each identifier from one context to
the next and checks every request against it, so the case of protocol
variant 3 is checked whenever an identifier is reused with its bit at 1.
Each run reports how many first requests on a reused identifier carried
sequence 0.

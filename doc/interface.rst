.. ============================================================================
.. interface.rst
.. Ports, registers, timing and reset behaviour
.. ============================================================================

====================================
Ferrara-LKS Interface Specification
====================================

==========
1  Design
==========

Ferrara-LKS is the lookup scheduler of one packet-engine cluster. It takes
512-bit packet contexts from the run-to-completion engines, walks each context
through its profile of up to eight table lookups on four shared table engines,
and returns the finished contexts in arrival order. The block holds up to 256
contexts. It issues at most two requests and takes at most four replies per
cycle, and it sustains one context every four cycles at four lookups per
context.

Every wide port is in the core clock domain (``clk``, 800 MHz) and faces the
cluster's lookup fabric on the south edge. The APB slave and the interrupt are
in the APB clock domain (``pclk``, 100 MHz), which is asynchronous to ``clk``.
The internal organization is described in the Ferrara-LKS Design
Specification.

=========
2  Ports
=========

Every signal is active high except the two resets. A reset value is the value
of an output while its domain's internal reset is asserted (section 8). Data
outputs marked "not defined" carry no meaning while their valid is low and are
not reset.

2.1  Clocks, resets and test mode
----------------------------------

The clock, reset and scan control pins are listed in the table below. They
are placed on the north edge.

=============  =====  =====  =========  =====  ================================================
Name           Dir    Width  Clock      Reset  Meaning
=============  =====  =====  =========  =====  ================================================
``clk``        in     1      n/a        n/a    Core clock, 1.25 ns in mode func, 10 ns in mode shift
``rst_n``      in     1      async      n/a    Core-domain reset, active low, asserted asynchronously
``pclk``       in     1      n/a        n/a    APB clock, 10 ns, asynchronous to ``clk``
``presetn``    in     1      async      n/a    APB-domain reset, active low, asserted asynchronously
``scan_en``    in     1      clk, pclk  n/a    Scan enable, 0 in mode func, 1 to shift and 0 to capture in mode shift
``test_mode``  in     1      static     n/a    Test mode, 0 in mode func, 1 in mode shift
=============  =====  =====  =========  =====  ================================================

2.2  Context input
-------------------

The context input port is listed in the table below.

===================  =====  =====  =====  =====  ============================================
Name                 Dir    Width  Clock  Reset  Meaning
===================  =====  =====  =====  =====  ============================================
``ctx_in_valid``     in     1      clk    n/a    Beat offered
``ctx_in_ready``     out    1      clk    0      Beat can be taken
``ctx_in_data``      in     128    clk    n/a    Context beat, beat b is row b of the context
``ctx_in_profile``   in     6      clk    n/a    Profile number, sampled with the first beat only
``ctx_in_last``      in     1      clk    n/a    Last beat of the context, set on the fourth beat
===================  =====  =====  =====  =====  ============================================

2.3  Result output
-------------------

The result output port is listed in the table below.

===================  =====  =====  =====  ============  ======================================
Name                 Dir    Width  Clock  Reset         Meaning
===================  =====  =====  =====  ============  ======================================
``res_out_valid``    out    1      clk    0             Beat offered
``res_out_ready``    in     1      clk    n/a           Beat can be taken
``res_out_data``     out    128    clk    not defined   Result beat, beat b is row b of the context
``res_out_last``     out    1      clk    0             Fourth beat of the context
``res_out_error``    out    1      clk    0             Context ended on an error, set on all four beats
===================  =====  =====  =====  ============  ======================================

2.4  Request channels
----------------------

There are four request channels, one for each table engine. The signals of
channel n (0 to 3) are listed in the table below.

=================  =====  =====  =====  ============  ========================================
Name               Dir    Width  Clock  Reset         Meaning
=================  =====  =====  =====  ============  ========================================
``reqN_valid``     out    1      clk    0             One request, taken by the fabric at the next edge
``reqN_credit``    in     1      clk    n/a           One credit returned per edge at which it is high
``reqN_data``      out    128    clk    not defined   Key row, bytes outside the key mask set to zero
``reqN_tag``       out    19     clk    not defined   Request tag (section 4.1)
=================  =====  =====  =====  ============  ========================================

2.5  Reply channels
--------------------

There are four reply channels. The signals of channel n (0 to 3) are listed in
the table below.

=================  =====  =====  =====  =====  ============================================
Name               Dir    Width  Clock  Reset  Meaning
=================  =====  =====  =====  =====  ============================================
``rplN_valid``     in     1      clk    n/a    Reply offered
``rplN_ready``     out    1      clk    0      Reply can be taken
``rplN_data``      in     128    clk    n/a    Result data
``rplN_mask``      in     16     clk    n/a    Byte write mask, bit i enables byte i of the data
``rplN_hit``       in     1      clk    n/a    Lookup hit, selects the next step on a hit
``rplN_tag``       in     19     clk    n/a    Tag of the request, returned unchanged
=================  =====  =====  =====  =====  ============================================

2.6  APB slave and interrupt
-----------------------------

The APB slave follows the AMBA APB protocol with wait states and error
response, without byte strobes or protection signals. Its signals are listed
in the table below.

=================  =====  =====  =====  ============  ========================================
Name               Dir    Width  Clock  Reset         Meaning
=================  =====  =====  =====  ============  ========================================
``apb_psel``       in     1      pclk   n/a           Slave selected
``apb_penable``    in     1      pclk   n/a           Access phase
``apb_pwrite``     in     1      pclk   n/a           Write access
``apb_paddr``      in     13     pclk   n/a           Byte address (section 6)
``apb_pwdata``     in     32     pclk   n/a           Write data
``apb_prdata``     out    32     pclk   not defined   Read data, valid in the cycle in which a read completes
``apb_pready``     out    1      pclk   0             Access completes at this edge
``apb_pslverr``    out    1      pclk   0             Access ends with an error, valid with ``apb_pready``
``irq``            out    1      pclk   0             Interrupt, a level (section 6.3)
=================  =====  =====  =====  ============  ========================================

2.7  Scan
----------

The scan data ports are listed in the table below. They are used in mode
shift only. In mode func ``scan_in`` is ignored and ``scan_out`` carries the
last flop of each chain.

=================  =====  =====  ===========  =====  ======================================
Name               Dir    Width  Clock        Reset  Meaning
=================  =====  =====  ===========  =====  ======================================
``scan_in``        in     48     clk, pclk    n/a    Chain inputs, chains 0 to 46 on ``clk``, chain 47 on ``pclk``
``scan_out``       out    48     clk, pclk    n/a    Chain outputs, in the same order
=================  =====  =====  ===========  =====  ======================================

In mode shift, ``scan_en`` is timed as an input of both ``clk`` and ``pclk``
(Ferrara-LKS Integration Notes, section 6). ``test_mode`` takes the two
synchronizing flops of each reset synchronizer out of its path. The two plain
flops that follow them are not on the chains, so each reset pin reaches its
internal reset through them, two rising edges of its clock late. The internal
resets are therefore held by the pins, with a delay of two edges of the test
clock.

Each chain holds at most 450 flops of one clock domain. The kit's scan flops
have only an inverting output, so a chain can invert the data it shifts. The
inversion of each chain is given by the scan insertion's chain report.

2.8  Pin count
---------------

The south edge carries 1,529 pins and the north edge 185. The count of each
interface is given in the table below.

================================  =====  =====
Interface                         Edge   Pins
================================  =====  =====
Context input                     south  137
Result output                     south  132
Request channels, 4 x 149         south  596
Reply channels, 4 x 166           south  664
Clocks and resets                 north  4
APB slave and ``irq``             north  83
``scan_en``, ``test_mode``        north  2
``scan_in``, ``scan_out``         north  96
================================  =====  =====

The south order, west to east, is req0, rpl0, req1, rpl1, ctx_in, res_out,
req2, rpl2, req3, rpl3. Within each interface the signals follow the order
of the tables above, and the bits of each bus are contiguous and in ascending
bit order. This is the fabric's
pin order and it is frozen with the outline.

==================
3  Transfer rules
==================

3.1  Valid and ready
---------------------

The context input, the result output and the reply channels use valid and
ready. A transfer takes place at a rising edge of ``clk`` at which valid and
ready are both high. A source that has raised valid keeps valid and its data
stable until the transfer. Every ready and valid output of the block is
driven from a register and depends on no input in the same cycle.

3.2  Context input
-------------------

A context is four beats, with the profile number on the first beat and
``ctx_in_last`` on the fourth. The sender may leave idle cycles between
beats. The block frames contexts by ``ctx_in_last`` and takes each context's
identifier when its first beat is taken.

``ctx_in_ready`` is low before the first beat of a context while ``CTRL.enable``
is 0 or while all 256 identifiers are held. Otherwise, outside reset,
``ctx_in_ready`` is high. Once the first beat is taken, ``ctx_in_ready``
stays high until the beat with ``ctx_in_last`` has been taken, so the block
never holds a context back halfway. This holds also when
``CTRL.enable`` is cleared inside a context. The context is taken whole, and
``ctx_in_ready`` falls after its last beat. When ``CTRL.enable`` is cleared
between contexts, ``ctx_in_ready`` is low before the APB write that clears it
completes.

A context whose ``ctx_in_last`` comes before the fourth beat is short. A
context whose fourth beat comes without ``ctx_in_last`` is long, and its
further beats are dropped up to and including the beat with ``ctx_in_last``.
Short and long contexts take an identifier, are not looked up, and leave in
their place in the order as four beats with ``res_out_error`` set. Their data
beats are not defined.

3.3  Result output
-------------------

Every context leaves as four beats, rows 0 to 3 in order, with
``res_out_last`` on the fourth beat and ``res_out_error`` on all four beats of
a context that ended on an error. Contexts leave in arrival order. The
receiver may hold ``res_out_ready`` low for any time.

3.4  Request channels and credits
----------------------------------

A request is one beat. Each cycle in which ``reqN_valid`` is high carries one
request, and the fabric takes it at the edge that ends the cycle. The fabric
has no ready signal and must take every request.

Each channel holds a credit count of 0 to 8, which is 8 after reset. A request
is sent only when it has a credit. A request takes its credit at the edge at
which ``reqN_valid`` rises. Each edge at which ``reqN_credit`` is high returns
one credit. A credit returned at edge e enters the count at edge e + 1, and a
request whose ``reqN_valid`` rises at edge e + 1 can use it. When the count is
8 and no request takes a credit at edge e + 1, the credit is not counted and
sets ``STATUS.credit_overflow[n]``. ``CREDITS`` shows this count.

Requests leave from two issue pipelines, which share each channel in
round-robin order. The order of requests of different contexts on one
channel is free.

3.5  Reply channels
--------------------

A reply is one beat and is taken by its tag, whichever channel it arrives on.
Replies can arrive in any order. Each channel's replies are taken in the order
offered. The input buffer of a channel is its input register R0 (section
7.1) and one skid register behind it. ``rplN_ready`` is low while the buffer
is full, which can happen while a burst of result writes waits for one bank,
and high otherwise, outside reset.

A taken reply writes byte i of ``rplN_data`` into byte i of row ``tag.row`` of
context ``tag.ctx`` for every i with ``rplN_mask[i]`` set. It then moves the
context to the next step named by ``tag.next_hit`` when ``rplN_hit`` is 1, or
by ``tag.next_miss`` when it is 0 (section 5).

A context has a request outstanding from the I2 edge of its step (section
7.1), at which the block has checked the step's profile entry, until the
reply to that request is accepted at R1. The I2 edge comes at least 5 edges
before ``reqN_valid`` rises with the request, so a request is outstanding
before it appears at the port.

A reply is checked in every cycle from the edge that takes it at the port
until it leaves R0, whether it waits in the skid register or in R0. It is
dropped when, in any of these cycles, its context has no request
outstanding or ``tag.seq`` differs from the context's sequence bit. A reply is
therefore judged from the edge that takes it at the port, and a request that
its context makes later cannot make it pass. When replies for one context are
in R0 on several channels in one cycle, both checks are applied to each of
them first. Of the replies that pass, the one on the lowest-numbered channel
is accepted and the others are dropped as duplicates.

A dropped reply is still taken at the port and writes nothing. It is counted
in ``DROP_COUNT``, and sets ``STATUS.reply_dropped``, at the edge at which it
leaves R0. This is the edge after it reaches R0, unless it passed the checks
and waited in R0 for an in-flight entry before it failed them.

Each identifier has one sequence bit. It toggles at every request, carries
over from one context to the next on the same identifier, and is cleared only
by a core reset. The first request on an identifier after a core reset
therefore carries ``seq`` = 1, and the first request of a later context
carries the inverse of the last request made on that identifier before it.

The checks place two requirements on the fabric:

* A duplicate of a reply must be taken at the port before the reply to the
  next request on the same identifier, which can belong to a later context.
  Of the reply and its duplicate, the first to be accepted writes, and the
  other is dropped because its context then has no request outstanding or has
  toggled its sequence bit. A later duplicate can meet the bit toggled back
  by a further request and be accepted as that request's reply.
* A reply that answers no request (a stray reply) is judged by its
  context's state at the edge that takes it at the port. It is dropped when
  its identifier has no request outstanding or its sequence bit differs. A
  stray reply that carries the identifier and sequence bit of a request
  outstanding at that edge cannot be told from the genuine reply, so the
  fabric must never deliver one.

==========
4  Formats
==========

4.1  Request tag
-----------------

The request tag is 19 bits. The fabric returns it unchanged with the reply.
Its fields are listed in the table below.

======  =============  ============================================================
Bits    Field          Meaning
======  =============  ============================================================
7:0     ``ctx``        Context identifier
9:8     ``row``        Result row that the reply writes
13:10   ``next_hit``   Next step on a hit
17:14   ``next_miss``  Next step on a miss
18      ``seq``        Sequence bit of the context after its toggle at this request
======  =============  ============================================================

A next-step field means done when bit 3 is set. Otherwise bits 2:0 give the
step. ``seq`` follows the identifier's sequence bit (section 3.5), and the
first request on an identifier after a core reset carries 1.

4.2  Profile entry
-------------------

A profile entry is 64 bits, at entry address profile x 8 + step. Its fields
are listed in the table below.

======  ==============  ==========================================================
Bits    Field           Meaning
======  ==============  ==========================================================
1:0     ``engine``      Table engine and channel of the request
3:2     ``key_row``     Row of the context sent as the key
19:4    ``key_mask``    Key byte mask, bit 4 + i enables byte i of the key row
21:20   ``result_row``  Row written by the reply
25:22   ``next_hit``    Next step on a hit, coded as in the tag
29:26   ``next_miss``   Next step on a miss, coded as in the tag
30      ``valid``       Entry is valid
63:31   reserved        Stored and read back as written, no function
======  ==============  ==========================================================

4.3  Byte lanes
----------------

Byte i of a 128-bit row, key, request or reply is bits 8i + 7 to 8i. Row b of
a context is beat b on ``ctx_in_data`` and ``res_out_data``.

=======================
5  Context processing
=======================

Identifiers are given in arrival order from a ring. The first context after a
core reset takes identifier 0, and every further context takes the next
identifier modulo 256. The identifier is held until the fourth row of its
context has been read from the context store for the output. This comes
before the context's result beats leave the block, so a context whose beats
still wait in the block holds no identifier. ``LIVE`` counts the identifiers
held, and at most 256 are held at once.

A context starts at step 0 of its profile. For each step the block reads the
entry at profile x 8 + step and checks it. The step fails when the entry's
``valid`` bit is 0, or when either next-step field is not done and names a
step not greater than the current step. A failed step sends no request and
ends the context on an error. Every context therefore ends after at most eight
lookups.

A step that passes sends one request on channel ``engine``. Its data is row
``key_row`` of the context with every byte whose ``key_mask`` bit is 0 set to
zero. Its tag carries the context, ``result_row``, both next-step fields and
the sequence bit. The key always includes every byte written by earlier
replies of the same context, whether or not their writes have reached the
context store.

A taken reply writes its bytes and selects the next step (section 3.5). A done
next step ends the context. Otherwise the context is ready for that step.

A context that has ended, normally or on an error, leaves once every earlier
context has left and every result write of its own has been completed in the
context store. Its four rows are sent as they stand. A context that ended on
a failed step carries the rows written up to that step. ``ERROR_COUNT`` counts
every context that ends on an error, framing errors included. A short or long
context is counted 2 edges after the edge that takes its beat with
``ctx_in_last``, or its fourth beat when it is long.

With ``res_out_ready`` held low the block takes at most 259 contexts. 256 of
them hold identifiers, and the result beats of the other three wait in the
block's output buffer.

============
6  Registers
============

6.1  Register map
------------------

``apb_paddr`` is a byte address and every register is 32 bits wide. The
block decodes the word offset ``apb_paddr[12:2]``, which is 11 bits, and
``apb_paddr[1:0]`` must be 0. The registers are listed in the table below.
Every register except PROFILE is reset by the core reset and is not changed
by the APB reset. Reserved bits read as 0 and ignore writes.

=============  =============  =================  ==========  ==============================================
Address        Name           Access             Reset       Fields
=============  =============  =================  ==========  ==============================================
0x0000-0x0FFF  PROFILE[e]     RW                 not reset   Entry e (0 to 511) at 8e, bits 31:0 at +0, bits 63:32 at +4
0x1000         CTRL           RW                 0x00000000  Bit 0 ``enable``, contexts are accepted on ``ctx_in``
0x1004         STATUS         RW1C               0x00000000  Bits 3:0 ``credit_overflow[n]``, bit 4 ``reply_dropped``
0x1008         IRQ_ENABLE     RW                 0x00000000  Bits 4:0, interrupt enable for STATUS bits 4:0
0x100C         DROP_COUNT     RO, write clears   0x00000000  Bits 15:0, dropped replies, saturating at 0xFFFF
0x1010         ERROR_COUNT    RO, write clears   0x00000000  Bits 15:0, contexts ended on an error, saturating at 0xFFFF
0x1014         CREDITS        RO                 0x00008888  Bits 4n + 3:4n, credit count of channel n (section 3.4)
0x1018         LIVE           RO                 0x00000000  Bits 8:0, identifiers held (section 5)
=============  =============  =================  ==========  ==============================================

An access to an address from 0x101C to 0x1FFF, or with ``apb_paddr[1:0]``
not zero, ends with ``apb_pslverr`` and has no effect. A write to CREDITS or
LIVE has no effect and ends without error. A write of any value to
DROP_COUNT or ERROR_COUNT clears it.

A STATUS bit whose event comes in the same cycle as a write that clears it
stays set. A counter cleared in the same cycle as it counts holds the count
of that cycle afterwards.

6.2  Profile access
--------------------

The profile table is held twice, once for each issue pipeline, in memories
without a write mask. A write to bits 31:0 of any entry is held in a holding
register and changes no entry. A write to bits 63:32 of entry e then writes
the whole entry e to both copies at one edge, with bits 31:0 taken from the
holding register, and leaves the holding register unchanged. The holding
register is cleared by the core reset. A read of either word returns the
entry as last written to the table, never the holding register.

The profile table is not reset, and it keeps its contents through a core
reset. Its contents after power-up are not defined, so software must write
every entry of a profile before a context uses it.

Software must change a profile only while no context uses it. A context that
uses a profile while it is written reads each entry either entirely before or
entirely after the write.

6.3  Access timing and interrupt
---------------------------------

The registers are in the core clock domain and are reached through a
handshake. An access that reaches the core therefore has wait states. Its
access phase lasts 3 to 6 ``pclk`` cycles at the nominal clocks, and a
testbench must accept any number of wait states. An access that ends with
``apb_pslverr`` because of its address, or because the core is in reset when
its access phase begins (section 8.2), completes without wait states.

``irq`` is the OR of the STATUS bits enabled in IRQ_ENABLE. It is formed in
a ``clk`` register and synchronized into ``pclk``, so it follows a change of
STATUS or IRQ_ENABLE within one ``clk`` cycle plus 3 ``pclk`` cycles. It can
stay high for up to 3 ``pclk`` cycles after the access that clears its cause
has completed.

============================
7  Latency and throughput
============================

7.1  Edges
-----------

Edge n is the rising edge of ``clk`` at which a stage register is loaded. The
uncontended path from a reply to the request that keys on its result is given
in the table below, with the reply taken at edge 0.

=====  ====  ============================================================
Stage  Edge  Work
=====  ====  ============================================================
R0     0     Reply input register
R1     1     Tag decode, checks, state write, ready set, in-flight write entry
I0     2     Oldest ready context selected
I1     3     Profile memory samples the entry address
I2     4     Entry decoded and checked, bank address register at the bank
K1     5     Bank memory samples the key row address
K2     6     Read data register
K3     7     Return register
K4     8     Key merged with the in-flight writes
Q      9     Key mask, tag, channel arbitration, request output register
=====  ====  ============================================================

``reqN_valid`` is high from edge 9 and the fabric takes the request at edge
10. The key read runs from I2 to K4 inclusive and is 5 cycles for every bank.

A context beat taken at edge e is loaded into the input register at e. The
bank write register is loaded at e + 1 and the memory is written at e + 2.
When the fourth beat carries ``ctx_in_last``, step 0 of the context becomes
ready at e + 2 and can be selected at e + 3.

7.2  Figures
-------------

The figures below are measured at the ports on an otherwise idle block, with
credits available and the result port ready. The design value and the limit of
each figure are given in the table below.

=============================  ===========  ======  ================================================
Figure                         Design       Limit   Measured as
=============================  ===========  ======  ================================================
First-request latency          11 cycles    n/a     From the edge that takes a context's fourth beat to the edge at which the fabric takes its first request
``key_read_cycles``            5 cycles     6       Largest over the four banks of the first-request latency less 6
``reply_to_request_cycles``    10 cycles    11      Largest over channels and banks, from the edge that takes a reply to the edge at which the fabric takes the request of its next step
Cycles per packet              4.0 or less  4.0     ``sustained_cycles`` divided by ``sustained_packets``
=============================  ===========  ======  ================================================

The first-request latency is made up of 2 cycles for the write and the ready
bit, 1 for I0, 1 for I1, 5 for the key read, 1 for Q and 1 for the take.
Every bank has the same registers whatever its distance, so both latencies
are the same for every bank and every channel.

The testbench prints ``FIGURE key_read_cycles`` and ``FIGURE
reply_to_request_cycles``. Its workload run offers 800 contexts, one on
every fourth cycle, each using a profile of four steps, and prints ``FIGURE
sustained_cycles`` and ``FIGURE sustained_packets``. These are the cycles and
the finished contexts of a steady window, which begins at the last result
beat of the 64th context and ends at the last result beat of the 64th
context before the end of the run, so the filling and draining of the
identifiers is left out and the window holds 672 contexts. The fabric of the
workload run lets each reply be taken from 4 to 24 cycles after the edge that
takes its request, and returns the request's credit 1 to 4 cycles after that
edge, each delay drawn uniformly. The result receiver of the workload run
holds ``res_out_ready`` low for the first 400 cycles after the first context
is offered. Finished contexts queue up in the
block, and the window measures the block's own rate. With a receiver ready
from the start, the window would also carry the difference in latency
between its two end contexts, which is random.

=========
8  Resets
=========

8.1  Internal resets
---------------------

Each reset pin is asserted asynchronously and released through a synchronizer
in its own domain, followed by two more flops. The internal reset of a domain
is therefore asserted at the second or third rising edge of its clock after
the pin falls, and released at the fourth or fifth rising edge after the pin
rises. A pulse of any width on either pin gives a full reset of its domain.

In every cycle in which a domain's internal reset is asserted, its ready and
valid outputs (``ctx_in_ready``, ``res_out_valid``, ``reqN_valid``,
``rplN_ready`` in the core domain, ``apb_pready`` in the APB domain) are low.
No port takes a transfer while the logic behind it is in reset.

Between the fall of a reset pin and the assertion of its domain's internal
reset, the domain runs normally. In particular ``apb_pready`` is not held low
at the 2 or 3 rising edges of ``pclk`` that follow the fall of ``presetn``,
and an access can complete at one of them.

8.2  Core reset alone
----------------------

A core reset clears every context, the identifier ring, the credit counts
(to 8), the sequence bits, CTRL, STATUS, IRQ_ENABLE, both counters and the
profile holding register. It keeps the profile table. The APB domain keeps
running.

Transfers at the edges between the fall of ``rst_n`` and the assertion of the
internal reset still take place, and their effect is lost with the rest of
the core state. No result leaves for a context taken before the reset.

``rplN_ready`` rises at the edge after the release of the internal reset, so
the first reply can be taken at the sixth or seventh rising edge of ``clk``
after ``rst_n`` rises. ``ctx_in_ready`` stays low until software sets
``CTRL.enable``. A credit returned after the release finds the count at 8,
so it is not counted and sets ``credit_overflow`` (section 3.4).

The sender of contexts is not reset by ``rst_n``. The beats that it offers
after the reset, up to its next ``ctx_in_last``, form one context. That
context is normal when it has exactly four beats, and otherwise it leaves as
a short or long context with ``res_out_error``. Framing is right again from
the next context.

APB accesses cannot reach the core while it is held in reset. The APB side
sees the core's reset through its own synchronizer, which asserts at the
second or third rising edge of ``pclk`` after ``rst_n`` falls and releases at
the fourth or fifth after ``rst_n`` rises. An access whose access phase
begins while it is asserted ends with ``apb_pslverr`` and has no effect.
An access whose access phase begins at or after the sixth rising edge of
``pclk`` after ``rst_n`` rises is performed normally, so the first access
after a core reset, usually the write that sets ``CTRL.enable``, is
guaranteed from that edge on. An earlier access can end with
``apb_pslverr`` and must then be repeated.

An access whose access phase begins between the fall of ``rst_n`` and the
assertion of the APB side's synchronizer ends with ``apb_pslverr`` and may or
may not have taken effect. An access whose access phase begins at the edge
at which the synchronizer asserts counts as begun before the assertion. After
a short pulse on ``rst_n`` the core can leave its own reset before the APB
side sees the reset at all, so such an access can be performed by the core
after the core's reset and still end with ``apb_pslverr``.

An access that is in flight when ``rst_n`` falls completes normally when the
core acknowledged it before the reset, and has then taken effect. Otherwise
it ends with ``apb_pslverr`` and may or may not have taken effect. The core
never performs it after the core reset.

8.3  APB reset alone
---------------------

An APB reset clears the APB slave and ``irq``. The core domain keeps running
traffic, and every core register, the holding register and the profile table
keep their contents. ``irq`` returns to the OR of the enabled STATUS bits
within 3 ``pclk`` cycles after the internal APB reset is released.

An access that is in flight when ``presetn`` falls completes normally if the
core's acknowledge reaches the APB side before the internal reset asserts.
An access whose access phase begins between the fall of ``presetn`` and the
assertion of the internal reset cannot complete in that time. Either access
otherwise waits with ``apb_pready`` low while the internal reset is asserted,
and may or may not have taken effect. If the requester still holds it when
the internal reset is released, it ends with ``apb_pslverr`` without being
performed again.

An access whose access phase begins while the APB internal reset is asserted
waits with ``apb_pready`` low. It is performed normally once the internal
reset is released.

8.4  Rules for chip integration
--------------------------------

Chip integration must apply ``rst_n`` to this cluster's port of the lookup
fabric and to the receiver of its results. The fabric port then drops every
request and reply of the cluster that it holds, drives no credit and no reply
while it is in reset, and starts again with no request of the cluster
outstanding, which is the block's full credit count of 8 per channel. It
must be out of reset before software sets ``CTRL.enable`` again. The result
receiver discards a result that has not received its fourth beat. The port
and the receiver stay in reset through the third rising edge of ``clk`` after
``rst_n`` falls, so that they drop the transfers that the block makes before
its internal reset asserts. The testbench's fabric and receiver models follow
these rules, except that they are reset by ``rst_n`` itself, so a pulse on
``rst_n`` shorter than three ``clk`` cycles can release them before the third
edge.

===========================================
9  Requests that meet on one resource
===========================================

Where two requests can meet on one address or resource, the outcome, or that
the order is free, is given in the table below.

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
Two replies for one bank in one cycle           Both are taken. They belong to different contexts and write different rows, so the order of their writes is free and cannot be seen.
Two replies for one context in one cycle        Each is checked first. Of those that pass, the reply on the lowest-numbered channel is taken and the others are dropped as duplicates (section 3.5).
Reply write and key read of one row             The key read returns the row with the reply's bytes merged in. The write is never performed at the edge at which the same row is read.
Several queued writes to one row                The writes are applied in arrival order, and a key read sees the newest byte of each lane.
Ingress write and reply write at one bank       The ingress write goes first. The reply write waits, with no effect at the ports other than ``rplN_ready`` during long bursts.
Result read and key read at one bank            The result read goes first. The issue pipeline selects another context, so no read is refused or delayed once started.
Two pipelines at one bank                       Cannot happen. Each pipeline reads only its own half of the banks.
Two pipelines at one request channel            Round-robin. The order between the pipelines is free.
APB profile write and a pipeline's read         The write takes one select cycle from both pipelines. A context reads each entry entirely before or entirely after the write (section 6.2).
APB profile read and a pipeline's read          The read takes one select cycle from pipeline 0 and reads its copy. Nothing is delayed beyond that cycle.
STATUS event and clearing write                 The bit stays set.
Counter event and clearing write                The counter holds the count of that cycle.
Credit return and request in one cycle          Both are counted. A credit returned at edge e enters the count at edge e + 1, and a request whose ``reqN_valid`` rises there can use it.
Credit return at the full count                 When the count is 8 and no request takes a credit at edge e + 1, the credit returned at edge e is not counted and sets ``STATUS.credit_overflow[n]``.
Duplicate reply                                 Dropped when taken at the port before the reply to the next request on its identifier. The fabric must never deliver one later (section 3.5).
Stray reply (no request outstanding)            Dropped and counted in DROP_COUNT. It is judged at the edge that takes it at the port (section 3.5).
Stray reply matching an outstanding request     Taken as the genuine reply. The fabric must never deliver one (section 3.5).
Reset and transfer in one cycle                 A transfer before the internal reset takes place and is lost with the core state. No transfer takes place while the internal reset is asserted.
APB access in flight when ``rst_n`` falls       Completes normally if the core acknowledged it before its reset. Otherwise ends with ``apb_pslverr`` and may or may not have taken effect (section 8.2).
APB access begun just after ``rst_n`` falls     Ends with ``apb_pslverr``. It may or may not have taken effect, also after the core's own reset (section 8.2).
APB access in flight when ``presetn`` falls     Completes normally if acknowledged before the internal reset. Otherwise ends with ``apb_pslverr`` if still held after the release. It may or may not have taken effect and is never performed twice (section 8.3).
==============================================  ==================================================================

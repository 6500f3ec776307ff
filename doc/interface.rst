==========================
Sanok-RCU interface
==========================

Sanok-RCU coalesces 64-byte line reads from 32 requesters onto one
die-to-die (D2D) memory link. This document gives what is seen at the
ports and at the registers, fully enough to verify the block from. The
pipeline, floorplan and clocking are in the Sanok-RCU specification.

1 Ports
=======

All ports are synchronous to the clock given in the table below, sampled
and launched at its rising edge. The block has one parameter,
``ORDER_DEPTH``, the number of reads that one requester may keep
outstanding. It may be set from 6 to 12 and is 10, as the specification's sizing
section derives.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 1.125 GHz
   * - ``clk_d2d``
     - in
     - 1
     - 
     - link clock, 1.0 GHz, forwarded by the adapter
   * - ``clk_ring``
     - in
     - 1
     - 
     - register ring clock, 100 MHz
   * - ``rst_core_n``, ``rst_d2d_n``, ``rst_ring_n``
     - in
     - 1 each
     - none
     - domain resets, asserted low, asynchronous at the pin
   * - ``req_valid``
     - in
     - 1
     - ``clk_core``
     - request valid
   * - ``req_ready``
     - out
     - 1
     - ``clk_core``
     - request accepted at this edge if ``req_valid`` is high
   * - ``req_addr``
     - in
     - 40
     - ``clk_core``
     - line address (byte address bits 45 to 6)
   * - ``req_id``
     - in
     - 5
     - ``clk_core``
     - requester
   * - ``req_tag``
     - in
     - 6
     - ``clk_core``
     - requester's tag, returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - ``clk_core``
     - one response line in this cycle
   * - ``rsp_id``, ``rsp_tag``
     - out
     - 5, 6
     - ``clk_core``
     - requester and tag of the request answered
   * - ``rsp_error``
     - out
     - 1
     - ``clk_core``
     - the read was lost in a link reset
   * - ``rsp_data``
     - out
     - 512
     - ``clk_core``
     - the line, byte 0 in bits 7 to 0
   * - ``d2d_tx_valid``
     - out
     - 1
     - ``clk_d2d``
     - one read request in this cycle
   * - ``d2d_tx_slot``
     - out
     - 7
     - ``clk_d2d``
     - slot that the return must carry
   * - ``d2d_tx_addr``
     - out
     - 40
     - ``clk_d2d``
     - line address
   * - ``d2d_tx_credit``
     - in
     - 1
     - ``clk_d2d``
     - one transmit credit returned in this cycle
   * - ``d2d_rx_valid``
     - in
     - 1
     - ``clk_d2d``
     - one return beat in this cycle
   * - ``d2d_rx_slot``
     - in
     - 7
     - ``clk_d2d``
     - slot of the read
   * - ``d2d_rx_beat``
     - in
     - 1
     - ``clk_d2d``
     - 0 for line bits 255 to 0, 1 for bits 511 to 256
   * - ``d2d_rx_data``
     - in
     - 256
     - ``clk_d2d``
     - beat data
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``clk_ring``
     - register ring, upstream
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``clk_ring``
     - register ring, downstream
   * - ``ring_node_id``
     - in
     - 3
     - static
     - this block's node number on the ring
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` in every domain
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - scan chains

In functional mode ``scan_mode`` and ``scan_en`` are 0, and ``scan_out``
is 0. The chains are inserted during implementation, so in the RTL
``scan_in`` is unread and ``scan_out`` is tied low, and in the final
netlist each ``scan_out`` bit is its chain's last bit gated by
``scan_mode``. Chain 0 holds
the link domain, chain 1 the ring domain and chains 2 to 15 the core
domain.

2 Requests and coalescing
=========================

2.1 Request port
----------------

A request is taken at a rising edge of ``clk_core`` at which both
``req_valid`` and ``req_ready`` are high. ``req_ready`` comes from a
register. It can fall in the cycle after a request has been taken, and
the block then still takes the requests offered while it was high. The
request port is a plain valid/ready port, so ``req_valid`` may be high
while ``req_ready`` is low, and the requester holds the request until it
is taken.

``req_ready`` is low from the core edge at which the core side sees
``rst_core_n`` or ``rst_d2d_n`` asserted (section 5) until it has seen both
released, while the core or the link side is still leaving reset, while the block
drains reads sent before a core reset (section 5.2), and while the
request at the head of the pipeline waits for a resource (section 2.4).
With no such cause the block takes one request in every core cycle.

2.2 Hash functions
------------------

The line address ``A = req_addr[39:0]`` is folded into two 7-bit bank
indexes. Let ``c0`` to ``c4`` be ``A[6:0]``, ``A[13:7]``, ``A[20:14]``,
``A[27:21]`` and ``A[34:28]``, and ``c5`` be ``{2'b00, A[39:35]}``. With
``rotl(x, n)`` the left rotation of a 7-bit value by ``n`` places:

.. code-block:: text

   index0 = c0 ^ c1 ^ c2 ^ c3 ^ c4 ^ c5
   index1 = rotl(c0, 1) ^ rotl(c1, 2) ^ rotl(c2, 3) ^ rotl(c3, 4) ^ rotl(c4, 5) ^ rotl(c5, 6)

Bank 0 has one entry at each ``index0`` value and bank 1 one at each
``index1`` value. An entry names a line address and a slot, and it is
live while that slot's read is pending.

2.3 Join, allocate or uncoalesced
---------------------------------

Requests are decided one at a time, in the order in which they were
taken, and each decision sees every earlier decision, completion and
failure. A request for line ``A`` is decided as follows.

1. If the entry at ``index0`` of bank 0, or the entry at ``index1`` of
   bank 1, is live and names ``A``, the request joins that entry's slot.
   No read is sent.
2. Otherwise it takes a free slot and a read of ``A`` is sent for that
   slot. The new entry goes into bank 0 if the bank-0 candidate is not
   live, else into bank 1 if the bank-1 candidate is not live. The entry
   replaces whatever the bank held at that index.
3. If both candidates are live, with other lines, the read is sent
   uncoalesced: it has a slot but no bank entry, and no later request can
   join it.

A slot's entry stops being live when the core side takes the slot's
completion, at most 2 link cycles plus 4 core cycles after beat 1 is at
the pins, or when the slot fails in a link reset. A request decided
between beat 1 at the pins and that point may join the slot or take a
new one. A request
that arrives after either event takes a new slot and sends a new read,
even for the same line. A request that is decided in the same cycle as
a completion of the slot that it would join may either join it or take a
new slot. Both outcomes deliver the right line, and the bench accepts
either. A request that has joined a slot which then fails gets
``rsp_error``, like every other waiter of that slot.

The result is that, while a read of line ``A`` is pending with a bank
entry, every later request for ``A`` joins it, however long it waited
before its decision, and exactly one D2D read of ``A`` is sent for all of
them.

2.4 Waiting
-----------

A request waits for its decision while any of the following holds:

* its requester already has ``ORDER_DEPTH`` requests outstanding, counted
  from the decision to the grant of the response, two core cycles before
  the response leaves;
* it misses and no slot is free;
* it misses and the transmit FIFO is full, which happens when the
  adapter returns no credits;
* the link is in reset, or the block drains after a core reset.

While a request waits, the requests behind it wait too, and
``req_ready`` falls. Nothing is lost or reordered. A waiting request
keeps following the decisions, completions and failures of the requests
ahead of it, so that its decision is the one that rule 2.3 gives in the
cycle in which it is finally made.

3 Responses
===========

3.1 Order and repetition
------------------------

Every request taken gets exactly one response, with its ``req_id`` as
``rsp_id`` and its ``req_tag`` as ``rsp_tag``. Responses to one requester
leave in the order of its requests. A line that several requests share
leaves once for each of them. Responses to different requesters have no
fixed order. At most one response leaves in each core cycle. The
response port has no ready, and ``rsp_valid`` is high for exactly one
cycle for each response.

``rsp_data`` carries the line that the D2D link returned for the slot:
beat 0 in bits 255 to 0 and beat 1 in bits 511 to 256. When ``rsp_error``
is 1, ``rsp_data`` is all zeros. While ``rsp_valid`` is low, ``rsp_id``,
``rsp_tag``, ``rsp_error`` and ``rsp_data`` keep their last values. They
are zero after a core reset.

3.2 Latency and rates
---------------------

A return's first response leaves within 4 ``clk_d2d`` cycles plus 7
``clk_core`` cycles of the edge at which its beat 1 is at the pins,
provided that no other response is ready at the same time. The bench
measures this with uncontended returns.

The sustained rates are one request taken in every core cycle, one
response in every core cycle and one return in every two link cycles.
The workload run of the bench measures all three over a steady window of
at least 2,000 cycles.

4 D2D link
==========

4.1 Transmit
------------

A read leaves as one cycle of ``d2d_tx_valid`` with its slot on
``d2d_tx_slot`` and its line address on ``d2d_tx_addr``. Reads leave in
the order in which their requests were decided. Each read spends one
transmit credit. The credit count is 0 after a link reset, and each cycle
in which ``d2d_tx_credit`` is high adds one. The adapter may hold at most
63 credits unspent. Without a credit no read leaves. A credit can pay
for a read from the third link cycle after the one in which
``d2d_tx_credit`` returned it. ``d2d_tx_slot`` and ``d2d_tx_addr`` keep
their values while ``d2d_tx_valid`` is low, and are zero after a link
reset.

4.2 Receive
-----------

A return is two beats, each one cycle of ``d2d_rx_valid`` with the slot
of the read. Beat 0 (``d2d_rx_beat`` = 0) comes before beat 1 of the same
slot. Beats of different slots may interleave, and a beat may follow
another in the next cycle. The adapter returns each read that it was sent
exactly once, and only for a slot that it was sent. The return completes
when beat 1 has been written. While ``rst_d2d_n`` is asserted the receive
port ignores ``d2d_rx_valid`` and ``d2d_tx_credit``.

5 Resets
========

Each domain has its own reset, asserted low and taken asynchronously at
the pin. Each clock must run while its reset is asserted. Every reset
must be asserted for at least 16 ``clk_ring`` cycles (160 ns), which is
longer than it takes every domain to see it through its synchroniser and
to bring both halves of every crossing into reset. At power-up all three
are asserted together. A reset may start in any cycle, including every
cycle of a transfer between clocks.

A domain sees its own reset within three rising edges of its clock after
the pin falls, and another domain sees it within three edges of its own
clock after that. A domain leaves reset on the fourth rising edge of its
clock after its pin rises, and the first access on its ports may come at
that edge. The adapter, the requesters and the ring master must present
nothing before it. Outputs are inactive from the edge at which the
domain sees its reset.

5.1 Link reset
--------------

``rst_d2d_n`` must be asserted together with the adapter's own reset, and
released only when no return of a read sent before it can still arrive.
The reads held in the adapter, the memory chiplet and the transmit FIFO
are lost. Every slot whose read is pending fails, and every request that
waits on a failed slot gets a response with ``rsp_error`` set, in its
requester's order. A slot counts as pending until its completion has
crossed to the core side, so a return whose beat 1 arrived a few cycles
before the reset can still fail. A completion that the core takes in the
cycle in which it sees the reset still completes its slot. Slots that the
core side has already completed are not affected. Every waiter of one
slot gets the same outcome. Error responses to one requester can leave
up to 36 core cycles apart, plus one cycle for each response to another
requester that leaves between them, so a full queue of ``ORDER_DEPTH``
failed reads drains within about 36 x ``ORDER_DEPTH`` core cycles when
no other requester has responses waiting.
``req_ready`` stays low from the cycle in which the core side sees the
reset until it sees its end. The credit count starts again from 0. A link
reset during the drain that follows a core reset ends the drain, since
every read in flight is lost with it.

5.2 Core reset
--------------

``rst_core_n`` clears the slot table, the order queues, the bank entries
and the registers. Requests outstanding at the reset get no response, so
the requesters must be reset with it. The link side keeps running. It
sends no read from the transmit FIFO once it sees the reset, and it keeps
counting the reads already sent. Their returns are written but not
completed. The core takes no request until the link side has reported
that every read sent before the reset has returned.

5.3 Ring reset
--------------

``rst_ring_n`` clears the ring node. A register access in progress is lost
and gets no reply, so the ring master must be reset with it. A write that
had already reached the core is performed even though its reply is
lost. Packets that
arrive while the node is in reset are dropped, not forwarded. The
registers themselves are in the core domain and keep their values.

6 Register ring
===============

6.1 Packets
-----------

A packet is one cycle of ``ring_in_valid`` or ``ring_out_valid`` with the
48 bits below.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - kind
     - 0 read request, 1 write request, 2 read reply, 3 write reply
   * - 45:43
     - node
     - node addressed by a request, node that answers a reply
   * - 42
     - error
     - the access failed (reply only)
   * - 41:40
     - reserved
     - 0
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data in a read reply

6.2 Node
--------

Every packet that is not a request with ``node`` equal to
``ring_node_id`` is forwarded unchanged, one ``clk_ring`` cycle after it
arrived. A request for this node is taken out of the ring, and its reply
leaves later with kind 2 or 3, this node's number, the same address and,
for a read, the data. A write reply and every error reply carry data 0.
A reply leaves in the first cycle in which no packet is forwarded, and
no earlier than five ``clk_ring`` cycles after its request arrived, or
three for an access that a core reset interrupts, counted as the
forwarding delay of one cycle is.

The node holds one access at a time. An access is in progress from the
cycle in which its request arrives to the cycle before the one in which
its reply leaves. A request for this node that arrives while an access
is in progress, or while the core is in reset, is turned into an error
reply in place: it leaves one cycle later as the matching reply kind
with ``error`` set and data 0. A request for this node that arrives in
the cycle in which the reply of an access leaves is taken, unless the
core is in reset. The core reset is seen on the ring side up to three
core edges and three ring edges after the pin changes, and a request
that arrives within that window may get either outcome. An access that
a core reset interrupts gets an error reply of its kind with data 0,
which leaves as any reply does once the ring side has seen the reset.

6.3 Registers
-------------

Registers are 32 bits wide. A read of an address not in the table, and a
write to a read-only register, give an error reply and change nothing.
Counters wrap, and a write of any value clears one. An event in the
same cycle as the clear is counted, so the counter then reads 1. All registers are
cleared by a core reset.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x52435531
   * - 0x01
     - ``STATUS``
     - RO
     - bits 7:0 free slots (0 to 128), bit 8 link in reset, bit 9 draining after a core reset, both as the core side sees them (section 5)
   * - 0x02
     - ``SCRATCH``
     - RW
     - no effect on the block
   * - 0x10
     - ``REQUESTS``
     - counter
     - requests decided
   * - 0x11
     - ``JOINS``
     - counter
     - requests that joined a pending read
   * - 0x12
     - ``ALLOCATIONS``
     - counter
     - reads sent with a bank entry
   * - 0x13
     - ``UNCOALESCED``
     - counter
     - reads sent without a bank entry
   * - 0x14
     - ``RESPONSES``
     - counter
     - responses sent, errors included
   * - 0x15
     - ``ERRORS``
     - counter
     - responses sent with ``rsp_error``

7 Meeting on one address or resource
====================================

The table below gives the outcome wherever requests, returns and resets
meet on one line, bank entry, slot or queue.

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Requests for one line in consecutive cycles, the first a miss
     - every later one joins, one read
   * - Requests X, Y, X in consecutive cycles
     - the second X joins the first, one read of X
   * - Two lines with the same ``index0``, both pending
     - the second goes into bank 1, or uncoalesced if that candidate is live
   * - A request that waits for several cycles behind a miss of its line
     - joins it
   * - A join decided in the cycle of the slot's completion
     - joins or takes a new slot, order free
   * - A join in the cycle of the slot's last response
     - joins, and the slot stays allocated for the new waiter
   * - A completion in the cycle of a pop that makes the slot a queue head
     - the head is ready one cycle later, and nothing is lost or reordered
   * - Returns in the reverse order of the requests
     - responses still leave in request order for each requester
   * - Two requests by one requester for one line
     - both join one read, two responses in order
   * - No free slot
     - a miss waits, a request that joins does not wait for a slot
   * - Requester at ``ORDER_DEPTH`` outstanding
     - its next request waits, and so do those behind it
   * - Transmit FIFO full, or no credit
     - a miss waits
   * - A pending read when the link resets
     - its slot fails, each waiter gets ``rsp_error`` in order
   * - A request waiting for a hit on a slot that fails
     - takes a new slot once the link is out of reset
   * - A register access during a core reset
     - error reply

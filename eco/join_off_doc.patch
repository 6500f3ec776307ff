join_off_doc.patch
Document part of the release 1.1 change (joins disabled by a register bit)

diff --git a/doc/integration.rst b/doc/integration.rst
index ba8a79a..39010ef 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -236,12 +236,29 @@ static input ``ring_node_id``. Packets pass through it with one
 ``clk_ring`` cycle of delay. The packet format and the register map are in
 the interface specification, section 6.
 
+Release 1.1 adds the ``CONTROL`` register at address 0x04. Its bit 0,
+``JOIN_OFF``, turns coalescing off, for bring-up and for measuring what
+coalescing saves on a given workload. While it is set, every request
+takes a slot and sends a read of its own, so the link carries one read
+for each request and the request rate is bounded by free slots and
+transmit credits. A core reset clears the bit, and the stated rates hold
+with it clear.
+
+A write of ``CONTROL`` takes effect at some edge between its request at
+``ring_in`` and its reply at ``ring_out``. The ring master must wait for
+a write reply without error before it relies on the new value, and must
+repeat the write after an error reply. After a ring reset that may have
+lost a write's reply, the master reads ``CONTROL`` or writes it again,
+and after a core reset it writes the bit again if it needs it set
+(interface specification, section 6.3).
+
 8 Scan
 ======
 
 The design is full scan with 16 chains, each inside one clock domain, as
 the following table gives. The lengths are those of run r29's final
-netlist, whose core domain has 9,631 flip-flops.
+netlist, before the release 1.1 change, whose core domain has 9,631
+flip-flops.
 
 ============================  ========  ================  =========================================
 ``scan_in`` / ``scan_out``    Domain    Flip-flops        Placement
@@ -252,6 +269,16 @@ bits 2 to 15                  core      687 or 688 each   one horizontal band ea
                                                           southernmost and bit 15 the northernmost
 ============================  ========  ================  =========================================
 
+Release 1.1 adds the ``JOIN_OFF`` flip-flop to the core domain. Its ECO
+stitches it into the one core chain that holds 687 flip-flops in the
+released netlist. It becomes that chain's first flip-flop, at the end
+nearest its ``scan_in`` pin on the west edge, away from any synchroniser
+pair. Every core chain then holds 688 flip-flops and the shift length
+stays 688 cycles. These lengths belong to the release 1.1 database, not
+to the views of the release before it (section 13). The scan shift
+simulation of release 1.1 takes each chain's length and inversions from
+that database's netlist.
+
 Each core chain runs east along the lower half of its band and back west
 along the upper half, so that both of its ends are at the west edge,
 beside the test pins. The link and ring chains run the same way over
@@ -604,6 +631,12 @@ another thread count was not tried and may give another route, which
 moves Liberty figures by about 1 ps and leaves the abstract as it is,
 since the abstract depends on the outline and the pins only.
 
+The ECO's views are built by ``make join-off-eco`` from the ECO's
+final database into ``build/eco/views/``, one corner in each session,
+and its LEF and Liberty views are committed in ``views/eco/``. The ECO
+keeps the outline, the pins and their order, so its abstract equals
+release 1.2's.
+
 13 Known misses
 ===============
 
diff --git a/doc/interface.rst b/doc/interface.rst
index cdaddd8..e26fe7e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -216,16 +216,19 @@ live while that slot's read is pending.
 
 Requests are decided one at a time, in the order in which they were
 taken, and each decision sees every earlier decision, completion and
-failure. A request for line ``A`` is decided as follows.
+failure. A request for line ``A`` is decided by the first of the
+following rules that applies.
 
-1. If the entry at ``index0`` of bank 0, or the entry at ``index1`` of
+1. If ``JOIN_OFF`` is 1, the read is sent uncoalesced as in rule 4,
+   whatever the candidates hold.
+2. If the entry at ``index0`` of bank 0, or the entry at ``index1`` of
    bank 1, is live and names ``A``, the request joins that entry's slot.
    No read is sent.
-2. Otherwise it takes a free slot and a read of ``A`` is sent for that
-   slot. The new entry goes into bank 0 if the bank-0 candidate is not
-   live, else into bank 1 if the bank-1 candidate is not live. The entry
-   replaces whatever the bank held at that index.
-3. If both candidates are live, with other lines, the read is sent
+3. Otherwise, if either candidate is not live, it takes a free slot and a
+   read of ``A`` is sent for that slot. The new entry goes into bank 0 if
+   the bank-0 candidate is not live, else into bank 1. The entry replaces
+   whatever the bank held at that index.
+4. If both candidates are live, with other lines, the read is sent
    uncoalesced: it has a slot but no bank entry, and no later request can
    join it.
 
@@ -242,9 +245,21 @@ either. A request that has joined a slot which then fails gets
 ``rsp_error``, like every other waiter of that slot.
 
 The result is that, while a read of line ``A`` is pending with a bank
-entry, every later request for ``A`` joins it, however long it waited
-before its decision, and exactly one D2D read of ``A`` is sent for all of
-them.
+entry, every later request for ``A`` that is decided while ``JOIN_OFF``
+is 0 joins it, however long it waited before its decision, and exactly
+one D2D read of ``A`` is sent for all of them.
+
+``JOIN_OFF``, bit 0 of the ``CONTROL`` register (section 6.3), turns
+joins off. A request decided while it is 1 takes a free slot and writes
+no bank entry, so no later request can join it. Its own read of ``A`` is
+sent and it is counted in ``REQUESTS`` and ``UNCOALESCED``, unless the
+link goes down just after its decision (section 5.1). The bit is taken
+in the cycle of the decision, so a request that waited (section 2.4) and
+is decided after the bit changed follows the new value and the entries
+that are live at that point. Entries of requests decided before the bit
+took effect stay live until their slots complete or fail, and once the
+bit is cleared later requests join them again. Order, repetition and
+``rsp_error`` are as for every other request.
 
 2.4 Waiting
 -----------
@@ -256,9 +271,13 @@ A request waits for its decision while any of the following holds:
   the response leaves;
 * it misses and no slot is free;
 * it misses and the transmit FIFO is full, which happens when the
-  adapter returns no credits;
+  adapter returns no credits, or when misses are decided faster than the
+  link sends reads, at most one in each link cycle, for long enough to
+  fill it;
 * the link is in reset, or the block drains after a core reset.
 
+While ``JOIN_OFF`` is 1 every request counts as a miss here.
+
 While a request waits, the requests behind it wait too, and
 ``req_ready`` falls. Nothing is lost or reordered. A waiting request
 keeps following the decisions, completions and failures of the requests
@@ -296,7 +315,14 @@ measures this with uncontended returns.
 The sustained rates are one request taken in every core cycle, one
 response in every core cycle and one return in every two link cycles.
 The workload run of the bench measures all three over a steady window of
-at least 2,000 cycles.
+at least 2,000 cycles, with ``JOIN_OFF`` at 0. With the bit set every
+request needs a free slot and a read of its own. Requests for distinct
+lines are then taken in consecutive core cycles until the transmit FIFO
+fills, and it cannot fill before its 8 entries hold reads
+(specification, section 5.2).
+With credits at hand and returns at the full rate, the block sustains
+one request in every two link cycles, the return rate, and the bench
+measures this over a steady window of at least 2,000 cycles.
 
 4 D2D link
 ==========
@@ -368,6 +394,15 @@ reset until it sees its end. The credit count starts again from 0. A link
 reset during the drain that follows a core reset ends the drain, since
 every read in flight is lost with it.
 
+Decisions are counted one core cycle after they are made, when they are
+committed. A request decided in the cycle before the core side sees the
+reset is committed while the link is down. If it took a slot, whether to
+allocate or to go out uncoalesced, no read is sent for it, no bank entry
+is written, its slot fails at once and it gets ``rsp_error``. It is then
+counted in ``REQUESTS`` but not in ``ALLOCATIONS`` or ``UNCOALESCED``. A
+request that joined is counted in ``REQUESTS`` and ``JOINS`` and shares
+the outcome of the slot that it joined.
+
 5.2 Core reset
 --------------
 
@@ -452,8 +487,11 @@ which leaves as any reply does once the ring side has seen the reset.
 6.3 Registers
 -------------
 
-Registers are 32 bits wide. A read of an address not in the table, and a
-write to a read-only register, give an error reply and change nothing.
+Registers are 32 bits wide. Every address is decoded on all eight bits
+of the packet's address field, so each register answers at its own
+address only. A read or a write of an address not in the table (0x03,
+0x05 to 0x0F and 0x16 to 0xFF), and a write to a read-only register,
+give an error reply with data 0 and change nothing.
 Counters wrap, and a write of any value clears one. An event in the
 same cycle as the clear is counted, so the counter then reads 1. All registers are
 cleared by a core reset.
@@ -477,6 +515,10 @@ cleared by a core reset.
      - ``SCRATCH``
      - RW
      - no effect on the block
+   * - 0x04
+     - ``CONTROL``
+     - RW
+     - bit 0 ``JOIN_OFF``, 1 turns joins off (section 2.3), bits 31:1 read 0 and ignore writes
    * - 0x10
      - ``REQUESTS``
      - counter
@@ -502,6 +544,48 @@ cleared by a core reset.
      - counter
      - responses sent with ``rsp_error``
 
+``JOIN_OFF`` is cleared by a core reset and otherwise changes only by a
+write of ``CONTROL``. A write that is answered with a write reply without
+error takes effect at one core edge between the write request at
+``ring_in`` and its reply at ``ring_out``. The node holds one access at a
+time, so the windows of two such writes never overlap. The other cases
+are as follows:
+
+* A write that is refused with an error reply in place (section 6.2)
+  changes nothing.
+* A write whose access a core reset interrupts gets an error reply, but
+  it may have been performed before the core saw the reset. Requests
+  decided from the write request at ``ring_in`` until the core reset then
+  take the old value up to one point in their decision order and the new
+  value after it, and the reset clears the bit.
+* A write whose reply a ring reset loses may or may not have been
+  performed (section 5.3), so the bit holds either value until
+  ``CONTROL`` is written again or a core reset clears it. A read of
+  ``CONTROL`` gives the value.
+* A core reset clears the bit whatever reply a write got, including a
+  reply without error that leaves after the write was performed.
+
+The bit therefore holds the written value after a reply without error,
+provided that no core reset has been asserted since the write request was
+sent.
+
+For a write answered without error, the requests are decided with the
+old value up to one point in their decision order and with the new value
+after it. Because requests are decided in the order taken (section 2.3),
+once a request is decided with the new value, every request taken after
+it is too. The following are certain:
+
+* a request whose response or D2D read left before the write request was
+  at ``ring_in`` was decided with the old value
+* a request taken after the reply has left at ``ring_out`` is decided with
+  the new value
+* a request is decided with the new value if the response to its
+  requester's request ``ORDER_DEPTH`` places before it leaves after the
+  reply, because it cannot be decided before the grant of that response
+  (section 2.4)
+
+Where the point falls among the other requests is free.
+
 7 Meeting on one address or resource
 ====================================
 
@@ -513,23 +597,38 @@ meet on one line, bank entry, slot or queue.
 
    * - Case
      - Outcome
-   * - Requests for one line in consecutive cycles, the first a miss
+   * - Requests for one line in consecutive cycles, the first a miss,
+       ``JOIN_OFF`` 0
      - every later one joins, one read
-   * - Requests X, Y, X in consecutive cycles
+   * - Requests X, Y, X in consecutive cycles, ``JOIN_OFF`` 0
      - the second X joins the first, one read of X
-   * - Two lines with the same ``index0``, both pending
+   * - Two lines with the same ``index0``, both pending, ``JOIN_OFF`` 0
      - the second goes into bank 1, or uncoalesced if that candidate is live
    * - A request that waits for several cycles behind a miss of its line
+       and is decided with ``JOIN_OFF`` 0
      - joins it
    * - A join decided in the cycle of the slot's completion
      - joins or takes a new slot, order free
+   * - Requests for one line while ``JOIN_OFF`` is 1
+     - each takes its own slot and sends its own read, none writes a bank
+       entry
+   * - A request for a line whose entry was made by a request decided
+       before ``JOIN_OFF`` took effect, decided after the bit is cleared
+     - joins it while it is live
+   * - A request that waits while ``JOIN_OFF`` changes
+     - decided by the value in the cycle of its decision and the entries
+       live then
+   * - Requests decided around a write of ``CONTROL`` answered without
+       error
+     - old value up to one point in decision order, new value after it,
+       the point free within the bounds of section 6.3
    * - A join in the cycle of the slot's last response
      - joins, and the slot stays allocated for the new waiter
    * - A completion in the cycle of a pop that makes the slot a queue head
      - the head is ready one cycle later, and nothing is lost or reordered
    * - Returns in the reverse order of the requests
      - responses still leave in request order for each requester
-   * - Two requests by one requester for one line
+   * - Two requests by one requester for one line, ``JOIN_OFF`` 0
      - both join one read, two responses in order
    * - No free slot
      - a miss waits, a request that joins does not wait for a slot
@@ -543,3 +642,8 @@ meet on one line, bank entry, slot or queue.
      - takes a new slot once the link is out of reset
    * - A register access during a core reset
      - error reply
+   * - A write of ``CONTROL`` answered with an error reply
+     - ``JOIN_OFF`` keeps its old value, or is 0 if a core reset
+       interrupted the access (section 6.3)
+   * - A write of ``CONTROL`` whose reply a ring reset loses
+     - ``JOIN_OFF`` holds either value until the next write of ``CONTROL``
diff --git a/doc/spec.rst b/doc/spec.rst
index 62c5b6c..18dc706 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -256,11 +256,12 @@ bank word           otherwise                                        word bits 3
 ==================  ===============================================  ==========================  ==========
 
 A candidate hits when it is live and its line equals the request's line.
-The decision then follows the table below.
+The decision then follows the first row of the table below that applies.
 
 ================================================  ===========  ==================  ==================
 Condition                                         Decision     Slot                Bank entry
 ================================================  ===========  ==================  ==================
+``JOIN_OFF`` is 1                                 uncoalesced  a free slot         none
 bank-0 candidate hits                             join         bank-0 candidate's  none
 only the bank-1 candidate hits                    join         bank-1 candidate's  none
 no hit, bank-0 candidate not live                 allocate     a free slot         bank 0, ``index0``
@@ -280,6 +281,22 @@ it. The slot can fail only once the link is down, and stage P then waits
 and drops every hit that it holds (section 3.4), so no decision is made
 from the entry.
 
+``JOIN_OFF`` is bit 0 of the ``CONTROL`` register (section 3.10). A
+request takes the value that the bit has in the cycle in which it leaves
+P. With the bit set, every request takes a free slot and writes no bank
+entry, and its own read is sent unless the link goes down before its
+commit (section 3.5). Entries of requests decided before the bit took
+effect stay live until their slots complete or fail, and requests join
+them again once it is cleared. The bit gates only terms that are formed
+from registers: the hit of a candidate from C, W or the held copy, the
+part of a bank-word hit that does not depend on the bank word, and the
+choice between allocate and uncoalesced. The bank-word compare passes
+through no added gate, so the probe loop of section 9.1 is unchanged.
+Every other path through the added gates, the decision forwarding of
+section 9.1 among them, and every path from the ``JOIN_OFF`` flip-flop
+is checked by the sign-off of the release 1.1 ECO at every corner in
+both modes, against the same limits as the release.
+
 3.4 Waiting in stage P
 ----------------------
 
@@ -293,8 +310,9 @@ A request waits in stage P while any of the following holds:
 
 A request that does not join also waits while no slot is free or while
 the transmit hold register (section 3.5) will not be empty after this
-edge. While it waits, stage H holds the next request, the skid buffer
-fills and ``req_ready`` falls.
+edge. While ``JOIN_OFF`` is 1 no request joins, so both waits apply to
+every request. While a request waits, stage H holds the next request, the
+skid buffer fills and ``req_ready`` falls.
 
 The queue wait and the slot wait both count the push or allocation in
 stage C of the same cycle, and neither counts a pop or release of the
@@ -318,6 +336,11 @@ number, so it also covers a slot without a bank entry. A request that
 held a hit on a slot that completed or failed therefore allocates a new
 slot once it can leave P.
 
+The held copy takes the candidates before ``JOIN_OFF`` is applied, so
+what is held does not depend on the bit. A request that waits while the
+bit changes is decided by the value in its last cycle in P and by its
+true candidates.
+
 3.5 Stages C and W
 ------------------
 
@@ -353,10 +376,16 @@ A read goes to the transmit FIFO through a one-entry hold register,
 because the FIFO's full flag is seen one cycle late. A read that finds the
 FIFO full waits in the hold register, and stage P lets a miss go only when
 the hold register will be empty after this edge, so reads leave in
-decision order and none is lost. A read that is in the hold register when
-the link goes down is dropped, and its slot fails with the other pending
-slots. An allocation committed while the link is down gets no bank entry
-and sends no read, and the slot table fails its slot at once.
+decision order and none is lost. While the FIFO is not full, a read from
+C goes straight into it and the hold register stays empty, so misses can
+leave P in consecutive cycles until the FIFO fills. A read that is in the
+hold register when the link goes down is dropped, and its slot fails with
+the other pending slots. A decision to allocate or to go out uncoalesced
+that is committed while the link is down gets no bank entry and sends no
+read, and the slot table fails its slot at once. This happens when the
+core first sees the link down in the cycle after the decision left P, and
+the counters then count the request in ``REQUESTS`` only (interface
+specification, section 5.1).
 
 Stage W holds the bank, index, line and slot of the entry that C wrote,
 for one cycle, only for the comparison in stage P.
@@ -529,6 +558,23 @@ progress or while it sees the core in reset. An access in progress when
 the node sees the core reset also gets an error reply. The core half of
 the handshake is held in reset while the core sees the ring in reset.
 
+The registers (interface specification, section 6.3) are in ``rcu_csr``
+on the core clock and are cleared by the core reset. Every address is
+decoded on all eight bits. A write to ``CONTROL`` loads ``JOIN_OFF`` at
+the edge that ends the access cycle, which is the edge at which the
+acknowledge toggles. Stage P uses the new value from the next cycle. The
+acknowledge then crosses two ring stages before the reply can leave the
+node, so the reply always follows the change. A write that the node
+refuses in place never reaches the core, and a write that the core does
+not decode as ``CONTROL`` loads nothing.
+
+The ``JOIN_OFF`` flip-flop is loaded from the held address and write
+data, so its D input is an endpoint of the ring-to-core crossing of
+section 5.1, qualified by the request toggle like every other register
+that a write loads. The clock-to-clock bound of that crossing covers it
+without a change to the constraints. The flip-flop is not clock-gated
+(section 6.3).
+
 4 Memories
 ==========
 
@@ -975,19 +1021,23 @@ functional mode it follows that flip-flop and carries no meaning.
 ---------------
 
 A register group with an enable is clocked through ``rcu_clock_gate``,
-whose test enable is ``scan_en``. The gate enables are given in the
+whose test enable is ``scan_en``. The one exception is the ``JOIN_OFF``
+flip-flop that release 1.1 adds. The gate enables are given in the
 following table.
 
 ==================================  ===========================  ============================================
 Registers                           Gate enable                  Reason
 ==================================  ===========================  ============================================
-any group with an enable            its enable or its domain's   a closed gate would keep the group's old
+any other group with an enable      its enable or its domain's   a closed gate would keep the group's old
                                     reset                        state through a synchronous reset
 FIFO storage                        push                         stays closed in reset (section 5.6)
 order-queue read pointer, count     head ready, with push for    keeps the arbiter's grant off the enables
                                     the count, or reset          (section 3.8)
 receive port flip-flops             not gated                    a gate would add to their insertion delay
 synchroniser stages                 not gated                    must sample at every edge
+``JOIN_OFF`` flip-flop              not gated, write enable and  added by the release 1.1 ECO to the routed
+                                    core reset in its D input    block, where a gate would need a new branch
+                                                                 of the clock tree
 ==================================  ===========================  ============================================
 
 7 Floorplan
@@ -1466,8 +1516,9 @@ head-ready registers, which are in the response loop of section 9.1.
 10.2 Sustained rates
 --------------------
 
-The block sustains one request taken in each core cycle, one response in
-each core cycle and one return in each two link cycles.
+With ``JOIN_OFF`` at 0, the block sustains one request taken in each core
+cycle, one response in each core cycle and one return in each two link
+cycles.
 
 * Requests. Each stage holds one request, each bank takes one read and
   one write in each cycle, and the queues, the free list and the transmit
@@ -1486,3 +1537,12 @@ allocation to free, of 256 ns. The requesters can keep 32 x
 ``ORDER_DEPTH`` = 320 reads outstanding at 10, which sustains the full
 request rate for a mean time from request to response of up to 320 /
 1.125 GHz = 284 ns (171 ns at 6, 341 ns at 12).
+
+With ``JOIN_OFF`` at 1 every request is a miss, so the request rate is
+bounded by free slots and transmit credits. In a burst, misses leave P
+in consecutive cycles until the transmit FIFO fills (section 3.5), and
+then no faster than the link sends reads, one in each link cycle while
+credits last. Over a long window the request rate is the miss rate,
+which the return rate limits to 0.5 per ns, 44.4% of core cycles. Each
+return frees a slot for the next request, so the block reaches that
+rate (interface specification, section 3.2).

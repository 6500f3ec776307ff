=========================
Sanok-RCU specification
=========================

1 Design
========

Sanok-RCU coalesces 64-byte line reads from 32 requesters onto one
die-to-die (D2D) memory link. The host die carries eight of these blocks,
one for each link. A request that finds a read of its line already in
flight joins that read, so a line that several requesters want crosses the
link once. Any other request takes one of 128 line slots and sends a read
to the adapter. A returned line stays in the line store until all
requests that joined it have been answered, and each requester receives its
lines in request order.

The data flow runs north to south and back. Requests enter on the north
edge and pass through the request pipeline, which decides for each one
whether it joins, allocates or goes out uncoalesced. Reads leave on the
south edge through the transmit FIFO. Returns enter on the south edge, are
written straight into the line store on the link clock and are announced
to the core clock through the completion FIFO. Responses are read from the
line store and leave on the north edge.

What is seen at the ports and registers, including the hash functions,
the ring packet and the register map, is given in the interface
specification. This document gives the implementation.

1.1 Units
---------

The block is one flat sign-off level with the top module ``sanok_rcu``.
Its flat timing is therefore the timing of the level, and there is no
hierarchy across which timing would have to be joined. The block
contains the units in the following table, one module each.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Domain
     - Contents
   * - ``rcu_request_in``
     - core
     - two-entry skid buffer whose head entry is stage H, registered
       ``req_ready``
   * - ``rcu_hash``
     - core
     - both index folds, bank read addresses, the two 128-bit live-bit
       arrays and their lookup
   * - ``rcu_probe``
     - core
     - stage P: candidate entries, compare, decision, waiting, held copy
   * - ``rcu_commit``
     - core
     - stages C and W, bank writes, transmit hold register
   * - ``rcu_slot_table``
     - core
     - state, waiter count and bank location of each slot, free list,
       completion pop
   * - ``rcu_order_queues``
     - core
     - 32 queues of ``ORDER_DEPTH`` entries, a done flag in each entry,
       head sweep
   * - ``rcu_arbiter``
     - core
     - round robin over ready heads, serve register
   * - ``rcu_response``
     - core
     - read stage and response register at the north edge
   * - ``rcu_line_store``
     - link, core
     - eight macros, written by beat on the link clock, read whole on the
       core clock
   * - ``rcu_d2d_rx``
     - link
     - receive port flip-flops, line-store write, beat-1 detection
   * - ``rcu_d2d_tx``
     - link
     - transmit FIFO pop, credit and outstanding-read counters, drain,
       completion push, transmit port flip-flops
   * - ``rcu_async_fifo``
     - both
     - Gray-pointer FIFO with the reset protocol of section 5.6
   * - ``rcu_ring_node``
     - ring
     - ring node, ring side of the register handshake
   * - ``rcu_csr``
     - core
     - core side of the register handshake, registers, event counters
   * - ``rcu_reset_sync``
     - each
     - reset synchroniser of one domain
   * - ``rcu_sync``
     - each
     - two-stage synchroniser
   * - ``rcu_clock_mux``
     - each
     - functional or scan clock at the root of one domain
   * - ``rcu_clock_gate``
     - each
     - clock gate on ``ICGx1_ASAP7_75t_R``
   * - ``rcu_sram_128x64``
     - each
     - wrapper of one ``fakeregfile_128x64`` macro

1.2 Sizing parameter
--------------------

``ORDER_DEPTH`` is the depth of each requester's order queue, and so the
number of reads that one requester can have outstanding. It may take any
value from 6 to 12, and it is set to the value that brings the
synthesised ``logic_cells`` (all cells less buffers, ties and macros)
nearest 48,000. ``ORDER_DEPTH`` is 10.

The first synthesis of this design was run at three depths, with the
results in the following table. The last three columns count every cell
of the synthesised netlist, the ten macros included.

=============  ===========  ==========  ==========  ===========
Depth          logic_cells  All cells   Flip-flops  Clock gates
=============  ===========  ==========  ==========  ===========
8              43,050       46,556      9,168       544
10             47,608       51,878      10,128      608
11             48,684       53,395      10,576      640
=============  ===========  ==========  ==========  ===========

At 10 the count is 392 below 48,000, and at 11 it is 684 above. Depth 9
was not synthesised. Its count lies below that at 10, so it is further
from 48,000, and 10 is the nearest value.

Each unit of ``ORDER_DEPTH`` adds one entry to each of the 32 queues. An
entry holds a 7-bit slot, a 6-bit tag and a done flag, so a step adds
448 flip-flops and 32 clock gates. From 8 to 10 the queue pointers also
grow from 3 to 4 bits, which adds 64 flip-flops. The measured cost is
2,279 logic cells for each step from 8 to 10 and 1,076 for the step from
10 to 11.

Two further widths follow from the parameter. The occupancy count of a
queue has ceil(log2(``ORDER_DEPTH`` + 1)) bits. A slot can have at most
32 x ``ORDER_DEPTH`` waiters, so its waiter count has
ceil(log2(32 x ``ORDER_DEPTH`` + 1)) bits, which is 8 bits at 6 and 7 and
9 bits from 8 to 12. At 10 the pointers and the occupancy count have 4
bits each and the waiter count has 9.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has the four clocks in the following table.

============  ==========  ========  ===================  ======  =============================================
Clock         Port        Period    Uncertainty setup /  Mode    Source
                                    hold
============  ==========  ========  ===================  ======  =============================================
``clk_core``  north, mid  888.9 ps  25 / 10 ps           func    fabric PLL, main clock, 1.125 GHz
``clk_d2d``   south, mid  1000 ps   30 / 10 ps           func    forwarded by the adapter, asynchronous to core
``clk_ring``  west        10 ns     300 / 10 ps          func    asynchronous to both
``scan_clk``  west        10 ns     300 / 10 ps          shift   tester
============  ==========  ========  ===================  ======  =============================================

Each domain has one clock multiplexer (``rcu_clock_mux``) at its root,
placed beside the domain's clock pin and selected by ``scan_mode``. The kit
has no clock multiplexer cell, so the wrapper instantiates one AO22 cell
with ``scan_mode`` and its inverse, and the constraints find that cell by
name. Everything in a domain, its macro clock pins included, is clocked
from below its multiplexer.

2.2 Modes
---------

The two modes are set by the static inputs in the following table.

=======  =============  ===========  ==========================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  ==========================================
func     0              0            ``clk_core``, ``clk_d2d``, ``clk_ring``
shift    1              1            ``scan_clk`` at all three roots
=======  =============  ===========  ==========================================

In shift mode ``scan_en`` opens all clock gates and selects the scan input
of all flip-flops, so only the chains are timed. Each chain stays inside
one domain (section 6), so no shift path runs from one tree to another.
Each mode has a constraint file of its own, and both are signed off at
SS, TT and FF with 5% OCV.

3 Request pipeline
==================

A request passes through four stages, one core cycle each when nothing
waits. Stage H hashes it and reads both banks, stage P compares and
decides, stage C commits the decision and stage W keeps it one more cycle
for comparison. The following table shows three requests n, n+1 and n+2
taken in consecutive cycles.

=====  ======  ======  ======  ======  ===================================
Cycle  H       P       C       W       Bank write at the end of the cycle
=====  ======  ======  ======  ======  ===================================
1      n
2      n+1     n
3      n+2     n+1     n               entry of n
4              n+2     n+1     n       entry of n+1
=====  ======  ======  ======  ======  ===================================

Request n+1 sees the decision of n one cycle after n made it, which is
the required latency from one decision to the next probe. Request n+2
reads the banks at the edge that ends cycle 3, which is the edge at which
the entry of n is written, so its bank word is the old one. In cycle 4 it
is compared with the entries in C and W, and the bank word of an entry
that either of them wrote is not used.

3.1 Request port
----------------

The request port is a two-entry skid buffer whose head entry is stage H.
A request goes into the head entry when that entry is empty or is popped
with nothing behind it, else into the second entry. ``req_ready`` is
registered. It is low whenever the second entry holds a request, so a
request taken in a cycle without a pop always has room. It is also low
while the core is in reset, while the core sees the link in reset or the
transmit FIFO halted, and while the core drains after a core reset
(section 5.4).

3.2 Stage H
-----------

Stage H computes ``index0`` and ``index1`` (interface specification,
section 2.2) and presents them to the read ports of bank 0 and bank 1,
which take them at the edge that ends H. It also looks up the live bit of
both candidate entries. The lookup includes the set from stage C and the
clears made at that same edge, so stage P starts from live bits that are
current at the edge of its bank read. A completion in the cycle before P
is therefore never missed.

The live bits are flip-flops, 128 for each bank, outside the macros. A
completion clears the bit of its slot's entry, and a failure of the
pending slots clears all of them at once. The macros' single write port
is left to stage C.

3.3 Stage P
-----------

The bank words arrive 240 ps after the edge (estimate, from the macros'
typical-only model with its 10% derate). For each bank the candidate
entry is taken from the first source in the following table that applies.

==================  ===============================================  ==========================  ==========
Source              Applies when                                     Line and slot               Live
==================  ===============================================  ==========================  ==========
entry in stage C    C allocates in this bank at this index           C's line and slot           1
entry in stage W    W holds an entry in this bank at this index      W's line and slot           1
bank word           otherwise                                        word bits 39:0 and 46:40    H's lookup
==================  ===============================================  ==========================  ==========

A candidate hits when it is live and its line equals the request's line.
The decision then follows the table below.

================================================  ===========  ==================  ==================
Condition                                         Decision     Slot                Bank entry
================================================  ===========  ==================  ==================
bank-0 candidate hits                             join         bank-0 candidate's  none
only the bank-1 candidate hits                    join         bank-1 candidate's  none
no hit, bank-0 candidate not live                 allocate     a free slot         bank 0, ``index0``
no hit, bank-0 live, bank-1 not live              allocate     a free slot         bank 1, ``index1``
no hit, both candidates live                      uncoalesced  a free slot         none
================================================  ===========  ==================  ==================

A decision made in the cycle in which the candidate's slot completes may
still join it. The slot is then kept for the new waiter (section 3.6), and
the interface specification allows either outcome.

The entries in C and W are not cleared when their slot completes or
fails. Stage C holds an entry only while the link is up, and the entry
in W is the one that C wrote at the edge before. The read of such a slot
has at most just entered the transmit FIFO, so no completion can name
it. The slot can fail only once the link is down, and stage P then waits
and drops every hit that it holds (section 3.4), so no decision is made
from the entry.

3.4 Waiting in stage P
----------------------

A request waits in stage P while any of the following holds:

* its requester's queue is full, or holds ``ORDER_DEPTH`` - 1 entries
  while stage C pushes one for the same requester
* the link is down, which the core sees as the link's reset state or as
  the transmit FIFO's halt
* the core drains after a core reset

A request that does not join also waits while no slot is free or while
the transmit hold register (section 3.5) will not be empty after this
edge. While it waits, stage H holds the next request, the skid buffer
fills and ``req_ready`` falls.

The queue wait and the slot wait both count the push or allocation in
stage C of the same cycle, and neither counts a pop or release of the
same cycle. A queue pop clears the full flags at its own edge. A slot
release reaches the free count one edge later, which keeps the OR of the
128 releases out of the count's adder, so a miss that waits for a slot
can leave P one cycle after the slot became free.

A waiting request keeps a held copy of both candidates, each as a match
flag, a slot and a live flag. In its first cycle in P the candidates come
from the sources of section 3.3. From its second cycle on they come from
the held copy, because stages C and W drain while it waits and its bank
words were read before their writes. No new entry can be written while it
waits, since only stage C writes the banks and C receives nothing from P.

At each edge while the request is in P, the held copy takes the
candidates in use, with two changes. A candidate stops being live when a
completion names its slot, and both stop being live when the link is
down, because all pending slots then fail. The copy is matched by slot
number, so it also covers a slot without a bank entry. A request that
held a hit on a slot that completed or failed therefore allocates a new
slot once it can leave P.

3.5 Stages C and W
------------------

Stage C commits the decision at the edge that ends it, as the following
table gives.

.. list-table:: Commit in stage C
   :header-rows: 1
   :widths: 16 28 28 14 14

   * - Decision
     - Slot table
     - Bank and live bit
     - Order queue
     - Transmit
   * - join
     - waiter count of the slot plus one
     - none
     - push slot and tag
     - none
   * - allocate
     - free slot becomes pending with one waiter, bank location recorded
     - entry written with line and slot, live bit set
     - push slot and tag
     - read of slot and line
   * - uncoalesced
     - free slot becomes pending with one waiter, no bank location
     - none
     - push slot and tag
     - read of slot and line

A read goes to the transmit FIFO through a one-entry hold register,
because the FIFO's full flag is seen one cycle late. A read that finds the
FIFO full waits in the hold register, and stage P lets a miss go only when
the hold register will be empty after this edge, so reads leave in
decision order and none is lost. A read that is in the hold register when
the link goes down is dropped, and its slot fails with the other pending
slots. An allocation committed while the link is down gets no bank entry
and sends no read, and the slot table fails its slot at once.

Stage W holds the bank, index, line and slot of the entry that C wrote,
for one cycle, only for the comparison in stage P.

3.6 Slot life cycle
-------------------

A slot is free, pending, ready or failed. The transitions are listed in
the following table.

=========  ========  ==================================================================
From       To        When
=========  ========  ==================================================================
free       pending   allocated in stage C (allocate or uncoalesced)
pending    ready     its completion is popped in the core (section 3.7)
pending    failed    the core sees the link down, unless its completion is popped at
                     the same edge
free       failed    allocated in stage C while the link is down, with no read sent
ready      free      its waiter count is zero after the edge and no join is in stage C
failed     free      as for ready
any        free      core reset
=========  ========  ==================================================================

A pending slot is never freed. Because the waiter count after the edge
counts both the join in stage C and the serve of the arbiter, a join and
the last response of a slot can meet in one cycle and the slot then stays
allocated for the new waiter. The slot table offers one free slot to stage
P, the lowest-numbered free slot other than the one it offered before,
and keeps the offer until stage C takes it. A slot freed at an edge can be
offered from the next.

3.7 Returns and completions
---------------------------

The 266 receive port flip-flops (256 data bits, 7 slot bits, the beat,
valid and ``d2d_tx_credit``) take each beat at the south edge. At the next
link edge the beat is written into the line store at the slot's address,
beat 0 into macros 0 to 3 and beat 1 into macros 4 to 7. At that same edge
beat 1 pushes the slot number into the completion FIFO.

The link side keeps three counters. The credit count (0 to 63) rises by
one in each cycle in which ``d2d_tx_credit`` is high and falls by one for
each read sent. The outstanding-read count (0 to 128) rises for each read
sent and falls for each beat 1. While the link side sees the core in
reset, it sends no read from the transmit FIFO, pushes no completion, and
raises its draining state, which stays high until the outstanding count
reaches zero.

The slot table pops one completion in each core cycle in which the
completion FIFO is neither empty nor halted. At the edge of the pop the
slot becomes ready, the live bit of its entry is cleared and the done
flag of every queue entry that holds the slot is set (section 3.8). The
adapter returns each read once and only for a slot that it was sent
(interface specification, section 4.2), so a completion names a pending
slot. A completion for a slot that is not pending is ignored.

At the edge at which the core first sees the link down, a completion
popped at that edge still makes its slot ready, because its line has
been written. Every other pending slot fails at that edge. Completions
popped later, and those still in the FIFO when its pointers are cleared,
find their slots failed and are ignored, although their lines are in the
line store. A slot therefore counts as pending until its completion has
been popped.

3.8 Order queues
----------------

Each of the 32 requesters has a queue of ``ORDER_DEPTH`` entries, each a
slot and a tag, in request order. Stage C pushes at most one entry in
each cycle and the arbiter pops at most one. The entries themselves need
no reset, since they are read only behind the queue's pointers. Each queue
reports full and one-short-of-full to stage P.

Each entry carries a done flag, and the queue's head is ready when the
head entry's flag is set. The flag is set in three ways:

* at the push, from the state that the slot will have after this edge,
  which counts a completion or failure at the same edge. A pushed slot is
  joined or newly taken and cannot be released at that edge, so the
  state is formed from the slot's done flag, its completion and the link
  state, without the join and serve decodes
* at the edge at which a completion names the entry's slot, so that a
  head exposed by a pop is ready within one cycle if its slot has
  completed
* by a sweep that checks one queue's head against the slot states in each
  core cycle and visits every queue once in 32 cycles, because a link
  reset fails many slots in one cycle and only completions are matched by
  slot number

The sweep reads only a queue that is not empty, takes three cycles from
reading a head to setting its flag, and sets the flag only if that
queue's read pointer has not moved since. A push never writes the head
entry of a queue that is not empty, and a queue empties only by a pop,
which moves the pointer, so the flag set is always that of the entry
that was read. An entry whose slot failed after its push has its done
flag within 34 core cycles of becoming head, its head-ready flag one
cycle later and its grant at the edge after that. The worst case is a
head that the sweep read in the cycle before the pop that exposed it,
which is served 36 cycles after that pop. While its flag is set, the
arbiter may first serve every other requester with a ready head, one
cycle each (section 3.9). After a link reset, each entry that was queued
before it waits for the sweep in turn, which gives the spacing of error
responses in the interface specification, section 5.1.

The arbiter reads a head-ready flag that each queue keeps in a register
of its own. At every edge the flag is loaded from the queue's registers
as they stand before the edge: it is set if the entry that is head after
the edge was already queued and its done flag is set. An entry pushed at
that edge, or whose done flag is set at that edge by a completion or the
sweep, is therefore flagged one cycle after its done flag. A queue that
gets a new head, by a push into an empty queue or by a pop, so takes the
flag from that entry's done flag, which counts the slot's state at the
push, and a head whose slot completes is flagged within two cycles.

Each register that a pop changes has two next values, one without a pop
and one with a pop. Both are formed from the queue's own registers and
the push, and the grant only selects one of them. The queue's
registers are listed in the following table, with c the count after the
push of the current cycle.

==================  ==========================  ==========================  ======================
Register            Next value without a pop    Next value with a pop       Clock gate enable
==================  ==========================  ==========================  ======================
head-ready flag     count >= 1 and the head     count >= 2 and the entry    not gated
                    entry done, before the      after the head done,
                    edge                        before the edge
read pointer        unchanged                   next entry                  head ready or reset
count               c                           c - 1                       push, head ready or
                                                                            reset
full, one short     from c                      from c - 1                  as the count
write pointer       next entry on a push        next entry on a push        push or reset
==================  ==========================  ==========================  ======================

A queue can pop only while its head is ready, so the read pointer and
count gates open on a ready head and the registers behind them hold when
the grant passes the queue by. No gate enable depends on the grant.

3.9 Arbiter and response register
---------------------------------

The arbiter grants the lowest-numbered requester with a ready head at or
above its pointer, else the lowest-numbered ready one, and moves the
pointer just past the grant. Its search starts from the 32 head-ready
registers. The grant pops that head and loads the serve register with the
requester, tag and slot. The serve tells the slot table to decrement the
slot's waiter count.

In the next cycle the line-store macros are read at the served slot, and
the read stage holds the requester, the tag and whether the slot failed.
In the cycle after that the response register at the north edge loads
``rsp_valid``, ``rsp_id``, ``rsp_tag``, ``rsp_error`` and ``rsp_data``. The
data of a failed slot is forced to zero, because the line store still
holds an older line there. The response fields keep their values while
``rsp_valid`` is low and are zero after a core reset.

3.10 Register access
--------------------

The ring node forwards each packet one ring cycle after it arrives and
takes out requests for this node. It hands one access at a time to the
core through a toggle handshake, with the kind, address and write data
held while the toggle crosses. The core performs the access in the cycle
after it sees the toggle and answers with an acknowledge toggle, with the
read data and the error flag held. The node then sends the reply in the
first cycle in which it forwards nothing.

The node answers with an error reply in place (interface specification,
section 6.2) to a request for its node that arrives while an access is in
progress or while it sees the core in reset. An access in progress when
the node sees the core reset also gets an error reply. The core half of
the handshake is held in reset while the core sees the ring in reset.

4 Memories
==========

4.1 Macros
----------

All ten macros are ``fakeregfile_128x64``, each behind a
``rcu_sram_128x64`` wrapper. Their use is given in the following table.

=================  ========================  ============  ============  ==========================================
Macro              Instance                  Write clock   Read clock    Content
=================  ========================  ============  ============  ==========================================
hash bank 0        ``u_hash_bank0``          core          core          entries at ``index0``
hash bank 1        ``u_hash_bank1``          core          core          entries at ``index1``
line store 0 to 7  ``u_line_store``, one     link          core          64 bits of each slot's line
                   per slice
=================  ========================  ============  ============  ==========================================

The figures of the macro that this design uses are those of the kit's
views, listed in the following table. The kit has only a typical-corner
Liberty for it, so the timing figures in the table, and all figures
below that rest on them, are estimates.

=============================  ==========================================================
Item                           Value
=============================  ==========================================================
Size                           8.36 x 33.6 um (280.9 um2)
Pins                           all on one long edge on M4: read data at one end, write
                               data, addresses and write mask in the middle, enables and
                               clocks at the other end
Read, clock to data            218 ps, 240 ps with the 10% derate of a typical-only view
Setup and hold, all inputs     50 ps
Clock pin capacitance          25 fF
Power counted for IR drop      2 mW
=============================  ==========================================================

The write mask is tied to all ones, since each write is a whole word.
The project's behavioural model has the LEF's pins and returns an unknown
word when one address is read and written at the same edge, so that a
missing bypass fails in simulation.

4.2 Hash bank word
------------------

A hash-bank word holds one entry, laid out as in the following table.

=======  =========================
Bits     Field
=======  =========================
39:0     line address
46:40    slot
63:47    zero, tied at the pins
=======  =========================

Whether the entry is live is kept in the live-bit flip-flops of stage H,
not in the word.

4.3 Line store
--------------

The line of slot s is held at address s of all eight macros. Macros k and
k+4 take the same 64 receive data bits, in beat 0 and beat 1, as the
following table gives for k from 0 to 3.

=========  ==========  ===========================  ==========================
Macro      Written by  Receive data bits            Line bits
=========  ==========  ===========================  ==========================
k          beat 0      ``d2d_rx_data[64k+63:64k]``  64k+63 to 64k
k+4        beat 1      ``d2d_rx_data[64k+63:64k]``  256+64k+63 to 256+64k
=========  ==========  ===========================  ==========================

All eight macros are read together at one address, which gives the
512-bit line.

4.4 Read and write separation
-----------------------------

In a hash bank the only read and write of one address at one edge are
the write from stage C and the read of the request two behind it. Stage P
takes that candidate from C or W and never uses the word (section 3.3),
so the unknown word of the model and the undefined read of the macro are
both harmless.

The two ports of a line-store macro are on asynchronous clocks, and the
Liberty has no check between them. Their separation comes from the
protocol. A slot's line is first read at the seventh core edge after
its beat-1 write (section 10.1), so at least six core cycles after it. A
slot is written again only after it has been freed, allocated again and
its new read has crossed the transmit FIFO, the link and the adapter.
That takes far longer than the one core cycle from the slot's last serve
to its last read.

5 Crossings and resets
======================

5.1 Crossings
-------------

Each signal that passes between domains is listed in the following
table. Each goes through a ``rcu_sync`` wrapper or is held data whose use
is qualified by one.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 38 12 12 38

   * - Signal
     - From
     - To
     - Scheme
   * - transmit FIFO write pointer (Gray)
     - core
     - link
     - two-stage synchroniser
   * - transmit FIFO storage, 8 entries of 47 bits
     - core
     - link
     - held, qualified by the write pointer
   * - transmit FIFO read pointer (Gray)
     - link
     - core
     - two-stage synchroniser
   * - completion FIFO write pointer (Gray)
     - link
     - core
     - two-stage synchroniser
   * - completion FIFO storage, 16 entries of 7 bits
     - link
     - core
     - held, qualified by the write pointer
   * - completion FIFO read pointer (Gray)
     - core
     - link
     - two-stage synchroniser
   * - FIFO halt states, both FIFOs
     - core, link
     - link, core
     - two-stage synchroniser
   * - link reset state
     - link
     - core
     - two-stage synchroniser
   * - draining state
     - link
     - core
     - two-stage synchroniser
   * - core reset state
     - core
     - link, ring
     - two-stage synchroniser, one for each destination
   * - ring reset state
     - ring
     - core
     - two-stage synchroniser
   * - register request toggle
     - ring
     - core
     - two-stage synchroniser
   * - register kind, address and write data
     - ring
     - core
     - held, qualified by the request toggle
   * - register acknowledge toggle
     - core
     - ring
     - two-stage synchroniser
   * - register read data and error
     - core
     - ring
     - held, qualified by the acknowledge toggle
   * - line-store contents
     - link
     - core
     - inside the macros, qualified by the completion (section 4.4)
   * - ``rst_core_n``, ``rst_d2d_n``, ``rst_ring_n``
     - pin
     - own domain
     - reset synchroniser (section 5.3)

In functional mode each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` at the shorter of its two
periods and has its hold check removed by ``set_false_path -hold``. All
crossings touch the core, so each bound is 888.9 ps. At the shorter
period no bit of a Gray pointer can be later than one step of the
pointer, so the destination never samples a value two steps apart. Each
reset input is bounded at the period of the domain that samples it.

In shift mode ``scan_clk`` is the only clock, so the paths between
domains are timed as ordinary paths of that clock. The reset inputs are
bounded at 3 ns and have their hold checks removed. The hold checks
from the registers of one domain to the D pins of another domain's
registers are removed, because with ``scan_en`` at 1 every scan
flip-flop loads its scan input and ignores D. The chains stay inside one
domain and keep their hold checks.

5.2 FIFO sizes
--------------

The transmit FIFO has 8 entries and the completion FIFO 16. The round
trip of a pointer, from a push to the writer seeing the freed entry, is
at most three cycles of the reader's clock to see the push (the bounded
wire, the wait for an edge and the second stage), one cycle to pop, and
three cycles of the writer's clock to see the pop. For the completion
FIFO that is 3 x 888.9 + 888.9 + 3 x 1000 = 6.56 ns.

The receive port cannot refuse a return, so the completion FIFO must never
be full at the link side. When returns interleave, beat 1 of different
slots can arrive in consecutive link cycles, so a completion can be
pushed at every link edge for as long as that lasts. Within one round
trip 7 entries can then be seen as occupied while an 8th is pushed, so 8
entries would be exactly enough and leave nothing for a synchroniser
stage that resolves a cycle late. At 16 entries 8 remain spare. At the
sustained rate of one return in two link cycles only 4 are in use. The
core pops one completion in each core cycle, faster than they can
arrive, so the FIFO does not fill over time. A push into a full
completion FIFO would lose a completion, and the RTL flags one in
simulation with an assertion.

The transmit FIFO takes at most one read in each core cycle, and the link
sends at most one in each link cycle. Its round trip is 3 x 1000 + 1000 +
3 x 888.9 = 6.67 ns, about 7.5 core cycles, so 8 entries take a burst of
8 misses without a wait. At the sustained miss rate, which the return rate
limits to one in two link cycles (section 10.2), about 4 entries are in
use.

5.3 Reset synchronisers
-----------------------

Each domain's reset pin feeds one ``rcu_reset_sync``, a two-stage
synchroniser on that domain's clock whose output is the domain's active
high synchronous reset. ASAP7's scan flip-flops have no asynchronous
reset, so all registers are reset synchronously from it and each clock
must run during reset. The reset is asserted 2 to 3 edges after its pin
falls and released 2 to 3 edges after it rises. The first edge at which a
domain's registers are out of reset is the 3rd or 4th after the pin rises,
and in this document a reset ends at that edge.

5.4 One reset alone
-------------------

The following table gives what each reset, asserted alone, does in each
domain.

.. list-table:: Effect of one reset
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - Core
     - Link
     - Ring
   * - ``rst_core_n``
     - All control registers are cleared. All slots are free, the queues
       and live bits are empty, the registers are zero and the response
       fields are zero. Requests outstanding at the reset get no response.
       After the reset ends, ``req_ready`` stays low until the core sees
       the link's draining state low.
     - From the cycle in which it sees the core reset, it sends no read
       from the transmit FIFO and pushes no completion. It keeps counting
       the reads already sent and writes their returns into the line
       store, and draining stays high until the count is zero.
     - Requests for this node get an error reply, and so does an access
       in progress.
   * - ``rst_d2d_n``
     - From the cycle in which it sees the link down, ``req_ready`` is
       low, all pending slots fail except one whose completion is popped
       at that edge (section 3.7), all live bits are cleared and stage P
       waits and drops all held hits. Each waiter of a failed slot gets a
       response with ``rsp_error``, in its requester's order.
     - All control registers are cleared. The credit count, the
       outstanding count and the transmit port are zero. The receive port
       ignores ``d2d_rx_valid`` and ``d2d_tx_credit``.
     - No effect.
   * - ``rst_ring_n``
     - The core half of the register handshake is held in reset while the
       core sees the ring reset. The registers keep their values.
     - No effect.
     - The node is cleared. An access in progress is lost without a
       reply, and packets that arrive during the reset are not forwarded.

A return carries only its slot number, so the block cannot tell a return
of a read sent before a link reset from one sent after it. ``rst_d2d_n``
must therefore be asserted together with the adapter's own reset and
released only when no return of an earlier read can still arrive. This
is a rule for the chip (integration notes, section 4). A link reset during
a core drain ends the drain, since the outstanding count is cleared and,
by that rule, none of the counted reads can return.

5.5 Resets together
-------------------

At power-up all three resets are asserted together. Each domain then
clears its registers, both halves of each FIFO clear their pointers,
and no drain follows, because the outstanding count is cleared with the
link. ``req_ready`` rises once the core has left reset and sees the link
out of reset and not draining. Any two resets together have the union of
their effects in section 5.4.

5.6 FIFO reset protocol
-----------------------

Each FIFO half sees the reset of its domain directly and the other
domain's reset state through a synchroniser. The protocol has three rules:

1. A half halts, pushing or popping nothing, from the first cycle in which
   it sees either reset, and signals its halt state to the other half.
2. A half clears its pointers only once it has seen the other half's halt
   state, so that the other half is known to be halted and cannot act on
   a pointer that the reset moves.
3. A half resumes only when it sees neither reset and the other half's
   halt state has dropped, by which time the synchronised copy of the
   other half's pointer is the cleared one.

The storage of both FIFOs is not reset, and its clock gate is enabled by
the push alone, so it stays closed during reset. A reset that cleared the
storage could change an entry that the other half is about to read while
it still sees the old pointer.

5.7 Storage without reset
-------------------------

A register that is seen at a port or decides control is reset. The
storage in the following table is not.

=============================================  =======================================================
Storage                                        Reason
=============================================  =======================================================
transmit and completion FIFO storage           must not be reset (section 5.6)
order-queue entries                            read only behind the queue pointers
slot bank locations                            read only for a pending slot
receive port data flip-flops                   written into the line store only with valid
hash-bank and line-store macros                qualified by live bits and slot states
=============================================  =======================================================

5.8 Minimum reset length
------------------------

Each reset must be asserted for at least 16 ``clk_ring`` cycles (160 ns)
at its pin, with all clocks running. The length follows from the
synchroniser chains that a reset must complete while it is asserted.

A domain asserts its reset within 3 of its edges. Another domain sees
that state within 3 of its cycles, one for the bounded wire and the
wait for an edge and two for the stages. The domain in reset then needs
the other half's answer back, its halt state or its cleared handshake
toggle, within 3 more of its cycles, so that both halves of the crossing
are in their reset state before it leaves reset. The following table gives
the chain for each reset with its longest partner.

=================  =============  =====================================  ========
Reset              Partner        Chain                                  Length
=================  =============  =====================================  ========
``rst_d2d_n``      core           3 x 1.0 + 3 x 0.889 + 3 x 1.0          8.7 ns
``rst_core_n``     ring           3 x 0.889 + 3 x 10 + 3 x 0.889         35.3 ns
``rst_ring_n``     core           3 x 10 + 3 x 0.889 + 3 x 10            62.7 ns
=================  =============  =====================================  ========

The draining state after a core reset must reach the core before the core
leaves reset. That chain is 3 x 0.889 + 3 x 1.0 + 1.0 + 3 x 0.889 =
9.3 ns, inside the core's chain.

The release of a reset goes through the same chain, so the exit of a ring
reset also takes up to 62.7 ns. A reset can begin while another domain's
reset is still ending, and then its chain can add to that exit. The worst
case is therefore 2 x 62.7 = 125.4 ns, or 12.5 ring cycles. The minimum
of 16 ring cycles covers it with 34.6 ns to spare, and it holds for
resets asserted alone and together.

5.9 Ports after reset
---------------------

No port takes a transfer while the logic behind it is in reset. The first
transfer after a reset is taken as follows:

* the request port takes a request only at an edge at which ``req_ready``
  is high
* the receive port takes beats and credits from the 4th ``clk_d2d`` edge
  after ``rst_d2d_n`` rises, and may ignore them at the 3rd
* the ring node takes packets from the 4th ``clk_ring`` edge after
  ``rst_ring_n`` rises, and may ignore them at the 3rd
* after a core reset alone, the node gives error replies until it sees
  the core out of reset, within 3 core edges and 3 ring cycles of
  ``rst_core_n`` rising

6 Scan and clock gating
=======================

6.1 Chains
----------

The design is full scan. After the floorplan each flip-flop is replaced
by an ``SDFHx1`` of the same threshold voltage (LVT as synthesised), whose
scan enable is ``scan_en``, and the chains are stitched after placement by
the project's scripts. There are 16 chains, each inside one clock domain,
as the following table gives. The first synthesis at ``ORDER_DEPTH`` 10
has 10,128 flip-flops. The link and ring chains have the lengths stitched
at depth 8, since neither domain depends on the parameter, and the 14
core chains share the remaining 9,522.

=========  ====================  ========  ====================
Chain      ``scan_in`` and        Domain    Flip-flops
           ``scan_out`` bit
=========  ====================  ========  ====================
0          0                     link      474
1          1                     ring      132
2 to 15    2 to 15               core      680 or 681 each
=========  ====================  ========  ====================

The link and ring domains each fit in one chain. The core chains set the
shift length at 681 cycles, 6.81 us at 100 MHz. Each step of
``ORDER_DEPTH`` adds 448 core flip-flops, 32 to each core chain.

6.2 Stitching
-------------

The chains follow these rules:

* a chain holds flip-flops of one domain only, so in shift mode no chain
  crosses from one tree to another
* core chains are balanced to within one flip-flop
* each core chain takes one horizontal band of the core, chain 2 the
  southernmost and chain 15 the northernmost, running east along the
  band's lower half and back west along its upper half, so that both of
  its ends lie near the test pins on the west edge (the link and ring
  chains run the same way over their own flip-flops)
* stage 1 of a synchroniser is followed by its stage 2, so that stage
  1 drives nothing but stage 2, and no chain ends on a stage 1
* ``SDFHx1`` has only an inverted output, so a chain inverts at every
  flip-flop whose scan input is taken from ``QN``, and the shift
  simulation counts those inversions for each chain

The chains are stitched by location before the clock tree is built, and
reordered once it is. Within each band, the flip-flops of each 10 um
window are taken leaf by leaf of the tree, latest leaf first, and each
leaf's flip-flops by nearest neighbour. A scan path from one leaf to
another needs hold delay wherever the two leaves arrive apart, so fewer
such paths need fewer hold cells. Synchroniser stage pairs stay
together, and each chain keeps its band, its ports and its length.

Each ``scan_out`` bit is driven by the last flip-flop of its chain. In
functional mode it follows that flip-flop and carries no meaning.

6.3 Clock gates
---------------

A register group with an enable is clocked through ``rcu_clock_gate``,
whose test enable is ``scan_en``. The gate enables are given in the
following table.

==================================  ===========================  ============================================
Registers                           Gate enable                  Reason
==================================  ===========================  ============================================
any group with an enable            its enable or its domain's   a closed gate would keep the group's old
                                    reset                        state through a synchronous reset
FIFO storage                        push                         stays closed in reset (section 5.6)
order-queue read pointer, count     head ready, with push for    keeps the arbiter's grant off the enables
                                    the count, or reset          (section 3.8)
receive port flip-flops             not gated                    a gate would add to their insertion delay
synchroniser stages                 not gated                    must sample at every edge
==================================  ===========================  ============================================

7 Floorplan
===========

7.1 Size
--------

The core is sized at 54% utilisation of the synthesised cells and macros,
in a 3:2 rectangle with its long edges north and south. The starting
estimate is derived in the following table.

===========================  ========  =============  ==============
Item                         Count     Area each      Area
===========================  ========  =============  ==============
scan flip-flops (SDFHx1)     7,400     0.3645 um2     2,697 um2
other cells                  40,000    0.095 um2      3,800 um2
macros                       10        280.9 um2      2,809 um2
total                                                 9,306 um2
===========================  ========  =============  ==============

At 54% the core needs 17,234 um2, which in a 3:2 rectangle is 160.8 by
107.2 um. It is rounded up to 162 by 108 um, which is 3,000 sites wide and
400 rows high, and 17,496 um2 gives 53.2% at the estimate.

The first synthesis, at ``ORDER_DEPTH`` 10, replaces this estimate. It
has 10,128 flip-flops, and with each counted at the area of ``SDFHx1`` its
cells take 7,801 um2 and the macros 2,809 um2. At 54% the core then needs
19,649 um2, which the floorplan script rounds up to 171.72 by 114.48 um
(3,180 sites and 424 rows). The die adds 1.08 um on each side for pin
access.

The outline was fixed at RTL freeze from the frozen netlist (10,163
flip-flops, 7,819.5 um2 of cells and 2,809.0 um2 of macros at 53.9%) as
a core of 171.828 by 114.750 um (3,182 sites and 425 rows) in a die of
173.988 by 116.910 um, 20,341 um2, width over height 1.488. Later cells
raise the utilisation inside it.

7.2 Bands
---------

The floorplan follows the data flow in horizontal bands. The heights in
the following table come from the macro height of 33.6 um with a 2 um
keep-out on each side, and the floorplan script derives them from the
outline and the macro size by query.

==========  =================  ==========================================================================
Band        Height             Contents
==========  =================  ==========================================================================
south       12 um              the receive flip-flops in four 64-bit slices, each under the channel of
                               one line-store pair, and the other link registers within 24 um of the
                               ``clk_d2d`` pin at the middle of the edge, the transmit flip-flops east
                               of it
line store  37.6 um            the four line-store pairs in a row above the receive flip-flops
middle      about 23 um        slot table, order queues, arbiter, live bits and the core sides of both
                               FIFOs
north       about 39.4 um      the two hash banks facing each other across the request pipeline, below
                               the request pins at the middle of the edge, and the response register
                               along the edge. ``clk_core`` enters at the middle of the edge.
west        about 10 um wide   ring node, registers, reset synchronisers and the test ports, over the
                               whole height
==========  =================  ==========================================================================

The link domain lies within about 50 um of the ``clk_d2d`` pin, which keeps
the link tree shallow (section 8.1). The placer left alone puts the
completion FIFO's entries and the transmit FIFO's read side near their
core-side readers, about 100 um from the pin. The link registers other
than the receive data are therefore fixed in the south band, within
24 um of the pin, for global placement, which draws their logic after
them, and released for legalisation.

7.3 Macros
----------

Macros k and k+4 take the same 64 data bits, so they face each other
across one 12 um channel, which leaves 8 um of rows between the
keep-outs for the write-pin hold cells and 250 M5 tracks for the
channel's 192 data nets. The four pairs stand in a row, 4 um apart and
centred on the ``clk_d2d`` pin, so the row is 4 x 28.72 + 3 x 4 = 126.9 um
wide and its outer channels are 49.1 um from the middle. In the kit's
unrotated view all pins are on the west edge, with the read data at the
bottom and the clocks at the top. Macro k is therefore placed at R180 and
macro k+4 at MX, which puts both pin edges on the channel, the clock,
enable and address pins at the south end and the read data at the north
end, toward the response register.

The hash banks face each other across the request pipeline at the middle
of the north band. Bank 0 is at MY on the west side and bank 1 at R0 on
the east side, which puts their pins on the pipeline and their clock pins
at the north end, near the ``clk_core`` root.

7.4 Pins
--------

Pins are placed by interface, each interface on one edge, as the
following table gives. North and south pins are on M5 and west pins on M4.

=============  ======  ======  ==========================================================
Interface      Edge    Pins    Placement
=============  ======  ======  ==========================================================
request        north   53      middle, above the request pipeline
response       north   525     ``rsp_data`` in four groups of 128 bits, one for each
                               line-store pair, west to east beside the request pins,
                               the rest at the middle
``clk_core``   north   1       middle
D2D receive    south   265     data in four 64-bit groups under the slices, slot, beat
                               and valid at the middle
D2D transmit   south   49      just east of ``clk_d2d``, under the first eastern
                               macro, ``d2d_tx_credit`` with them
``clk_d2d``    south   1       middle
ring           west    101     ``ring_in_*``, ``ring_node_id`` and ``ring_out_*``
test           west    35      ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
                               ``scan_out``
reset          west    3       ``rst_core_n``, ``rst_d2d_n``, ``rst_ring_n``
``clk_ring``   west    1       beside the ring node
=============  ======  ======  ==========================================================

The north edge carries 579 pins on 171.7 um, a mean pitch of 0.30 um or
about six M5 tracks. The south edge carries 315 and the west edge 140.

7.5 Power grid
--------------

Signals route on M1 to M7. The supply mesh is on M8 (horizontal) and M9
(vertical), and the block's supply pins are its M9 straps. Below the mesh
only the M1 and M2 rails, the via stacks that join them to the mesh and
the straps that reach the macros' M4 supply pins carry power. The width
and pitch of the mesh are set in the power-grid script, and the drop is
checked on the routed database against the budget of section 9.4.

A row segment between two macros (the line-store channels and the
channel between the hash banks) has M9 straps of its own near both of
its ends, one of the supply whose regular strap is farther away, because
the macro clock and write buffers at a channel's end otherwise draw
through several um of M1 rail. The via stacks from the rails to M8 have
two columns of cuts, so that their landing pads on M3 to M7 leave room
for signal tracks beside them.

8 Clock trees
=============

8.1 Link tree
-------------

The link tree is shallow and balanced. It has the clock multiplexer, a
trunk and one leaf level for 474 flip-flops and the eight
line-store write clock pins (25 fF each). Such a tree comes to about 70 ps
at FF and 125 ps at SS (estimate), and it must stay under 150 ps at SS.
The write clock pins must arrive no later than the receive flip-flops.

The tree is built after the tool's own tree, which is removed below the
multiplexer. The multiplexer drives three ``BUFx24`` beside it, a root
for the flip-flops and one write root each for the line-store pairs west
and east of it, because it slows by about 5.5 ps at SS for each buffer
input that it drives. Below the root, each pair gets trunk buffers
(``BUFx24``) beside the multiplexer with at most eight loads each, and
the sinks join the pair whose channel is nearest. Leaves (``BUFx16f``)
take at most 32 flip-flops. A gated group of more than eight flip-flops
gets leaves in bands of at most 32, and its gate hangs on the root. Each
write clock pin gets a ``BUFx10`` leaf of its own beside it, one level
shallower than the receive flip-flops, so that the write clocks lead
them. A leaf shared by a pair's two pins put the channel's width of wire
ahead of each pin, 8 ps at FF, and the write clocks then trailed the
receive flip-flops by up to 0.4 ps at TT and FF. The write leaves are
``BUFx10`` rather than ``BUFx24`` because each write root drives four of
them across about 70 um of wire, and the larger input (2.5 fF against
1.3 fF) put the far pair's leaf inputs at 60.3 ps of clock slew at TT
after routing, just over the clock slew limit.

The adapter holds the receive data 60 ps after the clock edge at the pin,
and that hold does not scale with the corner, while the tree is about 1.8
times slower at SS than at FF. Receive hold is therefore worst at SS, as
the following table derives for one receive bit.

=================================================  =========  =========
Item                                               SS         FF
=================================================  =========  =========
link insertion, late (x 1.05)                      131 ps     74 ps
SDFHx1 hold (Liberty, 20 ps slews)                 about 7    about 2
hold uncertainty                                   10 ps      10 ps
less the adapter hold                              -60 ps     -60 ps
data path needed, early (x 1/0.95)                 93 ps      27 ps
=================================================  =========  =========

The pin wire and port buffer give about 30 ps at SS (estimate), so each
receive bit gets about 60 ps of added delay at SS, one ``HB4xp67`` or two
``HB1xp67`` cells. At FF that path is about 93 / 1.8 = 52 ps, 25 ps more
than needed, so SS decides. Each picosecond of link insertion costs about
1.1 ps of delay on each of the 266 bits.

The upper bound of 150 ps comes from the transmit side. The data must be
at the pin 1000 - 650 - 30 = 320 ps after the edge at the pin, which at
150 ps of insertion with its late derate leaves 320 - 157.5 = 162.5 ps.
After about 80 ps of clock to output at SS, about 82 ps remain for the
buffer and wire to the pin, enough only when the transmit flip-flops are
at the south edge. The adapter's 40 ps transmit hold needs no cells,
because the data leaves at FF no earlier than 0.95 x (70 + 34) = 99 ps,
against 40 + 10 = 50 ps.

8.2 Core tree
-------------

The core tree has at most 350 ps of insertion delay and 80 ps of skew,
measured over all its sinks including the twelve macro clock pins (both
clocks of each hash bank and the read clocks of the line store). It
reaches 9,522 flip-flops at the first synthesis, most of them behind 584
clock gates.

A ``BUFx16f`` beside the multiplexer takes the tool's tree, so that the
multiplexer drives one short net. A clock gate drives its group directly
where the group has at most 16 flip-flops within 30 um of half-perimeter,
or at most eight. A larger or more spread group is halved across its
longer side until each part meets that rule, and each part gets a
``BUFx16f`` leaf. A group with more than four leaves gets ``BUFx24``
trunk buffers over clusters of at most six leaves, and a gate whose
trunks spread over more than 60 um drives them through two more
``BUFx24`` beside it, one for the trunks west of the gate and one for
those east. Clock buffers and gates whose output or loads see more than
50 ps of slew at SS are upsized (section 8.4), and a ``BUFx24`` still
over gets a copy on its input net that takes half its loads. The gates are then sized so that each group lands near the mean
arrival. A gate whose earliest flip-flop is still more than 66 ps ahead
of the tree's latest at SS gets a ``BUFx2`` ahead of its clock pin, in
up to three rounds, which keeps 14 ps of the 80 ps skew for the routed
wires. A gate's enable is timed at its clock pin, so each level
between a gate and its flip-flops is taken from the enable path. The ungated flip-flops' delay chain is then shortened until
their mean matches the gated groups'. The macro clock pins are hung on
the finished tree, each from the tree net that brings it closest to 20
ps ahead of the flip-flops' mean. A pin that still lands more than 10 ps
ahead of that target gets further buffers in series, at most three. All
the tree's cells are SLVT, because with LVT cells the core tree spread to
356 ps at SS.

The macro clock pins are clocked early, by at most 35 ps at SS. That
gives the bank read in the probe loop and the line-store read more time,
and it covers part of the macros' 50 ps input hold. Covering that hold by
the offset alone would need about 37 ps at FF, about 66 ps at SS, which
would leave 14 ps of the 80 ps skew for all the flip-flops and gates. At
35 ps, 45 ps remain for them.

At FF the 35 ps offset is about 19 ps. A core-side macro input then needs
50 + 10 - 19 - 34 = 7 ps of path beyond the clock to output, plus the OCV
of the unshared clock branches, about 15 ps in all (estimate), which is
one ``HB1xp67`` on each of about 190 live pins. Those cells are counted
under macro pins.

8.3 Ring tree and scan clock
----------------------------

The ring tree is small and local to the west band. ``scan_clk`` enters on
the west edge and runs to the three clock multiplexers. In shift mode
each tree carries it below its multiplexer, and since no chain crosses
domains the trees' different insertion delays meet on no chain.

They do meet at the ports. In shift mode every port's budget counts from
``scan_clk``'s mean arrival at the registers, which the core tree sets,
while the transmit flip-flops launch on the link tree, about 70 ps
earlier at FF. ``scan_clk``'s input to the link multiplexer therefore
carries delay cells, used only in shift mode, sized at each corner
against that mean with the hold margin, and counted under D2D ports.

8.4 Clock slew
--------------

Every pin of every clock tree, from the clock port to the clock pins of
the registers and macros, must see at most 60 ps of slew at SS, TT and
FF in both modes. The constraints of both modes state the limit
(``set_max_transition -clock_path 60``).

The tree step holds each clock driver to 50 ps at SS on its own
placement estimate, at its output and at every load, and leaves 10 ps
for the routed wires. On release 1.0.1's database (run r28) the routed
slew of the 608 gate nets read at most 4.6 ps above that estimate. Long
buffer nets can read more: in run r30 a ``BUFx24`` net of eight loads
on 64.7 um read 21.7 ps above it at SS, and a link trunk 12.5 ps above
it at FF. In that release only buffers were
held to the rule, and every pin over 60 ps at SS sat on a driver that
the rule did not reach: 35 clock gates (up to 71.7 ps), the 12 macro
clock buffers (84.8 ps) and the ``scan_clk`` port (68.2 ps). Each was
already over at the tree step's estimate.

The following table gives the largest load that each driver takes at
50 ps, from the SS Liberty tables at 50 ps of input slew.

=======================  ==========  ===========================================
Driver                   Load        Use
=======================  ==========  ===========================================
``ICGx1`` (RVT)          3.1 fF      small gated groups from synthesis
``ICGx1`` (SLVT)         4.6 fF
``ICGx2`` (SLVT)         9.1 fF
``ICGx3`` (SLVT)         13.4 fF     gates of groups over eight flip-flops
``ICGx4`` (SLVT)         17.6 fF
``ICGx5`` (SLVT)         21.3 fF
``BUFx4f`` (LVT)         15.4 fF
``BUFx12f`` (LVT)        41.9 fF     macro clock pins (25 fF each)
``BUFx4`` (RVT)          11.3 fF     driving cell of every input port
=======================  ==========  ===========================================

A flip-flop's clock pin with its share of a compact group's wire is
about 0.85 fF, so a gate that drives 16 flip-flops itself (section 8.2)
needs at least an ``ICGx4``, and an ``ICGx5`` carries about 25. Each gate
takes the weakest size that meets the rule, and the arrival sizing of
section 8.2 may only make it stronger than that. A macro clock pin gets a
``BUFx12f``. Note that the macro's library measures slew from 20 to 80%,
so its clock pin reads about a quarter less than the driver's output,
which is therefore the pin that decides. Each clock port drives one cell
input beside it, and ``scan_clk``, which fed the root buffer and its two
copies 51 um away, drives one ``BUFx12f`` at its port. Under this rule
the routed block of run r29 reads 58.0 ps worst at SS, at a leaf input
of the tree builder's, and 51.5 ps at the registers' clock pins.

The timer ignores clock-path slew limits, so the sign-off command's
electrical check does not apply the constraints' 60 ps to the trees.
``scripts/clock_tree_report.py`` reads the slew at every tree pin at
SS, TT and FF in both modes and fails ``make signoff`` where one is over.

9 Budgets
=========

9.1 Paths
---------

The main paths at SS and their budgets are recomputed in the following
table from the periods, the uncertainties and the port delays. Setup of
the capturing flip-flop (about 36 ps for ``SDFHx1`` at SS) and the 5% OCV
come out of each budget. L is the link insertion delay, and the offset
is the macro clock lead of section 8.2.

.. list-table:: Path budgets at SS
   :header-rows: 1
   :widths: 30 38 32

   * - Path
     - Derivation
     - Budget
   * - probe loop, bank read to stage C register
     - 888.9 - 25, less the bank read of 240 ps (estimate)
     - 863.9 ps, of which 623.9 ps plus the offset is logic
   * - decision forwarding, stage C register through P to stage C
     - 888.9 - 25
     - 863.9 ps
   * - response loop, head-ready registers through the grant to the
       queue registers
     - 888.9 - 25
     - 863.9 ps
   * - request pin to skid buffer
     - 888.9 - 400 - 25
     - 463.9 ps
   * - register to ``req_ready`` and response pins
     - 888.9 - 355 - 25
     - 508.9 ps
   * - receive pin to port flip-flop
     - 1000 - 650 - 30, plus 0.95 L
     - 320 ps plus 0.95 L, 439 ps at L = 125 ps
   * - transmit flip-flop to pin
     - 1000 - 650 - 30, less 1.05 L
     - 320 ps less 1.05 L, 189 ps at L = 125 ps
   * - line-store read to response register
     - 888.9 - 240 - 25 (estimate)
     - 623.9 ps plus the offset
   * - serve register or stage C to macro inputs
     - 888.9 - 50 - 25, less the offset (estimate)
     - 813.9 ps less the offset, 778.9 ps at 35 ps
   * - receive flip-flop to line-store write pins
     - 1000 - 50 - 30, less the write clocks' lead (estimate)
     - 920 ps less the lead
   * - any crossing
     - shorter period
     - 888.9 ps
   * - ring pin to register, register to ring pin
     - 10,000 - 5,000 - 300
     - 4,700 ps
   * - scan port to chain, chain to scan port
     - 10,000 - 3,000 - 300
     - 6,700 ps

9.2 Hold cells
--------------

Cells added for hold must stay under 8% of the standard-cell area, which
at the estimate of section 7.1 (6,497 um2) is about 520 um2 and at the
first synthesis (7,801 um2) about 624 um2. The expected use by cause is
given in the following table, with the 608 clock gates of the first
synthesis. All figures in it are estimates, and those on macro pins rest
on the typical-only macro model.

==================  ============================  ====================  ====================  ===============
Cause               Paths                         Delay needed          Cells each            Area
==================  ============================  ====================  ====================  ===============
D2D ports           266 inputs                    about 60 ps at SS     1 ``HB4xp67``         about 27 um2
macro pins, link    265 nets to 576 write pins    about 30 ps at FF     1 to 2 ``HB1xp67``    30 to 60 um2
macro pins, core    about 190 pins                about 15 ps at FF     1 ``HB1xp67``         about 11 um2
scan chains         about 600 branch crossings    about 20 ps at FF     2 ``HB1xp67``         about 70 um2
domain crossings    none                          hold check removed    none                  0
total                                                                                         140 to 170 um2
==================  ============================  ====================  ====================  ===============

The hold-cell report classifies each hold cell from the final routed
database by the path that it sits on, traced to its launch points and
endpoints. Cells outside these causes get rows of their own (other
outputs, other inputs, paths within one domain), so that the rows sum to
the measured total, and a cell that fits no row fails the report.

9.3 Threshold voltage mix
-------------------------

Synthesis maps to RVT cells. LVT cells may be used anywhere, and SLVT
cells only where repair needs them for setup, and in the clock trees
(buffers, clock gates and multiplexers), which keeps the core tree under
350 ps at SS, up to 28% of all cells.
SLVT cells are kept off the receive and macro-input hold paths, where
their speed at FF would cost hold cells. The project's script counts the
share on the final database.

After detailed routing, the setup ECO stage swaps the cells of every
path with less than 15 ps of setup slack at SS to their SLVT twins. The
slack is read with the flow's constraints and the extracted parasitics of
the routed database. The three flavours of a cell share one layout apart
from the implant, so no cell moves and the routing stays as it is. A
swap is undone when hold at the cell's pins falls below the 15 ps repair
margin and below its value before the swap. The margin covers the
difference between two detailed routes of one global route, which was
2.2 ps of setup slack at SS between runs r19 and r20.

9.4 IR drop
-----------

Static IR drop is at most 2% of the supply on each rail, at the typical
corner (0.7 V), which is 14 mV. The power is that of the workload run of
the testbench, with 2 mW counted for each macro. The ten macros alone
draw 2 / 0.7 = 2.86 mA each, 28.6 mA in all, of which 22.9 mA is in the
line-store row. The drop is measured from the block's M9 supply pins, so
the grid above the block adds to it (integration notes, section 11).

10 Latency and rates
====================

10.1 Return latency
-------------------

A returned line's first response must leave within 4 link cycles plus 7
core cycles of the edge at which its beat 1 is at the pins, without
contention. The following table counts the path.

======  ============  ==============================================================  ==============
Step    Clock         Event                                                           Time
======  ============  ==============================================================  ==============
0       ``clk_d2d``   beat 1 taken by the receive flip-flops                          reference
1       ``clk_d2d``   beat 1 written into macros 4 to 7, slot pushed into the         1 link cycle
                      completion FIFO, write pointer steps
2       none          pointer reaches the first stage, within the 888.9 ps bound      L + 888.9 ps
3       ``clk_core``  first stage takes it at the next core edge                      1 core cycle
4       ``clk_core``  second stage, the FIFO is not empty                             1 core cycle
5       ``clk_core``  completion popped into the slot table's pop register            1 core cycle
6       ``clk_core``  slot ready, head entry's done flag set                          1 core cycle
7       ``clk_core``  head-ready flag set from the done flag                          1 core cycle
8       ``clk_core``  grant, serve register loaded                                    1 core cycle
9       ``clk_core``  line-store macros read at the slot                              1 core cycle
10      ``clk_core``  response register loaded, first response at the pins            1 core cycle
======  ============  ==============================================================  ==============

The crossing's bound starts at the write pointer's flip-flop, which is
clocked L (the link insertion delay) after the edge at the pins. The
path is therefore 1 link cycle, L + 888.9 ps, and 8 core cycles, at most
9,125 ps to the response register at L = 125 ps, and about 9,634 ps to
the response pins within their 508.9 ps output budget. The limit is
10,222 ps. The
pop register keeps the completion FIFO's read multiplexer apart from the
128-way slot lookups that feed the live-bit clear and the probe, which
missed timing at placement when they shared one cycle. The slot's
pending state and bank location are looked up in the pop cycle, as they
stand after its edge, and registered beside the slot number, so that in
step 6 the live-bit clear and the probe's held copy start from
registers. Step 7 keeps the completion's 320 slot compares off the
head-ready registers, which are in the response loop of section 9.1.

10.2 Sustained rates
--------------------

The block sustains one request taken in each core cycle, one response in
each core cycle and one return in each two link cycles.

* Requests. Each stage holds one request, each bank takes one read and
  one write in each cycle, and the queues, the free list and the transmit
  hold register each take one operation in each cycle.
* Returns. The receive port takes one beat in each link cycle, and a line
  is two beats, so the rate is 0.5 lines per ns, or 32 GB/s.
* Responses. The arbiter serves one head and the line store reads one
  whole line in each core cycle, 64 bytes at 1.125 GHz, or 72 GB/s.

Misses are limited by the return rate to 0.5 per ns, which is 44.4% of
the request rate, so at the full request rate at least 55.6% of requests
must join. All three rates are met together by a workload with that mix.

At 0.5 returns per ns, 128 slots allow a mean slot lifetime, from
allocation to free, of 256 ns. The requesters can keep 32 x
``ORDER_DEPTH`` = 320 reads outstanding at 10, which sustains the full
request rate for a mean time from request to response of up to 320 /
1.125 GHz = 284 ns (171 ns at 6, 341 ns at 12).

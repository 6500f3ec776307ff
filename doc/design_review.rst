=============================
Sanok-RCU design review
=============================

Before design work began, the plan of Sanok-RCU was read against its
requirements by readers who had no part in it. They worked concrete cases
through it and reported only faults that they could show with a failing
case. The plan was then fixed. A second reading added five cases. Each
finding of the first reading (P1 to P11) and each case of the second (S1
to S5) is one row of the following table, with the section of the
specification that now holds the fix.

The last column names what covers each row. A testbench run is named by
its ``+test`` argument, and all twelve runs of the bench's run list are
part of CI, as are the reset simulation and the floorplan check. The
Murphi models run with ``make model``, outside CI. Rows covered by
sign-off timing or by scripts on the routed database are judged by the
full runs, whose results are in the README.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Requests for lines L, M and L in consecutive cycles. The third
       reads the bank at the edge at which the first writes it and gets
       the old word, and it is compared only with the second. It sends a
       second read of L and overwrites the first entry. Lines with the
       same bank index fail the same way.
     - serious
     - Stage W keeps C's entry one more cycle, and stage P takes a
       candidate from C or W before the bank word. The macro model
       returns an unknown word on a read and write of one address at one
       edge (specification, sections 3 and 3.3).
     - ``+test=coalesce`` (X Y X and shared ``index0`` at full rate,
       reads per line), ``+test=vectors``, pipeline model
   * - P2
     - A requester's queue holds slots 11 then 10, and 10 completes
       first. After 11 is served, the new head 10 is ready but its flag
       is never set, so the requester stalls and slot 10 leaks.
     - serious
     - Each queue entry has a done flag, loaded at the push from the
       slot's state after the edge and set by the slot's completion, and a
       sweep flags failed heads (specification, section 3.8).
     - ``+test=order`` (reversed returns, repeated lines per requester),
       ``+test=vectors``, ``+test=random``, both models
   * - P3
     - A request reads a live bit in H while its slot completes. The only
       waiter is served and the slot is freed while the request is in C,
       so it joins a free slot that is later given to another line.
     - serious
     - The live lookup in H counts the clears of its own edge, stage P
       drops a candidate whose slot completes, and a slot is not freed
       while a join is in C (specification, sections 3.2, 3.4 and 3.6).
     - ``+test=coalesce`` (a request in each cycle from -6 to +16
       around a completion), pipeline model
   * - P4
     - A head-ready flag is 1 when the core reset is asserted. Its clock
       gate stays closed, so the synchronous reset never reaches it and
       the arbiter later sends a line nobody asked for. From power-up the
       flag is unknown.
     - serious
     - A clock gate is open while its domain's reset is asserted,
       except that of FIFO storage, which has no reset (specification,
       section 6.3).
     - ``scripts/reset_sim.py``, ``+test=resets`` (power-up from random
       inputs), sign-off gate simulation from random starts
   * - P5
     - The 60 ps adapter hold is fixed while the link tree is about 1.8
       times slower at SS than at FF. A buildable tree is about 125 ps at
       SS, and receive hold then fails at SS on each of the 266 receive
       bits.
     - serious
     - Receive hold is planned at SS with about 60 ps of added delay on
       each bit, and the link tree stays under 150 ps at SS for the
       transmit path (specification, section 8.1).
     - sign-off timing at SS, TT and FF in both modes,
       ``scripts/hold_cells_report.py``
   * - P6
     - The core clears the transmit FIFO's write pointer one cycle after
       its reset, and the link side learns of the reset two link cycles
       later. In between it sees a full FIFO, sends a stale read and
       spends a credit, and the drain after the reset can then never end.
     - moderate
     - Each FIFO half halts as soon as it sees either reset and clears
       its pointers only after it has seen the other half halted
       (specification, section 5.6).
     - ``+test=core_reset`` and ``+test=link_reset`` (a reset in each
       cycle of a transfer through each FIFO)
   * - P7
     - A miss commits at the edge at which the core half of the transmit
       FIFO enters a link reset. Its push is lost, its slot stays
       pending with no read in flight and its waiters wait forever.
     - moderate
     - ``req_ready`` is low while the link is down, and a miss whose read
       meets the halt fails its slot (specification, sections 3.1 and
       3.5).
     - ``+test=link_reset`` (a reset in each link cycle from -4 to +12
       around a miss, every request answered)
   * - P8
     - Covering the macros' 50 ps input hold by clock offset alone needs
       about 37 ps at FF, about 66 ps at SS. That leaves 14 ps of the
       80 ps skew limit for all other core registers.
     - moderate
     - The macro clocks are early by at most 35 ps at SS, skew is measured
       with the macro clock pins, and delay cells meet the rest of the
       hold (specification, section 8.2).
     - ``scripts/clock_tree_report.py`` on the routed database at each
       corner
   * - P9
     - A Gray pointer stepping every 888.9 ps is bounded at the 1000 ps
       link period. One bit can arrive at 1000 ps and the next at 60 ps,
       and the link side can sample a value two steps ahead.
     - moderate
     - Each crossing is bounded at the shorter of its two periods, 888.9
       ps for all of them (specification, section 5.1).
     - sign-off ``sdc``, ``constrained`` and ``crossings`` checks, with
       the bound read in the SDC
   * - P10
     - At 155 by 103 um and 54%, the cells other than flip-flops and
       macros would average 0.075 um2, below the smallest usable gate.
     - minor
     - The starting outline is 162 by 108 um, and the first synthesis
       replaces it (specification, section 7.1).
     - outline derived at the first synthesis,
       ``scripts/check_floorplan.py``
   * - P11
     - One reading held that ``fakeregfile_128x64`` has no write mask, so
       the tied mask of the plan could not be built.
     - rejected
     - The macro's LEF and Liberty both have ``wmask_in[63:0]``, so the
       tied mask stands.
     - sign-off ``macros`` check
   * - S1
     - Line X is pending in slot 5, and request J for X holds a hit in P
       when the link reset is seen. Slot 5 fails and, with no waiter
       left, is freed. After the reset J joins the free slot and gets
       another line's data without an error, or hangs.
     - serious
     - A failure clears the live bits as a completion does, and stage P
       drops the liveness of every held candidate while the link is down
       and of a candidate whose slot completes (specification, sections
       3.4 and 5.4).
     - ``+test=link_reset`` (a request for a pending line 0 to 8 cycles
       before the reset, then every slot reused), both models
   * - S2
     - The link pushes completion 37 and its reset zeroes the FIFO
       storage a cycle later. The core, which sees the new pointer before
       the reset, pops slot 0 and marks it ready, and its waiters get an
       old line without an error. A core reset corrupts transmit entries
       in the same way.
     - serious
     - FIFO storage is not reset and its clock gate stays closed during
       reset. Only pointers and control are reset, in the order of the
       FIFO reset protocol (specification, sections 5.6 and 5.7).
     - ``+test=link_reset`` and ``+test=core_reset`` (a reset in each
       cycle around a miss and around a return's last beat)
   * - S3
     - Slot 5 has a read of line X in the memory chiplet when
       ``rst_d2d_n`` alone is pulsed. Slot 5 fails, is freed and is given
       to line Y, and then X's beats arrive for slot 5, so Y's requesters
       receive X without an error.
     - serious
     - A rule for the chip: ``rst_d2d_n`` is asserted with the adapter's
       reset and released only when no return of an earlier read can
       still arrive (specification, section 5.4, integration notes,
       section 4).
     - integration notes, section 4, ``+test=link_reset`` (its adapter
       model keeps the rule), protocol model
   * - S4
     - Request A misses on line L and fills the transmit FIFO. Request B
       for L waits in P behind it, matching A in C and then in W. From
       its third cycle it matches neither, so it sends a second read of L
       and overwrites A's entry. The data is right but coalescing is lost
       whenever the link is busy.
     - moderate
     - A request that waits in P keeps a held copy of both candidates,
       updated by completions and by the link going down (specification,
       section 3.4).
     - ``+test=coalesce`` (44 miss-join pairs with no credit, joins wait
       over 300 cycles, one read per line), pipeline model
   * - S5
     - A register read arrives on the ring while only the core is in
       reset, or is in the handshake when the core reset starts. The ring
       port cannot refuse it, and the plan defined no outcome, so a ring
       master could wait forever.
     - moderate
     - Both get an error reply from the node (specification, section
       3.10, interface specification, section 6.2).
     - ``+test=ring`` (accesses interrupted by a core reset at 8
       offsets, and accesses during it)

Response loop change
====================

The order queues' head-ready flags became registers, with the grant
selecting between next values formed before it (specification, section
3.8). The changed sections were read against the requirements by a reader
who had no part in the change, and the following table keeps the result.

.. list-table:: Findings on the response loop change
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The sweep reads an empty queue whose entry at the read pointer
       names a failed slot. A push then writes that entry with a pending
       slot, the pointer has not moved, and the sweep marks the new
       entry done, so its requester gets another line without an error.
     - serious as written
     - The RTL sweeps only a queue that is not empty, and a push never
       writes the head of such a queue. The specification now states the
       rule (section 3.8).
     - ``+test=link_reset`` (failed heads found by the sweep); no run
       directs this case
   * - R2
     - With the head-ready register, a failed head is flagged 35 core
       cycles after it becomes head, not 34, so the stated spacing of
       error responses and the drain of a full queue were one cycle per
       entry short.
     - moderate
     - The interface specification, section 5.1, gives up to 36 core
       cycles, plus one for each response to another requester that
       leaves between them, and about 36 x ``ORDER_DEPTH`` core cycles
       for a full queue. The specification, section 3.8, derives it with
       the grant cycle.
     - ``+test=link_reset``; no bench check measures the spacing
   * - R3
     - A completion in the cycle of a pop that exposes its slot as head
       makes the head ready one cycle later than "at once".
     - minor
     - The interface specification now says one cycle later, with
       nothing lost or reordered (section 7).
     - ``+test=order``, ``+test=random``
   * - R4
     - The return-latency count took the crossing as one link cycle, but
       its bound starts at the write pointer's flip-flop, L after the
       edge at the pins.
     - minor
     - Counted as L + 888.9 ps, 9,125 ps to the response register at
       L = 125 ps, within 10,222 ps (specification, section 10.1).
     - ``+test=workload`` (8,023 ps measured)

Release 1.1 change
==================

Release 1.1 adds the ``CONTROL`` register, whose bit ``JOIN_OFF`` turns
joins off, as an ECO on the released database (specification, sections
3.3 and 3.10, interface specification, sections 2.3 and 6.3). The plan
of the change was read by one reader with the requirements and the
released project, and its findings (C1 to C5) were fixed in the plan.
The changed specification was then read by one reader who got only the
requirements and the changed specification, and its findings (D1 to
D11) were fixed in the text. The following table keeps both.

The testbench and model parts of the change are applied, with its RTL
and document parts, to the copy of the tree that ``make eco-tree``
builds, and every result in the last column comes from that copy. Three
bench runs were added: ``+test=join_off_reset`` (the bit set from reset,
the decode of ``CONTROL`` and a core reset), ``+test=join_off_traffic``
(the bit set and cleared in mid-traffic) and ``+test=join_off_waiting``
(the bit changed while a request waits in stage P). In their held phases
the join rules are replayed with every switch point that the window of a
``CONTROL`` write allows, and only the orders that give the D2D reads,
the counters and the read that served each request are kept. In flowing
traffic a request certainly decided with the bit set must have its own
read, and the counters must stay within what the windows allow. The
three runs pass on the patched RTL with seeds 11, 12 and 13, and in all
90 runs of seeds 1 to 30 started directly with Verilator. All three fail
on the release RTL. The release's twelve runs pass unchanged on the
patched copy (``signoff run --only design,bench`` passes 14 of 14 design
and 18 of 18 bench checks, with every rate at 100%).

The release bench already lists the command's maximum of twelve runs,
and extra bench runs reach only coverage and mutants. The ECO's sign-off
configuration therefore takes a design description of the patched copy
in which the three new runs replace ``+test=order``, the seed-4
``+test=random`` and ``+test=slots``, and keeps those three as extra
runs. The twelve runs pass on the patched RTL, and on its resynthesised
netlist from three random starts and from all ones. With the extra runs,
coverage reaches 560 of 560 lines and 200 of 200 branches, and the
benches catch 29 of 30 mutants over all modules and 20 of 20 in control
logic (96.7% and 90.0% by the twelve runs alone). The survivor inverts
the clock of one order-queue entry's clock gate, and it also survives in
the release's own sign-off. It moves that entry's write by half a cycle,
which shows only in a cycle where the entry is the head of an empty
queue, whose head nothing reads, or with ``scan_en`` asserted, where the
netlist shifts its chains instead, so no test that passes on both can
catch it. The ECO database's own results (runs r27e and r28) are
named in the rows below.

Four later runs cover rows D1, D2, D6, D9 and D11:
``+test=join_off_ring`` (seed 14), ``+test=join_off_window`` (seed 15),
``+test=join_off_rate`` (seed 16) and ``+test=join_off_link`` (seed 17).
They check ports and registers on the RTL alone, so they are extra runs
of the ECO's sign-off configuration, listed under ``[[extra_bench]]``,
and reach coverage and mutants but not gate simulation. The design
description keeps its twelve runs. All four pass on the patched RTL.
Each new check was seen to fail on a fault injected by hand into a
scratch copy of the patched RTL, which was not kept, and the rows below
give the fault and the first failing line. The patched RTL and the
release RTL were not changed, and no new check fails on the patched
RTL. With the four runs, coverage stays at 560 of 560 lines and 200 of
200 branches, and the benches catch 29 of 30 mutants over all modules
and 20 of 20 in control logic, with the same survivor as above.

``make model`` passes on the patched copy. The reference model holds
``CONTROL``, and seven of its 24 unit tests cover ``JOIN_OFF``. The
pipeline model takes ``JOIN_OFF`` as an input and finds no error in
424,710 states (188 s on two threads). With the held copy loaded from
the gated candidates (``HELD_COPY_UNGATED`` false) it fails after 11,472
states (2 s) with "decision differs from the coalescing rule on the bank
state". To stay under five minutes the model sets the bit only while no
uncoalesced read is pending, and before the last link reset only while
no slot is pending and stage C is empty. It reaches a request decided
with the bit set that meets the link reset in C, and it leaves out two
uncoalesced reads pending at once and the counters. The last column
names what covers each row, and "needs" marks a check that nothing so
far provides.

.. list-table:: Findings on the release 1.1 change
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - With the bit gating the live bits, a request that waits in P on a
       full queue keeps "bank-1 live" in its held copy. The bit is
       cleared, and the request leaves uncoalesced where rule 2.3 gives
       an allocation in bank 1, so later requests for the line send more
       reads.
     - serious
     - The bit gates only the decision terms, and the held copy is loaded
       from the candidates before the bit (specification, sections 3.3
       and 3.4).
     - ``+test=join_off_waiting`` (the bit cleared while a request with
       its bank-0 candidate live waits on a full order queue or for a
       credit, so it must allocate in bank 1), pipeline model, reference
       model tests. A held copy that stores the gated values fails the
       run ("12 D2D reads, the decisions give 11"), and the pipeline
       model with ``HELD_COPY_UNGATED`` false fails as the introduction
       states.
   * - C2
     - The release testbench reads address 0x03 expecting an error reply
       and writes random data to it. With the register there, that
       testbench fails on the ECO netlist, and a seed that writes a 1
       then finds no joins.
     - serious
     - ``CONTROL`` is at 0x04, which the release testbench never uses.
       The ECO's sign-off configuration takes the patched copy's
       design description, so that its ``rtl`` check compares with the
       patched RTL (interface specification, section 6.3).
     - Covered on the patched RTL and its resynthesised netlist. The
       release's twelve runs pass unchanged, and ``+test=join_off_reset``
       writes all ones to 0x03 and checks the error reply and that
       ``CONTROL`` stays 0. The ECO's sign-off configuration compares
       ``rtl`` with the patched RTL, which its resynthesis matches by
       proof. On the ECO netlist the release's twelve runs pass in gate
       simulation (runs r27e and r28, bench 18 of 18 and gate simulation
       24 of 24 with the release's design description).
   * - C3
     - The write crosses from the ring and takes effect some core edges
       later, so a check that the reads equal the requests decided with
       the bit set fails in mid-traffic runs.
     - moderate
     - Reads and counters are checked against the reference model's
       decisions, and the switch around a write is free within stated
       bounds (interface specification, sections 6.3 and 7).
     - ``+test=join_off_traffic`` (three full-rate streams with returns
       held, checked against the decisions replayed over each write's
       window, then six writes in flowing traffic)
   * - C4
     - The flip-flop joins the clock, reset and scan-enable nets.
       Rerouting a whole scan-enable net on the routed database reached
       16,168 violations and was abandoned (run r13), and rerouting with
       kept guides moved slack by several ps, more than the released FF
       hold margin of 6.6 ps.
     - moderate
     - The ECO stage routes only the new branches and the release nets
       beside its cells, keeps every other net's wires, and repairs every
       path that misses a margin at any corner after extraction, by
       insertion and threshold swaps only.
     - The route step's log and the ECO's sign-off run (runs r27e and
       r28). The router rerouted 7 release nets beside the change and
       left no marker, and every worst slack equals the release's at
       every corner in both modes, so the repair step had nothing to
       do.
   * - C5
     - Left off a chain, the flip-flop fails the floorplan and scan
       check. On the nearest chain it can make a chain of 689 and a new
       shift length, its neighbour can be a synchroniser pair, and the
       scan and reset scripts read the release database by default.
     - moderate
     - The flip-flop becomes the first of the one core chain that holds
       687, away from synchroniser pairs, so every core chain holds 688,
       and every project script runs with the ECO database as its
       argument (integration notes, section 8).
     - The scan shift simulation (16 of 16 chains) and the floorplan and
       scan check (6 of 6, every core chain 688) on the ECO database
       (runs r27e and r28)
   * - D1
     - A write of ``CONTROL`` that arrives during a ``STATUS`` read is
       refused with an error reply and changes nothing, yet the text said
       that every request decided after the reply sees the new value. A
       ring reset can lose the reply of a performed write, and a core
       reset just after the write clears the bit behind a reply without
       error.
     - moderate
     - The window applies only to a write answered without error. The
       text gives the outcome of a refused write, a write interrupted by a
       core reset, a write whose reply is lost, and a core reset after
       any write, and the ring master waits for a reply without error
       (interface specification, section 6.3, integration notes, section
       7).
     - ``+test=join_off_ring`` (extra run). A write right behind a
       ``STATUS`` read, with 0 and 1 packets between, gets an error reply
       in place while ``STATUS`` reads 128. A write of 1 during a core
       reset gets an error reply in place, and writes of 1 that a core
       reset interrupts at six offsets get a write reply with data 0.
       Writes are sent 0 to 5 ring cycles before a ring reset, driven
       during one, and sent in the first ring cycle after one. Each case
       reads ``CONTROL`` back and sends a same-line pair, whose reads,
       counters and served lines must follow the value read. The
       flip-flop cleared by the ring-side handshake reset fails it
       ("CONTROL write of 0 during a ring reset: CONTROL reads 0, the
       dropped write must leave 1"), its reset left out fails it
       ("CONTROL reads 1 after a core reset during which 1 was
       written"), and a node that loads its held request from a request
       that it refuses fails it ("unexpected packet c80400000000 on
       ring_out", the write's reply to the ``STATUS`` read).
   * - D2
     - The outcome near a write was tied to the decision cycle, which no
       port shows. A miss held by a full transmit FIFO can release a
       same-line request around the reply, and each request in the
       window could take either value, so a block that switched twice
       would pass.
     - moderate
     - Restated in port terms: one switch in decision order, the old
       value for a request whose response or read left before the write
       request, the new value for one taken after the reply or held by
       its requester's ``ORDER_DEPTH`` limit past it, the rest free
       (interface specification, section 6.3).
     - ``+test=join_off_traffic`` for held streams, and
       ``+test=join_off_window`` (extra run) for the stated bounds. That
       run takes each write's bounds from the ports alone: the edge at
       which the write request was sampled at ``ring_in``, the edge at
       which its reply left ``ring_out``, each request's response and
       read, and the response ``ORDER_DEPTH`` places back. A request shows
       0 when it shares its read and 1 when it took a read of its own
       between two users of a read of its line, and one switch per write
       in decision order must fit every value shown within the bounds.
       Its 16 writes in flowing traffic, where requesters 0 to 2 offer
       beyond ``ORDER_DEPTH``, had 746 of 1,502 requests showing their
       value and 6 made new by the ``ORDER_DEPTH`` rule alone. Two
       directed phases hold a request on a full order queue past the
       reply of a write that sets and of one that clears the bit. A bit
       taken when the request enters stage P fails it ("set while a
       request waits on a full queue: request 11 (requester 9 ...) shows
       JOIN_OFF 0, which no single switch per write within the stated
       bounds allows"), and it also fails ``+test=join_off_waiting``.
   * - D3
     - A write of 1 to 0x05 had no stated reply or effect, so a decode of
       ``CONTROL`` on address bit 2 alone would pass while such writes
       turned joins off.
     - moderate
     - Reads and writes of unmapped addresses give an error reply with
       data 0 and change nothing, and every address is decoded on all
       eight bits, as the RTL does (interface specification, section
       6.3).
     - ``+test=join_off_reset`` (writes of all ones to 0x03, 0x05, 0x0C
       and 0x84 get error replies and leave ``CONTROL`` at 0, and a read
       of 0x03 gets an error reply with data 0), ``+test=ring`` (six
       unmapped addresses written, ``SCRATCH`` checked after them)
   * - D4
     - The text showed only that the probe loop gains no gate. The gate on
       the hit from C can lengthen the decision forwarding, the
       ``JOIN_OFF`` net runs from the west band to the request pipeline,
       and the flip-flop's D input is a new endpoint of the ring-to-core
       crossing.
     - moderate
     - The rule is stated: the D input is qualified by the request toggle
       and covered by the crossing bound without a constraint change, and
       every path through the added gates is checked at the ECO's
       sign-off (specification, sections 3.3 and 3.10). No slack is
       stated before that run, and the gating stays where the RTL puts
       it, since the ECO repairs any path that misses.
     - The ECO's sign-off timing at every corner in both modes and its
       ``crossings`` check (runs r27e and r28). The worst slacks equal
       the release's, and paths through the new cells keep at least
       211.9 ps of setup and 40.4 ps of hold (``flow/join_off_timing.tcl``).
   * - D5
     - With the bit set, two requests of one requester for one line gave
       one read by one outcome row and two by the ``JOIN_OFF`` row, and
       the numbered decision rules did not mention the bit.
     - minor
     - The bit is the first decision rule, the first rule that applies
       decides, and the rows that assume joins are marked ``JOIN_OFF`` 0
       (interface specification, sections 2.3 and 7).
     - ``+test=join_off_reset`` (90 requests on 12 lines, with repeats by
       one requester, give 90 D2D reads, one for each request, and 90 in
       both ``REQUESTS`` and ``UNCOALESCED``, then traffic with repeated
       lines), reference model tests. No run repeats every outcome row
       with the bit set.
   * - D6
     - With the bit set and distinct lines back to back, the text gave no
       rate, left open whether misses can leave P in consecutive cycles,
       said that the transmit FIFO fills only without credits, and stated
       the full request rate without the bit.
     - minor
     - Rates hold with ``JOIN_OFF`` 0. With the bit set the rate is
       bounded by free slots and credits, misses leave in consecutive
       cycles until the FIFO fills, and over a long window the return
       rate limits it. The block reaches that rate, one request in two
       link cycles, and the bench measures it (specification, sections
       3.5 and 10.2, interface specification, sections 2.4 and 3.2).
     - ``+test=join_off_rate`` (extra run). The interface
       specification now states the rate (section 3.2). Four bursts of
       24 distinct lines with the bit set are taken in consecutive
       cycles, where at least 8 are required, and a steady window of
       2,700 core cycles takes 1,200 requests in 2,400 link cycles
       (``FIGURE join_off_request_rate_pct 100``, 44% of core cycles).
       Stage P that lets a miss go only while stage C sends no read fails
       it ("burst 0 with joins off: only 4 requests taken in consecutive
       cycles, expected at least 8"). ``+test=join_off_waiting`` checks
       that misses stop once the transmit FIFO is full.
   * - D7
     - The clock-gating rule gated every register with an enable, while
       the ``JOIN_OFF`` flip-flop has a write enable and no gate, and its
       reset must act through its D input.
     - minor
     - The flip-flop is the one exception, with its write enable and the
       core reset in its D input, because a gate would need a new branch
       of the routed clock tree (specification, section 6.3).
     - ``+test=join_off_reset`` for the reset value (``CONTROL`` set to 1
       before a core reset reads 0 in the first access after it), and the
       four-state reset simulation in ``make eco-signoff-checks``, which
       checks the flip-flop with the six control outputs on the patched
       RTL and on the ECO database (``scripts/reset_sim.py --state``).
       On the patched RTL and on run r28's ECO database all seven were
       known at every edge after reset. With the reset term removed, from
       a copy of the patched RTL or from the netlist's NOR2 in front of
       the D pin, the flip-flop was unknown from the first edge after
       reset and the check failed. In that RTL copy every control output
       stayed known, so only the check of the flip-flop itself finds it.
   * - D8
     - The stitch was given as the west end of a chain whose two ends are
       both at the west edge, without its place relative to ``scan_in``
       or the chain's inversions.
     - minor
     - The flip-flop becomes the first of the core chain that holds 687
       in the release 1.0 netlist, at the end nearest its ``scan_in``,
       and the shift simulation takes the inversions from the ECO netlist
       (integration notes, section 8). The chain's bit is not named,
       because the released documents do not record which core chain
       holds 687.
     - The scan shift simulation of the ECO netlist, 688 cycles on every
       core chain (runs r27e and r28)
   * - D9
     - A request decided with the bit set in the cycle before the core
       sees the link down is committed while the link is down. No read
       leaves and it gets ``rsp_error``, while the text said that its
       read is sent and counted in ``UNCOALESCED``.
     - minor
     - Counters count at the commit, and such a request is counted in
       ``REQUESTS`` only. Its read is sent only if the link is up at the
       commit (interface specification, sections 2.3 and 5.1,
       specification, section 3.5).
     - ``+test=join_off_link`` (extra run). A link reset in each of 41
       half core cycles around two requests for one line with the bit
       set, with reads held at the adapter. From the edge at which
       ``req_ready`` falls, each request is committed with the link up
       (read lost, ``UNCOALESCED``, ``rsp_error``), committed while it is
       down (no read, ``REQUESTS`` only, ``rsp_error``) or decided after
       the reset (its own read, data), and the D2D reads and the six
       counters must match each time. Of its 82 requests, 52, 5 and 25
       fell in these three cases. ``UNCOALESCED`` counted at a commit while the link is down
       fails it ("link reset -3 half cycles after two requests with
       joins off: REQUESTS 2, JOINS 0, ALLOCATIONS 0, UNCOALESCED 2,
       RESPONSES 2, ERRORS 1, expected 2, 0, 0, 1, 2, 1"). The pipeline
       model reaches the case with the bit set before the last link
       reset while no slot is pending and stage C is empty (cover
       "uncoalesced read in C meets the link reset"): the request is
       committed with no read and its waiter is answered from the failed
       slot, with no error in 424,710 states. The model has no counters,
       so counting in ``REQUESTS`` only is left to the bench.
   * - D10
     - The integration notes gave the release 1.1 chain lengths as facts
       of the delivered netlist, while the committed views and the
       sign-off are those of release 1.0.
     - minor
     - The lengths are given as the release 1.1 database's, the notes'
       views and figures as release 1.0's, and release 1.1's figures come
       from its own sign-off run (integration notes, sections 8 and 13).
     - Run r28's sign-off of the ECO database, whose ``rebuilt`` check
       compared the release 1.1 views that it built with those
       committed from run r27f, and its scan shift simulation (14 core
       chains of 688)
   * - D11
     - An allocation decided in the access cycle of the write writes its
       entry after the bit is set, which "entries written before the bit
       was set" left out. One text said that such entries stay live until
       their slots complete, the other added "or fail", and "while
       ``JOIN_OFF`` is 0" gave no time.
     - minor
     - The texts now say entries of requests decided before the bit took
       effect, complete or fail, and decided while ``JOIN_OFF`` is 0
       (specification, section 3.3, interface specification, section
       2.3).
     - ``+test=join_off_window`` and ``+test=join_off_link`` (extra
       runs), ``+test=join_off_traffic``, reference model tests. Two
       streams of distinct lines, one in each core cycle, run across the
       write that sets the bit, so that one allocation is decided in its
       access cycle. The bit is then cleared and the first 32 lines are
       asked for again, and exactly one switch point matches the reads,
       counters and served lines (request 12 in both). An
       entry allocated before the bit was set fails in a link reset
       while it is set, its three waiters get ``rsp_error``, and after
       the clear the line is allocated again and joined. A bank write
       dropped when the bit is set at the commit fails the streams
       ("set across a stream of distinct lines: REQUESTS 104, JOINS 11,
       ALLOCATIONS 33, UNCOALESCED 60, the decisions give 104, 11, 32,
       61"), and a decision that writes an entry with the bit set fails
       the failed entry ("entry failed while JOIN_OFF is set: 3 D2D reads
       of the line, expected 4").

Release 1.2 change
==================

Release 1.2 holds clock gates and macro clock buffers to the tree
step's slew target, gives ``scan_clk`` one buffer at its port and states
the clock slew limit in both modes' constraints (specification, section
8.4). The changed sections, the tree scripts and the runs r29 and r30
were read against the requirements by a reader who had no part in the
change, and the following table keeps the result. The fixes in the last
two rows are not made in release 1.2, whose database passes every check,
and they stay open in the README.

.. list-table:: Findings on the release 1.2 change
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The text said that long buffer nets route below the tree step's
       estimate. Two read far above it in run r30: ``clock_copy_net1``
       (a ``BUFx24`` with eight loads on 64.7 um) at 36.3 ps estimated
       and 58.0 ps routed at SS, 30.3 and 55.3 ps at FF, and
       ``link_trunk_net1`` at 45.3 and 55.7 ps at SS, 45.0 and 57.5 ps
       at FF. A net of that kind judged at 45 ps on the estimate would
       route to about 67 ps.
     - serious
     - The text now gives these figures, and the 10 ps margin is stated
       for gate nets only. The tree is not changed in release 1.2, which
       meets the limit by 2.0 ps at SS and 2.5 ps at FF. The fix, to
       judge clock nets on the tree step's global route and at the worse
       of SS and FF, needs a new full run.
     - The clock-tree script on every run, which fails at 60 ps at any
       corner (runs r29 and r30 passed it)
   * - S2
     - The record said that the constraints' clock-path limit makes the
       sign-off command's electrical check hold every corner to 60 ps.
       The installed timer ignores ``-clock_path`` limits: on run r30's
       database at SS, a 1 ps clock-path limit on every clock gave no
       violator, while a 1 ps data-path limit on every clock flagged the
       data pins.
     - moderate
     - The text says that the project's clock-tree script is the check,
       as the requirements ask where the SDC limits clock-path slew. The
       limit stays in the SDC.
     - The clock-tree script in ``make signoff-checks`` and ``make
       eco-signoff-checks``
   * - S3
     - A later ECO that adds a flip-flop to a gated group has no slew
       headroom, since each gate takes the weakest size that meets the
       target. ``g_queue[7].read_clk`` (``ICGx1``, RVT, 3.16 fF) reads
       51.5 ps at SS, and one more flip-flop (about 0.85 fF) would put it
       near 60 ps. Only ``ICGx1`` RVT to SLVT keeps the footprint, and
       an ``ICGx5`` has no larger size.
     - moderate
     - Not fixed. The integration notes and the README list it. The
       ``JOIN_OFF`` ECO adds its flip-flop to a buffer-driven leaf, whose
       slew it did not raise.
     - The clock-tree script on the ECO database (run r30, 58.0 ps)
   * - S4
     - The slew loop stops after six rounds without judging the last
       round's changes, skips a ``BUFx24`` fed by a clock multiplexer
       without a message, and never judges the macro buffers, the
       ``scan_clk`` port buffer, the scan leg repeaters or the ``BUFx2``
       delay buffers ahead of gates.
     - minor
     - Not fixed. Each of these nets is judged by the clock-tree script
       after routing, and in run r30 the worst of them read 47.9 ps (a
       line-store write root).
     - The clock-tree script

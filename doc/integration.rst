================================
Sanok-RCU integration notes
================================

1 Block
=======

Sanok-RCU is a hard block that coalesces 64-byte line reads from 32
requesters onto one die-to-die (D2D) memory link. The host die carries
eight instances, one at each memory-chiplet link. Each is one flat layout
of about 48,000 logic cells and ten ``fakeregfile_128x64`` macros, with
the top module ``sanok_rcu``. Its sign-off target is ASAP7 at 1.125 GHz.

The block's core outline is a 3:2 rectangle with its long edges north and
south. It is derived from the synthesised cells, and at the first
synthesis it is 171.72 by 114.48 um, with 1.08 um more on each side for
the die (specification, section 7.1). The south edge faces the D2D
adapter, the north edge faces the requesters, and the west edge takes the
register ring, the resets and the test ports. The east edge has no pins.

What is seen at the ports is given in the interface specification. These
notes give what the chip must provide and what it receives.

2 Ports and edges
=================

The ports are grouped by interface, each interface on one edge, as the
following table gives. North and south pins are on M5 and west pins on
M4.

=============  =====  =====  ============  ===============================================================
Interface      Edge   Pins   Clock         Ports
=============  =====  =====  ============  ===============================================================
request        north  53     ``clk_core``  ``req_valid``, ``req_ready``, ``req_addr[39:0]``,
                                           ``req_id[4:0]``, ``req_tag[5:0]``
response       north  525    ``clk_core``  ``rsp_valid``, ``rsp_id[4:0]``, ``rsp_tag[5:0]``,
                                           ``rsp_error``, ``rsp_data[511:0]``
D2D receive    south  265    ``clk_d2d``   ``d2d_rx_valid``, ``d2d_rx_slot[6:0]``, ``d2d_rx_beat``,
                                           ``d2d_rx_data[255:0]``
D2D transmit   south  49     ``clk_d2d``   ``d2d_tx_valid``, ``d2d_tx_slot[6:0]``, ``d2d_tx_addr[39:0]``,
                                           ``d2d_tx_credit`` (input)
ring           west   101    ``clk_ring``  ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
                                           ``ring_out_data[47:0]``, ``ring_node_id[2:0]``
test           west   35     ``scan_clk``  ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
                                           ``scan_out[15:0]``
reset          west   3      none          ``rst_core_n``, ``rst_d2d_n``, ``rst_ring_n``
clocks         all    3                    ``clk_core`` north middle, ``clk_d2d`` south middle,
                                           ``clk_ring`` west
=============  =====  =====  ============  ===============================================================

The ``rsp_data`` pins lie in 128-bit groups along the north edge, and the
``d2d_rx_data`` pins in four 64-bit groups along the middle 111 um of the
south edge, centred on ``clk_d2d``. The transmit pins lie just east of
``clk_d2d``, within 10 um of it. The adapter's receive and transmit drivers
should sit directly south of these pins, because the receive budget
leaves about 320 ps for a 256-bit beat.

3 Clocks
========

The chip provides the clocks in the following table. All three
functional clocks must run whenever any reset is asserted, since all
registers are reset synchronously.

============  =========  ==========  ==============================================================
Clock         Frequency  Source      Requirement
============  =========  ==========  ==============================================================
``clk_core``  1.125 GHz  fabric PLL  the main clock, common to the requesters and the fabric
``clk_d2d``   1.0 GHz    adapter     forwarded by the adapter with its data, asynchronous to core
``clk_ring``  100 MHz    chip        asynchronous to both
``scan_clk``  100 MHz    tester      shift mode only
============  =========  ==========  ==============================================================

Inside the block each domain's clock passes one clock multiplexer at its
root, selected by ``scan_mode``. The link tree stays under 150 ps of
insertion at SS and the core tree under 350 ps with at most 80 ps of
skew. The D2D budgets count from the ``clk_d2d`` edge at the block's pin,
so the link tree's insertion is inside the block's budget and the chip
must not compensate it. The other budgets count from the mean clock
arrival at the block's registers, which the Liberty views carry.

4 Resets
========

Each clock domain has a reset of its own, asserted low and asynchronous
at the pin. The chip must follow the rules in the following table.

.. list-table:: Reset rules
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Asserted together with
     - Released when
     - First transfer after release
   * - ``rst_d2d_n``
     - the adapter's own reset
     - no return of a read sent before the reset can still arrive
     - beats and credits from the 4th ``clk_d2d`` edge
   * - ``rst_core_n``
     - the requesters' reset
     - at any time after the minimum length
     - requests when ``req_ready`` is high
   * - ``rst_ring_n``
     - the ring master's reset
     - at any time after the minimum length
     - packets from the 4th ``clk_ring`` edge

Every reset must be asserted for at least 16 ``clk_ring`` cycles (160 ns),
with all clocks running. This covers the synchroniser chains of all domains,
including a reset that begins while another domain is still leaving its own
(specification, section 5.8). At power-up all three are asserted together.
Any reset may otherwise be asserted at any time, alone or with others.

The link rule is needed because a return carries only its slot number. A
return of a read sent before a link reset would complete whatever slot
that number names after the reset, possibly with another line. The adapter
and the memory chiplet must therefore lose or finish all earlier reads
before ``rst_d2d_n`` is released.

A core reset loses the requests outstanding at the reset, so the
requesters must be reset with it. The adapter is not reset with the core.
It must keep returning the reads already sent, because the block takes no
request after a core reset until all of them have returned.

A ring reset loses a register access in progress without a reply, so the
ring master must be reset with it. During a core reset the node answers
requests for it with an error reply.

5 Requesters and ORDER_DEPTH
============================

``ORDER_DEPTH`` is the number of reads that one requester may keep
outstanding, from the edge at which the request is taken to the cycle of
its response. It is 10 (specification, section 1.2), and the delivered
views are built for that value only.

Each requester must keep at most 10 reads outstanding. The block enforces
the limit by holding the request in its pipeline, but that stops the
request port for all 32 requesters until the requester's oldest read has
been answered, so a requester that exceeds it slows the others.

The response port has no ready. A requester must accept a response in
any core cycle, and with at most 10 reads outstanding it never needs room
for more than 10 responses. Its responses arrive in its request order and
carry its tag. The block does not require tags to be unique. A response
with ``rsp_error`` set carries no data and means that the read was lost
in a link reset. After a link reset, the error responses of one
requester for reads queued before it can leave up to 34 core cycles
apart, so a requester with 10 reads lost may wait about 340 core cycles
for the last of them (specification, section 3.8).

6 D2D adapter and credits
=========================

The adapter is reused unchanged. It drives the receive beats straight out
of its CRC check and captures the transmit requests behind its retry
logic, so its side of the interface takes 65% of the period.

A read leaves as one cycle of ``d2d_tx_valid`` and spends one transmit
credit. The credit count is 0 after a link reset, and each cycle in which
``d2d_tx_credit`` is high adds one. The adapter may hold at most 63
credits unspent, and it must return its first credits no earlier than the
4th ``clk_d2d`` edge after ``rst_d2d_n`` rises.

A return is two beats, beat 0 before beat 1, each one cycle of
``d2d_rx_valid`` with the slot of the read. Beats of different slots may
interleave and may come in consecutive cycles. The receive port has no ready
and takes each beat. The adapter must return each read once, and only for a
slot that it was sent.

7 Register ring
===============

The block is one node of the register ring, with its node number on the
static input ``ring_node_id``. Packets pass through it with one
``clk_ring`` cycle of delay. The packet format and the register map are in
the interface specification, section 6.

8 Scan
======

The design is full scan with 16 chains, each inside one clock domain, as
the following table gives. The lengths follow from the first synthesis
(specification, section 6.1).

============================  ========  ================  =========================================
``scan_in`` / ``scan_out``    Domain    Flip-flops        Placement
============================  ========  ================  =========================================
bit 0                         link      474               south band
bit 1                         ring      132               west band
bits 2 to 15                  core      680 or 681 each   one horizontal band each, bit 2 the
                                                          southernmost and bit 15 the northernmost
============================  ========  ================  =========================================

Each core chain runs east along the lower half of its band and back west
along the upper half, so that both of its ends are at the west edge,
beside the test pins. The link and ring chains run the same way over
their own flip-flops.

In shift mode ``scan_mode`` and ``scan_en`` are both 1 and ``scan_clk``, at
up to 100 MHz, clocks all flip-flops. A full shift takes 681 cycles,
6.81 us at 100 MHz. In functional mode both are 0 and ``scan_mode`` must
be static. Each ``scan_out`` bit leaves its chain through an AND gate
with ``scan_mode``, so it is 0 in functional mode, as in the RTL, where
``scan_out`` is tied low. The chains are inserted during implementation,
so only the final netlist has them. The block's sign-off covers these two modes
only. Capture cycles at speed, with ``scan_mode`` 1 and ``scan_en`` 0, are
not part of the delivered views.

9 Constraints
=============

The block is constrained in two modes, each in a separate SDC file. Both
files are arranged by clock and interface, and each exception in them has
a comment that gives its reason. Their content is summarised in the
following table.

.. list-table:: Constraints by mode
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Functional mode
     - Shift mode
   * - clocks
     - ``clk_core`` 0.8889 ns, ``clk_d2d`` 1.0 ns, ``clk_ring`` 10 ns on
       their ports
     - ``scan_clk`` 10 ns on its port
   * - uncertainty, setup / hold
     - 25 / 10 ps core, 30 / 10 ps link, 300 / 10 ps ring
     - 300 / 10 ps
   * - case analysis
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``scan_mode`` 1, ``scan_en`` 1
   * - port delays
     - as in section 10
     - 0 to 3 ns on all ports, against ``scan_clk``
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on all inputs, 10 fF on all outputs
     - the same
   * - crossings
     - ``set_max_delay -ignore_clock_latency`` 0.8889 ns and
       ``set_false_path -hold`` between core and link and between core
       and ring
     - the same
   * - reset inputs
     - bounded at the period of the clock that samples each, hold
       removed
     - the same
   * - derates
     - 5% early and late on cells and nets, 10% on the macros
     - the same

The macros have only a typical-corner timing view, hence their larger
derate, and figures on paths through them are estimates.

10 Port timing budgets
======================

The chip must meet the port budgets in the following table at SS, TT and FF.
An input budget of a to b means that the input changes no earlier than a and
no later than b after the reference edge. An output budget of a to b means
that the output must be stable from b before the next edge until -a after
it, so -40 ps gives the adapter 40 ps of hold. "Mean arrival at registers"
is the mean arrival of the clock at the block's registers on that interface.

================  ============  ==============================  =========================  =========================
Ports             Clock         Input                           Output                     Reference edge
================  ============  ==============================  =========================  =========================
request           ``clk_core``  0 to 400 ps                     ``req_ready`` 0 to 355 ps  mean arrival at registers
response          ``clk_core``                                  0 to 355 ps                mean arrival at registers
D2D receive       ``clk_d2d``   60 to 650 ps                                               ``clk_d2d`` at the pin
D2D transmit      ``clk_d2d``   ``d2d_tx_credit`` 60 to 650 ps  -40 to 650 ps              ``clk_d2d`` at the pin
ring              ``clk_ring``  0 to 5 ns                       0 to 5 ns                  mean arrival at registers
test, shift mode  ``scan_clk``  0 to 3 ns                       0 to 3 ns                  mean arrival at registers
resets            none          asynchronous                                               none
================  ============  ==============================  =========================  =========================

These budgets leave the block, at SS, 464 ps from a request pin to its
register, 509 ps from the response register to its pin, 320 ps plus the
link insertion from a receive pin to its flip-flop, and 320 ps less the
link insertion from a transmit flip-flop to its pin (specification,
section 9.1).

11 Power
========

The block's supply pins are its M9 straps, for ``VDD`` and ``VSS``. The mesh
is on M8 and M9, and signals use M1 to M7, so no chip wiring crosses the
block. Static IR drop inside the block is at most 2% of the supply on each
rail, 14 mV at the typical corner of 0.7 V, counted from the M9 pins with 2
mW for each macro. The drop in the chip's grid up to those pins adds to it,
so the chip must keep its share of the total drop outside the block. The
block's power at the workload comes from the workload run of the testbench
on the final netlist and is reported with the sign-off results.

12 Hand-off views
=================

The Makefile builds the hand-off views from the final routed database
with ``make views``, into ``build/views/``. The following table lists
them.

====================================  ===================================================================
File                                  Content
====================================  ===================================================================
``sanok_rcu.gds``                     layout, merged with the kit's cell layouts. The kit has no layout
                                      of ``fakeregfile_128x64``, so each macro is an empty cell of that
                                      name, to be filled by the chip.
``sanok_rcu.lef``                     abstract: outline, pins, M9 supply pins and obstructions on M1 to M9
``sanok_rcu_ss.lib``                  timing model at SS, 0.63 V, 100 C, functional mode
``sanok_rcu_tt.lib``                  timing model at TT, functional mode
``sanok_rcu_ff.lib``                  timing model at FF, functional mode
``sanok_rcu.v``                       final netlist, with the scan chains, without physical-only cells
``sanok_rcu.spef``                    parasitics extracted with the kit's one set of RC rules, for all
                                      three corners
``sanok_rcu_func.sdc``                functional-mode constraints (section 9)
``sanok_rcu_shift.sdc``               shift-mode constraints (section 9)
====================================  ===================================================================

The timing models are written from the routed design with its extracted
parasitics. Paths through the macros in them rest on the macros'
typical-only view and are estimates. The README of the release gives the
measured results of the sign-off run against the targets and states
whether the block is signed off.

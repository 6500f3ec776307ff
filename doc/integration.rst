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
south, derived from the synthesised cells (specification, section 7.1).
In run r29 the core is 171.83 by 114.75 um and the die, which adds
1.08 um on each side for pin access, is 173.99 by 116.91 um. The south
edge faces the D2D adapter, the north edge faces the requesters, and the
west edge takes the register ring, the resets and the test ports. The
east edge has no pins.

What is seen at the ports is given in the interface specification. These
notes give what the chip must provide and what it receives. The measured
figures in them come from the final database of release 1.2, which is
run r29. That run kept release 1.0.1's placement and built the clock
trees and every later stage again under the tree step's clock-slew rule
(specification, section 8.4). Section 13 gives what remains open.

2 Ports and edges
=================

The ports are grouped by interface, each interface on one edge, as the
following table gives. North and south pins are on M5 and west pins on
M4. Every synchronous port is launched and sampled at the rising edge of
its clock.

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
root, selected by ``scan_mode``. The core and link trees are held to
350 ps of insertion and 80 ps of skew, with the macro clock pins counted
as sinks. The D2D budgets count from the ``clk_d2d`` edge at the block's
pin, so the link tree's insertion is inside the block's budget and the
chip must not compensate it. The other budgets count from the mean clock
arrival at the block's registers.

The trees measured in run r29 are given in the following table. Insertion
is the latest arrival at a register or macro clock pin, from the clock
port, in the late analysis with the 5% derate and the final parasitics.
Skew is the spread of those arrivals. The mean arrival is the sign-off
command's mean clock arrival at the registers, from which the port
budgets count. In shift mode ``scan_clk`` drives every tree through its
multiplexer, and each tree's skew is the same as in functional mode.

===============  ===========  =============  =============  =============
Tree             Figure       SS (ps)        TT (ps)        FF (ps)
===============  ===========  =============  =============  =============
``clk_core``     insertion    330.4          258.7          222.4
                 skew         62.9           50.1           45.1
                 mean         275.8          215.5          184.1
``clk_d2d``      insertion    147.3          115.4          99.4
                 skew         31.2           26.9           25.6
                 mean         125.7          98.3           84.3
``clk_ring``     insertion    157.7          116.2          95.0
                 skew         10.2           3.7            3.6
``scan_clk``     insertion    420.4 (core)   331.9 (core)   287.0 (core)
===============  ===========  =============  =============  =============

The twelve macro clock pins on the core tree (both clocks of each hash
bank and the read clocks of the line store) arrive at most 24.5 ps before
the mean register arrival of the project's clock-tree script at SS. That
mean is the late arrival averaged over the tree's register clock pins,
298.1 ps at SS, and not the sign-off command's mean in the table. The
eight line-store write clocks on the link tree arrive no later than the
receive flip-flops. The latest write clock and the earliest of the 265
receive flip-flops are at 125.0 and 135.0 ps at SS, 97.4 and 104.3 ps
at TT, and 82.5 and 88.7 ps at FF.
The insertion and skew figures come from the project's clock-tree script
and the mean arrivals from the sign-off command's timing and the
port-timing script (section 12).

Every pin of every tree, from the clock port through the buffers, gates
and multiplexers to the register and macro clock pins, sees at most
60 ps of slew at SS, TT and FF in both modes. The worst pins of run r29
are given in the following table, in ps, with the constraints' driving
cell (``BUFx4_ASAP7_75t_R``) at each clock port. The three functional
trees read the same in shift mode.

==================================  =======  =======  =======  ========
Tree                                SS       TT       FF       Pins
==================================  =======  =======  =======  ========
``clk_core``                        58.0     54.8     55.3     13,237
``clk_d2d``                         55.7     55.0     57.5     617
``clk_ring``                        43.7     30.9     25.4     203
``scan_clk``, port to multiplexers  38.2     36.1     36.5     26
==================================  =======  =======  =======  ========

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
Any reset may otherwise be asserted at any time, alone or with others, and
the resets may be released in any order, because each half of a crossing
waits for the other half's reset state before it resumes.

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

``ORDER_DEPTH`` is the depth of each requester's order queue. It is 10
(specification, section 1.2), and the delivered views are built for that
value only.

A requester should keep at most 10 reads outstanding, counted from the
edge at which the request is taken to the cycle of its response. More
are allowed. The block counts from the decision to the grant (interface
specification, section 2.4) and holds the request in its pipeline, which
stops the request port for all 32 requesters until that requester's
oldest response is granted.

The response port has no ready. A requester must accept a response in
any core cycle, and with at most 10 reads outstanding it never needs room
for more than 10 responses. Its responses arrive in its request order and
carry its tag. The block does not require tags to be unique. A response
with ``rsp_error`` set carries no data and means that the read was lost
in a link reset. After a link reset, the error responses of one
requester leave at the spacing given in the interface specification,
section 5.1.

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
the following table gives. The lengths are those of run r29's final
netlist, whose core domain has 9,631 flip-flops.

============================  ========  ================  =========================================
``scan_in`` / ``scan_out``    Domain    Flip-flops        Placement
============================  ========  ================  =========================================
bit 0                         link      474               south band
bit 1                         ring      132               west band
bits 2 to 15                  core      687 or 688 each   one horizontal band each, bit 2 the
                                                          southernmost and bit 15 the northernmost
============================  ========  ================  =========================================

Each core chain runs east along the lower half of its band and back west
along the upper half, so that both of its ends are at the west edge,
beside the test pins. The link and ring chains run the same way over
their own flip-flops.

In shift mode ``scan_mode`` and ``scan_en`` are both 1 and ``scan_clk``, at
up to 100 MHz, clocks all flip-flops. A full shift takes 688 cycles,
6.88 us at 100 MHz. In functional mode both are 0 and ``scan_mode`` must
be static. Each ``scan_out`` bit leaves its chain through an AND gate
with ``scan_mode``, so it is 0 in functional mode, as in the RTL, where
``scan_out`` is tied low. The chains are inserted during implementation,
so only the final netlist has them. The block's sign-off covers these two modes
only. Capture cycles at speed, with ``scan_mode`` 1 and ``scan_en`` 0, are
not part of the delivered views.

In shift mode every port is constrained at 0 to 3 ns against ``scan_clk``
with 300 ps of setup and 10 ps of hold uncertainty. Inside the block each
shift path runs from one flip-flop of a chain to the next, in the same
domain, so the trees' different insertion delays meet on no shift path.
The following table gives run r29's shift-mode slack at each corner, as
the sign-off command reports it.

===========  ==============  ==============  ================================
Corner       Setup (ps)      Hold (ps)       Output hold (ps)
===========  ==============  ==============  ================================
SS           +2,880          +29.9           +95.9, on ``d2d_tx_addr[20]``
TT           +2,908          +18.0           +49.4, on the same output
FF           +2,921          +7.0            +22.6, on the same output
===========  ==============  ==============  ================================

The transmit outputs come closest to the 0 ns minimum output delay of
shift mode. Delay cells on the ``scan_clk`` input of the link clock
multiplexer, which only shift mode uses, give them their margin. The
worst setup path starts at ``rst_d2d_n`` at every corner. The worst hold
path at SS and TT runs from one flip-flop of a chain to the next. At FF
it runs from the ``req_valid`` input, which shift mode constrains at
0 ns against ``scan_clk``, to its request register. The next is the
worst hold path of functional mode at FF (+7.5 ps), from the receive
flip-flop ``ls_wr_data[63]`` to the next flip-flop of its chain.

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
   * - clock slew
     - ``set_max_transition -clock_path`` 60 ps on every clock
     - the same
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
     - timed as ordinary ``scan_clk`` paths, with the hold checks from
       one domain's registers to another domain's D pins removed
   * - reset inputs
     - bounded at the period of the clock that samples each, hold
       removed
     - bounded at 3 ns, hold removed
   * - derates
     - 5% early and late on cells and nets, 10% on the macros
     - the same

The macros have only a typical-corner timing view, hence their larger
derate, and figures on paths through them are estimates.

The clock slew limit is new in release 1.2. Both files state it, and so
do the SDC views of section 12. The project's clock-tree script takes
the limit from the SDC and judges every pin of every tree at SS, TT and
FF in both modes (section 3). Release 1.0.1's files did not state it,
and the script judged it at TT only.

10 Port timing budgets
======================

The chip must meet the port budgets in the following table at SS, TT and
FF. An input budget of a to b means that the input changes no earlier than
a and no later than b after the reference edge. An output budget of a to b
means that the output must be stable from b before the next edge until -a
after it, so -40 ps gives the adapter 40 ps of hold. "Mean arrival at
registers" is the mean arrival of the clock at the block's registers on
that interface (section 3).

================  ============  ==============================  =========================  =========================
Ports             Clock         Input                           Output                     Reference edge
================  ============  ==============================  =========================  =========================
request           ``clk_core``  0 to 400 ps                     ``req_ready`` 0 to 355 ps  mean arrival at registers
response          ``clk_core``                                  0 to 355 ps                mean arrival at registers
D2D receive       ``clk_d2d``   60 to 650 ps                                               ``clk_d2d`` at the pin
D2D transmit      ``clk_d2d``   ``d2d_tx_credit`` 60 to 650 ps  -40 to 650 ps              ``clk_d2d`` at the pin
ring              ``clk_ring``  0 to 5 ns                       0 to 5 ns                  mean arrival at registers
all, shift mode   ``scan_clk``  0 to 3 ns                       0 to 3 ns                  mean arrival at registers
resets            none          asynchronous                                               none
================  ============  ==============================  =========================  =========================

These budgets leave the block, at SS, 464 ps from a request pin to its
register, 509 ps from the response register to its pin, 320 ps plus the
link insertion from a receive pin to its flip-flop, and 320 ps less the
link insertion from a transmit flip-flop to its pin (specification,
section 9.1).

The worst functional-mode slack of each port group in run r29 is given in
the following table, setup and then hold, in ps. It was read from the
timing sessions of the sign-off command, which list the worst slack at
every endpoint together with the start of its path. An output's figure is
that of its own endpoint, and an input's is the worst of the register
endpoints whose worst path starts at that input. This reading is not a
committed check. On run r15, a separate OpenROAD session for each
corner, which read the timer's slack at every port, found the same worst
port in each group. Its D2D figures were equal and the others within
8 ps, because its reading of the SDC chose another reference register
near the mean arrival. That session was not repeated on later runs.

==================  ==================  ==================  ==================  ===========================================
Ports               SS                  TT                  FF                  Worst port at SS, setup / hold
==================  ==================  ==================  ==================  ===========================================
request inputs      +101.8 / +68.1      +215.4 / +39.6      +273.5 / +17.2      ``req_valid`` / ``req_tag[5]``
``req_ready``       +342.3 / +129.9     +387.1 / +93.9      +413.0 / +74.8      ``req_ready``
response            +197.6 / +103.5     +296.7 / +68.9      +356.1 / +49.5      ``rsp_error`` / ``rsp_tag[3]``
D2D receive         +157.5 / +76.5      +230.8 / +52.1      +270.1 / +38.6      ``d2d_rx_data[144]`` / ``d2d_rx_data[66]``
D2D transmit        +33.9 / +88.9       +111.6 / +62.3      +152.1 / +47.6      ``d2d_tx_slot[3]`` / ``d2d_tx_credit``
ring inputs         +4,238.7 / +49.5    +4,395.4 / +32.5    +4,467.6 / +15.6    ``ring_in_data[47]`` / ``ring_in_data[42]``
ring outputs        +4,346.5 / +265.1   +4,463.4 / +173.4   +4,530.8 / +124.0   ``ring_out_data[26]`` / ``ring_out_data[32]``
==================  ==================  ==================  ==================  ===========================================

The ring inputs in the table are ``ring_in_valid`` and ``ring_in_data``.
The static ``ring_node_id`` inputs, read the same way, have their worst
hold at SS on ``ring_node_id[2]``, at +52.7 ps.

11 Power
========

The block's supply pins are ``VDD`` and ``VSS``, 26 straps of each on M9,
0.6 um wide and running the full height of the core. In the regular
pattern, 21 of each, a ``VDD`` strap and a ``VSS`` strap lie 3 um apart,
and the pairs repeat every 8.18 um. The other five of each stand at the
ends of the row segments that lie between two macros (the four
line-store channels and the hash-bank channel). At each end of such a
segment, the supply whose regular strap is farther away has a strap
0.8 um inside the end. The mesh below them is on M8, with 0.1 um straps
at a pitch of 10.8 um, and via stacks join the M1 and M2 cell rails to
M9. Each macro has its own M5 straps over its M4 supply pins, joined to
M9 through M8. Signals use M1 to M7.

Static IR drop inside the block is at most 2% of the supply on each rail,
14 mV at the typical corner of 0.7 V. It is computed at the power of the
testbench's workload run on the final netlist, with 2 mW added for each
macro (28.6 mA for the ten), and each net is fed at every one of its M9
pins. The chip's grid must therefore reach each of the 52 straps. The
drop in the chip's grid up to those pins adds to the block's, so the chip
must keep its share of the total drop outside the block. In run r29 the
workload's power was 98.0 mW. The worst drop was 8.23 mV (1.176%) on
``VDD``, at the output buffer of ``d2d_tx_addr[34]``, and 10.21 mV
(1.459%) on ``VSS``, at a trunk buffer of the link tree. Both lie in the
two lowest rows, at the south edge of the core.

12 Hand-off views
=================

The Makefile builds the hand-off views from the final routed database
with ``make views``, into ``build/views/``. Each Liberty view is written
in an OpenROAD session of its own, with only that corner's cell libraries
loaded, because with several corners loaded the fast view took the slow
clock-to-output delays. The following table lists the views.

===========================  ============================================================
File                         Content and how it is made
===========================  ============================================================
``sanok_rcu.gds``            layout streamed by the flow's final stage, merged with the
                             kit's cell layouts. The kit has no layout of
                             ``fakeregfile_128x64``, so each macro is an empty cell of
                             that name, to be filled by the chip.
``sanok_rcu.lef``            abstract from ``write_abstract_lef -bloat_occupied_layers``:
                             173.988 by 116.91 um, the signal pins and the M9 supply pins
                             as drawn, and each layer that the block uses (M1 to M9 and
                             the threshold implants) obstructed over the layout
``sanok_rcu_SS.lib``         timing model at SS, 0.63 V, 100 C, functional mode, from
                             ``write_timing_model``
``sanok_rcu_TT.lib``         the same at TT
``sanok_rcu_FF.lib``         the same at FF
``sanok_rcu.v``              final netlist from ``write_verilog``, with the scan chains,
                             without physical-only cells
``sanok_rcu_SS.spef`` and    parasitics extracted by OpenRCX with the kit's one set of RC
TT and FF                    rules, so the three files are one extraction
``sanok_rcu_func.sdc``       functional-mode constraints (section 9)
``sanok_rcu_shift.sdc``      shift-mode constraints (section 9)
===========================  ============================================================

The timing models are written from the functional SDC with its
``set_driving_cell`` removed, because the timer would count the driver's
delay into every arc from an input, the clock ports included, and the
chip times its own drivers. Paths through the macros in them rest on the
macros' typical-only view and are estimates.

The abstract and the three Liberty views are committed as generated
files in the ``views`` folder, at present those of release 1.2, and each
names its generator on its first line. The sign-off configuration lists
them under ``[[rebuilt]]``, so every sign-off run holds them to the ones
just built: the abstract must be equal and the Liberty figures within
1%. The other views are checked as the following table gives.

=========================  ==============================================================
View                       Check
=========================  ==============================================================
GDS                        the sign-off command's DRC and LVS, after it holds the GDS
                           to the database
SDC                        the sign-off command's constraint, exception and timing checks,
                           which read these files
Liberty                    ``[[rebuilt]]``, and the port-timing script against flat
                           timing of the routed block
LEF                        ``[[rebuilt]]`` only. Nothing else holds it to the layout.
netlist                    none of its own. The sign-off command's netlist checks run on
                           its own export of the same database.
SPEF                       read by the port-timing script. Sign-off extracts afresh.
=========================  ==============================================================

The abstract is 173.988 by 116.91 um. It obstructs each layer that the
block uses from the origin to 172.908 by 116.91 um, which holds every
shape of the block, so no wire of the chip may cross that area on M1 to
M9. The east 1.08 um of the abstract holds no shape and no pin and is
open on every layer. The chip reaches the signal pins on the block's
edges from outside, and the M9 supply straps from above. The abstract
depends on the outline and the pins only, so it does not change with
the routing inside.

12.1 Port timing of the Liberty views
-------------------------------------

``scripts/port_timing_check.py`` compares, at each corner, the port
timing of the Liberty view with flat timing of the routed block under the
same boundary conditions. It runs two sessions for each corner. The flat
session reads the final database, that corner's cell libraries and the
view's SPEF. The view session reads the view, instantiated once in a
top module with the same ports. Both read the functional SDC, so the
clocks, uncertainties, case analysis, drivers, loads, derates and port
delays are the same, and both read it before the clocks are propagated,
so that every port delay counts from the clock edge at the block's pin,
as the chip's timer applies it. For every request, response and D2D port
the script takes the setup and hold slack for a rising and a falling
input or output, and it fails where the view's slack and the flat slack
differ by more than 35 ps, where one side has a path that the other lacks,
or where a session does not finish. ``make signoff`` runs it after the
views are built.

The view session gives the instance of the view a late cell derate of
1.0 and an early one of 0.905 (0.95 / 1.05). The view's delays are late
values that already carry the block's 5% derate, so a further late
derate would count it twice, and the early derate turns them into early
values. The chip must time the instance in the same way. A request or
response budget counts from the mean register arrival, so through the
view it is moved by the mean arrival of section 3 (275.8 ps for
``clk_core`` at SS).

The tolerance follows from what a view can hold. A Liberty view has one
value for each arc. Its clock-to-output delays match the late flat
values, and each of its setup and hold values is one number, while the
flat analysis times early and late paths apart, with 0.95 against 1.05.
On a port path the two can therefore differ by up to 10% of the path,
clock insertion included. The longest port paths, from ``clk_core``
through the response register to ``rsp_error`` and ``rsp_data``, take up
to about 610 ps late at SS in run r29, so the view can be up to about
61 ps off there. The tolerance of 35 ps was set above the error measured
on the views of runs r11 and r15 (31.3 and 27.9 ps) and below that
bound, so an arc that is wrong by more than the modelling error fails.
Run r29's views came within 28.3 ps.

The largest differences on run r29's views are given in the following
table, as the view's slack less the flat slack, in ps. A positive figure
means that the view shows more slack than the block has.

================  =======  =======  =======  ===============================
Ports             SS       TT       FF       Port and check at SS
================  =======  =======  =======  ===============================
request           +25.5    +18.6    +14.8    ``req_addr[17]`` setup
response          +24.8    +15.2    +10.0    ``rsp_id[1]`` hold
D2D receive       +21.8    +15.0    +11.3    ``d2d_rx_data[148]`` setup
D2D transmit      +28.3    +18.5    +13.1    ``d2d_tx_addr[14]`` hold
================  =======  =======  =======  ===============================

Every hold check reads 6 to 28 ps more slack through the view than flat,
and every input setup check 10 to 26 ps more. Output setup agrees within
8 ps on the request and response ports. On the transmit outputs the view
is up to 13 ps pessimistic and at most 1.4 ps optimistic. The chip
should therefore keep 35 ps of hold margin at the block's ports when it
times them through the views.

The script was run once on a copy of run r11's SS view in which one arc
had been altered: the setup value of ``req_addr[3]`` for a rising input,
moved from -87.9 to -137.9 ps by a few lines of Python on the built view.
It was given that copy with ``--corners SS --liberty SS=PATH`` and
failed::

  FAIL  SS req_addr[3] setup rise: view 601.2 ps, flat 528.7 ps, difference +72.5 ps
  FAIL  port timing of the views

The same copy, placed in the ``views`` folder, made sign-off's
``rebuilt`` check fail on that one entry.

12.2 Rebuilding the views
-------------------------

The detailed router takes nets in database order, and the tree step
numbers the nets that it creates in an order that varies from run to
run, though it makes the same design. Runs r20 and r21 wrote the same
DEF at the tree and global-route stages and were routed differently, so
their Liberty views differed by up to about 1 ps and their abstracts in
their routing obstructions. ``make grt`` therefore rebuilds the
global-route database from its DEF before detailed routing. Two routes
of that database, made apart under different loads of the machine, gave
the same routed database byte for byte (runs r22 and r23, each against a trial
route), and the stages after routing, run again on the trial route, gave
run r23's final database byte for byte.

The committed views are those of release 1.2, committed from run r29 in
commit 736d5a5. Run r29 started from release 1.0.1's placed database,
the same byte for byte as that of a clean run, and built the tree and
every later stage at the Makefile's thread counts (8, and 12 for
detailed routing). Run r30, a clean ``make signoff`` of 736d5a5 at
these thread counts, built the same global-route, routed and final
databases byte for byte, and views equal to the committed ones apart
from the date line of each SPEF, so its ``rebuilt`` check passed on
all four views. For release 1.0.1, runs r27 and r28 gave run r26's
views in the same way. Detailed routing at
another thread count was not tried and may give another route, which
moves Liberty figures by about 1 ps and leaves the abstract as it is,
since the abstract depends on the outline and the pins only.

13 Known misses
===============

Release 1.2 is run r29's database and the views committed from it
(commit 736d5a5), and run r30, a clean ``make signoff`` of that commit,
built the same database and signed it off: ``SIGNOFF PASS sanok_rcu:
30 passed``, with ``rebuilt`` 4 of 4 against the committed views, and
``make signoff-checks: every check passed``. On run r29 the sign-off
command had failed only ``rebuilt``, since the committed views were
still release 1.0.1's. Every project script passed: the
scan shift simulation of the final netlist (16 of 16 chains), the reset
simulation of the RTL (6 of 6 outputs), the floorplan and scan check (6
of 6 items), the SLVT share (10.63% of cells), the hold cells (3.86% of
the standard-cell area), the clock-tree report (45 of 45 items) and the
port timing of the views. Release 1.2 replaces release 1.0.1 (run r27,
commit 588d90a), which replaced release 1.0 (run r21, commit bbd3434).

The items in the following table pass in release 1.2 but remain listed,
because each leaves little margin or marks a limit of what was checked.

==========================  ================================  ==============  ===============================================
Item                        1.2 figure                        Limit           Where
==========================  ================================  ==============  ===============================================
setup, functional, SS       +12.4 ps                          0 ps            slot table's ``completion_slot[1]`` to the
                                                                              ``done`` flag of order-queue 28's entry 8,
                                                                              on no port path
hold, functional, FF        +7.5 ps                           0 ps            receive flip-flop ``ls_wr_data[63]`` to the
                                                                              next flip-flop of its chain. The write data
                                                                              of line-store slice 4 follows at +8.3 ps, an
                                                                              estimate, since the macro has only a
                                                                              typical-corner timing view.
hold, shift, FF             +7.0 ps                           0 ps            ``req_valid`` input to its request register
clock slew                  58.0 ps at SS over 13,237 core    60 ps at SS,    closed in release 1.2. The worst pin is the
                            tree pins, none over, and         TT and FF       input of the leaf buffer
                            38.2 ps at the 26 ``scan_clk``                    ``clkbuf_leaf_21_core_clk_regs``, one of eight
                            pins. 55.0 ps worst at TT and                     behind the ``BUFx24`` ``clock_copy_1``.
                            57.5 ps at FF.
mutants                     29 of 30 caught (96.7%)           85%             survivor 4, the clock of the order-queue
                                                                              entry gate ``g_queue[4].g_entry[4]`` inverted
hold through the views      up to 28.3 ps more slack than     35 ps           ``d2d_tx_addr[14]`` at SS, and 18.5 ps at TT
                            flat at SS                                        and 13.5 ps at FF
==========================  ================================  ==============  ===============================================

The setup figure is read after the setup ECO stage at the end of routing
(specification, section 9.3). In run r29 that stage swapped 42 cells to
their SLVT twins, and the flow read a worst setup slack of +5.2 ps before
the swaps and +12.4 ps after them, with the worst hold slack at +7.5 ps
in both.

Release 1.0.1 missed the clock slew limit at SS, where it was not
judged. Its core tree read 84.8 ps at 364 of 13,229 pins, on clock gates
and macro clock buffers, and its ``scan_clk`` legs 68.2 ps at 3 of 24
pins. Release 1.2's tree step sizes the clock gates and macro clock
buffers against the limit and gives ``scan_clk`` one buffer at its port
(specification, section 8.4). The worst pin keeps 2 ps of margin only.

The surviving mutant makes one order-queue entry load its values half a
cycle early. They would be read at that edge only by a push onto a full
queue, which the waiting rule of the interface specification (section
2.4) prevents, so no port shows it. Through the Liberty views the ports
read more hold slack than the block has (section 12.1), so the chip
should keep 35 ps of hold margin at the block's ports.

The sign-off command also notes what it left out. Paths through the
macros rest on their typical-only view and are estimates, and so are
the power and IR-drop figures. The DRC deck ran on 44 of the die's 216
windows, and 29,368 markers in 21 rules that stock blocks also break
were not judged. The kit has no antenna rules and no LVS deck, and LVS
traced the GDS's metal and vias to the cells' pins without extracting
devices. Equivalence was checked in functional mode only, without the
``scan_out`` outputs, and the chains are covered by the scan shift
simulation of the final netlist instead.

The clock trees meet the 60 ps slew limit with little margin on long
buffer nets (58.0 ps at SS and 57.5 ps at FF, design review, row S1),
and each clock gate has the weakest size that meets the tree step's
target. An ECO that adds flip-flops to a gated group must judge that
gate's slew again, and only an ``ICGx1`` keeps its footprint when it is
upsized (design review, row S3). The timer ignores the constraints'
clock-path slew limit, so the clock-tree script, not the sign-off
command, judges it (row S2).

14 Releases and views
=====================

These notes give the figures of release 1.2. The release 1.1 change is a
functional ECO on the release's routed database that adds the
``CONTROL`` register and one flip-flop in a core scan chain, and keeps
the outline, the pins and their order. It is now made on release 1.2's
database. Its changes to these notes (sections 7, 8 and 12.2) are part
of the document patch in ``eco/``, and ``make eco-tree`` writes the
patched notes into ``build/eco/tree/doc/``. The following table gives
where the current databases and views are found.

========  =======================================  ===============  ======================================
Release   Final database                           Committed views  Built views
========  =======================================  ===============  ======================================
1.2       ``build/sanok_rcu/results/6_final.odb``  ``views/``       ``build/views/``, by ``make views``
1.2 ECO   ``build/eco/results/6_final.odb``        ``views/eco/``   ``build/eco/views/``, by
                                                                    ``make join-off-eco``
========  =======================================  ===============  ======================================

Only the LEF and Liberty views are committed. The GDS, netlist, SPEF and
SDC files are built from the final databases and are not committed. Both
folders were committed from run r29 in commit 736d5a5, ``views/`` from
its final database and ``views/eco/`` from the ECO made on that
database. The two abstracts are equal.

On run r29's database the ECO stage added 25 cells in free sites and
moved no release cell. It stitched the ``JOIN_OFF`` flip-flop into the
core chain of 687, so that every core chain holds 688, and its route
step rerouted two release nets beside the change and left no router
marker. The ECO's sign-off configuration passed every check
(``SIGNOFF PASS``, 31 checks), with 25 cells added, none moved and 50
nets rerouted by its count (at most 100), a worst setup slack of
+12.4 ps at SS and a worst hold slack of +7.5 ps at FF in both modes.
Every project script passed on the ECO's database, and the reset
simulation also on the patched RTL. Run r30, a clean ``make signoff`` of
736d5a5, built the same ECO databases and views byte for byte, apart
from the date line of each SPEF, and signed off both releases.

Release 1.1.1 adds bench cases only, for the review of the ``JOIN_OFF``
change: four extra runs of the ECO's bench, the ``JOIN_OFF`` flip-flop
in the reset simulation on the patched RTL and on the ECO's netlist, and
a pipeline model that reaches a link reset with the bit set. Its RTL,
database and views are the ECO's. Release 1.1's own database breaks the
clock slew limit at SS, so the new bench was signed off on release
1.2's ECO database by run r31, ``make eco-signoff-checks`` at commit
20ba309 (``SIGNOFF PASS sanok_rcu_eco``, 31 checks, and every project
script passed).

Releases 1.0.1 and 1.1 are replaced by release 1.2 and its ECO. The
following table gives where their databases came from.

=======  ==============================================  ==========================  ===============
Release  Database                                        Views                       Replaced by
=======  ==============================================  ==========================  ===============
1.0.1    run r27, a clean ``make signoff`` of commit     from run r26 (fa9bc54)      1.2
         588d90a. Runs r26 and r28 gave the same final
         database.
1.1      the ECO on run r28's release 1.0.1 database,    from run r27f (9a01ad2)     1.2 ECO
         equal to run r27f's
=======  ==============================================  ==========================  ===============

Run r28, a clean ``make signoff`` of both releases, built the same
release 1.0.1 databases and views as runs r26 and r27 byte for byte,
apart from the date line of each SPEF. Its release 1.1 databases and
views equal those of run r27f apart from the dates in the GDS and SPEF
headers. The ECO's route runs at 8 threads, and other thread counts
were not tried.

========================================
Run r09: SLVT clock cells
========================================

Run r09 is commit 0aec357 with the router's end iteration at 6 (commit
614e42d). It takes the synthesis, floorplan and placement of run r08,
whose inputs are unchanged, and runs ``make cts grt`` at 4 threads and
``make route final views`` at 12 (``ROUTE_CORES=12`` on the command
line).

1 Cause
=======

In run r08 the core tree spread from 299.3 to 356.3 ps at SS after the
tree step, over the specification's 350 ps. Its ungated registers sit
behind a chain of six delay buffers that matches them to the gated
groups, so the gated branches set the insertion delay: the multiplexer,
the root buffer, four levels of the tree builder's ``BUFx12f`` to the
clock gates, the gate and a leaf buffer.

2 Fix
=====

The tree builder's buffers, the core and link clock gates and the three
clock multiplexers are now SLVT, like the root, trunk and leaf buffers
that the project's scripts already placed. The tree step reported::

  Core tree: 3 chain buffers cut, gated mean 287.3 ps, ungated mean 291.0 ps at SS
  Tree of u_core_clock_mux.u_mux: 9557 sinks, 265.3 to 306.6 ps at SS, mean 287.5 ps
  Link tree: 474 sinks, 120.7 to 156.1 ps at SS, receive flip-flops 128.4 to 147.4 ps, write clocks 137.3 to 147.8 ps

3 Results at global routing
===========================

The following table compares runs r08 and r09 on the same placement.
The trees are from the project's clock-tree script on the global-routing
database (placement estimate, late with the 5% derate). Setup and hold
are the flow's reports on global-routing parasitics.

================================  ==================  ==================
Figure                            r08                 r09
================================  ==================  ==================
core insertion at SS              383.6 ps (tree      338.3 ps
                                  step's database)
core skew at SS, TT, FF           68.7, 62.4, 60.2    84.8, 75.2, 73.8
link insertion at SS              190.5 ps            171.3 ps
link skew at SS, TT, FF           52.4, 49.6, 49.9    53.2, 53.0, 54.3
earliest core macro pin at SS     -26.5 ps            -52.5 ps
setup WNS, global routing         -130.7 ps           -116.5 ps
setup TNS, global routing         -44.1 ns            -52.8 ns
hold WNS, global routing          +13.9 ps            +15.0 ps
hold cells                        8,014               7,948
overflow, M2 usage                0, 52%              0, 53%
SLVT share                        none                9.38% of 63,639
================================  ==================  ==================

The core insertion delay now meets 350 ps at SS. The core skew misses
80 ps at SS by 4.8 ps, and only because of one pin: the read clock of
line-store macro 5 arrives at 253.5 ps, 52.5 ps ahead of the mean
register arrival, where the others lie within 32 ps. The script that
hangs each macro clock pin on the tree chose its feeding net from
placement estimates of the tree step, before hold repair and global
routing moved the arrivals. Without that pin the core tree spans
about 270 to 338 ps. The line-store write clocks still trail the
earliest receive flip-flops (171.3 against 130.9 ps at SS), and the link
tree is 21 ps over the plan's 150 ps at SS.

On global-routing parasitics the worst setup endpoints were
``u_arbiter.serve_tag[0]`` (clk_core, -116.4 ps) and ``d2d_tx_addr[16]``
(clk_d2d, -11.1 ps, against -94.6 ps on a transmit output in run r06).

Hold cells were 535.8 um2 of 8,812.2 um2, 6.08% (D2D ports 54.3, domain
crossings 5.2, macro pins 35.8, scan chains 427.7, other 12.8 um2).

4 Detailed routing
==================

Detailed routing ran at 12 threads and stopped after pass 6, as set,
in 2 hours 5 minutes and at 22 GB at most::

  pass 0   29,502   27 min      pass 4   53   5 min
  pass 1    5,478   38 min      pass 5   29   1 min
  pass 2    4,772   30 min      pass 6   29   1 min
  pass 3      333   23 min

  Viol/Layer          M2     M3
  Metal Spacing       18      7
  Short                0      4

The four shorts are gated clock nets of order-queue entries and one
slot-table entry, each touching VDD on M3. Fill, the final database and
the GDS followed in 3 minutes, so run r09 is the first run with a
routed database and a GDS. Its 29 router violations stand as misses,
for an ECO on the routed database.

5 Sign-off
==========

``signoff run signoff/sanok_rcu.toml --record`` ran on the final database
from a checkout at commit 614e42d, whose flow equals 0aec357's but for
the router's end iteration, in 17 minutes at 8 jobs::

  SIGNOFF FAIL sanok_rcu (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid, antenna, power, ir, drc, corners, parasitics, sdc, constrained, exceptions, record; open: crossings, routing, lvs, slack, clocks, electrical

Each failed check in that line failed only on a row of the pending file
of that checkout under which nothing failed any more, so the bench,
coverage, mutants, gate simulation (synthesised and final netlists),
equivalence, structure, placement, macros, grid, antenna, power, IR
drop, DRC, corners, parasitics and the constraint checks passed. The
following table gives the main figures (``runs/signoff.csv``).

======================================  =================================
Figure                                  Value
======================================  =================================
setup slack, func, SS / TT / FF         -109.5 / +95.1 / +143.2 ps
hold slack, func, SS / TT / FF          +24.6 / +15.1 / +7.1 ps
hold slack, shift, SS / TT / FF         -4.4 / -19.7 / -30.5 ps
static IR drop                          1.65% (11.6 mV)
workload power                          96.3 mW
router violations read by sign-off      11
DRC violations judged                   0
clock slew, worst                       116.2 ps (limit 60 ps at TT)
======================================  =================================

With the rewritten ``signoff/pending``, ``signoff run --only
crossings,routing,lvs,slack,clocks,electrical,record`` on the same
database ended ``SIGNOFF PARTIAL`` with each of these groups OPEN and the
record check passing. The misses, each now a row of the pending file::

  slack | setup/func/SS | -0.10949 ns (at least 0), u_commit.join_slot[0]$_SDFF_PN0_/QN to u_order_queues.g_queue[20].g_entry[1].done$_SDFF_PN0_/D; 832 of 21700 endpoints miss, by 45.2 ns in all
  slack | output_hold/shift/FF | -0.030541 ns (at least 0), u_ring_node.ring_out_data[30]$_SDFF_PP0_/QN to ring_out_data[30]; 97 of 639 endpoints miss, by 1.824 ns in all
  routing | shorts | 4 shorts: VDD to u_slot_table.g_slot[97].entry_clk on M3 at 36.585 59.130 um, ...
  crossings | other/* | *, scan_out: matches no crossing that an earlier entry has not taken
  clocks | slew/func/TT | 116.24 ps (at most 60), u_probe.d_tag[0]$_SDFF_PN0_/CLK; 628 of 10163 pins over
  electrical | slew/func/SS | 69 pins over; worst u_core_clock_mux.u_mux/A2 0.6359 ns (at most 0.32)

The project's own scripts on the final database: the scan shift
simulation returned the pattern on all 16 chains, the reset simulation
passed, the SLVT share is 9.38% and the hold cells are 6.08% of
standard-cell area, as on the global-routing database. The floorplan
check failed its macro-orientation item, because the macro-pin hold
cells split the write-data nets by which it pairs the macros. It now
traces those nets back through buffers, and then passed on the final
database; it still fails on a copy in which one macro's write data are
moved to a net of their own. The clock-tree
script on the final database and SPEF read the following (late, 5%
derate)::

  PASS  func SS core: insertion 311.2 ps, limit 350
  PASS  func SS core: skew 79.1 ps, limit 80
  FAIL  func SS core: earliest of 12 macro clock pins -49.8 ps from the mean register arrival, at most 35 early
  PASS  func SS link: insertion 154.5 ps, limit 350
  PASS  func SS link: skew 34.6 ps, limit 80
  FAIL  func SS link: link insertion 154.5 ps, under 150
  FAIL  func SS link: latest line-store write clock 147.8 ps, earliest of 265 receive flip-flops 125.3 ps

Insertion delay and skew meet the specification's 350 and 80 ps in both
modes at SS, TT and FF (core skew 70.6 ps at TT and 67.7 ps at FF). The
plan's three tree targets above are missed.

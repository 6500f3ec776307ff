==========================================
Run r06: first full pass to sign-off
==========================================

Run r06 is a clean clone of commit 5bb3da7. It takes the synthesis,
floorplan and placement of run r05, whose inputs the commits between
them do not change, and runs ``make cts grt route final views`` at 6
threads through global routing and 11 after it. The sign-off command
then ran in full on its final database (section 4).

1 Trees
=======

The tree step reported, at SS with placement parasitics::

  Core gate sizes, round 1: mean 317.8 ps, 280.7 to 342.5 ps at SS, 40 gates resized
  Tree of u_core_clock_mux.u_mux: 9557 sinks, 280.7 to 342.9 ps at SS, mean 318.2 ps
  Link tree: 474 sinks, 130.9 to 235.9 ps at SS, receive flip-flops 130.9 to 174.3 ps, write clocks 149.6 to 180.0 ps

The following table compares the trees with run r05 on the same
placement. Lead is the macro clock pins' lead on the mean flip-flop
arrival.

==========================  =====================  =====================
Figure at SS                r05                    r06
==========================  =====================  =====================
core flip-flops             312.6 to 414.7 ps      280.7 to 342.9 ps
core macro clock pins       333.6 to 351.1 ps      282.3 to 311.3 ps
link, all sinks             144.7 to 331.5 ps      130.9 to 235.9 ps
receive flip-flops          144.7 to 324.1 ps      130.9 to 174.3 ps
line-store write clocks     188.7 to 329.4 ps      149.6 to 180.0 ps
==========================  =====================  =====================

The core tree meets 350 ps at SS on placement parasitics. The link tree
does not meet 150 ps. Its receive flip-flops in the far slices are about
72 um of wire from ``clk_d2d``, and placement put the link half of the
completion FIFO and the transmit FIFO's read side about 100 um from the
pin, where the plan puts the whole link domain within about 45 um. The
transmit data group behind ``u_d2d_tx.u_tx_data_gate`` reaches 236 ps.
The write clocks trail the latest receive flip-flop of their own pair by
4 to 9 ps.

2 Repair
========

Setup repair on the tree ended at -64.4 ps on the transmit outputs,
whose flip-flops are on the late link leaves. Hold repair then left no
miss::

  final |  2 | 735 | 81 | 17 | 45 | +0.1% | -64.390 | -3110.6 | -7436.2 | 412 | d2d_tx_slot[2]
  final |  0 | 352 |  0 | +0.3% | 15.001 | 0.000 | u_order_queues.g_queue[4].g_entry[2].slot[4]$_DFF_P_/SI

Receive hold took two ``HB4xp67`` cells a bit (532), against three or
four in run r05.

3 Flow figures
==============

The following table gives the flow's own reports, with both corners
loaded and the flow SDC, which times both modes at once.

=============================  ================  ================
Figure                         after the tree    global routing
=============================  ================  ================
setup WNS                      -65.1 ps          -124.0 ps
setup TNS                      -7.4 ns           -38.4 ns
hold WNS                       +15.0 ps          +13.5 ps
hold cells                     7,726             8,127
overflow                       none              0
wire length                    none              496,065 um
=============================  ================  ================

The flow's setup figure after global routing reads global-routing
parasitics, which ran about 60 ps worse than placement parasitics on
this database. With the flow SDC and placement parasitics, on the global
routing database:

==========  ===================  =======================================
Clock       SS setup WNS         worst endpoint
==========  ===================  =======================================
clk_core    -54.2 ps             ``u_hash.u_live1_gate.u_icg/ENA``
clk_d2d     -94.6 ps             ``d2d_tx_slot[2]`` (output)
clk_ring    +4,055.6 ps
scan_clk    +4,872.6 ps
==========  ===================  =======================================

Hold at FF read -32.7 ps on the receive flip-flops (``clk_d2d``), -0.9 ps
on a core scan input and -16.1 ps on a line-store write address under
``scan_clk``, while the flow's own report, on global-routing parasitics,
gave +13.5 ps. Sign-off's extraction decides.

4 Detailed routing
==================

Detailed routing converged slowly. The router's passes left the
following violations, most of them end-of-line keep-outs and spacing on
M2 and shorts on M3 in the densest rows::

  pass 0   28,185
  pass 1    5,229
  pass 2    4,742

The project's clock-tree script read the global-routing database with
placement estimates, late arrivals and the 5% derate, in both modes at
every corner::

  FAIL  func SS core: insertion 364.0 ps, limit 350
  PASS  func SS core: skew 73.4 ps, limit 80
  FAIL  func SS core: earliest of 12 macro clock pins -36.0 ps from the mean register arrival, at most 35 early
  FAIL  func SS link: skew 134.4 ps, limit 80
  FAIL  func SS link: link insertion 265.1 ps, under 150
  PASS  func TT core: insertion 284.4 ps, limit 350
  PASS  func FF core: skew 51.5 ps, limit 80
  FAIL  func FF link: skew 104.3 ps, limit 80

The core tree is within its limits at TT and FF and 14 ps over at SS,
after the repair steps moved it from the 342.9 ps the tree step
measured without the derate. The link tree misses everywhere for the
placement reason above.

On the same database the hold-cell script counted 8,127 cells of
556.8 um2, 6.32% of the standard-cell area, of which 435.0 um2 on scan
chains, 58.9 on D2D ports, 40.8 on macro pins, 5.5 on crossings and 16.6
elsewhere. SLVT cells were 7.97% of 63,512.

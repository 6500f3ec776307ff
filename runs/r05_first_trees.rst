=============================================
Run r05: first clock trees and global routing
=============================================

Run r05 is a clean clone, built with ``make synth floorplan place`` at
commit 99cdf0c and with ``make cts grt route`` at commit 592c146, at 8
threads. The commits between them change no input of synthesis or
placement. The run was stopped in the second pass of detailed routing,
to give its cores to run r06, which starts from the same placement.

1 Repair order on the tree
==========================

A trial of the same tree scripts on an older placement had repaired hold
with setup violations allowed. The resizer then put ``HB4xp67`` cells of
108 to 120 ps on order-queue paths whose hold slack was already 40 ps,
and setup after global routing read::

  u_order_queues.g_queue[10].g_entry[6].done$_SDFF_PN0_/D   1181.2  1426.7  -245.6 (VIOLATED)
     1    1.2   42.7  120.1  499.6 v hold_other_203/Y (HB4xp67_ASAP7_75t_R)
     1    0.7   33.9  107.7 1426.7 v hold_other_170/Y (HB4xp67_ASAP7_75t_R)

Since commit 99cdf0c, setup is repaired on the built tree first, and
hold repair may not spend setup slack. The iteration limit given to the
setup repair bounds each of its rounds only: in this run it made 871
moves in about 20 minutes.

2 Tree
======

The tree step reported the following arrivals at SS (placement
parasitics, M5 clock wires)::

  Tree of u_core_clock_mux.u_mux: 9557 sinks, 312.6 to 414.7 ps at SS, mean 360.5 ps
  Link tree: 474 sinks, 144.7 to 331.5 ps at SS, receive flip-flops 144.7 to 324.1 ps, write clocks 188.7 to 329.4 ps

The link tree is far over its 150 ps. Its leaves were clusters of sinks
split only at gaps of 6 um, and on this placement the receive flip-flops
along the south edge formed one cluster, so that a single ``BUFx24``
drove a net across most of the edge::

  24.3   45.3 ^ link_trunk_0/Y (BUFx24_ASAP7_75t_L)
 378.1  423.4 ^ link_leaf_10/Y (BUFx24_ASAP7_75t_L)     (FF)

Receive hold then needed four ``HB4xp67`` cells a bit and still missed by
up to 225 ps at FF after repair, because the resizer refused further
cells where setup was short. The core tree's skew of 102 ps, with the
macro pins, cost the completion and live-bit paths about 45 ps each.

3 Figures
=========

The following table gives the flow's own reports, with both corners
loaded and the flow SDC.

=============================  ================  ================
Figure                         after the tree    global routing
=============================  ================  ================
setup WNS                      -144.6 ps         -152.7 ps
setup TNS                      -11.8 ns          -41.8 ns
hold WNS                       -33.0 ps          -15.7 ps
hold cells                     8,238             8,538
overflow                       none              0
wire length                    none              496,678 um
=============================  ================  ================

The first detailed routing pass left 27,876 violations, most on M2
(eolKeepOut 7,401, spacing 3,816, shorts 2,026) and M3. The second pass
was at 20,932 when the run was stopped. No routed database, GDS or
sign-off run came from r05.

4 Fix
=====

Commit 5bb3da7 rebuilds the link tree with one trunk buffer for each
line-store pair and leaves of at most 32 flip-flops, and gives the core
tree a root buffer, one leaf level below each large gate and gates sized
toward the mean arrival. Run r06 takes it from this placement.

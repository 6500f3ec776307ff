=============================================
Run r11: make signoff from a clean checkout
=============================================

Run r11 is one ``make signoff NUM_CORES=8 ROUTE_CORES=12`` in a fresh
clone of the repository, with an empty build folder. Synthesis,
floorplan and placement ran at commit 805322c. The clone was then moved
to commit 988ba8f, which changes only ``flow/pre_cts.tcl``,
``flow/post_cts.tcl`` and the specification, and the same ``make signoff``
took the tree step, routing, the final database, the views, the sign-off
command and the project's own checks. It ran from 14:51 to 17:42, with
8 minutes of waiting between placement and the tree step.

1 Changes since run r09
=======================

* The order-queue done flags take the pushed slot's state from its done
  flag, its completion and the link state, without the join and serve
  decodes (commit 055918f). In run r09 the joined slot's path to the 320
  done flags missed setup by 109.5 ps at SS.
* The flow SDC gives every data output scan_clk's output delays too, so
  hold repair pads outputs for shift mode (r09 missed shift hold on the
  ring outputs by up to 30.5 ps).
* ``repair_design`` runs in ``pre_cts.tcl`` once the clock multiplexers
  stand at their pins, with a slew margin of 20% (r09 read 636 ps at the
  multiplexers' select pins). Run after the tree scripts' edits, in
  ``post_cts.tcl``, it crashed the resizer (signal 11 in
  ``findFlatDbNet``).
* The stale crossing entry for scan_out is removed.

2 Stages
========

The following table gives each stage's time and main result.

====================  ==========  ============================================
Stage                 Time        Result
====================  ==========  ============================================
synthesis             1.7 min     48,008 logic cells (sign-off's count)
floorplan, placement  17 min      setup -10.1 ps after placement repair (flow)
tree step             10 min      core tree 258.5 to 308.0 ps at SS, setup +0.3
                                  ps, hold -22.7 ps (flow, placement estimate)
global routing        6.7 min     overflow 0, setup -106.1 ps, TNS -17.8 ns,
                                  hold -18.4 ps (flow, global-routing RC)
detailed routing      101 min     29 violations after pass 6, 22.8 GB at most
final, views, checks  about 30    GDS, views at SS, TT and FF, sign-off and
                      min         own checks
====================  ==========  ============================================

The router's passes::

  pass 0   29,162   20 min      pass 4   60   5 min
  pass 1    5,371   28 min      pass 5   31   1 min
  pass 2    4,571   24 min      pass 6   29   1 min
  pass 3      354   19 min

3 Sign-off
==========

``make signoff`` ended with ``make signoff: failed: signoff clock_tree``.
The sign-off command's verdict::

  SIGNOFF FAIL sanok_rcu (not signed off): 22 passed; failed: ir, electrical, record; open: routing, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The electrical check failed only on the pending row of run r09's slew
misses, under which nothing fails now. The record check failed on the
total wire length (405,132 um against r09's 416,500 um), since the run
was made without ``--record``. The other misses follow.

======================================  ==========================  ==================
Figure                                  r11                         r09
======================================  ==========================  ==================
setup slack, func, SS / TT / FF         -95.2 / +95.7 / +143.9 ps   -109.5 / +95.1 /
                                                                    +143.2 ps
setup misses at SS, TNS                 646 endpoints, -11.9 ns     832, -45.2 ns
hold slack, func, SS / TT / FF          +22.0 / +14.3 / +8.7 ps     +24.6 / +15.1 /
                                                                    +7.1 ps
hold slack, shift, SS / TT / FF         +5.7 / -8.4 / -16.4 ps      -4.4 / -19.7 /
                                                                    -30.5 ps
clock slew, worst at TT                 92.8 ps, 229 pins over 60   116.2 ps, 628 pins
router violations read by sign-off      8                           11
shorts (routing and LVS)                4 on M3, to VDD and VSS     4 on M3, to VDD
static IR drop, VDD                     2.007% (14.1 mV)            1.65% (11.6 mV)
workload power                          96.3 mW                     96.3 mW
DRC violations judged                   0                           0
logic cells, placed cells               48,008, 63,167              48,338, 63,639
======================================  ==========================  ==================

The worst setup path now runs from one order queue's count to another's
through ``head_ready``, the arbiter's choice and its pop, all in one core
cycle. The shift-mode hold misses moved from the ring outputs to
``d2d_tx_valid`` and other transmit outputs at TT and FF. The IR drop
passes 2% by 0.007 points at a macro clock buffer over the line-store
row; run r09's worst point lay at the same height. The electrical slew
misses of run r09 are gone.

The project's own scripts on the final database: the scan shift
simulation returned its pattern on all 16 chains, the reset simulation
passed, the floorplan check passed, the SLVT share is 9.30% of cells and
the hold cells are 5.91% of standard-cell area (D2D ports 54.2,
crossings 5.1, macro pins 33.7, scan chains 401.8, other 25.1 um2). The
clock-tree script (final SPEF, late, 5% derate)::

  PASS  func SS core: insertion 298.7 ps, limit 350
  PASS  func SS core: skew 43.5 ps, limit 80
  PASS  func SS core: earliest of 12 macro clock pins -22.4 ps from the mean register arrival, at most 35 early
  PASS  func SS link: insertion 150.2 ps, limit 350
  PASS  func SS link: skew 31.7 ps, limit 80
  FAIL  func SS link: link insertion 150.2 ps, under 150
  FAIL  func SS link: latest line-store write clock 144.3 ps, earliest of 265 receive flip-flops 123.2 ps

Insertion delay and skew meet 350 and 80 ps in both modes at SS, TT
and FF (core skew 41.0 ps at TT and 43.4 ps at FF). The macro clock lead
is within 35 ps. Of the plan's tree targets, the link tree misses 150 ps
by 0.2 ps and the write clocks still trail the earliest receive
flip-flops, by 21.1 ps at SS.

The picture ``sanok_rcu_r11.png`` is the final database.

With the pending file of commit e0f6168, which lists these misses,
``signoff run signoff/sanok_rcu.toml --record`` on the same final
database ended::

  SIGNOFF OPEN sanok_rcu (not signed off): 23 passed; open: routing, ir, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``.

==========================================
Run r08: compact line store, link anchors
==========================================

Run r08 is commit 75a95a7, run through global routing. It takes the
synthesis of run r06, whose inputs are unchanged, and runs ``make
floorplan place cts grt`` at 6 threads. It was not routed, because run
r09 changed the clock trees on its placement.

1 Cause
=======

In run r06 the link tree spread from 131 to 236 ps at SS. The line-store
pairs stood at equal gaps over the whole core width, as the floorplan
script placed them, not 4 um apart as the specification gives, so the
outer receive slices were 72 um of wire from ``clk_d2d``. The placer also
put the completion FIFO's entries and the transmit FIFO's read side near
their core-side readers::

  u_completion_fifo.u_entry      112  mean  158.0   34.3
  u_tx_fifo.u_wr_gray_sync         8  mean  144.5   48.5
  clk_d2d pin 87.12 0.0

2 Fix
=====

The floorplan script now places the four pairs 4 um apart, centred on
``clk_d2d``, with a 14 um south band. The transmit pins move under the
first eastern macro, beside ``clk_d2d``. The link registers other than
the receive data are fixed within 24 um of the pin for global placement
and released before stitching::

  Link anchors: 218 registers in 10 columns within 24.0 um of clk_d2d

A placement region was tried first. The global placer counted every
fixed cell of the core into the region's 577 um2 and diverged::

  [INFO GPL-0019] Utilization:                    -1.742 %
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Each ``scan_out`` bit now leaves its chain through an AND gate with
``scan_mode``. The floorplan check and the scan shift simulation passed
on the placed database, and both failed on a copy in which one gate's
other input is ``scan_en``.

3 Results
=========

The following table compares the run with run r06 (flow SDC; trees at
SS from the tree step's log, setup and hold from the flow's reports).

==============================  ====================  ====================
Figure                          r06                   r08
==============================  ====================  ====================
setup WNS after placement       +0.2 ps               +1.0 ps
core tree at SS                 280.7 to 342.9 ps     299.3 to 356.3 ps
link tree at SS                 130.9 to 235.9 ps     137.5 to 170.2 ps
receive flip-flops at SS        130.9 to 174.3 ps     137.7 to 157.0 ps
write clocks at SS              149.6 to 180.0 ps     145.8 to 157.8 ps
setup WNS after the tree        -64.4 ps              -70.8 ps
hold cells after the tree       7,726                 7,700
global-routing overflow         0                     0
M2 usage                        51%                   52%
wire length                     496,065 um            522,529 um
setup WNS, global routing       -124.0 ps             -130.7 ps
hold WNS, global routing        +13.5 ps              +13.9 ps
==============================  ====================  ====================

The link tree now meets 80 ps of skew. The project's clock-tree script on
the tree step's database (placement estimate, late with the 5% derate)
read 190.5 ps of link insertion and 52.4 ps of skew at SS, against 265.1
and 134.4 ps in run r06. The core tree got later: slot-table registers
now fill the core beside the line-store row, far from ``clk_core``, and
the script read 383.6 ps of core insertion at SS. Run r09 takes this
placement with SLVT clock cells.

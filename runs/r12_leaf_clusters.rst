===========================================
Run r12: leaf clusters against clock slew
===========================================

Run r12 is the tree step alone (``do-cts`` at 3 threads) of commit
c888646 on the placement of run r11. Two earlier versions of the same
script ran the same way, one on the placement of run r10.

1 Cause
=======

Sign-off of run r09 read 116.2 ps of clock slew at TT on 628 of 10,163
clock pins, against the specification's 60 ps. The pins are mostly
behind slot-table entry gates, each driving 22 flip-flops spread over up
to 60 um, and behind a few gates of 35 to 40 flip-flops. The tree script
let a gate drive up to 40 flip-flops directly, and larger groups got
leaves in bands of 32 along x.

The figures below come from ``make clock-slew``
(``flow/clock_slew_estimate.tcl``, committed after these runs with the
same method), which reads the tree step's database with TT Liberty and
the placement estimate (clock wires at M5's values, as the tree step
sets them). Rerun as committed on run r12's database, it gave the same
34 pins. On run r10's tree step it counted
961 pins over 60 ps, where sign-off counted 628 on the routed r09.

2 Fix
=====

A gate now drives its group directly only up to 16 flip-flops within
30 um of half-perimeter, or up to eight. Other groups are halved across
the longer side into clusters, each with a ``BUFx16f`` leaf. A group with
more than four leaves gets ``BUFx24`` trunk buffers over clusters of up to
six leaves. Clock buffers whose loads see more than 72 ps of slew at SS
get the next stronger cell, and the gates get a third sizing round.

3 Results at the tree step
==========================

The following table compares the script of run r11 with the three
versions of the fix. Setup and hold are the flow's reports after the
tree step (flow SDC, both corners, placement parasitics).

==========================  ============  ============  ============  ============
Figure                      r11 script    leaves only   with trunks   r12
==========================  ============  ============  ============  ============
placement                   r11           r10           r11           r11
clock pins over 60 ps, TT   404           126           58            34
core tree at SS             258.5 to      262.6 to      258.3 to      258.3 to
                            308.0 ps      336.7 ps      318.9 ps      314.8 ps
leaf and trunk buffers      69            509, 0        490, 14       490, 33
setup WNS after the step    +0.3 ps       none          none          -8.2 ps
hold WNS after the step     -22.7 ps      none          none          -33.1 ps
==========================  ============  ============  ============  ============

On run r10's placement the r11 script counted 961 pins over 60 ps, so
the "leaves only" column compares with 961 there. Leaves alone left the
slot table's choice gate driving 17 leaves across 86 um (210.8 ps), and
the hash banks' live-bit gates 16 each; trunk buffers took those off the
gates. The tree's spread grew by 7 ps, and setup after the step lost
8.5 ps on clock-gate enables, which are timed at the gate's clock pin,
now one leaf further from its flip-flops.

The 34 pins left over 60 ps are on a net of the tree builder's own
(``clknet_2_3__leaf_core_clk_regs``, 11 pins, 88.8 ps even with a
``BUFx24``, 14 loads over 45 by 38 um), on two trunk nets of the link tree
(18 pins, 75.4 ps, 16 completion-FIFO gates and three leaves over 26 by
9 um), on the slot table's choice gate (3 pins) and on the scan clock's
tree (1 pin).

Run r12 has not been routed. The next full run carries it; the link
trunk and the tree builder's widest nets still need splitting.

==============================================
Run r27: clean make signoff, release 1.0.1
==============================================

Run r27 is ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
of commit 588d90a, with run r26's views committed before it started
(fa9bc54). It took 2 h 57 min (03:33 to 06:30) on one machine, with other
jobs beside it: an ECO route trial at 6 threads from its placement to
the ninth minute of its detailed routing, the ECO's resynthesis during
its tree step, and the release 1.1 ECO stage from the end of its final
stage on.

1 Result
========

The sign-off command and every project script passed::

  SIGNOFF PASS sanok_rcu: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  slack        36 of 36 items passed, 286 s
  PASS  routing      5 of 5 items passed, 938 s
  PASS  drc          3 of 3 items passed, 1154 s
  16 passed, 0 failed                      (scan shift simulation)
  6 passed, 0 failed                       (reset simulation)
  6 passed, 0 failed                       (floorplan and scan check)
  PASS  SLVT 10.67% of cells, limit 28% (area share 11.11%, not limited)
  PASS  hold cells 3.87% of standard-cell area, budget under 8%
  PASS  31 items passed, 0 failed          (clock-tree report)
  PASS  port timing of the views
  make signoff: every check passed

``rebuilt`` compared the views that the run wrote with the committed
ones, which had not been touched since fa9bc54, and found them equal.
Nothing was committed from the run, so release 1.0.1 is this run's
database and the views as committed, at commit 588d90a. The record
check, which holds the main figures to ``runs/signoff.csv``, passed as
well.

2 Repeat
========

Run r26 started from run r24's placed database and ran the tree step
and every later stage of flow 01e7a22. Run r27 built every stage from a
clean checkout. The following table compares their files.

========================  ===========================  =====================================
File                      r26 against r27              Note
========================  ===========================  =====================================
``3_place.odb``           identical                    also run r24's
``4_cts.odb``             differ                       the tree step numbers its new nets
                                                       in a varying order (record r22)
``5_1_grt.odb``           identical                    rebuilt from its DEF by ``make grt``
``5_2_route.odb``         identical                    router passes 20,145, 2,437, 1,635,
                                                       32 and 0 markers in both
``6_final.odb``           identical
``6_final.v``             identical
LEF and Liberty views     identical                    equal to the committed ones
========================  ===========================  =====================================

The route was made twice from one global-route database, under
different loads of the machine, and gave the same database byte for
byte, as runs r22 and r23 did before. Every figure of run r26 in the
README and the integration notes is therefore also run r27's.

3 Run times
===========

The table below gives the main stages' wall-clock times in run r27.

================  ==========  ====================
Stage             Time        Peak memory
================  ==========  ====================
synthesis         3.2 min     0.6 GB
global placement  7.6 min     1.6 GB
tree step         30.5 min    3.2 GB
global routing    11.9 min    2.8 GB
detailed routing  61.2 min    23.5 GB, 12 threads
final report      4.8 min     3.1 GB
================  ==========  ====================

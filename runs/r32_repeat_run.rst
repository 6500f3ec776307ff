=========================================================
Run r32: release 1.2 and its ECO built again from 0d7d05e
=========================================================

Run r32 was ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
of 0d7d05e with an empty build folder. The commits after 736d5a5 (run
r30) add the release 1.1.1 bench, correct the documents and the document
patch, and change the reason text of the FIFO storage crossing in both
sign-off configurations. None of them changes what ``make signoff``
builds, and the run was made to show that on the machine as it now is
(Debian 13.6, OpenROAD 26Q2, Yosys 0.69+post), which is not the machine
of run r30.

1 Result
========

The release's part ended::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  crossings    9 of 9 items passed, 90 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sanok_rcu: 30 passed; not applicable: frozen, antenna, levels, faults
  make signoff-checks: every check passed

and the ECO's part::

  Release cells: 64912 kept, 0 moved, 0 removed; 25 added
  Release nets rerouted: 2 (0 of them not beside the change)
  Router markers left: 0, on nets of the change or rerouted: 0
  SIGNOFF PASS sanok_rcu_eco: 31 passed; not applicable: antenna, levels, faults
  make eco-signoff-checks: every check passed
  make signoff: release and ECO signed off

The 19 figures of each configuration that runs/signoff.csv records from
run r30 are equal in run r32, and the ``record`` check compares them. The
other figures of the sign-off reports (about 90 in each) are not
recorded, so they were not compared. The abstract and
the three Liberty views, of the release and of the ECO, equal the
committed ones byte for byte. Detailed routing again reached 0
violations in pass 16, with one violation from pass 6 to pass 15, as in
run r30.

The following table gives the figures that the README quotes.

=============================  ==============  ==============
Figure                         Run r30         Run r32
=============================  ==============  ==============
Setup at SS                    +12.43 ps       +12.43 ps
Hold, worst (FF, shift)        +7.04 ps        +7.04 ps
Hold, ECO (FF)                 +7.50 ps        +7.50 ps
Workload power                 98.035 mW       98.035 mW
Clock slew, SS                 58.0 ps         58.0 ps
ECO cells added / moved        25 / 0          25 / 0
Run time                       2 h 55 min      3 h 35 min
=============================  ==============  ==============

2 Run time
==========

The run took 12,907 s. The tree step took 27.2 min (run r30: about 21),
global routing 9.8 min and detailed routing 48.8 min at 12 threads with
22.8 GB at most (run r30: 46 min). CI ran beside it for its first 34
minutes, through placement and the start of the tree step.

3 Not checked
=============

The databases of run r30 were on the earlier machine and are gone, so
run r32's databases and SPEF were not compared with them. Only the
figures, the router's passes and the committed views were.

==============================================================
Runs r22 and r23: a route that repeats, and release 1.0.1
==============================================================

Release 1.0 was signed off on run r21. A clean ``make signoff`` of the
release commit (bbd3434) then ended ``SIGNOFF FAIL`` on ``rebuilt``
alone: it repeated run r20's route, not run r21's, so its views differed
from the committed ones (the LEF in its routing obstructions, and 503 to
635 Liberty entries at each corner). This record finds the cause, gives
the change that removes it, and records the two clean runs that show
the release rebuilding as released.

1 Cause
=======

The databases of runs r20 and r21, both clean checkouts of the same
flow at 8 threads with detailed routing at 12, were compared stage by
stage.

=====================  ==============================  =================================
Stage                  Database files                  Content
=====================  ==============================  =================================
placement              identical (``3_place.odb``)     identical
tree step              differ in 181,125 bytes         DEF identical, log identical apart
                                                       from run times
global routing         differ                          DEF identical, guides identical
                                                       once sorted, ``route.guide``
                                                       identical
detailed routing       differ                          differ
=====================  ==============================  =================================

The tree step's databases differ only in how the nets that the step
creates are numbered. Instance numbers are the same, and so is every net
number outside one range, but 93 nets of the link tree, the core root,
and the hold cells that the step adds (``link_leaf_net5``,
``hold_scan_net13546`` and others) hold different numbers, so that they
stand in a different order in the database. Deleted objects leave free
numbers that new ones reuse, and the step's commands created and deleted
objects in a different sequence in the two runs while making the same
decisions, since every line of the two logs agrees. Run r21's tree step
ran while another flow (the setup ECO, final stage and views of run r20,
at 6 threads) ran on the machine, and runs r20 and the later check of
bbd3434 gave the same route, so the sequence most likely follows the
threads' timing. The command inside the step that makes it vary was not
found.

The router takes nets in database order. Both runs read the same design,
the same 625,766 guides and the same pin access (4,871 pins, 554 unique
instance patterns), and track assignment was the first step to differ::

  r20  [INFO DRT-0186] Done with 29997 vertical wires in 7 frboxes and 55147 horizontal wires in 5 frboxes.
  r21  [INFO DRT-0186] Done with 29921 vertical wires in 7 frboxes and 55074 horizontal wires in 5 frboxes.

From there the passes differ (19,888 against 19,638 violations after the
first), and the two routes end with different wires, slack within a few
picoseconds, and views that differ by up to about 1 ps.

2 Change
========

``make grt`` now ends by writing the global-route database as DEF and
guides (``flow/order_write.tcl``) and reading them into a new database
(``flow/order_read.tcl``), which the router then reads. A DEF lists the
design in an order of its own, so the new database numbers its nets the
same way in every run. What DEF does not carry is written alongside and
restored: the block's properties (the bus order of the ports, which the
netlist writer reads), the macros' clock-net properties and the supply
connection rules. The script stops if any instance or net is marked
``dont_touch``, which DEF would lose. The flow's own database is kept as
``5_1_1_grt_flow.odb``.

The first version (c95e9cc) rebuilt run r20's and run r21's
global-route databases into one byte-identical database. Routed twice,
once as a trial on its own and once in run r22 (section 4), it gave one
routed database, byte for byte. But DEF carries neither the block's
routing layers (signals on M2 to M7, clock nets on M4 to M7) nor the
``LOCKED`` status of 3,543 tap and edge cells, which it reads back as
``FIRM``, and the router of run r22 put 82 signal nets on M8. The second
version (2b387c8) restores both, and ``flow/block_attributes.tcl`` writes
the routing layers and each net's, instance's and pin's settings (type,
wire type, non-default rule, guide count, master, status, orientation,
location) as sorted text, once from the flow's database and once from
the rebuilt one. ``order_read.tcl`` stops at the first line that
differs. With the routing-layer lines left out of the restore file, it
stopped as follows::

  Error: order_read.tcl, 28 order_read: the rebuilt block differs from the flow's, 'block getMaxLayerForClock -2' where 'block getMaxLayerForClock 7' was written

The global-route databases of runs r20, r21 and r22, whose tree steps
numbered their nets in three different ways, now give one byte-identical
database (MD5 75c81e6b...).

Detailed routing was pinned to 12 threads (``ROUTE_CORES ?= 12``), the
count at which the released routes were made. Other thread counts were
not tried.

The same commit makes the abstract independent of routing.
``write_abstract_lef -bloat_occupied_layers`` obstructs each layer that
the block uses over the whole layout, and keeps the signal pins and the
M9 supply pins exact. The abstract fell from 3.16 MB to 166 kB.

3 Hand-off corrections
======================

The same commit (c95e9cc) carries four smaller corrections.

- ``scan_chains.rpt`` was written by the stitching step, before the tree
  step reorders the chains by clock leaf, so its lengths were stale. The
  reordering step now rewrites it from the final chains.
- The setup ECO's report marks a swap that it takes back ``undone``,
  where it said ``kept`` and the old master.
- ``make eco`` (the routing ECO) now leaves its result as
  ``5_5_routed.odb`` and runs ``make setup-eco`` on it, so that the
  setup swaps no longer start from the router's database and drop the
  rerouted nets. Neither stage was run in this form.
- Whether ``replace_cell`` leaves the setup ECO's session stale was
  tried on run r21's routed database, with its parasitics. One session
  read timing, then swapped run r21's ten cells one at a time, reading
  hold at each cell's pins after its swap as the ECO's guard does.
  Another session made the ten swaps before any timing was read. After
  the swaps the two sessions agreed to 0.001 ps on hold at every pin of
  the ten cells and on the five worst setup and hold paths of each
  group. So the pin slacks that the guard reads and the paths that the
  ECO's search reads are current. ``report_worst_slack -max`` was not:
  it read -5,487.8 ps after one swap, where the paths read +3.5 ps. The
  ECO reads the parasitics again before its final report, which resets
  it, and the comment now gives that reason.

The same trial showed a weakness of the guard, which is not mended. It
reads hold at the pins of the cell that it has just swapped, and later
swaps of neighbouring cells can lower it again. In run r21 the flip-flop
``u_order_queues.g_queue[20].g_entry[0].done`` read 15.6 ps of hold
after its own swap and 10.7 ps after all ten, below the 15 ps margin
that the guard keeps, though still met.

4 Run r22
=========

Run r22 ran ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
of c95e9cc, the first version of the change, in 2 hours 28 minutes,
while other jobs loaded the machine. It repeated run r21's placement,
and its tree step wrote run r21's DEF with a third numbering of the same
nets. The rebuilt global-route database was the one that the trial had
made from runs r20 and r21, and the trial's route and run r22's, made an
hour apart under different loads, were the same database byte for byte.
Both logs read, pass by pass::

  [INFO DRT-0186] Done with 29894 vertical wires in 7 frboxes and 55127 horizontal wires in 5 frboxes.
  [INFO DRT-0199]   Number of violations = 20127.
  [INFO DRT-0199]   Number of violations = 2459.
  [INFO DRT-0199]   Number of violations = 1603.
  [INFO DRT-0199]   Number of violations = 68.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.

The setup ECO read +2.95 ps before its swaps and +15.21 ps after 15 of
them, with hold at +8.11 ps. The sign-off command ended as follows::

  FAIL  rebuilt      0 of 4 items passed, 1 s
  FAIL  routing      4 of 5 items passed, 492 s
        fail top_layer: 82 nets above M7: _01673_ on M8 at 78.224 84.836 um, _01812_ on M8 at 105.040 109.476 um, _15766_ on M8 at 78.608 82.676 um, _17118_ on M8 at 102.736 108.436 um, _22506_ on M8 at 100.368 89.556 um and 77 more
  SIGNOFF FAIL sanok_rcu (not signed off): 28 passed; failed: routing, rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed: setup at SS +15.2 ps, hold +24.1, +18.0 and
+8.1 ps in functional mode and +21.8, +18.0 and +8.1 ps in shift mode
at SS, TT and FF. ``rebuilt`` failed because the committed views were
still run r21's. The clock-tree script failed on one pin::

  FAIL  func TT link: clock slew at 617 tree pins, worst 60.3 ps at link_write_0/A, limit 60 at TT; clock pins worst 36.5 ps at u_d2d_rx.ls_wr_data[183]$_DFF_P_/CLK, 0 of 482 over; 1 tree pins over

The M8 wires come from the lost routing layers. The slew at
``link_write_0/A`` does not, as far as was seen: the net that drives it
(``link_write_root_net0``, from ``link_write_root_0`` to the four
``link_write`` buffers) uses M1 to M6 in both runs, and run r21's route
of it read 58.5 ps. It is a margin of 1.5 ps that one route keeps and
another does not. The second version of the change followed, and run
r22's database was not used further.

5 Run r23
=========

Run r23 ran ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
of 2b387c8, the second version of the change. Its tree step again wrote
run r21's DEF, and the rebuilt global-route database was the one that
runs r20, r21 and r22 give (MD5 75c81e6b...). That database was routed
twice: once as a trial, alone, from 17:08 to 18:02, and once in run r23
from 18:20, while other flows loaded the machine. The two
routed databases were identical byte for byte (MD5 a408c72f...), and
so were their logs pass by pass. Run r23's router took 58 minutes and
23.6 GB at 12 threads.

The router's passes read::

  [INFO DRT-0186] Done with 29894 vertical wires in 7 frboxes and 55127 horizontal wires in 5 frboxes.
  [INFO DRT-0199]   Number of violations = 20113.
  [INFO DRT-0199]   Number of violations = 2468.
  [INFO DRT-0199]   Number of violations = 1551.
  [INFO DRT-0199]   Number of violations = 79.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.

Track assignment agrees with run r22's, since it works inside the
guides, and the passes differ from run r22's from the first on, now
that M8 is closed to signals. The setup ECO read +0.89 ps before its
swaps and +17.36 ps after 22 of them, with hold at +8.11 ps.

The sign-off command ended as follows in ``make signoff``::

  FAIL  rebuilt      0 of 4 items passed, 1 s
  SIGNOFF FAIL sanok_rcu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views were still run r21's.
Every own script passed except the clock-tree script, which failed on
the pin that run r22 had failed on, by the same figure::

  FAIL  func TT link: clock slew at 617 tree pins, worst 60.3 ps at link_write_0/A, limit 60 at TT; clock pins worst 36.5 ps at u_d2d_rx.ls_wr_data[183]$_DFF_P_/CLK, 0 of 482 over; 1 tree pins over

The post-route stages (fill, the setup ECO, the final report and GDS)
were also run on the trial route, at 4 threads in another folder, and
gave run r23's final database byte for byte (MD5 efeef04f...). The
abstract of runs r22 and r23, whose routes differ, is the same file.
Run r23's views were then committed (54a9ecd), and ``signoff run
--record`` on run r23's database ended as follows (dd097ad)::

  PASS  rebuilt      4 of 4 items passed, 1 s
  SIGNOFF PASS sanok_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record

6 Results
=========

The following table compares the sign-off figures of runs r21, r22 and
r23. Slack is the sign-off command's, hold is the worst of both modes.

=================================  ==============  ==============  ==============
Figure                             r21             r22             r23
=================================  ==============  ==============  ==============
setup, func, SS                    +15.0 ps        +15.2 ps        +17.4 ps
setup ECO, before and swaps        -1.26 ps, 10    +2.95 ps, 15    +0.89 ps, 22
hold, SS / TT / FF                 +22.0 / +18.3   +21.8 / +18.0   +21.7 / +18.0
                                   / +6.6 ps       / +8.1 ps       / +8.1 ps
transmit output setup, SS          +33.7 ps        +31.4 ps        +31.4 ps
clock slew, tree pins, TT          58.5 ps         60.3 ps         60.3 ps
routing                            0, M2 to M7     82 nets on M8   0, M2 to M7
wire length                        429,248 um      429,256 um      429,305 um
IR drop, VSS                       1.477%          1.479%          1.479%
hold cells                         3.92%           3.91%           3.91%
SLVT share                         11.02%          11.03%          11.04%
=================================  ==============  ==============  ==============

7 What was not done
===================

- A second clean ``make signoff`` with run r23's views committed before
  it starts was not run. That a rebuild gives the committed views is
  shown by the repeated routes and by the post-route stages repeating on
  the trial route, not end to end.
- The clock slew at ``link_write_0/A`` misses by 0.3 ps. The root net
  of the four west write-clock leaves is 75.2 um long, mostly on M4, and
  the four BUFx24 inputs (2.5 fF each) are 43% of its 23.5 fF, all at
  its far end. A smaller leaf, BUFx10 with a 1.3 fF input, was tried at
  the tree step on run r23's placement. The placement estimate at that
  pin fell from 50.6 to 38.3 ps and the global-route estimate of the
  worst write leaf from 54.1 to 43.5 ps. The link tree's targets still
  held, with the latest write clock at FF 79.1 ps against the earliest
  receive flip-flop's 87.1 ps (85.6 ps before). But setup on the tree
  step's global route fell from -9.4 to -36.9 ps, which is not explained
  yet, so the change is not in the flow.
- Detailed routing at a thread count other than 12 was not tried.
- The command inside the tree step that numbers nets in a varying order
  was not found.

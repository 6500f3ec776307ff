=====================================================
Release 1.1: rerouted nets, and the clean run r28
=====================================================

Run r27e, the release 1.1 ECO on release 1.0.1's database, passed every
sign-off check but one goal: the command counted 184 nets rerouted
against at most 100, while the route step counted 32 existing nets
whose wires had changed. Its router also left 594 markers, one of them
on a rerouted ring clock net, which stopped the route step. This record
gives the cause of both, the change to the route step, its trial on the
same database (run r27f), and run r28, the clean ``make signoff`` of
the release and the ECO.

1 Cause
=======

The sign-off's ``frozen`` check writes the start and final databases as
DEF. Their ``NETS`` sections, compared net by net, differed on 232
existing nets. Twenty-three of them are nets that the change rewires
and nine the release nets that the route step found rerouted. The other
200 are all clock nets under a non-default rule (``CTS_NDR_*``, double
spacing at the default widths), whose paths are unchanged but whose
``TAPER`` marks are gone::

  release  NEW M2 TAPER ( 2187 85203 ) ( 2205 * )
  ECO      NEW M2 ( 2187 85203 ) ( 2205 * )

The marks were lost in the detailed route. The DEF of the route step's
input holds 2,298 lines with ``TAPER``, and that of its output 836, and
every one of the 203 nets under a non-default rule lost some. The
route step's own comparison reads the wire shapes, which the marks do
not change, so it did not see them.

The router's 594 remaining markers were all metal spacing on M1 and M2,
each between one of those clock nets and VDD, VSS or a cell, at the
tapered pin access of the release's wires. The router thus applied the
rule's double spacing where the release's wires use the default one.
Three of the nine release nets that it rerouted are such clock nets
(``clknet_0_ring_clk``, whose marker stopped the step, ``u_csr.ack_clk``
and ``u_probe.held_clk``). The sign-off routing and DRC checks, which
judge the layout's real rules, passed at every marker.

2 Change to the route step
==========================

The route step (5d7ba6e) now takes the non-default rule off every
release net for the route and sets it again after it. The rules keep the
default widths, so the router then judges the release's wires as they
are drawn. Before the route, each release net's wire is copied into a
scratch child block. After it, every release net whose shapes are
unchanged gets its copy back, so that its wire is the release's exactly,
marks included, and the child block is destroyed before the database is
written. A stub route that removed one net's wire on run r27's ECO
netlist gave a DEF that differs from the step's input on that net and
the two nets of the new flip-flop only. The nets of the change keep
their rules.

A release net that the router does move is routed under the default
rule, so near the change a new wire can pass a clock wire at single
spacing. The clock nets' spacing rule is a margin against coupling that
no sign-off check measures. In run r27f no clock net was moved: the
one clock net that the route step lists kept its shapes in another
order (section 4).

3 Trial on run r27e's ECO netlist (run r27f)
=============================================

The route step of 5d7ba6e ran on run r27e's ECO netlist at 8 threads::

  Release wires copied: 61630; non-default rules lifted for the route: 203
  Guides kept on 48 nets of the change and 310 release nets beside its cells, cleared on 61320
  [INFO DRT-0199]   Number of violations = 181.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  Detailed route: 21.2 min
  Release wires put back: 61623
  Release nets rerouted: 7 (0 of them not beside the change)
  Router markers left: 0, on nets of the change or rerouted: 0

The table below compares the route with run r27e's.

==================================  ==============  ==============
Figure                              Run r27e        Run r27f
==================================  ==============  ==============
Router markers after passes 0 to 3  783, 616, 608,  181, 14, 6, 0
                                    594
Detailed route                      55.8 min        21.2 min
Release nets rerouted (route step)  9               7
Existing nets whose DEF differs     232             30
from the release's
``TAPER`` lines in the routed DEF   836             2,298
==================================  ==============  ==============

The seven rerouted release nets are ``_00132_``, ``_01796_``,
``_08118_``, ``_32263_``, ``_44733_``, ``net9747`` and the ring node's
clock leaf ``clknet_2_1__leaf_u_ring_node.reply_clk``. Two of them
keep the release's shapes in another order (section 4). With the 23
rewired nets of the change, 30 existing nets have wires written anew.

The later steps ran through ``make join-off-checks``. The setup step
swapped nothing, the fill step kept all 64,894 release cells in place,
and every core chain holds 688. Every worst slack equals run r27e's and
the release's, and paths through the new cells keep at least 211.9 ps
of setup and 40.4 ps of hold (``eco_timing_final.rpt``)::

  final    SS  func   setup     15.4 ps (   0 below 15 ps)  hold     28.8 ps (   0 below 0 ps)  new cells: setup 211.9, hold 100.9
  final    TT  func   setup    113.8 ps (   0 below 15 ps)  hold     18.7 ps (   0 below 0 ps)  new cells: setup 422.8, hold 65.2
  final    FF  func   setup    154.1 ps (   0 below 15 ps)  hold      5.0 ps (   0 below 0 ps)  new cells: setup 525.5, hold 40.4
  final    SS  shift  setup   2882.0 ps (   0 below 15 ps)  hold     36.9 ps (   0 below 0 ps)  new cells: setup 6294.1, hold 100.9
  final    TT  shift  setup   2910.0 ps (   0 below 15 ps)  hold     22.6 ps (   0 below 0 ps)  new cells: setup 6432.2, hold 65.3
  final    FF  shift  setup   2922.6 ps (   0 below 15 ps)  hold      5.0 ps (   0 below 0 ps)  new cells: setup 6509.8, hold 40.4

The abstract equals run r27e's. The Liberty views differ from run
r27e's on about 3,000 of 24,480 lines each, by at most 1.81, 1.30 and
0.90 in the library's units at SS, TT and FF, and they replace those in
``views/eco``.

4 Sign-off of the trial
=======================

``make eco-design`` and ``make eco-signoff-checks`` ran on run r27f's
database with the views just written, so that ``rebuilt`` compared them
with themselves. The sign-off command ended::

  PASS  frozen       4 of 4 items passed, 234 s
  PASS  lvs          7 of 7 items passed, 324 s
  PASS  routing      5 of 5 items passed, 1203 s
  PASS  drc          3 of 3 items passed, 1680 s
  PASS  gatesim      24 of 24 items passed, 1773 s
  PASS  mutants      2 of 2 items passed, 1908 s
  FAIL  goals        10 of 11 items passed, 0 s
          fail pending/nets_rerouted: nothing fails under the pending row sanok_rcu_eco:goals:nets_rerouted: remove the row
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL sanok_rcu_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

The goal on rerouted nets now reads 53 (at most 100), with 25 cells
added and none moved, and the only failure is the pending row that the
miss had left, which was then removed. The 53 equal the 25 new nets
plus the 28 existing nets whose DEF segments differ as a set. Two more,
``_32263_`` and ``clknet_2_1__leaf_u_ring_node.reply_clk``, differ only
in the order of their segments. The route step compares shapes in
order, so it counted them as rerouted and did not put their release
wires back, although their shapes are the release's. The record check
found every main figure within 2% of run r27e's rows. The release
bench on the ECO netlist passed (bench 18 of 18).

5 Run r28: clean make signoff of the release and the ECO
========================================================

Run r28 was ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
with an empty build folder. The clone was taken at 2ead20f, whose ECO
route step was that of run r27e, and brought to dce94c2 while the
release's part ran: to 5d7ba6e (the route step of section 2) during
the tree step, and to 9a01ad2 (the views of run r27f and the removed
pending row) and dce94c2 (a paragraph of the release 1.1 integration
notes, in ``eco/join_off_doc.patch``) during detailed routing. The
commits between change only the ECO's route step, the ECO's committed
views, the ECO's row in ``signoff/pending``, the patch and documents.
None of them changes what the release's part builds or checks, and the
ECO's part started after the last one.

5.1 Release 1.0.1
-----------------

The release's part took 2 h 48 min, with detailed routing at 12
threads in 64 min (peak 23.3 GB) while run r27f's sign-off and a CI run
shared the machine. Its router went through the same marker counts as
run r27's (20,145, 2,437, 1,635, 32, 0), and its global-route, routed
and final databases and final netlist equal run r27's byte for byte.
Its views equal run r27's too, apart from the date line of each SPEF
file. The sign-off command ended::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sanok_rcu: 30 passed; not applicable: frozen, antenna, levels, faults

and every project script passed (``make signoff-checks: every check
passed``), with hold cells at 3.869% of the standard-cell area
(340.9 um2) and SLVT at 10.67% of cells, as in run r27.

5.2 Release 1.1
---------------

The ECO's part took 63 min: the resynthesis of the patched copy, the
cut points (five rounds of the proof, as in run r27e), the netlist step,
the route step, the steps after it and the sign-off with the project's
scripts. Its route step gave the same lines as run r27f's::

  Release wires copied: 61630; non-default rules lifted for the route: 203
  [INFO DRT-0199]   Number of violations = 181.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  Detailed route: 18.7 min
  Release wires put back: 61623
  Release nets rerouted: 7 (0 of them not beside the change)
  Router markers left: 0, on nets of the change or rerouted: 0

The routed and final ECO databases, the final netlist, the abstract and
the Liberty views equal run r27f's byte for byte, and the GDS and SPEF
files apart from their dates. The sign-off command ended::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 176 s
  PASS  routing      5 of 5 items passed, 401 s
  PASS  drc          3 of 3 items passed, 558 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sanok_rcu_eco: 31 passed; not applicable: antenna, levels, faults

with ``cells_added`` 25 (at most 40), ``cells_moved`` 0 and
``nets_rerouted`` 53 (at most 100). The release bench on the ECO netlist
passed (bench 18 of 18, gate simulation 24 of 24), and so did every
project script on the ECO database: scan shift 16 of 16 chains (14
core chains of 688), the reset simulation of the patched RTL, the
floorplan and scan check 6 of 6, SLVT 10.67% of cells, hold cells
3.869% of the standard-cell area (340.9 um2), the clock-tree report 31
of 31 and the port timing of the ECO's views. The run ended::

  make eco-signoff-checks: every check passed
  make signoff: release and ECO signed off

The table below compares the two releases in run r28, from the
sign-off command's report and, for the hold cells, the hold-cell
report.

======================================  ===============  ===============
Figure                                  Release 1.0.1    Release 1.1
======================================  ===============  ===============
Setup, functional, SS (ps)              +15.4            +15.4
Setup, functional, TT (ps)              +194.0           +190.4
Hold, functional, SS / TT / FF (ps)     +28.8 / +18.7    +28.8 / +18.7
                                        / +5.0           / +5.0
Hold, shift, SS / TT / FF (ps)          +28.8 / +18.7    +28.8 / +18.7
                                        / +5.0           / +5.0
Hold cells (um2, share)                 340.9, 3.869%    340.9, 3.869%
Cells added, moved                      none             25, 0
Nets rerouted                           none             53
Static IR drop, VDD / VSS               1.174% / 1.456%  1.174% / 1.456%
======================================  ===============  ===============

The setup at TT falls by 3.6 ps on the release's worst path at TT, from
the core reset synchroniser to the clock gate of slot 111, and the
synchroniser's output now also drives the new reset buffer. The
hold-cell area grows by 0.06 um2, the new flip-flop's one scan hold
cell.

6 Not done
==========

* The route step compares shapes in order, so two release nets that
  the router wrote back in another order count as rerouted and keep
  the router's copy (section 4). Comparing the shapes as a set would
  put back their release wires. It was not changed, because run r28
  was then already running with this step.
* Run r28's clone was brought forward during the run (section 5), so
  no single commit was checked out from the start of a run to its end.
  The release's databases and views are byte for byte those of run
  r27 at 588d90a.
* The bench cases that the review of the change leaves open (rows D1,
  D2, D6, D7, D9 and D11 of the design review) were not added.

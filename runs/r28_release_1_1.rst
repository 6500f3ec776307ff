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
rule's double spacing where the release's wires use the default one,
and in its worker regions it rerouted clock nets to clear those
markers. ``clknet_0_ring_clk``, whose marker stopped the step, was one
of them. The sign-off routing and DRC checks, which judge the layout's
real rules, passed at every marker.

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
no sign-off check measures. One clock net was moved in run r27f
(section 3).

3 Trial on run r27's ECO netlist (run r27f)
============================================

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
r27e's in the fifth digit of some arcs, and they replace those in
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
found every main figure within 2% of run r27e's rows. The release bench on the ECO
netlist passed (bench 18 of 18).

==================
Sanok-RCU releases
==================

1 Releases
==========

The block has had four releases. The following table names the run
that signed off each, its commit and the records that give its runs.

=======  ===============  ===========================  ========================  ==============================
Release  Signed off by    Commit                       Committed views           Records
=======  ===============  ===========================  ========================  ==============================
1.0      run r21          bbd3434                      none, replaced by 1.0.1   ``r20_release_run.rst``
1.0.1    run r27, and     588d90a                      ``views/``, from run r26  ``r27_release_1_0_1.rst``
         again run r28                                 (fa9bc54)
1.1      run r28          2ead20f, brought to dce94c2  none, replaced by 1.2     ``r27_join_off_eco.rst``,
                          during the run                                         ``r28_release_1_1.rst``
1.2      run r30          736d5a5                      ``views/``, from run r29  ``r29_clock_slew_rule.rst``
                                                       (736d5a5)
1.2 ECO  run r30          736d5a5                      ``views/eco/``, from run  ``r29_clock_slew_rule.rst``
                                                       r29's ECO (736d5a5)
=======  ===============  ===========================  ========================  ==============================

Release 1.0.1 replaced release 1.0, and release 1.2 replaces releases
1.0.1 and 1.1 (section 4). The ECO of release 1.1 is made again on
release 1.2's routed database, so both are current and the second is
built from the first.

Run r30 was ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
of 736d5a5 with an empty build folder, and nothing was pulled into the
clone until it ended. It built release 1.2 and then its ECO, and ended
``make signoff: release and ECO signed off`` after 2 h 55 min. Its
verdicts are given in the following table.

=======  ========================================  ==================================================  ===================================
Release  Database                                  Sign-off command                                    Project scripts
=======  ========================================  ==================================================  ===================================
1.2      ``build/sanok_rcu/results/6_final.odb``   ``SIGNOFF PASS sanok_rcu: 30 passed``, ``rebuilt``  ``make signoff-checks: every check
                                                   4 of 4 against the views committed in 736d5a5       passed``
1.2 ECO  ``build/eco/results/6_final.odb``         ``SIGNOFF PASS sanok_rcu_eco: 31 passed``,          ``make eco-signoff-checks: every
                                                   ``rebuilt`` 4 of 4 against the views committed in   check passed``
                                                   736d5a5, 25 cells added, 0 moved, 50 nets rerouted
=======  ========================================  ==================================================  ===================================

Run r28 signed off releases 1.0.1 and 1.1, which release 1.2 replaces.
It was ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
with an empty build folder. It built release 1.0.1 and then the release
1.1 ECO on its database, and ended ``make signoff: release and ECO
signed off`` after 3 h 52 min. The clone was taken at 2ead20f and
brought to dce94c2 while the release's part ran, before the ECO's part
started. The commits between change only the ECO's route step, the
ECO's committed views, the ECO's pending row and document patch, and
other documents, so none of them changes what the release's part builds
or checks (record r28, section 5).

The verdicts of run r28 are given in the following table.

=======  ========================================  ==================================================  ===================================
Release  Database                                  Sign-off command                                    Project scripts
=======  ========================================  ==================================================  ===================================
1.0.1    ``build/sanok_rcu/results/6_final.odb``   ``SIGNOFF PASS sanok_rcu: 30 passed``, ``rebuilt``  ``make signoff-checks: every check
                                                   4 of 4 against the views committed in fa9bc54       passed``
1.1      ``build/eco/results/6_final.odb``         ``SIGNOFF PASS sanok_rcu_eco: 31 passed``,          ``make eco-signoff-checks: every
                                                   ``rebuilt`` 4 of 4 against the views committed in   check passed``
                                                   9a01ad2 (run r27f), 25 cells added, 0 moved, 53
                                                   nets rerouted
=======  ========================================  ==================================================  ===================================

2 Release 1.0.1
===============

Release 1.0.1 was first signed off by run r27, a clean ``make signoff``
of commit 588d90a. Run r28 built the same global-route, routed and final
databases byte for byte, and the same views apart from the date line of
each SPEF. Run r26 (01e7a22, from run r24's placement) gave the same
final database as both, so figures that name run r26 are also the
release's. The README's layout picture is drawn from run r26's
database.

The flow of release 1.0.1 differs from that of release 1.0 in four
changes:

* the global-route database is rebuilt from its DEF before detailed
  routing, so that a rebuild repeats the route (section 5),
* the abstract obstructs the occupied layers whole,
* the write-clock leaves of the link tree are lighter (cdbf616),
* a repeater drives each long scan clock leg (01e7a22).

The last two fixed the clock-slew misses of runs r23 and r24 (record
r24).

3 Release 1.1
=============

Release 1.1 adds the ``CONTROL`` register at address 0x04, whose bit
``JOIN_OFF`` turns joins off. It is a functional ECO on release 1.0.1's
routed database, and the release's RTL, scripts and database are left as
they are. The patches to the RTL, testbench, models and documents are in
``eco/``, and ``make eco-tree`` applies them to a copy of the tree.

The ECO is built by the make targets in the following table, which
``make signoff`` runs after the release's own checks.

.. list-table:: Release 1.1 targets
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make eco-tree``
     - a copy of the tracked files with the patches in ``eco/`` applied,
       in ``build/eco/tree``
   * - ``make eco-probe-points``
     - the cut points of the ``JOIN_OFF`` gating in stage P, found by
       function in a final netlist (``ECO_NETLIST``, the flow's
       ``6_final.v`` by default) and proven against the patched RTL,
       into ``build/eco/probe_points.tcl``. It fails when the proof
       fails. The result is four inserted gates, none after the
       bank-word compare.
   * - ``make eco-synth``
     - the patched copy synthesised with the release's settings into
       ``build/eco/synth``, for the ECO's equivalence check
   * - ``make eco-design``
     - the patched copy's design description in
       ``build/eco/design.json``, with its paths led into the copy and
       the three release 1.1 bench runs in place of three release runs
   * - ``make join-off-eco``
     - the ECO stage on the release's final database in
       ``build/sanok_rcu/results``, into ``build/eco``: cut points from
       its netlist, netlist change and placement, detailed route of the
       new branches, extraction, timing, setup swaps, fill, the flow SDC
       on the ECO netlist, and the final stage with GDS, views and
       checks. Each step is also a target of its own
       (``join-off-netlist``, ``join-off-route`` and so on).
   * - ``make eco-signoff-checks``
     - ``signoff run signoff/sanok_rcu_eco.toml`` and every project
       script on the ECO database ``build/eco/results/6_final.odb``,
       with the reset simulation on the patched RTL and on that
       database, both checking the ``JOIN_OFF`` flip-flop

The ECO stage adds 25 cells in free sites without moving a release
cell, and stitches the new flip-flop into the core chain of 687 so that
every core chain holds 688. It routes only the change and the release
nets beside its cells, keeping every other net's wires.

Run r28's release 1.1 databases and views equal those of run r27f,
which ran the same ECO stage on run r27's database, apart from the dates
in the GDS and SPEF headers. The following table compares the two
releases in run r28, from the sign-off command and the project's
scripts.

==================================  ===================================  ===================================
Figure                              Release 1.0.1                        Release 1.1
==================================  ===================================  ===================================
Setup at SS, functional             +15.4 ps                             +15.4 ps, no setup repair needed
Setup at TT, functional             +194.0 ps                            +190.4 ps (core reset synchroniser
                                                                         to a slot gate)
Hold, functional, SS / TT / FF      +28.8 / +18.7 / +5.0 ps              +28.8 / +18.7 / +5.0 ps
Hold, shift, SS / TT / FF           +28.8 / +18.7 / +5.0 ps              +28.8 / +18.7 / +5.0 ps
Hold-cell area                      3.87%, 340.9 of 8,810.7 um2          3.87%, 340.9 of 8,813.2 um2
Hold cells by cause (um2)           D2D ports 54.5, crossings 0, macro   the same, with one scan hold cell
                                    pins 9.8, scan chains 246.6, other   more (``hold_scan_join_off``) in
                                    outputs 10.0, other inputs 9.8,      the 246.6 um2 of scan chains
                                    within one domain 10.2
Cells added, moved                  none                                 25 added, 0 moved
Nets rerouted                       none                                 53 by the sign-off count (at most
                                                                         100): 25 new nets, 23 rewired, 5
                                                                         release nets moved by the router
Detailed route                      64 min at 12 threads, 0 markers      18.7 min at 8 threads, 0 markers
Core scan chains                    13 of 688, one of 687                14 of 688
Static IR drop, VDD / VSS           1.174% / 1.456%                      1.174% / 1.456%
==================================  ===================================  ===================================

4 Release 1.2
=============

Release 1.2 is release 1.0.1 with its clock trees built to the clock
slew limit of 60 ps at SS as well as at TT and FF. Release 1.0.1 met the
limit at TT, where the locked limits set it, and read 84.8 ps at SS on
its core tree and 68.2 ps on its scan clock legs. The tree step's slew
rule (``CLOCK_TREE_RULE = slew``, the default) sizes clock gates and
macro clock buffers by their own slew at SS and gives ``scan_clk`` one
buffer at its port, and both modes' constraints state the limit
(specification, section 8.4). The RTL, synthesis, floorplan and
placement are release 1.0.1's, and the placed database is the same byte
for byte. Record r29 gives the cause and the rule.

Run r29 tried the rule from release 1.0.1's placement, and its views
were committed in 736d5a5. Run r30, the clean ``make signoff`` of that
commit, built the same global-route, routed and final databases byte for
byte and the same views, apart from the date line of each SPEF. The ECO
of release 1.1 was made again on the new database by the same stage,
with its configuration, ``[frozen]`` table and targets unchanged. The
following table compares release 1.2 with release 1.0.1, from the
sign-off command and the project's scripts.

==================================  ===================================  ===================================
Figure                              Release 1.0.1 (run r28)              Release 1.2 (runs r29 and r30)
==================================  ===================================  ===================================
Clock slew at SS, every tree pin    84.8 ps, 364 core pins over; scan    58.0 ps, none over; scan clock legs
                                    clock legs 68.2 ps, 3 over           38.2 ps
Clock slew at TT and FF             56.4 and 58.8 ps                     55.0 and 57.5 ps
Setup at SS, functional             +15.4 ps                             +12.4 ps
Hold, functional, SS / TT / FF      +28.8 / +18.7 / +5.0 ps              +29.9 / +18.0 / +7.5 ps
Hold, shift, SS / TT / FF           +28.8 / +18.7 / +5.0 ps              +29.9 / +18.0 / +7.0 ps
Core insertion and skew at SS       328.9 and 63.5 ps                    330.4 and 62.9 ps
Macro clock lead at SS              26.6 ps (core), 20.3 ps (link)       24.5 ps (core), 22.3 ps (link)
Hold-cell area                      3.87%, 340.9 of 8,810.7 um2          3.86%, 339.9 of 8,815.6 um2
SLVT share                          10.67% of 61,341 cells               10.63% of 61,359 cells
Static IR drop, VDD / VSS           1.174% / 1.456%                      1.176% / 1.459%
Clock power (sign-off)              8.77 mW of 97.9 mW                   8.89 mW of 98.0 mW
Detailed route                      0 violations after pass 5, 64 min    0 violations after pass 16, 46 min
ECO cells added, moved              25, 0                                25, 0
ECO nets rerouted                   53                                   50
==================================  ===================================  ===================================

Release 1.1.1 adds bench cases only, for the review rows D1, D2, D6,
D7, D9 and D11 of the release 1.1 change: four extra runs of the ECO's
bench, the ``JOIN_OFF`` flip-flop in the four-state reset simulation on
the patched RTL and on the ECO database, and a pipeline model that
reaches a link reset with the bit set. The RTL, database and views are
those of the ECO, and CI now runs the patched copy's design and bench
checks. Release 1.1's own database reads 84.8 ps of clock slew at SS,
which the constraints now forbid, so the new bench was signed off on
release 1.2's ECO database, run r29's: ``make eco-signoff-checks`` at
20ba309 ended ``SIGNOFF PASS sanok_rcu_eco: 31 passed`` and ``make
eco-signoff-checks: every check passed`` (run r31), with coverage at
100% of lines and branches and mutants at 29 of 30 and 20 of 20.

5 Repeatability and run times
=============================

A clean run repeats the release exactly. Two clean runs of release 1.0
routed differently (runs r20 and r21), because the detailed router takes
nets in database order and the tree step numbers the nets that it
creates in an order that varies from run to run. ``make grt`` rebuilds
the global-route database from its DEF before detailed routing, so the
router always reads one order. Runs r26, r27 and r28 had different
tree-step databases and the same global-route database, and their routed
and final databases and views came out the same byte for byte, under
different loads of the machine. Record r22 gives the earlier pairs.

Detailed routing is pinned to 12 threads, the ECO's route to 8, and
every other stage to 8. Other thread counts were not tried. The LEF
abstract obstructs the layers that the block uses over the whole layout,
so it does not follow the routing.

Run r30 repeated runs r29 and r29's ECO in the same way, so release
1.2's databases and views have been built twice with the same result.

The run times of runs r28 and r30 are given in the following table.
Other jobs loaded the machine for run r28's first two hours and for run
r30's first hour and a half.

=========================================  ============  ===============  ===========================
Part                                       Time          Threads          Note
=========================================  ============  ===============  ===========================
release 1.0.1, with sign-off and checks    2 h 48 min    8, 12 for        detailed routing 64 min,
                                                         detailed route   23.3 GB at most
release 1.1 resynthesis, ECO stage,        63 min        8                ECO route 18.7 min
sign-off and checks
whole ``make signoff``                     3 h 52 min    as above
release 1.2, with sign-off and checks      1 h 57 min    8, 12 for        run r30, detailed routing
                                                         detailed route   46 min, 23.5 GB at most
release 1.2 ECO, with resynthesis,         58 min        8                run r30, ECO route 16.0 min
sign-off and checks
whole ``make signoff`` of release 1.2      2 h 55 min    as above         run r30
=========================================  ============  ===============  ===========================

CI ran for 17 to 40 minutes at 3 to 8 threads, and for 27 minutes at 6
threads at 20ba309 with the ECO's design and bench checks added.

6 RTL freeze
============

The RTL and the testbench's checks are frozen from commit dcb1c19 (RTL)
and 951496c (testbench), as recorded in run r06. The first full pass
(run r06) called for no RTL change. Its setup misses came mostly from
the clock trees' skew and from the link domain's placement, and its hold
misses from the link tree's insertion delay. The logic part of the worst
core paths was the popped completion slot's fan-out to the 128-way slot
lookups, which was the first RTL candidate if the trees alone did not
close them. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

The changes made since are given in the following table. The bench
passed every change with the same rates.

=================  =====================================  ==============================================
Commit             Miss that called for it                Change
=================  =====================================  ==============================================
055918f            run r09, setup -109.5 ps from the      the done flags take the pushed slot's state
                   joined slot to the 320 order-queue     without the join and serve decodes
                   done flags
48925e8, 89218dc   run r11, setup -95.2 ps on the loop    each queue's head-ready flag is a register,
                   from each queue's count through the    the grant selects between next values formed
                   arbiter's grant back to the counts     before it, and no clock-gate enable depends
                                                          on it
db0d09b            run r15, setup -154.5 ps on the head   the sweep chooses its queue by a one-hot turn
                   sweep's select
4844fec            run r15, setup -85.8 ps from the       the flags read only the queue's registers
                   completion slot to the head-ready
                   flags
3d32f61            run r17, setup -21.0 ps from the       the lookups run in the pop cycle on the FIFO's
                   popped completion slot through the     read data and are registered with the slot
                   128-way slot lookups to the probe's
                   live bits
=================  =====================================  ==============================================

With 48925e8 and 89218dc, a completion of the head is flagged one cycle
after its done flag, so the return latency is 2 link plus 8 core cycles
at most. That change was read against the requirements, and the review
table keeps four findings on the specification's text (R1 to R4).

7 Routing ECO removed
=====================

The routing ECO stage (``make eco``, with ``flow/eco_route.tcl``)
rerouted the nets that the router left in violations, on the router's
database kept as ``5_4_routed.odb``, and then ran the setup ECO on the
result. It did not converge on run r11's database (run r13, record r13)
and was not part of ``make route``. Since 73adc59
the router runs its passes until no violation is left, and the routers
of runs r19 to r26 left none. The stage's hand-over to the setup ECO
(record r22) was never run.

The target, its variables and its script were removed after release
1.1. ``make -n signoff`` printed the same commands before and after the
removal, so neither release's build or checks changed.

=========================================================
Runs r29 to r31: clock trees built to 60 ps slew at SS
=========================================================

Release 1.0.1 met the clock slew limit of 60 ps at TT, where the locked
limits set it, but not at SS, where the requirements ask the tree to be
built to meet it. At SS its core tree read 84.8 ps at 364 of 13,229 tree
pins and its scan clock legs 68.2 ps at 3 of 24 (runs r26 to r28). This
record gives the cause, the rule that the tree step now follows, the
trial of that rule (run r29), the clean run of one commit (run r30) and
the ECO's sign-off with the release 1.1.1 bench (run r31).

1 Cause
=======

The over-limit pins of run r28's final database were listed at SS by
driving net, with each driver's load from the routed SPEF, and compared
with the tree step's own SS estimate of the same net (placement
parasitics, clock wires at M5's values, as the step judges them). The
clock-tree script now prints the same list. 48 nets had a pin over
60 ps, each in one of the classes in the following table.

=======================  ====  =====  =========  ========  ==========  ==========
Driver                   Nets  Loads  Load (fF)  Wire      Routed      Estimate
                                                 (um)      (ps)        (ps)
=======================  ====  =====  =========  ========  ==========  ==========
``ICGx1`` (RVT), 6       19    6      3.8-4.4    6-10      60.3-69.1   59.1-69.5
flip-flops
``ICGx2``, 14            13    14     10.8-13.0  24-34     60.1-71.7   57.3-69.5
flip-flops
``ICGx2``, 4 leaf        3     4      10.9-11.3  12-16     60.5-62.6   63.3-66.1
buffers
macro clock buffer       12    1      25.3-25.5  3-4       82.7-84.8   83.0-84.2
(``BUFx4f``)
``scan_clk`` port        1     3      12.9       51        68.2        77.7
=======================  ====  =====  =========  ========  ==========  ==========

No leaf or trunk buffer was over. Every over-limit net was already over
at the tree step's own estimate, and over all 608 gate nets the routed
slew differed from that estimate by -10.4 to +4.6 ps. The gap from the
placement estimate to the routed wires, which the tree step's 10 ps
margin is there for, was therefore not the cause. The cause was that
the tree plan held only buffers to its 50 ps rule.

* Clock gates were sized by arrival alone. A group of eight flip-flops
  or fewer kept its ``ICGx1`` from synthesis, an RVT cell that takes
  3.1 fF at 50 ps (section 2), and six flip-flops with their wire are
  about 4 fF. Larger groups got an ``ICGx3``, which the arrival sizing
  then weakened to ``ICGx2`` where the group landed early.
* The macro clock buffer was chosen for its delay. The buffer rule
  judged only ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` drivers, and only
  at their loads. A macro clock pin's library measures slew from 20 to
  80% where the cells measure it from 10 to 90%, so the pin read about
  64 ps while the buffer's own output read 84.8 ps.
* ``scan_clk``'s root buffer had been copied twice against slew, and
  the copies were placed beside it, so the port's driving cell (a
  ``BUFx4`` in both modes' constraints) took three loads 51 um away.

2 Rule
======

Each driver's largest load at 50 ps at SS was taken from the SS Liberty
tables at 50 ps of input slew. The specification (section 8.4) gives the
table: ``ICGx1`` 3.1 fF (RVT) and 4.6 fF (SLVT), ``ICGx2`` 9.1 fF,
``ICGx3`` 13.4 fF, ``ICGx4`` 17.6 fF, ``ICGx5`` 21.3 fF, ``BUFx4f``
15.4 fF and ``BUFx12f`` 41.9 fF (LVT), and the ports' ``BUFx4`` 11.3 fF.
A group of 16 flip-flops within 30 um, the largest that a gate drives
itself, is about 14 fF and needs at least an ``ICGx4``. The 50 ps target
at the estimate and the group rule stay as they were. The tree step
(``flow/clock_queries.tcl``, ``flow/core_tree.tcl``,
``flow/post_cts.tcl``) now does the following under
``CLOCK_TREE_RULE = slew``.

* The slew rule judges each driver's output pin as well as its loads,
  and clock gates climb from ``ICGx1`` (RVT) through ``ICGx1`` to
  ``ICGx5`` (SLVT) until they meet it. The size that a gate reaches is
  a floor for the arrival sizing, which runs the rule again after each
  of its rounds.
* Macro clock pins get a ``BUFx12f`` (LVT) in place of the ``BUFx4f``.
* ``scan_clk`` drives one ``BUFx12f`` placed at its port, which drives
  the root buffer and its copies.

The value ``release`` of ``CLOCK_TREE_RULE`` builds release 1.0.1's
tree. Both modes' constraints now state the limit
(``set_max_transition -clock_path 60``). The installed timer ignores
clock-path limits: on run r30's database at SS a 1 ps clock-path limit
on every clock gave no violator, while a 1 ps data-path limit flagged
the data pins. The sign-off command's electrical check therefore does
not judge the clock paths against it, and the project's clock-tree
script, which the requirements name for this, is the check. The flow
SDC sources the functional one, and synthesis to global routing with
the new constraints gave run r29's global-route database byte for byte
(section 3), so the constraint changes nothing that the flow builds.

3 Run r29
=========

Run r29 was the slew rule from release 1.0.1's placement, which is the
same database byte for byte as every clean run's, on the head 1d38351
with ``CLOCK_TREE_RULE=slew``: ``make cts grt route final views`` and
then ``make signoff-checks``, and ``make join-off-eco`` on its final
database. At the tree step, no clock net read over 50 ps at SS on the
step's own estimate (release 1.0.1's tree step: 132 nets over 50 ps, 46
over 60 ps). The slew rule upsized 61 drivers in its first round
(release 1.0.1's rule: 7 buffers), and 74 more after the arrival
sizing's first round::

  Clock drivers against slew, round 0: 61 drivers upsized, 0 copied, 0 gates at their largest size
  Core gate sizes, round 0: mean 299.1 ps, 254.2 to 332.3 ps at SS, 140 gates resized
  Clock drivers against slew, round 0: 74 drivers upsized, 2 copied, 0 gates at their largest size
  Scan clock port: 3 loads behind scan_port_buffer_0

Global routing had no overflow and repaired setup to +21.0 ps (release
1.0.1: +24.6 ps), and the router reached 0 violations in 41 minutes.
A session of its own on the global-route database, with the flow's
layer adjustments and global-route parasitics, read 42 clock nets over
50 ps at SS and two over 60 ps, both slot-table gates that drive leaf
buffers (``g_slot[118]`` at 61.5 ps and ``g_slot[44]`` at 60.9 ps). Since
the same kind of net had routed below its estimate in release 1.0.1, the
run went on, and they routed at 49.7 and 36.8 ps. That session read
``clock_copy_net1`` at 58.0 ps, as it routed. Skew was not measured at
global routing.
A second build from synthesis to global routing, with the constraints
that state the clock-path limit, gave release 1.0.1's placed database
and run r29's global-route database byte for byte.
The constraints of both modes stated the clock-path limit from routing
on. The sign-off command passed every check except ``rebuilt``, since
the committed views were still release 1.0.1's, and the same check with
run r29's views committed then passed::

  SIGNOFF FAIL sanok_rcu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
  PASS  rebuilt      4 of 4 items passed, 1 s

Every project script passed, the clock-tree script with 45 items at SS,
TT and FF in both modes::

  PASS  func SS core: clock slew at 13237 tree pins, worst 58.0 ps at clkbuf_leaf_21_core_clk_regs/A, limit 60; clock pins worst 51.5 ps at u_order_queues.g_queue[7].read_pointer[0]$_SDFFE_PN0P_/CLK, 0 of 9643 over
  PASS  shift SS scan: clock slew at 26 tree pins, worst 38.2 ps at clkbuf_0_scan_clk/A, limit 60
  PASS  45 items passed, 0 failed

Run r29's figures against release 1.0.1's (run r28) are given in the
following table. Clock power is the sign-off command's clock group at
the workload's activity.

===================================  ================  ================
Item                                 Release 1.0.1     Run r29
===================================  ================  ================
clock slew, SS, core tree            84.8 ps, 364      58.0 ps, 0 over
                                     over
clock slew, SS, scan clock legs      68.2 ps, 3 over   38.2 ps
clock slew, TT and FF, worst tree    56.4, 58.8 ps     55.0, 57.5 ps
core insertion at SS, limit 350      328.9 ps          330.4 ps
core skew at SS, limit 80            63.5 ps           62.9 ps
macro clock lead at SS, limit 35     26.6 ps           24.5 ps
link insertion at SS, under 150      147.4 ps          147.3 ps
write clocks against receive (SS)    127.2 / 134.2 ps  125.0 / 135.0 ps
setup at SS (sign-off)               +15.4 ps          +12.4 ps
hold at SS, TT, FF (functional)      +28.8, +18.7,     +29.9, +18.0,
                                     +5.0 ps           +7.5 ps
hold at FF (shift)                   +5.0 ps           +7.0 ps
hold cells, limit 8%                 3.87%             3.86%
SLVT share, limit 28%                10.67%            10.63%
IR drop, worst rail, limit 2%        1.456%            1.459%
clock power                          8.77 mW           8.89 mW
clock gates x1 (RVT), x1, x2, x3,    94, 0, 98, 356,   68, 33, 9, 425,
x4, x5                               10, 50            20, 53
===================================  ================  ================

The worst tree pin at SS is now the input of a tree-builder leaf behind
``clock_copy_1`` (a ``BUFx24`` with eight loads on 37.8 fF and 64.7 um
of wire), which read the same 58.0 ps in release 1.0.1. The tree step's
estimate gave that net 36.3 ps at SS, so its routed slew came 21.7 ps
above it. The link tree's ``link_trunk_net1`` came 10.4 ps above the
estimate at SS and 12.5 ps at FF, where it reads 57.5 ps. The 10 ps
margin of the rule therefore holds for gate nets, which read at most
4.6 ps above the estimate, but not for long buffer nets, which keep 2.0
and 2.5 ps of margin only (design review, row S1).

The ECO stage of release 1.1 on run r29's database found and proved
four cut points, and its route step rerouted two release nets and left
no router marker. Its sign-off is given with run r30's in section 4.

4 Run r30
=========

Run r30 was ``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone
of 736d5a5 with an empty build folder, and nothing was pulled into the
clone until it ended. Its placed database equals release 1.0.1's, and
its global-route, routed and final databases equal run r29's, byte for
byte. Its views equal those committed from run r29, apart from the date
line of each SPEF. The release's part ended::

  SIGNOFF PASS sanok_rcu: 30 passed; not applicable: frozen, antenna, levels, faults
  make signoff-checks: every check passed

The ECO's part found the same four cut points, and its route step
rerouted the same two release nets (``_00132_`` and ``_44733_``, neither
a clock net) with no router marker left. Its netlist, routed and final
databases equal those of run r29's ECO byte for byte, and so do its
views, apart from the date line of each SPEF. It ended::

  SIGNOFF PASS sanok_rcu_eco: 31 passed; not applicable: antenna, levels, faults
  make eco-signoff-checks: every check passed
  make signoff: release and ECO signed off

The ECO added 25 cells, moved none and rerouted 50 nets by the sign-off
count (release 1.1: 53), and kept every slack of the release: setup
+12.4 ps at SS, hold +7.5 ps at FF in both modes. Every project script
passed on its database, the clock-tree script with 45 items and 58.0 ps
worst at SS. The run took 2 h 55 min: 1 h 57 min for the release with
its sign-off and checks (detailed routing 46 min at 12 threads, 23.5 GB
at most) and 58 min for the ECO (its route 16.0 min). CI
(``.ci/run`` on a clean clone with an empty home folder, 6 threads)
passed 9 of 9 at 20ba309 in 27 min.

5 Release 1.1.1 bench (run r31)
===============================

The review of the release 1.1 change left bench cases open (rows D1,
D2, D6, D7, D9 and D11). Four extra runs of the ECO's bench, the
``JOIN_OFF`` flip-flop in the reset simulation and a pipeline model that
reaches a link reset with the bit set now cover them (design review,
rows D1 to D11). They change no RTL and no layout. Release 1.1's own
database reads 84.8 ps of clock slew at SS, which both modes'
constraints now forbid, so run r31 ran ``make eco-signoff-checks`` at
20ba309 on run r29's ECO database, which is the database that run r30's
ECO part builds::

  SIGNOFF PASS sanok_rcu_eco: 31 passed; not applicable: antenna, levels, faults
  make eco-signoff-checks: every check passed

Coverage stayed at 100% of lines and branches, and the benches caught 29
of 30 mutants and 20 of 20 in control logic, with the same survivor as
before. Run r30 itself ran the ECO's sign-off with release 1.1's bench,
since its commit is older than the new runs.

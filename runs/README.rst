==========================
Sanok-RCU runs
==========================

1 Runs
======

The table below lists the flow runs that decided something. Slack is
setup at SS with 5% OCV, the specification's uncertainty and placement
parasitics, from the sign-off func SDC, unless the row says otherwise.
Hold, overflow and DRC have no figure before a clock tree and routing
exist.

====  =====================  =========  ===========  ===========  ========  =====  ========  ======  ==============
Run   Source                 Stage      clk_core     clk_core     clk_d2d   Hold   Overflow  DRC     Cells / util.
                                        WNS (ps)     TNS (ps)     WNS (ps)  (ps)
====  =====================  =========  ===========  ===========  ========  =====  ========  ======  ==============
r01   RTL before a0f9219,    synthesis  none         none         none      none   none      none    45,757 cells,
      depth 8                                                                                        42,085 logic
r02   5c5af83, depth 8       placement  -12.0        -185.5       +168.5    none   none      none    51,014 placed,
                                                                                                     57%
r03   5e65841 with depth 10  placement  -122.8       -45,553      none      none   none      none    51,878 synth
                                        (flow)       (flow)
r04   dcb1c19                placement  -2.7         -26.7        met       none   none      none    54,159 placed,
                                                                                                     56%
r05   99cdf0c, 592c146       detailed   -152.7       -41,836      (in WNS)  -15.7  0         27,876  8,538 hold
                             routing,   (flow, GRT)  (flow, GRT)                             pass 0  cells
                             stopped
r06   5bb3da7                detailed   -54.2        -13,872      -94.6     +13.5  0         29      8,127 hold
                             routing,   (flow)       (flow, all)  (flow)                     pass 6  cells
                             killed
r07   05f4338, r06's global  detailed   as r06       as r06       as r06    as     0         29      as r06
      routing                routing,                                       r06              pass 6
                             stopped
r08   75a95a7                global     -130.7       -44,054      (in WNS)  +13.9  0         none    8,014 hold
                             routing    (flow, GRT)  (flow, GRT)                                     cells
r09   0aec357, r08's         sign-off   -109.5       -45,200      (in WNS)  -30.5  0         29      7,948 hold
      placement              (GDS,      (sign-off)   (sign-off)             shift            router  cells
                             views)                                         FF               0 DRC
r10   8cf0ba7, r09's         clock      -69.1        -19,355      (in WNS)  +15.0  none      none    7,586 hold
      placement              tree       (flow, all)  (flow, all)                                     cells
r11   805322c, then          sign-off   -95.2        -11,930      (in WNS)  -16.4  0         29      7,748 hold
      988ba8f from the       (make      (sign-off)   (sign-off)             shift            router  cells
      tree step              signoff)                                       FF               0 DRC
r12   c888646, r11's         clock      -8.2         -25.1        (in WNS)  -33.1  none      none    none
      placement              tree       (flow, all)  (flow, all)
r13   567bb16, r11's         routing    as r11       as r11       as r11    as     none      16,168  as r11
      routed database        ECO,                                           r11              at 80%
                             stopped                                                         pass 0
r14   a2f9bf0 and one fix    clock      -62.4        -9,330       (in WNS)  +14.8  0         none    379.2 um2
      each, r11's            tree and   (flow, GRT,  (flow, GRT,            shift                    hold at the
      placement              global     estimate     estimate               FF                       tree step
                             routing    fix)         fix)                   est.                     (scan fix)
r15   ed83e6e, then          sign-off   -154.5       -5,666       (in WNS)  +3.5   0         0       5,037 hold
      faaaa01 from the       (make      (sign-off)   (sign-off)             FF               router  cells
      tree step              signoff)                                                        0 DRC
r16   4844fec, then          clock      none         none         none      none   none      none    stopped on
      a23ce1d from the       tree                                                                    DPL-0033
      tree step
r17   f2ab507, then          sign-off   -21.0        -466         (in WNS)  +7.7   0         7       340.8 um2
      908a0d6 from the       timing,    (sign-off)   (sign-off)             FF               router  hold cells
      tree step              routing                                                         4 read  at GRT
r18   dddbb4b                clock      none         none         none      none   none      none    stopped for
                             tree                                                                    the trials
r19   3d32f61, then          sign-off   +1.1         0            +34.7     +7.2   0         0       345.2 um2
      95e4c18 from the       (make      (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
      tree step, 73adc59     signoff)                             off)                       0 DRC   3.92%
      from routing
r20   747bbc9, then the      sign-off   -1.1, then   -1.1, then   +34.2     +6.9   0         0       345.2 um2
      setup ECO at 1e47655   (make      +15.4 after  0 after the  (sign-    FF               router  hold cells,
      on its routed          signoff)   the ECO      ECO          off)                       0 DRC   3.92%
      database                          (sign-off)   (sign-off)
r21   3853cdf, 1e47655       sign-off   +15.0        0            +33.7     +6.6   0         0       345.2 um2
      from the tree step     (release   (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
                             run)                                 off)                       0 DRC   3.92%
r22   c95e9cc                sign-off   +15.2        0            +31.4     +8.1   0         0       345.2 um2
                             (make      (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
                             signoff)                             off)                       0 DRC   3.91%
r23   2b387c8                sign-off   +17.4        0            +31.4     +8.1   0         0       345.2 um2
                             (make      (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
                             signoff)                             off)                       0 DRC   3.91%
r24   cdbf616, r23's         sign-off   +13.0        0            +33.7     +7.6   0         0       341.2 um2
      placement and a        (grt to    (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
      trial's tree step      views,                               off)                       0 DRC   3.87%
                             checks)
r25   813a4e6                global     none         none         none      none   none      none    stopped for
                             routing                                                                 the ECO
                             (make                                                                   route trial
                             signoff),
                             stopped
r26   01e7a22, r24's         sign-off   +15.4        0            +35.1     +5.0   0         0       340.9 um2
      placement              (tree      (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
                             step to                              off)                       0 DRC   3.87%
                             checks)
r27   588d90a                sign-off   +15.4        0            +35.1     +5.0   0         0       340.9 um2
                             (make      (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
                             signoff),                            off)                       0 DRC   3.87%
                             release
                             1.0.1
r27e  f9deba9, release       ECO        +15.4        0            +35.1     +5.0   0         594     25 cells
      1.1 ECO on r27's       sign-off   (sign-off)   (sign-off)   (sign-    FF               router  added, 0
      database                                                    off)                               moved
r27f  5d7ba6e, release       ECO        +15.4        0            +35.1     +5.0   0         0       25 cells
      1.1 ECO on r27e's      sign-off   (sign-off)   (sign-off)   (sign-    FF               router  added, 0
      netlist                                                     off)                               moved
r28   2ead20f brought to     sign-off   +15.4        0            +35.1     +5.0   0         0       340.9 um2
      dce94c2 (make          (release   (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
      signoff), release      1.0.1 and                            off)                       0 DRC   3.87%; ECO
      1.0.1 and 1.1          ECO)                                                                    25 added,
                                                                                                     0 moved
r29   1d38351 with the       sign-off   +12.4        0            +33.9     +7.0   0         0       339.9 um2
      tree step's slew rule  (tree      (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
      from r28's placement   step to                              off)      shift            0 DRC   3.86%
                             checks)
r30   736d5a5 (make          sign-off   +12.4        0            +33.9     +7.0   0         0       339.9 um2
      signoff), release      (release   (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
      1.2 and its ECO        1.2 and                              off)      shift            0 DRC   3.86%; ECO
                             ECO)                                                                    25 added,
                                                                                                     0 moved
r31   20ba309, ECO           ECO        +12.4        0            +33.9     +7.5   0         0       25 cells
      sign-off with the      sign-off   (sign-off)   (sign-off)   (sign-    FF               router  added, 0
      release 1.1.1 bench                                         off)                               moved
      on r29's ECO
r32   0d7d05e (make          sign-off   +12.4        0            +33.9     +7.0   0         0       339.9 um2
      signoff), release      (release   (sign-off)   (sign-off)   (sign-    FF               router  hold cells,
      1.2 and its ECO        1.2 and                              off)      shift            0 DRC   3.86%; ECO
      again                  ECO)                                                                    25 added,
                                                                                                     0 moved
====  =====================  =========  ===========  ===========  ========  =====  ========  ======  ==============

Row r03 gives the flow's own repair log (flow SDC, both corners), not a
sign-off SDC run. Rows r05 and r06 give the flow SDC at global routing:
r05 the flow's report on global-routing parasitics (worst of all clocks,
TNS of all), r06 placement parasitics per clock (TNS of all clocks), and
the hold figure is the flow's own at global routing. Row r08
gives the flow's report on global-routing parasitics, like r05, row r09
the sign-off run's figures (worst of all clocks and modes, TNS of the
func SS setup misses), rows r10 and r12 the flow's repair log after the
tree (flow SDC, both corners), rows r11 and r15 the sign-off run's
figures like r09, row r14 the flow's report at global routing, and
row r17 the sign-off command's slack and routing checks alone, and
rows r19 to r27e the sign-off run's figures like r09 (row r27e's
markers are the router's, on release wires that the route kept). DRC is
the detailed router's violation count after the pass named. Run r22's
router put 82 signal nets on M8, which the sign-off command's routing
check failed (its record, section 4). Run r06's
router was killed for memory in its eighth pass, and run r07 was
stopped in the same pass. Each row's record follows below.

2 Records
=========

* ``r01_r03_sizing.rst``: first synthesis and the choice of ``ORDER_DEPTH``
* ``r02_first_placement.rst``: first placement and its timing repair
* ``r04_depth10_placement.rst``: the sweep and completion paths at depth 10
* ``r05_first_trees.rst``: first clock trees, repair order, the link tree's one-cluster leaf
* ``r06_first_full_pass.rst``: rebuilt trees, global and detailed routing of the first full pass
* ``r07_route_rerun.rst``: r06's detailed routing again, and the router's end iteration
* ``r08_floorplan.rst``: compact line-store row and link anchors
* ``r09_slvt_trees.rst``: SLVT clock cells on r08's placement
* ``r10_macro_clock_delay.rst``: delay buffers for a macro clock pin left early by the tree
* ``r11_clean_checkout.rst``: the first ``make signoff`` from a clean checkout
* ``r12_leaf_clusters.rst``: leaf clusters and trunk buffers against clock slew, tree step only
* ``r13_route_eco.rst``: rerouting the router's violating nets on r11's routed database, stopped
* ``r14_tree_step_trials.rst``: the closure fixes tried one at a time on r11's databases
* ``r15_full_run.rst``: the second ``make signoff`` from a clean checkout, with the closure fixes
* ``r17_loop_and_repair.rst``: runs r16 and r17, the sweep, head-ready and repair fixes to a routed database
* ``r19_full_run.rst``: the misses of run r17 and their trials, and run r19
* ``r20_release_run.rst``: run r20, the setup ECO, and the release run r21
* ``r22_repeatable_route.rst``: why runs r20 and r21 routed differently, the rebuilt router database, runs r22 and r23
* ``join_off_trial.rst``: the release 1.1 JOIN_OFF ECO stage on run r26's routed database after a trial on run r23's, routed, setup at SS missed by 1.2 ps after repair
* ``r23_join_off_cut_points.rst``: the cut points of the release 1.1 ``JOIN_OFF`` gating, found and proven on run r23's final netlist
* ``r24_clock_slew.rst``: clock slew at the write-clock leaves (run r24) and on a scan clock leg (runs r25 and r26)
* ``r27_release_1_0_1.rst``: run r27, the clean ``make signoff`` of release 1.0.1, the same database as run r26's
* ``r27_join_off_eco.rst``: the release 1.1 ECO on release 1.0.1's database, the cause of the first run's setup miss, routing only the change, and its sign-off
* ``r28_release_1_1.rst``: why the sign-off counted 184 rerouted nets, the route step that keeps release wires (run r27f), and run r28, the clean ``make signoff`` of release 1.0.1 and the release 1.1 ECO
* ``r29_clock_slew_rule.rst``: why release 1.0.1's clock trees missed 60 ps of slew at SS, the tree step's slew rule, run r29, its full run from release 1.0.1's placement, run r30, the clean ``make signoff`` of release 1.2 and its ECO, and run r31, the ECO's sign-off with the release 1.1.1 bench
* ``r32_repeat_run.rst``: run r32, the clean ``make signoff`` of 0d7d05e, which gave run r30's recorded figures and views
* ``releases.rst``: releases 1.0, 1.0.1, 1.1, 1.1.1 and 1.2, the runs that signed them off, the flow's repeatability and run times, and the RTL changes since the freeze

The pictures ``sanok_rcu_placed.png`` (run r04, placed),
``sanok_rcu_r06.png`` (run r06, global routing), ``sanok_rcu_r09.png``,
``sanok_rcu_r11.png``, ``sanok_rcu_r15.png``, ``sanok_rcu_r19.png``, ``sanok_rcu_r21.png``, ``sanok_rcu_r23.png``, ``sanok_rcu_r26.png`` and ``sanok_rcu_r29.png`` (final databases) are drawn by
``scripts/layout_picture.py`` with cells coloured by unit.

=================================================================
Release 1.1 ECO on release 1.0.1: setup and routing of the change
=================================================================

The JOIN_OFF ECO stage was first run on run r26's database
(``join_off_trial.rst``). Its setup at SS missed by 35.2 ps after
routing and by 1.2 ps after the setup step, and its router ripped up
release nets. This record gives the causes, the changes to the netlist
and route steps, and the stage's run on release 1.0.1 (run r27, whose
final database equals run r26's byte for byte).

1 Setup loss of the first run
=============================

The worst paths of the routed ECO database were traced with the
sign-off func SDC at SS, one session on the release database and one on
the routed ECO database, each with its own SPEF. All four worst
endpoints start at the core reset synchroniser, whose output leads
through the reset buffers into the decision logic of stage P. Two
changes of the ECO lie on them::

  release  u_core_reset_sync.u_sync.q$_DFF_P_/QN   fanout 1  1.22 fF  slew  29.2  delay  63.5 ps
  ECO      u_core_reset_sync.u_sync.q$_DFF_P_/QN   fanout 3  9.00 fF  slew  99.4  delay 104.0 ps
  ECO      u_probe.eco_gate_2/Y (OR2x2_ASAP7_75t_R)                          delay  36.0 ps

The netlist step took the core reset for the two new NOR2 cells of the
register block straight from the synchroniser's QN, 30 um away, which
added 40 to 45 ps to every reset path of stage P. The OR gate on the
cut of ``_48901_`` lies on the worst of them and was RVT, where the cut
net's driver and its loads are SLVT. The table below gives the slack of
the four endpoints.

======================================================  =======  ======
Endpoint                                                Release  ECO
                                                        (ps)     (ps)
======================================================  =======  ======
``u_request_in.u_head_gate.u_icg/ENA``                  +50.1    -35.2
``u_probe.u_request_gate.u_icg/ENA``                    +54.0    -30.6
``u_slot_table.g_slot[111].u_slot_gate.u_icg/ENA``      +28.7    -22.3
``u_probe.held_live1$_SDFF_PN0_/D``                     +36.8    -15.6
======================================================  =======  ======

The netlist step now drives the new reset branch from a BUFx2 placed
beside the synchroniser (``u_csr.eco_core_reset``), and each gate of
stage P takes the threshold of its cut net's driver (7fe1215). With
global-route parasitics the four endpoints then read within 7 ps of the
release, against 38 to 47 ps lower with the first netlist.

2 Routing only the change
=========================

The release's final database holds the global-route guides of every net.
With them the router reworks the block: in the first run it found 737
markers in its first pass, about 600 of them metal spacing on M1 and M2
in the release's own wires, which the sign-off routing check had passed,
and its third pass ripped up the nets at those markers and routed them
again.

A trial on run r26's ECO netlist (6 threads) cleared the guides of every
net except the 48 nets of the change. The router then kept every other
net's wires, and its marker count went from 780 after the first pass to
613, 608 and 608, all remaining ones on M1 and M2 (220 and 382 metal
spacing, 6 shorts on M2). The trial was stopped in its fifth pass to
free memory for run r27's router.

The route step of c0b5755 did the same on run r27's database with the
router stopped after pass 3. It took 64.7 min and ended with three M2
shorts on nets of the change, which the step's check caught::

  Router markers left: 608, on nets of the change: 3
  Error: join_off_route.tcl, 64 join_off_route: markers on nets of the change: _01720_ (wires_removed), net11995 (pin_added), u_csr.eco_error_y (new)

Each short lay at a cell on a new or rewired net, against a release
net whose M2 wire crosses it and which, without guides, the router could
not move (``net9747``, ``_08118_`` and ``_00132_``). The step then also
kept the guides of release nets whose M1 or M2 wires pass within 0.1 um
of a cell on a new or rewired net (310 nets on run r27's database), so
that the router could move them off the new pins. That route took
52.4 min and left no short, but the check failed on one marker::

  Router markers left: 594, on nets of the change: 1
  Error: join_off_route.tcl, 110 join_off_route: markers on nets of the change: clknet_0_ring_clk (beside)

It is an M2 spacing marker between ``clknet_0_ring_clk`` and VDD at
(4.23, 99.64) um, and the check counted every net that kept its guides
as changed. Whether the router had moved that net could not be told,
because the step stopped before it wrote the database. The step
(99c589d) now writes the database first, compares every net's wires
with those before the route, lists the release nets whose wires
changed in ``eco_2_route_nets.txt``, and fails only on markers that
name a net of the change or a rerouted release net.

3 Route with every guide kept
=============================

While the route of section 2 was being prepared, the stage of 7fe1215,
whose route step keeps every guide, was run on the same ECO netlist in
a separate folder (6 threads). Its router took 67.3 min and went from
756 markers to 610, 608, 2, 2 and 0, ripping up release nets at the
release's own markers in pass 3 as in the first run. The table below
gives the worst slack of ``flow/join_off_timing.tcl`` on the release,
on the routed ECO database and after the setup step.

======  ======  ========================  ===================
Corner  Mode    Setup (ps)                Hold (ps)
                release / routed / final  release / final
======  ======  ========================  ===================
SS      func    15.4 / 14.3 / 15.2        28.8 / 28.8
TT      func    113.8 / 113.9 / 113.9     18.7 / 18.7
FF      func    154.1 / 154.2 / 154.2     5.0 / 4.9
SS      shift   2882.0 / 2882.0 / 2882.0  36.9 / 36.9
TT      shift   2910.0 / 2910.0 / 2910.0  22.6 / 22.6
FF      shift   2922.6 / 2922.7 / 2922.7  5.0 / 4.9
======  ======  ========================  ===================

The netlist change of section 1 thus costs 1.1 ps of setup at SS before
repair, against 50.6 ps in the first run. The setup step swapped eight
cells to SLVT (a ninth swap was undone by its hold guard). The sign-off
command on this database ended::

  FAIL  lvs          6 of 7 items passed, 369 s
        fail opens: 2 of 61714 nets open: clknet_leaf_8_core_clk_regs (u_csr.join_off$_SDFFE_PN0P_/CLK on M1 at 23.490 89.320 um does not reach clkbuf_leaf_8_core_clk_regs/Y), net11995 (u_csr.join_off$_SDFFE_PN0P_/SE on V1 at 24.597 89.145 um does not reach place11995/A)
  FAIL  goals        9 of 10 items passed, 0 s
        fail nets_rerouted: 411 (at most 100)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for sanok_rcu_eco: run once with --record, and commit it
  SIGNOFF FAIL sanok_rcu_eco (not signed off): 26 passed; failed: routing, lvs, parasitics, goals, record; not applicable: antenna, levels, faults

The routing and parasitics checks failed on the same two opens. The
router had kept the wires of the clock leaf and the scan-enable branch
that take the new flip-flop and left its CLK and SE pins apart from
them. The ``equiv``, ``rtl``, ``frozen`` (pins, pin order, outline,
placement), bench, gate simulation, coverage, mutant, slack, DRC and
IR checks passed, and the routing check found no fault in the release's
wires at the router's markers. The route step (f9deba9) therefore
routes those two nets again whole from their guides.

4 Route of the change on release 1.0.1
======================================

The route step of f9deba9 kept the guides of the 48 nets of the change
and of 310 release nets beside its cells, removed the wires of the
flip-flop's clock leaf and scan-enable branch, and stopped the router
after pass 3. It took 55.8 min at 8 threads::

  [INFO DRT-0199]   Number of violations = 783.
  [INFO DRT-0199]   Number of violations = 616.
  [INFO DRT-0199]   Number of violations = 608.
  [INFO DRT-0199]   Number of violations = 594.
  Release nets rerouted: 9 (0 of them not beside the change)
  Router markers left: 594, on nets of the change or rerouted: 1
  Error: join_off_route.tcl, 142 join_off_route: markers on nets of the change or rerouted: clknet_0_ring_clk (rerouted)

The nine release nets whose wires changed are ``_00132_``, ``_01796_``,
``_08118_``, ``_32263_``, ``_44733_``, ``clknet_0_ring_clk``,
``net8826``, ``u_csr.ack_clk`` and ``u_probe.held_clk``. With the 21
rewired nets of the netlist step and the two nets of the new
flip-flop's clock and scan enable, 32 existing nets lost or changed
wires (23 of them named in ``eco_1_nets.txt``). The marker that failed
the step is M2 spacing between ``clknet_0_ring_clk`` and VDD at
(4.23, 99.64) um, the same place as in the route of section 2, 10 um
north of the nearest cell of the change. The step failed there, so the
later steps were run by hand on the database that it had written, and
the sign-off command's routing and DRC checks judge that marker.

5 Timing of the change
======================

The table below gives the worst slack of ``flow/join_off_timing.tcl``
on the routed ECO database of section 4 with its extraction, against
the release (read in the first run on run r26's final database, the
same file as release 1.0.1's). The last column gives the worst hold slack of paths
through the new cells.

======  ======  ===================  ===================  ==========
Corner  Mode    Setup (ps)           Hold (ps)            Hold, new
                release / routed     release / routed     cells (ps)
======  ======  ===================  ===================  ==========
SS      func    15.4 / 15.4          28.8 / 28.8          100.2
TT      func    113.8 / 113.8        18.7 / 18.7          64.8
FF      func    154.1 / 154.1        5.0 / 5.0            39.8
SS      shift   2882.0 / 2882.0      36.9 / 36.9          100.2
TT      shift   2910.0 / 2910.0      22.6 / 22.6          64.8
FF      shift   2922.6 / 2922.6      5.0 / 5.0            39.8
======  ======  ===================  ===================  ==========

Every worst slack equals the release's to 0.1 ps, and no endpoint is
below the setup step's 15 ps margin at SS, so that step has nothing to
repair.

6 Fill, checks and views
========================

The setup step swapped no cell. The fill step found all 64,894 release
cells where they stood (none moved or removed), every core chain holds
688 flip-flops, and ``make join-off-checks`` passed (scan shift
simulation 16 of 16 chains, floorplan and scan check 6 of 6). The views
were written in one session for each corner into ``build/eco/views``
and copied into ``views/eco``. The abstract equals the release's.

7 Sign-off
==========

``make eco-design`` and ``make eco-signoff-checks`` ran with
``ECO_SIGNOFF_ARGS="-j 10 --record"``, so the sign-off run wrote the
ECO configuration's first rows of ``runs/signoff.csv``. It read the
views just copied into ``views/eco``, so its ``rebuilt`` check compared
them with themselves, and a later clean run must show that they
rebuild.

The sign-off command ended::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  frozen       4 of 4 items passed, 225 s
  PASS  lvs          7 of 7 items passed, 313 s
  PASS  equiv        6 of 6 items passed, 405 s
  PASS  routing      5 of 5 items passed, 839 s
  PASS  rtl          6 of 6 items passed, 981 s
  PASS  drc          3 of 3 items passed, 1021 s
  PASS  gatesim      24 of 24 items passed, 1063 s
  PASS  ir           2 of 2 items passed, 1089 s
  PASS  mutants      2 of 2 items passed, 1137 s
  FAIL  goals        9 of 10 items passed, 0 s
          fail nets_rerouted: 184 (at most 100)
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sanok_rcu_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

The goals ``cells_added`` (25, at most 40) and ``cells_moved`` (0)
passed. The routing check found no fault at the router's remaining
markers, the one on ``clknet_0_ring_clk`` included. Its slack figures
equal the release's: setup +15.4 ps at SS, hold +28.8, +18.7 and
+5.0 ps at SS, TT and FF in both modes, and static IR drop 1.174% on
VDD and 1.456% on VSS. The sign-off count of rerouted nets (184) is
larger than the route step's (32 existing nets). How the command counts
them was not looked into, and the row stands in ``signoff/pending``.
The release bench's twelve runs on the ECO netlist passed (bench 18 of
18, gate simulation 24 of 24).

Every project script passed on the ECO database: the scan shift
simulation (16 of 16 chains), the reset simulation of the patched RTL
(6 of 6 outputs), the floorplan and scan check (6 of 6, every core chain
688), the SLVT share (10.67% of cells), the hold cells (3.87% of the
standard-cell area, 340.9 um2, scan chains 246.6 um2 with the new
``hold_scan_join_off``), the clock-tree report (31 of 31 items) and the
port timing of the ECO's views. ``make eco-signoff-checks`` then ended
``make eco-signoff-checks: failed: signoff``, for the goal above.

8 Not done
==========

* No clean ``make signoff`` of the head, which now runs the release and
  the ECO, has been run. The ECO stage here was run step by step, and
  the steps after routing were started by hand because the route step's
  check failed (section 4).
* The route step's check fails on one router marker on a rerouted
  release net (``clknet_0_ring_clk`` against VDD). Whether that marker
  stood in the release's wires before the route was not found, because
  the earlier route that showed it did not write its database.
* The sign-off goal on rerouted nets is missed (184 against at most
  100) after three routes: every guide kept (411), only the change's
  guides (three shorts left at new pins) and the change's with those of
  nearby release nets (184).

# Sanok-RCU

Sanok-RCU is a read-return coalescing unit for one memory-chiplet link of
a host die. Up to 32 requesters send 64-byte line reads. Two hash banks
find a read of the same line already in flight, which the new request
joins, so one die-to-die (D2D) read serves every waiter. Returned lines
are written into an eight-macro line store on the link clock and sent on
the core clock to each waiter in its own request order. The block is
SystemVerilog, implemented flat in ASAP7 with OpenROAD-flow-scripts, at
49,217 logic cells by the sign-off command's count (61,341 standard cells
in the final database, fill, decap and taps aside) and ten
`fakeregfile_128x64` macros.

![Final layout, cells coloured by unit](runs/sanok_rcu_r26.png)

The picture is the release 1.0.1 database (drawn from run r26's, which
is the same file): the four line-store pairs in a row centred on
`clk_d2d` at the south, hash banks at the north, order queues (purple)
over the north half, slot table (blue) between and beside the rows,
receive flip-flops (red) under the line-store channels and the other
link registers (orange) beside `clk_d2d`.

**Status: release 1.0.1 and release 1.1 are signed off.** Run r28,
`make signoff NUM_CORES=8 ROUTE_CORES=12` on a clean clone with an
empty build folder, built release 1.0.1 and the release 1.1 ECO on its
database, and ended `make signoff: release and ECO signed off` in
3 h 52 min. The clone was taken at 2ead20f and brought to dce94c2 while
the release's part ran, before the ECO's part started. The commits
between change only the ECO's route step, the ECO's committed views,
the ECO's pending row and document patch, and other documents, so none
changes what the release's part builds or checks. The record is
`runs/r28_release_1_1.rst`, and the table below gives both verdicts.

| Release | Database | Sign-off (run r28) | Project scripts |
|---|---|---|---|
| 1.0.1 | `build/sanok_rcu/results/6_final.odb` | `SIGNOFF PASS sanok_rcu: 30 passed`, `rebuilt` 4 of 4 against the views committed in fa9bc54 | `make signoff-checks: every check passed` |
| 1.1 | `build/eco/results/6_final.odb` | `SIGNOFF PASS sanok_rcu_eco: 31 passed`, `rebuilt` 4 of 4 against the views committed in 9a01ad2 (run r27f), 25 cells added, 0 moved, 53 nets rerouted | `make eco-signoff-checks: every check passed` |

Release 1.0.1 was first signed off by run r27 (commit 588d90a). Run
r28 built the same global-route, routed and final databases byte for
byte, and the same views apart from the date line of each SPEF. Its
release 1.1 databases and views also equal those of run r27f, which
ran the same ECO stage on run r27's database, apart from the dates in
the GDS and SPEF headers. Release 1.0.1 replaces release
1.0 (run r21, commit bbd3434). Its flow differs from release 1.0's in a
global-route database rebuilt before detailed routing, so that a
rebuild repeats the route, an abstract that obstructs the occupied
layers whole, lighter write-clock leaves of the link tree (cdbf616) and
a repeater on long scan clock legs (01e7a22), which fixed the
clock-slew misses of runs r23 and r24. Its record is
`runs/r27_release_1_0_1.rst`.

The committed views in `views/` are release 1.0.1's and those in
`views/eco/` release 1.1's. The GDS, netlist, SPEF and SDC are built by
`make views` and `make join-off-eco` from the final databases and are
not committed. `doc/integration.rst` gives the integration notes with
release 1.0.1's figures, and the release 1.1 patch adds the new
register and its scan chain to them.

A clean run repeats the release exactly. Two clean runs of release 1.0
routed differently (runs r20 and r21), because the detailed router takes
nets in database order and the tree step numbers the nets that it
creates in an order that varies from run to run. `make grt` rebuilds the
global-route database from its DEF before detailed routing, so the
router always reads one order. Runs r26, r27 and r28 had different
tree-step databases and the same global-route database, and their
routed and final databases and views came out the same byte for byte,
under different loads of the machine (record r22 gives the earlier
pairs). Detailed routing is pinned to 12 threads, the ECO's route to 8,
and every other stage to 8. Other thread counts were not tried. The LEF
abstract obstructs the layers that the block uses over the whole
layout, so it does not follow the routing.

Release 1.1 adds the `CONTROL` register at address 0x04, whose bit
`JOIN_OFF` turns joins off. It is a functional ECO on release 1.0.1's
routed database, and the release's RTL, scripts and database are left
as they are. Its patches to the RTL, testbench, models and documents
are in `eco/`, and `make eco-tree` applies them to a copy of the tree.
`make eco-probe-points` finds the nets that the bit gates in the final
netlist and proves the result against the patched RTL (four inserted
gates, none after the bank-word compare). `make join-off-eco` adds 25
cells in free sites without moving a release cell, stitches the new
flip-flop into the core chain of 687 so that every core chain holds
688, and routes only the change and the release nets beside its cells,
keeping every other net's wires. `make eco-signoff-checks` runs the
sign-off command with `signoff/sanok_rcu_eco.toml` and every project
script on the ECO database. The table below gives run r28's figures of
both releases, from the sign-off command and the project's scripts.

| Figure | Release 1.0.1 | Release 1.1 |
|---|---|---|
| Setup at SS, functional | +15.4 ps | +15.4 ps, no setup repair needed |
| Setup at TT, functional | +194.0 ps | +190.4 ps (core reset synchroniser to a slot gate) |
| Hold, functional, SS / TT / FF | +28.8 / +18.7 / +5.0 ps | +28.8 / +18.7 / +5.0 ps |
| Hold, shift, SS / TT / FF | +28.8 / +18.7 / +5.0 ps | +28.8 / +18.7 / +5.0 ps |
| Hold cells, by cause | 3.87% (340.9 of 8,810.7 um2): D2D ports 54.5, crossings 0, macro pins 9.8, scan chains 246.6, other outputs 10.0, other inputs 9.8, within one domain 10.2 um2 | 3.87% (340.9 of 8,813.2 um2): the same by cause, scan chains 246.6 um2 with one cell more (`hold_scan_join_off`) |
| Cells added, moved | none | 25 added, 0 moved |
| Nets rerouted | none | 53 by the sign-off count (at most 100): 25 new nets, 23 rewired, 5 release nets moved by the router |
| Detailed route | 64 min at 12 threads, 0 markers | 18.7 min at 8 threads, 0 markers |
| Core scan chains | 13 of 688, one of 687 | 14 of 688 |
| Static IR drop, VDD / VSS | 1.174% / 1.456% | 1.174% / 1.456% |

## Targets and results

Each figure names the run it comes from (see `runs/README.rst`). All
are release 1.0.1's, from run r27 at 588d90a, unless the row says
otherwise. Runs r26 (01e7a22) and r28 gave the same final database, so
their records give the same figures. Release 1.1's are in the table
above.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells | about 48,000 logic cells | 49,217 logic cells (sign-off's count), 61,341 standard cells placed (fill, decap and taps aside) | sign-off, `scripts/vt_share.py` |
| Outline | die at most 20,400 um2, width over height 1.45 to 1.55 | 20,341 um2, 1.488 (core 171.83 x 114.75 um) | sign-off |
| Starting utilisation | 54% | 54.8% at the start, 59.5% placed | `scripts/check_floorplan.py` |
| clk_core setup at SS | 888.9 ps, 25 ps uncertainty, 5% OCV | +15.4 ps after the setup ECO (arbiter `serve_slot[4]` to the slot table's `freed_last`; +2.1 ps in the flow before it); the worst register setup slack is +194.0 ps at TT and +269.2 ps at FF | sign-off |
| clk_d2d setup at SS | 1,000 ps, 30 ps uncertainty | +35.1 ps on `d2d_tx_addr[2]` | sign-off |
| Hold, functional mode | met at SS, TT and FF | +28.8, +18.7 and +5.0 ps | sign-off |
| Hold, shift mode | met at SS, TT and FF | +28.8, +18.7 and +5.0 ps; transmit outputs +95.3, +47.9 and +20.7 ps | sign-off |
| Clock slew | 60 ps at TT | 50.6 ps at clock pins (sign-off); 56.4 ps at tree pins in both modes (core tree), 56.1 ps (link), 51.2 ps (scan clock legs) | sign-off, `scripts/clock_tree_report.py` |
| Data slew | 320 ps | 283.3 ps worst (FF), 0 pins over | sign-off |
| Port skew, clk_core at SS | 44.4 ps | 20.2 ps, 0 of 630 port registers over | sign-off |
| clk_core insertion, skew (SS, TT, FF, both modes) | 350 ps, 80 ps | 328.9 and 63.5 ps at SS, 255.7 and 49.4 ps at TT, 220.1 and 46.1 ps at FF | `scripts/clock_tree_report.py` |
| Macro clock lead at SS | at most 35 ps | 26.6 ps (core), 20.3 ps (link) | same |
| clk_d2d insertion at SS, skew | under 150 ps (plan), 350 ps and 80 ps | 147.4 ps, skew 29.9 ps | same |
| Write clocks against receive flip-flops | no later (plan) | 127.2 against 134.2 ps at SS, 99.3 against 103.7 ps at TT, 84.4 against 88.1 ps at FF | same |
| Hold cells, by cause | under 8% of standard-cell area | 3.87% (340.9 of 8,810.7 um2): D2D ports 54.5, crossings 0, macro pins 9.8, scan chains 246.6, other outputs 10.0, other inputs 9.8, within one domain 10.2 um2 | `scripts/hold_cells_report.py` |
| SLVT share | at most 28% of cells | 10.67% of 61,341 cells | `scripts/vt_share.py` |
| Routing | no violation | 0 after the router's fifth pass; run r23's route was made twice from one database and came out the same | sign-off |
| DRC, LVS | no class beyond a stock block's | 0, LVS clean | sign-off |
| Static IR drop | 2% per rail, 2 mW per macro | 1.174% on VDD (at a response output buffer), 1.456% on VSS (at the link trunk buffer); 97.9 mW workload power | sign-off |
| Request, response, return rates | 100% each | 100, 100, 100 | sign-off (bench) |
| Return latency | 4 link + 7 core cycles (10,222 ps) | 8,023 ps worst, uncontended | sign-off (bench) |
| Mutants | 85% of 30, 70% of 20 control | 96.7% (29 of 30), control 100%; the survivor is the gate clock inversion listed under Open | sign-off |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off |
| Gate simulation, synthesised and final netlists | every run passes | every run passes | sign-off |
| Scan shift simulation, final netlist | every chain returns its pattern | 16 of 16 chains | `scripts/scan_shift_sim.py` |
| Views against flat timing | 35 ps | largest difference 28.2 ps (SS), 18.5 ps (TT), 14.5 ps (FF) | `scripts/port_timing_check.py` |

## Open

- Setup at SS passes by 15.4 ps only after the setup ECO, which swapped
  58 cells to SLVT twins of the same layout. Before it the flow read
  +2.1 ps (run r24 +3.5 ps, run r23 +0.9 ps).
- Functional and shift-mode hold at FF is +5.0 ps in release 1.0.1, from a
  receive flip-flop to the write data of line-store macro 4. Run r24 read
  +7.6 ps on the same kind of path. The cause of the difference was not
  looked for.
- A stage that routed long clock nets again at twice the width after
  detailed routing was tried on run r24's database and failed: the router
  reworked the whole block and stopped on pins of untouched nets
  (DRT-1231). It is not in the flow (record r24, section 2).
- The setup ECO's hold guard reads hold at the pins of the cell that it
  has just swapped. A later swap of a neighbour can lower it again: on
  run r21's database one flip-flop read 15.6 ps after its own swap and
  10.7 ps after all ten, below the guard's 15 ps margin, though still
  met.
- The routing ECO stage (`make eco`) reroutes the nets that the router
  leaves in violations. It did not converge on run r11's database and
  is not part of `make route`. Since 73adc59 the router runs its passes
  until no violation is left, and the routers of runs r19 to r26 left
  none. Its new hand-over to the setup ECO has not been run.
- One mutant survives the bench: the clock of one order-queue entry's
  clock gate inverted. The entry then loads the same values half a cycle
  early, and they are read at that edge only when a request is pushed
  onto a queue that already holds `ORDER_DEPTH` entries, which the
  waiting rule of the interface specification (section 2.4) prevents. No
  check from the specification can see it, so it stays listed.
- The pipeline Murphi model no longer reaches a join in the cycle of its
  slot's last response, since the head-ready flag follows the done flag
  by a cycle, so the rule that no slot is freed while a join is in C is
  no longer exercised there (model README, section 5).
- Clock slew is judged only at TT, where the locked limit sets it. The
  requirements also ask for the tree to be built to meet the limit at
  SS, and it does not: at SS the core tree reaches 84.8 ps at 364 of
  13,229 tree pins, and the scan clock legs 68.2 ps at 3 of 24 (runs r26
  and r27).
  It is listed in `signoff/pending` (`clock_slew_ss`).
- The ECO's route step compares each release net's wire shapes in
  order, so two nets that the router wrote back with the release's
  shapes in another order (`_32263_` and a ring node clock leaf) count
  as rerouted and keep the router's copy (record r28, section 4).
- A release net that the ECO's router moves is routed under the default
  rule, so near the change a new wire can pass a clock wire at single
  spacing. In runs r27f and r28 no clock net was moved: the one clock
  leaf that the route step lists kept its shapes.
- The review of the release 1.1 change leaves bench cases open (rows D1,
  D2, D6, D7, D9 and D11 of `doc/design_review.rst`): writes of
  `CONTROL` during a `STATUS` read, a core reset or a ring reset, a
  check of the stated window bounds in flowing traffic, a rate with the
  bit set, the new flip-flop in the four-state reset simulation, a link
  reset around a request decided with the bit set, and an allocation
  in the access cycle of the write.
- `make signoff` builds the ECO's patched copy of the tree again for
  each ECO target that needs it, and no ECO script runs in CI, since
  each needs a routed database.

## RTL freeze

The RTL and the testbench's checks are frozen from commit dcb1c19 (RTL)
and 951496c (testbench), as recorded in run r06. The first full pass
(run r06) calls for no RTL change. Its setup misses come mostly from
the clock trees' skew and from the link domain's placement, and its hold
misses from the link tree's insertion delay. The logic part of the worst
core paths is the popped completion slot's fan-out to the 128-way slot
lookups, which is the first RTL candidate if the trees alone do not
close them. From now on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.

Changes made since, each with its reason in the commit message:

- 055918f: run r09's sign-off timing missed setup by 109.5 ps from the
  joined slot to the 320 order-queue done flags, which now take the
  pushed slot's state without the join and serve decodes.
- 48925e8 and 89218dc: run r11's setup miss (-95.2 ps) was the loop from
  each queue's count through the arbiter's grant back to the counts.
  Each queue's head-ready flag is a register, the grant selects between
  next values formed before it, and no clock-gate enable depends on it.
  A completion of the head is flagged one cycle after its done flag, so
  the return latency is 2 link plus 8 core cycles at most. The change
  was read against the requirements, and the review table keeps four
  findings on the specification's text (R1 to R4).
- db0d09b: run r15's setup miss (-154.5 ps) on the head sweep's select.
  The sweep chooses its queue by a one-hot turn.
- 4844fec: run r15's miss (-85.8 ps) from the completion slot to the
  head-ready flags. The flags read only the queue's registers.
- 3d32f61: run r17's miss (-21.0 ps) from the popped completion slot
  through the 128-way slot lookups to the probe's live bits. The lookups
  run in the pop cycle on the FIFO's read data and are registered with
  the slot.

The bench passed every change with the same rates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run signoff/sanok_rcu.toml` signs the block
off. It also uses OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout's Python module, all as installed on the machine, and rumur
(Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, coverage and mutant checks, the reset simulation, the flow through placement, the early sign-off run, the floorplan and scan checks and the scan shift simulation |
| `make model` | reference model tests and the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow to each stage, into `build/sanok_rcu`; `make grt` ends by rebuilding the global-route database from its DEF, so that the router reads the same database in every run |
| `make clock-slew` | clock pin slews at TT by driving net, on the tree step's database and the placement estimate by default |
| `make setup-eco` | the setup ECO on the router's database (`5_5_routed.odb`): cells on paths under 15 ps of setup slack at SS swapped to SLVT cells of the same layout, without rerouting; `make route` ends with it |
| `make eco` | reroutes the nets that the router left in violations, on its database (kept as `5_4_routed.odb`), then runs the setup ECO on the result; it did not converge on run r11's database, see Open |
| `make eco-tree` | a copy of the tracked files with the release 1.1 patches in `eco/` applied, in `build/eco/tree` |
| `make eco-probe-points` | the cut points of the `JOIN_OFF` gating in stage P, found by function in a final netlist (`ECO_NETLIST`, the flow's `6_final.v` by default) and proven against the patched RTL, into `build/eco/probe_points.tcl`; it fails when the proof fails |
| `make eco-synth` | the patched copy synthesised with the release's settings into `build/eco/synth`, for the ECO's equivalence check |
| `make eco-design` | the patched copy's design description in `build/eco/design.json`, with its paths led into the copy and the three release 1.1 runs in place of three release runs |
| `make join-off-eco` | the release 1.1 ECO stage on the release's final database in `build/sanok_rcu/results`: cut points from its netlist, netlist change and placement, detailed route of the new branches, extraction, timing, setup swaps, fill, the flow SDC on the ECO netlist, final stage with GDS, views and checks, into `build/eco`; each step is also a target of its own (`join-off-netlist`, `join-off-route` and so on) |
| `make eco-signoff-checks` | `signoff run signoff/sanok_rcu_eco.toml` and the own checks on the ECO database `build/eco/results/6_final.odb`, with the reset simulation on the patched RTL |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session each), netlist, and the SDC of both modes |
| `make signoff` | the whole flow and the views, then `signoff run signoff/sanok_rcu.toml` and the own checks (`make signoff-checks`): scan shift simulation, four-state reset simulation, floorplan and utilisation, SLVT share, hold-cell area by cause, insertion delay, skew and clock slew at every tree pin at SS, TT and FF in both modes, and the views' port timing against flat timing; then the release 1.1 resynthesis, ECO stage and its checks (`make eco-synth join-off-eco eco-signoff-checks`); it fails at the end if any of them failed, and names which |

Run r28's `make signoff` took 3 hours 52 minutes at 8 threads: 2 h 48 min
for release 1.0.1 with its sign-off and checks, with detailed routing at
12 threads (64 minutes and 23.3 GB at most), and 63 min for the release
1.1 resynthesis, ECO stage, sign-off and checks, while other jobs
loaded the machine for its first two hours. CI ran for 17 to 40 minutes
at 3 to 8 threads.

## Documents

- `doc/spec.rst`: the specification, with pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records

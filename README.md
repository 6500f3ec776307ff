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
`fakeregfile_128x64` macros. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers with the outcome
wherever requests meet are in [doc/interface.rst](doc/interface.rst), the
review findings with their fixes and tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

![Final layout, cells coloured by unit](runs/sanok_rcu_r26.png)

The picture is the release 1.0.1 database (drawn from run r26's, which
is the same file). The four line-store pairs stand in a row centred on
`clk_d2d` at the south and the hash banks at the north. The order queues
(purple) fill the north half, the slot table (blue) lies between and
beside the rows, the receive flip-flops (red) lie under the line-store
channels and the other link registers (orange) beside `clk_d2d`.

## 1 Status

**Release 1.0.1 and release 1.1 are signed off.** Release 1.1 adds the
`CONTROL` register, whose bit `JOIN_OFF` turns joins off, as a
functional ECO on release 1.0.1's routed database. Both were signed off
by run r28, a clean `make signoff NUM_CORES=8 ROUTE_CORES=12` that ended
`make signoff: release and ECO signed off`, as the following table gives.

| Release | Signed off by | Sign-off command | Project scripts |
|---|---|---|---|
| 1.0.1 | run r27 at 588d90a, and again run r28 | `SIGNOFF PASS sanok_rcu: 30 passed` | `make signoff-checks: every check passed` |
| 1.1 | run r28, whose clone was taken at 2ead20f and brought to dce94c2 before its ECO part | `SIGNOFF PASS sanok_rcu_eco: 31 passed` | `make eco-signoff-checks: every check passed` |

Release 1.0 (run r21, bbd3434) is replaced. The runs, commits, committed
views and run times of every release are in
[runs/releases.rst](runs/releases.rst), and the run table and records in
[runs/README.rst](runs/README.rst).

Every target below is met. One row stays open in
[signoff/pending](signoff/pending), `clock_slew_ss`: the requirements ask
for the clock tree to be built to meet the clock-slew limit at SS, and it
does not. Section 3 lists it with the other open items, which are
small margins, limits of what was checked and work not done.

## 2 Targets and results

Each figure names the run it comes from (see
[runs/README.rst](runs/README.rst)). All are release 1.0.1's, from run
r27 at 588d90a, unless the row says otherwise. Runs r26 (01e7a22) and
r28 gave the same final database, so their records give the same
figures. The last three rows are release 1.1's own targets, and its
other figures are compared with release 1.0.1's in section 3 of
[runs/releases.rst](runs/releases.rst).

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
| Mutants | 85% of 30, 70% of 20 control | 96.7% (29 of 30), control 100%; the survivor is the gate clock inversion listed in section 3 | sign-off |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off |
| Gate simulation, synthesised and final netlists | every run passes | every run passes | sign-off |
| Scan shift simulation, final netlist | every chain returns its pattern | 16 of 16 chains | `scripts/scan_shift_sim.py` |
| Views against flat timing | 35 ps | largest difference 28.2 ps (SS), 18.5 ps (TT), 14.5 ps (FF) | `scripts/port_timing_check.py` |
| Release 1.1 cells added, moved | at most 40, none moved | 25 added, 0 moved (run r28) | sign-off (ECO) |
| Release 1.1 nets rerouted | at most 100 | 53: 25 new nets, 23 rewired, 5 release nets moved by the router (run r28) | sign-off (ECO) |
| Release 1.1 hold cells | under 8% of standard-cell area | 3.87% (340.9 of 8,813.2 um2), one scan hold cell more (`hold_scan_join_off`) (run r28) | `scripts/hold_cells_report.py` |

## 3 Open

The following items are open in both releases unless they name one.

- Setup at SS passes by 15.4 ps only after the setup ECO, which swapped
  58 cells to SLVT twins of the same layout. Before it the flow read
  +2.1 ps (run r24 +3.5 ps, run r23 +0.9 ps).
- Functional and shift-mode hold at FF is +5.0 ps in release 1.0.1, from a
  receive flip-flop to the write data of line-store macro 4. Run r24 read
  +7.6 ps on the same kind of path. The cause of the difference was not
  looked for.
- Clock slew is judged only at TT, where the locked limit sets it. The
  requirements also ask for the tree to be built to meet the limit at
  SS, and it does not: at SS the core tree reaches 84.8 ps at 364 of
  13,229 tree pins, and the scan clock legs 68.2 ps at 3 of 24 (runs r26
  and r27). It is listed in `signoff/pending` (`clock_slew_ss`).
- A stage that routed long clock nets again at twice the width after
  detailed routing was tried on run r24's database and failed: the router
  reworked the whole block and stopped on pins of untouched nets
  (DRT-1231). It is not in the flow (record r24, section 2).
- The setup ECO's hold guard reads hold at the pins of the cell that it
  has just swapped. A later swap of a neighbour can lower it again: on
  run r21's database one flip-flop read 15.6 ps after its own swap and
  10.7 ps after all ten, below the guard's 15 ps margin, though still
  met.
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
- The ECO's route step compares each release net's wire shapes in
  order, so two nets that the router wrote back with the release's
  shapes in another order (`_32263_` and a ring node clock leaf) count
  as rerouted and keep the router's copy (record r28, section 4).
- A release net that the ECO's router moves is routed under the default
  rule, so near the change a new wire can pass a clock wire at single
  spacing. In runs r27f and r28 no clock net was moved: the one clock
  leaf that the route step lists kept its shapes.
- The review of the release 1.1 change leaves bench cases open (rows D1,
  D2, D6, D9 and D11 of the design review): writes of `CONTROL`
  during a `STATUS` read, a core reset or a ring reset, a check of the
  stated window bounds in flowing traffic, a rate with the bit set, a
  link reset around a request decided with the bit set, and an
  allocation in the access cycle of the write.
- `make signoff` builds the ECO's patched copy of the tree again for
  each ECO target that needs it, and no ECO script runs in CI, since
  each needs a routed database.

## 4 Tools

The project needs the machine's `signoff` command, which is its
sign-off: only SIGNOFF PASS from `signoff run signoff/sanok_rcu.toml`
signs the block off, and `signoff run signoff/sanok_rcu_eco.toml` signs
off release 1.1. The other tools are those installed on the machine.
The following table gives each with the version that it reports on the
build machine.

| Tool | Version | Use |
|---|---|---|
| `signoff` | 1.6d | sign-off of both releases, and the first step of CI |
| OpenROAD-flow-scripts, ASAP7 platform | as installed in `/opt/orfs` | the flow, driven by the Makefile |
| OpenROAD | 26Q2 | every flow stage, the ECO steps and the project's layout scripts (its `odb` and `openroad` Python modules) |
| Yosys with its built-in `read_slang` | 0.69 | synthesis |
| Verilator | 5.046 | the testbench and gate simulations that the sign-off command runs |
| Icarus Verilog | 13.0 | the four-state reset simulation and the scan shift simulation |
| KLayout Python module (`$PYTHON_EXE`) | 0.30.12 | the layout pictures |
| rumur (Debian package) | 2025.02.02 | the Murphi models of `make model`, outside CI |

The project's Python scripts use the standard library only, apart from
the OpenROAD and KLayout modules above, and need Python 3.11 or later
for `tomllib`. CI installs the Debian packages `make`, `python3`,
`coreutils`, `grep` and `sed` when one is missing.

## 5 Use

The main commands are given in the following table. Every build goes
into `build/`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command that CI runs: `signoff run signoff/sanok_rcu.toml --only lock,design,bench,coverage,mutants`, the reset simulation, the flow through placement, the early sign-off run, the floorplan and scan checks with their planted faults, and the scan shift simulation |
| `make model` | reference model tests and the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow to each stage, into `build/sanok_rcu`; `make grt` ends by rebuilding the global-route database from its DEF, so that the router reads the same database in every run |
| `make clock-slew` | clock pin slews at TT by driving net, on the tree step's database and the placement estimate by default |
| `make setup-eco` | the setup ECO on the router's database (`5_5_routed.odb`): cells on paths under 15 ps of setup slack at SS swapped to SLVT cells of the same layout, without rerouting; `make route` ends with it |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session each), netlist, and the SDC of both modes |
| `make signoff` | the whole flow and the views, then `signoff run signoff/sanok_rcu.toml` and the project's checks (`make signoff-checks`): scan shift simulation, four-state reset simulation, floorplan and utilisation, SLVT share, hold-cell area by cause, insertion delay, skew and clock slew at every tree pin at SS, TT and FF in both modes, and the views' port timing against flat timing; then the release 1.1 resynthesis, ECO stage and its checks (`make eco-synth join-off-eco eco-signoff-checks`); it fails at the end if any of them failed, and names which |
| `make eco-tree`, `eco-probe-points`, `eco-synth`, `eco-design`, `join-off-eco`, `eco-signoff-checks` | the release 1.1 ECO on the release's final database, step by step, into `build/eco` ([runs/releases.rst](runs/releases.rst), section 3) |

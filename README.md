# Sanok-RCU

Sanok-RCU is a read-return coalescing unit for one memory-chiplet link of
a host die. Up to 32 requesters send 64-byte line reads. Two hash banks
find a read of the same line already in flight, which the new request
joins, so one die-to-die (D2D) read serves every waiter. Returned lines
are written into an eight-macro line store on the link clock and sent on
the core clock to each waiter in its own request order. The block is
SystemVerilog, implemented flat in ASAP7 with OpenROAD-flow-scripts, at
49,217 logic cells by the sign-off command's count (61,359 standard cells
in the final database, fill, decap and taps aside) and ten
`fakeregfile_128x64` macros. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers with the outcome
wherever requests meet are in [doc/interface.rst](doc/interface.rst), the
review findings with their fixes and tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

![Final layout, cells coloured by unit](runs/sanok_rcu_r29.png)

The picture is the release 1.2 database (drawn from run r29's, which
run r30 rebuilt byte for byte). The four line-store pairs stand in a row
centred on `clk_d2d` at the south and the hash banks at the north. The
order queues (purple) fill the north half, the slot table (blue) lies
between and beside the rows, the receive flip-flops (red) lie under the
line-store channels and the other link registers (orange) beside
`clk_d2d`.

## 1 Status

**Release 1.2 and its `JOIN_OFF` ECO are signed off.** Release 1.2 is
release 1.0.1 with its clock trees built to the clock slew limit of
60 ps at SS as well as at TT and FF (specification, section 8.4). Its
ECO adds the `CONTROL` register of release 1.1, whose bit `JOIN_OFF`
turns joins off, as a functional ECO on release 1.2's routed database.
Both were signed off by run r30, a clean `make signoff NUM_CORES=8
ROUTE_CORES=12` of commit 736d5a5, as the following table gives.

| Release | Signed off by | Sign-off command | Project scripts |
|---|---|---|---|
| 1.2 | run r30 at 736d5a5 | `SIGNOFF PASS sanok_rcu: 30 passed`, `rebuilt` 4 of 4 | `make signoff-checks: every check passed` |
| 1.2 with `JOIN_OFF` (ECO) | run r30 at 736d5a5 | `SIGNOFF PASS sanok_rcu_eco: 31 passed`, `rebuilt` 4 of 4, 25 cells added, 0 moved, 50 nets rerouted | `make eco-signoff-checks: every check passed` |
| the ECO with the release 1.1.1 bench | run r31 at 20ba309, on run r29's ECO database | `SIGNOFF PASS sanok_rcu_eco: 31 passed` | `make eco-signoff-checks: every check passed` |

Release 1.1.1 adds bench cases only, for the review rows of the
`JOIN_OFF` change (four extra bench runs, the new flip-flop in the
reset simulation, a model case), and run r31 signed them off on the ECO
database that run r30 builds. The head is later than 736d5a5 by that
bench, the ECO configuration's list of extra runs, the reason text of
one crossing in both sign-off configurations and documents, none of
which changes what `make signoff` builds. Run r32, a clean `make
signoff NUM_CORES=8 ROUTE_CORES=12` of 0d7d05e, ended "make signoff:
release and ECO signed off" with both sign-off runs passing (30 and 31
checks), the 19 figures of each that runs/signoff.csv records from run
r30 equal, and the committed views rebuilt byte for byte ([runs/r32_repeat_run.rst](runs/r32_repeat_run.rst)).

Releases 1.0.1 and 1.1 (run r28) are replaced: their clock trees read
84.8 ps of slew at SS, and the clock-tree script now fails them. The
runs, commits, committed views and run times of every release are in
[runs/releases.rst](runs/releases.rst), and the run table and records in
[runs/README.rst](runs/README.rst).

Every target below is met, and [signoff/pending](signoff/pending) holds
no row. Section 3 lists the open items, which are small margins, limits
of what was checked and work not done.

## 2 Targets and results

Each figure names the run it comes from (see
[runs/README.rst](runs/README.rst)). All are release 1.2's, from run r29,
whose global-route, routed and final databases run r30 rebuilt byte for
byte from a clean checkout, unless the row says otherwise. The last
three rows are the ECO's own targets, from run r30.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells | about 48,000 logic cells | 49,217 logic cells (sign-off's count), 61,359 standard cells placed (fill, decap and taps aside) | sign-off, `scripts/vt_share.py` |
| Outline | die at most 20,400 um2, width over height 1.45 to 1.55 | 20,341 um2, 1.488 (core 171.83 x 114.75 um) | sign-off |
| Starting utilisation | 54% | 54.8% at the start, 59.5% placed | `scripts/check_floorplan.py` |
| clk_core setup at SS | 888.9 ps, 25 ps uncertainty, 5% OCV | +12.4 ps after the setup ECO (slot table's `completion_slot[1]`); +111.6 ps at TT and +152.1 ps at FF | sign-off |
| clk_d2d setup at SS | 1,000 ps, 30 ps uncertainty | +33.9 ps on `d2d_tx_slot[3]` | sign-off |
| Hold, functional mode | met at SS, TT and FF | +29.9, +18.0 and +7.5 ps | sign-off |
| Hold, shift mode | met at SS, TT and FF | +29.9, +18.0 and +7.0 ps | sign-off |
| Clock slew | 60 ps at SS, TT and FF at every tree pin (the requirements; the locked limit is TT) | 58.0, 55.0 and 57.5 ps worst over every tree pin in both modes (SS at a tree-builder leaf input), 51.5 ps at SS at the registers' clock pins, 38.2 ps on the scan clock legs; 36.2 ps at TT (sign-off) | `scripts/clock_tree_report.py`, sign-off |
| Data slew | 320 ps | 305.0 ps worst (FF), 0 pins over | sign-off |
| Port skew, clk_core at SS | 44.4 ps | 27.1 ps, 0 of 630 port registers over | sign-off |
| clk_core insertion, skew (SS, TT, FF, both modes) | 350 ps, 80 ps | 330.4 and 62.9 ps at SS, 258.7 and 50.1 ps at TT, 222.4 and 45.1 ps at FF | `scripts/clock_tree_report.py` |
| Macro clock lead at SS | at most 35 ps | 24.5 ps (core), 22.3 ps (link) | same |
| clk_d2d insertion at SS, skew | under 150 ps (plan), 350 ps and 80 ps | 147.3 ps, skew 31.2 ps | same |
| Write clocks against receive flip-flops | no later (plan) | 125.0 against 135.0 ps at SS, 97.4 against 104.3 ps at TT, 82.5 against 88.7 ps at FF | same |
| Hold cells, by cause | under 8% of standard-cell area | 3.86% (339.9 of 8,815.6 um2): D2D ports 54.5, crossings 0, macro pins 9.8, scan chains 246.5, other outputs 10.0, other inputs 9.8, within one domain 9.3 um2 | `scripts/hold_cells_report.py` |
| SLVT share | at most 28% of cells | 10.63% of 61,359 cells | `scripts/vt_share.py` |
| Routing | no violation | 0 after the router's pass 16 | sign-off |
| DRC, LVS | no class beyond a stock block's | 0, LVS clean | sign-off |
| Static IR drop | 2% per rail, 2 mW per macro | 1.18% on VDD, 1.46% on VSS; 98.0 mW workload power, of which 8.9 mW in the clock trees | sign-off |
| Request, response, return rates | 100% each | 100, 100, 100 | sign-off (bench) |
| Return latency | 4 link + 7 core cycles (10,222 ps) | 8,023 ps worst, uncontended | sign-off (bench) |
| Mutants | 85% of 30, 70% of 20 control | 96.7% (29 of 30), control 100%; the survivor is the gate clock inversion listed in section 3 | sign-off |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off |
| Gate simulation, synthesised and final netlists | every run passes | every run passes | sign-off |
| Scan shift simulation, final netlist | every chain returns its pattern | 16 of 16 chains | `scripts/scan_shift_sim.py` |
| Views against flat timing | 35 ps | largest difference 28.3 ps (SS), 18.6 ps (TT), 14.8 ps (FF) | `scripts/port_timing_check.py` |
| ECO cells added, moved | at most 40, none moved | 25 added, 0 moved (run r30) | sign-off (ECO) |
| ECO nets rerouted | at most 100 | 50: 25 new nets, 23 rewired, 2 release nets moved by the router (run r30) | sign-off (ECO) |
| ECO hold cells | under 8% of standard-cell area | 3.86% (run r30) | `scripts/hold_cells_report.py` |

## 3 Open

- Setup at SS passes by 12.4 ps only after the setup ECO, which swapped
  42 cells to SLVT twins of the same layout. Before it the flow read
  +5.2 ps (release 1.0.1: +2.1 ps before and +15.4 ps after).
- Hold at FF is +7.5 ps in functional mode and +7.0 ps in shift mode
  (release 1.0.1: +5.0 ps in both). The cause of the difference was not
  looked for.
- The worst clock tree pins keep 2.0 ps of margin at SS and 2.5 ps at
  FF, on long buffer nets whose routed slew came 10 to 25 ps above the
  tree step's estimate, where the rule leaves 10 ps: the input of a
  tree-builder leaf behind `clock_copy_1` (58.0 ps at SS, as in release
  1.0.1) and a link trunk (57.5 ps at FF). Judging clock nets on the
  tree step's global route, at the worse of SS and FF, needs a new full
  run (design review, row S1).
- The installed timer ignores `set_max_transition -clock_path`, so the
  sign-off command's electrical check does not hold the trees to the
  constraints' 60 ps. The clock-tree script is the check (row S2).
- Clock gates take the weakest size that meets the slew target, so an
  ECO that adds a flip-flop to a gated group can put that gate over the
  limit, and only an `ICGx1` keeps its footprint when upsized (row S3).
- The tree step's slew loop stops after six rounds without judging the
  last round's changes, skips a `BUFx24` fed by a clock multiplexer
  without a message, and does not judge the macro buffers, the port
  buffer, the scan leg repeaters or the delay buffers ahead of gates.
  Every one of these pins is judged after routing (row S4).
- Detailed routing of release 1.2 reached 0 violations in the router's
  pass 16, where release 1.0.1's did in pass 5. One violation stayed
  from pass 6 to pass 15. It was not traced.
- The clock-tree script now judges every corner, so it fails the
  databases of releases 1.0.1 and 1.1 at SS. `CLOCK_TREE_RULE=release`
  still builds release 1.0.1's tree, but `make signoff` with it fails
  that check.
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
  order, so a net that the router writes back with the release's shapes
  in another order counts as rerouted and keeps the router's copy
  (record r28, section 4).
- A release net that the ECO's router moves is routed under the default
  rule, so near the change a new wire can pass a clock wire at single
  spacing. In run r30 the route step rerouted two release nets, and
  neither is a clock net.
- `make signoff` builds the ECO's patched copy of the tree again for
  each ECO target that needs it. CI runs the patched copy's design and
  bench checks, but no ECO stage script, since each needs a routed
  database.

## 4 Tools

The project needs the machine's `signoff` command, which is its
sign-off: only SIGNOFF PASS from `signoff run signoff/sanok_rcu.toml`
signs the block off, and `signoff run signoff/sanok_rcu_eco.toml` signs
off its `JOIN_OFF` ECO. The other tools are those installed on the machine.
The following table gives each with the version that it reports on the
build machine.

| Tool | Version | Use |
|---|---|---|
| `signoff` | 1.6d | sign-off of the block and its ECO, and the first steps of CI |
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
| `.ci/run` | the test command that CI runs: `signoff run signoff/sanok_rcu.toml --only lock,design,bench,coverage,mutants`, the reset simulation, the ECO's patched copy with `signoff run signoff/sanok_rcu_eco.toml --only design,bench`, the flow through placement, the early sign-off run, the floorplan and scan checks with their planted faults, and the scan shift simulation |
| `make model` | reference model tests and the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow to each stage, into `build/sanok_rcu`; `CLOCK_TREE_RULE=release` builds release 1.0.1's clock trees in place of the slew rule; `make grt` ends by rebuilding the global-route database from its DEF, so that the router reads the same database in every run |
| `make clock-slew` | clock pin slews at TT by driving net, on the tree step's database and the placement estimate by default |
| `make setup-eco` | the setup ECO on the router's database (`5_5_routed.odb`): cells on paths under 15 ps of setup slack at SS swapped to SLVT cells of the same layout, without rerouting; `make route` ends with it |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session each), netlist, and the SDC of both modes |
| `make signoff` | the whole flow and the views, then `signoff run signoff/sanok_rcu.toml` and the project's checks (`make signoff-checks`): scan shift simulation, four-state reset simulation, floorplan and utilisation, SLVT share, hold-cell area by cause, insertion delay, skew and clock slew at every tree pin at SS, TT and FF in both modes, and the views' port timing against flat timing; then the `JOIN_OFF` ECO's resynthesis, ECO stage and its checks (`make eco-synth join-off-eco eco-signoff-checks`); it fails at the end if any of them failed, and names which |
| `make eco-tree`, `eco-probe-points`, `eco-synth`, `eco-design`, `join-off-eco`, `eco-signoff-checks` | the `JOIN_OFF` ECO of release 1.1 on the release's final database, step by step, into `build/eco` ([runs/releases.rst](runs/releases.rst), section 3) |

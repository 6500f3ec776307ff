# Sanok-RCU

Sanok-RCU is a read-return coalescing unit for one memory-chiplet link of
a host die. Up to 32 requesters send 64-byte line reads. Two hash banks
find a read of the same line already in flight, which the new request
joins, so one die-to-die (D2D) read serves every waiter. Returned lines
are written into an eight-macro line store on the link clock and sent on
the core clock to each waiter in its own request order. The block is
SystemVerilog, implemented flat in ASAP7 with OpenROAD-flow-scripts, at
about 52,000 cells and ten `fakeregfile_128x64` macros.

![Final layout, cells coloured by unit](runs/sanok_rcu_r09.png)

The picture is run r09's final database (commit 0aec357): the four
line-store pairs in a row centred on `clk_d2d` at the south, hash banks
at the north, order queues (purple) around the banks, slot table (blue)
between and beside the rows, receive flip-flops (red) under the
line-store channels and the other link registers (orange) beside
`clk_d2d`.

**Status: not signed off.** Run r09 (commits 0aec357 and 614e42d) is
the first with a routed database and a GDS. Detailed routing left 29
violations (25 spacing on M2 and M3, 4 shorts of gated clock nets to
VDD on M3). At global routing its core clock tree met 350 ps of
insertion delay at SS and its link tree 80 ps of skew. Its full sign-off
run was started on the final database and is not part of this revision.
Setup misses on the core's order-queue and arbiter paths remain. Open
items stand in `signoff/pending`.

The RTL is frozen at commit dcb1c19 (section "RTL freeze" below).

## Targets and results

Each figure names the run and commit it comes from (see `runs/README.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells | about 48,000 logic cells | 47,608 logic cells at `ORDER_DEPTH` 10 | r03 synthesis |
| clk_core setup at SS | 888.9 ps, 25 ps uncertainty, 5% OCV | -116.4 ps on `u_arbiter.serve_tag[0]`, flow SDC on global-routing parasitics | r09, 0aec357 |
| clk_d2d setup at SS | 1,000 ps, 30 ps uncertainty | -11.1 ps on `d2d_tx_addr[16]` (same); -94.6 ps on `d2d_tx_slot[2]` in run r06, before the transmit port moved beside `clk_d2d` | r09, 0aec357 |
| Hold at SS, TT and FF, both modes | met | +15.0 ps in the flow's report at global routing; not signed off | r09, 0aec357 |
| clk_core insertion, skew (SS, TT, FF, both modes) | 350 ps, 80 ps | 338.3 ps late with the 5% derate at SS; skew 84.8, 75.2 and 73.8 ps at SS, TT and FF, set by one early macro clock pin; placement estimate on the global-routing database | r09, `scripts/clock_tree_report.py` |
| Macro clock lead at SS | at most 35 ps | 52.5 ps on line-store macro 5's read clock, the other core macro pins within 32 ps | r09, same |
| clk_d2d insertion at SS, skew | under 150 ps, 80 ps | 171.3 ps, skew 53.2 ps (receive flip-flops from 130.9 ps); write clocks up to 171.3 ps | r09, same |
| Hold cells, by cause | under 8% of standard-cell area | 6.08% (535.8 of 8,812.2 um2): D2D ports 54.3, crossings 5.2, macro pins 35.8, scan chains 427.7, other 12.8 um2; global-routing database, not yet the routed one | r09, `scripts/hold_cells_report.py` |
| SLVT share | at most 28% of cells | 9.38% of 63,639 cells, global-routing database | r09, `scripts/vt_share.py` |
| Starting utilisation | 54%, 3:2 outline | 54.0%, core 172.10 x 114.75 um | r08, 75a95a7 |
| Global routing overflow | none | 0, M2 53% used | r09, 0aec357 |
| Static IR drop | 2% per rail, 2 mW per macro | not measured | open |
| Request, response, return rates | 100% each | 100, 100, 100 | bench workload, dcb1c19 |
| Return latency | 4 link + 7 core cycles (10,222 ps) | 7,135 ps worst, uncontended | bench workload, dcb1c19 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | `signoff --only mutants`, CI at 631971d |
| Coverage | 90% lines and branches | 100% (522 lines), 100% (183 branches) | `signoff --only coverage`, CI at 631971d |
| Gate simulation, synthesised netlist | every run passes | 12 of 12 runs, 4 starts each | `signoff --only gatesim -D stage=5_1_grt`, r06 |
| Gate simulation, final netlist | every run passes | 1 of 12 runs in r06, where the bench's check that `scan_out` is 0 in functional mode failed; each `scan_out` bit is now gated by `scan_mode`, not yet run through `signoff` | r06; fix in 75a95a7 |

## Open

- The full sign-off run and the own checks on run r09's final database,
  and its 29 router violations, for an ECO on the routed database. The
  router now ends with its seventh pass (end iteration 6), since the
  eighth outgrew 47 GB in runs r06 and r07.
- Setup misses in the core: the order-queue done flags after the tree
  (-74.2 ps) and the arbiter's served slot and tag on global-routing
  parasitics (-116.4 ps) in run r09. The logic part is the popped
  completion slot's and the served slot's fan-out to the 320 queue
  entries. The transmit outputs miss by 11.1 ps.
- The core skew at SS (84.8 ps) and the macro clock lead (52.5 ps), both
  from the read clock of line-store macro 5, which the tree step hung on
  too early a net. From commit 8cf0ba7 the tree step adds delay buffers
  to such a pin, which put it on its target in run r10 (tree step only);
  run r09's routing predates that.
- The link tree is 171.3 ps at SS against the plan's 150 ps, and the
  line-store write clocks trail the earliest receive flip-flops.
- Every row of `signoff/pending`.
- Two mutants survive the bench. Neither can change an output: an order-
  queue entry written half a cycle early that is never read before its own
  edge, and one arbiter serve at the first edge of a core reset.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow to each stage, into `build/sanok_rcu` |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session each), netlist, and the SDC of both modes |
| `make signoff` | the whole flow and the views, then `signoff run signoff/sanok_rcu.toml` and the own checks: scan shift simulation, four-state reset simulation, floorplan and utilisation, SLVT share, hold-cell area by cause, and insertion delay, skew and clock slew at SS, TT and FF in both modes; it fails at the end if any of them failed |

In run r08 the flow took about 1.3 hours from synthesis to global
routing at 6 threads. Detailed routing's seven passes took 2.5 hours at
8 threads in run r07, so `make signoff` takes several hours. CI ran for
25 to 40 minutes at 4 threads.

## Documents

- `doc/spec.rst`: the specification, with pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records

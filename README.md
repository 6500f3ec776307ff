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

**Status: not signed off.** Run r09 (final database of commit 0aec357,
sign-off at 614e42d) is the first full pass to a routed database, GDS,
hand-off views and a whole `signoff` run in both modes. It took the
synthesis of run r06 and the placement of run r08, whose inputs are
unchanged; one `make signoff` from a clean checkout has not been run. It ended SIGNOFF FAIL because the pending file of that checkout
still held rows for checks that now pass; with this revision's
`signoff/pending`, a run of the failing groups (`--only
crossings,routing,lvs,slack,clocks,electrical,record`) ends OPEN, every
miss under a row.
Functional hold is met at SS, TT and FF, static IR drop is 1.65%, DRC
and the bench, coverage, mutants, gate simulation and equivalence pass.
Setup misses by 109.5 ps at SS on the core's order-queue done flags,
shift-mode hold misses on the ring outputs by up to 30.5 ps, and the
router left 11 violations that sign-off reads, 4 of them shorts to VDD.

The RTL is frozen at commit dcb1c19 (section "RTL freeze" below).

## Targets and results

Each figure names the run and commit it comes from (see `runs/README.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells | about 48,000 logic cells | 48,338 logic cells (sign-off's count), 63,639 placed | r09 sign-off |
| clk_core setup at SS | 888.9 ps, 25 ps uncertainty, 5% OCV | -109.5 ps, `u_commit.join_slot[0]` to an order-queue done flag; 832 of 21,700 endpoints, TNS -45.2 ns; +95.1 ps at TT, +143.2 ps at FF | r09 sign-off |
| clk_d2d setup at SS | 1,000 ps, 30 ps uncertainty | within the clk_core figure above (worst of all clocks) | r09 sign-off |
| Hold, functional mode | met at SS, TT and FF | +24.6, +15.1 and +7.1 ps | r09 sign-off |
| Hold, shift mode | met at SS, TT and FF | -4.4, -19.7 and -30.5 ps on `ring_out_data` outputs | r09 sign-off |
| clk_core insertion, skew (SS, TT, FF, both modes) | 350 ps, 80 ps | 311.2 ps and 79.1 ps at SS, 246.8 and 70.6 ps at TT, 214.9 and 67.7 ps at FF (late, 5% derate; final SPEF) | r09, `scripts/clock_tree_report.py` |
| Macro clock lead at SS | at most 35 ps | 49.8 ps on line-store macro 5's read clock, the other core macro pins within 32 ps | r09, same |
| clk_d2d insertion at SS, skew | under 150 ps (plan), 350 ps and 80 ps | 154.5 ps, skew 34.6 ps at SS; latest write clock 147.8 ps against receive flip-flops from 125.3 ps | r09, same |
| Hold cells, by cause | under 8% of standard-cell area | 6.08% (535.8 of 8,812.2 um2): D2D ports 54.3, crossings 5.2, macro pins 35.8, scan chains 427.7, other 12.8 um2; final routed database | r09, `scripts/hold_cells_report.py` |
| SLVT share | at most 28% of cells | 9.38% of 63,639 cells, final database | r09, `scripts/vt_share.py` |
| Starting utilisation | 54%, 3:2 outline | 54.0%, core 172.10 x 114.75 um; 59.4% placed | r09 |
| Routing | no violation | 29 router violations after its seventh pass; 11 read by sign-off (7 M3 spacing, 4 M3 shorts to VDD) | r09 |
| DRC | no class beyond a stock block's | 0 | r09 sign-off |
| Static IR drop | 2% per rail, 2 mW per macro | 1.65% (11.6 mV), 96.3 mW workload power | r09 sign-off |
| Request, response, return rates | 100% each | 100, 100, 100 | r09 sign-off (bench) |
| Return latency | 4 link + 7 core cycles (10,222 ps) | 7,135 ps worst, uncontended | r09 sign-off (bench) |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, control 100% | r09 sign-off |
| Coverage | 90% lines and branches | 100% lines, 100% branches | r09 sign-off |
| Gate simulation, synthesised and final netlists | every run passes | every run passes | r09 sign-off |
| Scan shift simulation, final netlist | every chain returns its pattern | 16 of 16 chains | r09, `scripts/scan_shift_sim.py` |

## Open

- Every row of `signoff/pending`, which are run r09's misses.
- Setup at SS: the served and joined slots' fan-out to the 320
  order-queue done flags (-109.5 ps), the first RTL candidate.
- The router's 29 violations, 4 of them M3 shorts of gated clock nets
  to VDD, for an ECO on the routed database. The router now ends with
  its seventh pass (end iteration 6), since the eighth outgrew 47 GB in
  runs r06 and r07.
- Hold in shift mode on the ring outputs, clock slew at TT and the slew
  at the clock multiplexers' inputs.
- The macro clock lead at SS (49.8 ps), from the read clock of
  line-store macro 5, which also puts the core skew at 79.1 ps. From
  commit 8cf0ba7 the tree step adds delay buffers to such a pin, which
  put it on its target in run r10 (tree step only); run r09 predates
  that.
- The link tree is 154.5 ps at SS against the plan's 150 ps, and the
  latest write clock trails the earliest receive flip-flops.
- One mutant survives the bench: a clock gate's clock inverted in one
  order-queue entry.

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

# Sanok-RCU

Sanok-RCU is a read-return coalescing unit for one memory-chiplet link of
a host die. Up to 32 requesters send 64-byte line reads. Two hash banks
find a read of the same line already in flight, which the new request
joins, so one die-to-die (D2D) read serves every waiter. Returned lines
are written into an eight-macro line store on the link clock and sent on
the core clock to each waiter in its own request order. The block is
SystemVerilog, implemented flat in ASAP7 with OpenROAD-flow-scripts, at
about 52,000 cells and ten `fakeregfile_128x64` macros.

![Layout after global routing, cells coloured by unit](runs/sanok_rcu_r06.png)

The picture is run r06 (commit 5bb3da7) after global routing: line store
in the south row of macros, hash banks at the north, order queues
(purple) around the banks, slot table (blue) between the two rows, and
receive flip-flops (red) along the south edge.

**Status: not signed off.** The first full pass (run r06, commit 5bb3da7)
reaches global routing with no overflow, and detailed routing came down
to 29 violations before the kernel killed its seventh pass for memory, so
there is no routed database, GDS, hand-off view or full sign-off run yet. The core clock tree's skew is
within 80 ps at every corner, and its insertion delay within 350 ps at TT
and FF but 14 ps over at SS. The link tree misses both limits, and setup
misses on the transmit outputs and the core's clock-gate paths remain.
Open items stand in `signoff/pending`.

The RTL is frozen at commit dcb1c19 (section "RTL freeze" below).

## Targets and results

Each figure names the run and commit it comes from (see `runs/README.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells | about 48,000 logic cells | 47,608 logic cells at `ORDER_DEPTH` 10 | r03 synthesis |
| clk_core setup at SS | 888.9 ps, 25 ps uncertainty, 5% OCV | -54.2 ps, global routing (flow SDC, placement parasitics) | r06, 5bb3da7 |
| clk_d2d setup at SS | 1,000 ps, 30 ps uncertainty | -94.6 ps on `d2d_tx_slot[2]`, global routing (same) | r06, 5bb3da7 |
| Hold at SS, TT and FF, both modes | met | +13.5 ps in the flow's report at global routing; -32.7 ps at FF on receive flip-flops with placement parasitics; not signed off | r06, 5bb3da7 |
| clk_core insertion, skew (SS, TT, FF, both modes) | 350 ps, 80 ps | 364.0 ps late with the 5% derate and 73.4 ps at SS; 284.4 and 59.4 ps at TT; 241.2 and 51.5 ps at FF; placement estimate on the global-routing database | r06, `scripts/clock_tree_report.py` |
| Macro clock lead at SS | at most 35 ps | up to 36.0 ps (core), 36.6 ps (link write clocks) | r06, same |
| clk_d2d insertion at SS, skew | under 150 ps, 80 ps | 265.1 ps, skew 134.4 ps (receive flip-flops from 130.7 ps); write clocks up to 232.7 ps | r06, same |
| Hold cells, by cause | under 8% of standard-cell area | 6.32% (556.8 of 8,806.4 um2): D2D ports 58.9, crossings 5.5, macro pins 40.8, scan chains 435.0, other 16.6 um2; global-routing database, not yet the routed one | r06, `scripts/hold_cells_report.py` |
| SLVT share | at most 28% of cells | 7.97% of 63,512 cells, global-routing database | r06, `scripts/vt_share.py` |
| Starting utilisation | 54%, 3:2 outline | 54.0%, core 172.10 x 114.75 um | r04, dcb1c19 |
| Global routing overflow | none | 0, M2 51% used | r06, 5bb3da7 |
| Static IR drop | 2% per rail, 2 mW per macro | not measured | open |
| Request, response, return rates | 100% each | 100, 100, 100 | bench workload, dcb1c19 |
| Return latency | 4 link + 7 core cycles (10,222 ps) | 7,135 ps worst, uncontended | bench workload, dcb1c19 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | `signoff --only mutants`, CI at 631971d |
| Coverage | 90% lines and branches | 100% (522 lines), 100% (183 branches) | `signoff --only coverage`, CI at 631971d |
| Gate simulation, synthesised netlist | every run passes | 12 of 12 runs, 4 starts each | `signoff --only gatesim -D stage=5_1_grt`, r06 |
| Gate simulation, final netlist | every run passes | 1 of 12 runs: the bench's check that `scan_out` is 0 in functional mode fails on the stitched netlist (global-routing database) | same |

## Open

- Detailed routing, GDS, the hand-off views and the full sign-off run of
  the first full pass. In run r06 the router reached 29 violations after
  six passes (28,185 after the first), and its stubborn-tiles pass then
  grew to 49 GB at 11 threads and was killed. `make route` now uses at
  most 6 threads.
- The link tree misses 150 ps at SS. The transmit FIFO's read side and
  the link half of the completion FIFO were placed about 100 um from
  `clk_d2d`, so the next fix is a placement region for the link domain.
- Setup misses on the transmit outputs (link tree) and on the hash
  banks' live-bit gates and order-queue flags (core skew), about -55 to
  -95 ps before routing.
- The bench's check that `scan_out` is 0 in functional mode fails on the
  stitched netlist, which the interface specification allows. The check
  stays in and is listed in `signoff/pending`.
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

In run r06 the flow took about 1.3 hours from synthesis to global
routing at 6 to 8 threads, and detailed routing ran for 2.25 hours at 11
threads before it was killed, so `make signoff` takes several hours. CI
ran for 25 to 40 minutes at 4 threads.

## Documents

- `doc/spec.rst`: the specification, with pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records

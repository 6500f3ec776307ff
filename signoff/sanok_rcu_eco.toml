# ----------------------------------------------------------------------
# sanok_rcu_eco.toml   Sign-off configuration of the release 1.1 ECO
# ----------------------------------------------------------------------

include  = "signoff/sanok_rcu.limits.toml"

# The patched copy's description, written by make eco-design from
# build/eco/tree/design.json with its paths led into the copy, so that
# the design, bench, gate simulation, coverage, mutant and rtl checks
# see the patched RTL and testbench
design   = "$design"

patience = 3

# The ECO stage's result folder, the resynthesis of the patched RTL and
# the release's result folder, whose final database the ECO starts from.
# Logic checks can be pointed at the resynthesised database with
# -D results=build/eco/synth/results -D stage=1_synth.
# The release's own twelve runs are checked on the ECO netlist with
# -D design=build/eco/design_release_bench.json (make eco-signoff-checks).
[vars]
design  = "build/eco/design.json"
results = "build/eco/results"
stage   = "6_final"
synth   = "build/eco/synth/results"
release = "build/sanok_rcu/results"

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------

# The bench takes at most twelve runs, and the change's three runs must
# also reach gate simulation, so eco_design.py puts them in the design
# description in place of the three release runs below. These add the
# least to the change's checks: order works the order queues and the
# arbiter, random repeats the seed-3 run with another seed, and slots
# holds every slot pending, as join_off_waiting and coalesce also do.
# They still run on the patched RTL, in coverage and mutants.
[[extra_bench]]
top      = "sanok_rcu_tb"
files    = ["build/eco/tree/tb/sanok_rcu_tb.sv"]
inc      = ["build/eco/tree/tests/cases"]
plusargs = ["+test=order +seed=2", "+test=random +seed=4", "+test=slots +seed=9"]

# Later runs of the change: CONTROL written around ring accesses and
# resets, the bounds of a write's window in flowing traffic, the request
# rate with joins off, and link resets with joins off. They check ports
# and registers on the RTL alone, so they need no gate simulation.
[[extra_bench]]
top      = "sanok_rcu_tb"
files    = ["build/eco/tree/tb/sanok_rcu_tb.sv"]
inc      = ["build/eco/tree/tests/cases"]
plusargs = ["+test=join_off_ring +seed=14", "+test=join_off_window +seed=15", "+test=join_off_rate +seed=16",
            "+test=join_off_link +seed=17"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sanok_rcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sanok_rcu_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched during implementation"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Raw reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_d2d_n", "rst_ring_n"]
modes  = ["func"]
reason = "each domain's reset pin is asynchronous and feeds only its own two-stage reset synchroniser"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_completion_fifo.wr_gray", "u_completion_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.u_entry[*].word_reg", "u_completion_fifo.u_entry[*].word_reg"]
reason = "each FIFO word is written at the edge that steps the write pointer, the reader uses the word only once that pointer has passed its two-stage synchroniser, and the word path is bounded at the core period"

# Reset, halt and drain states
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.u_sync.q", "u_d2d_reset_sync.u_sync.q", "u_ring_reset_sync.u_sync.q", "u_*_fifo.u_rd_rst_sync.q", "u_*_fifo.u_wr_rst_sync.q", "u_d2d_tx.draining"]
reason = "reset, FIFO halt and drain states are level signals held for many cycles, each through a two-stage synchroniser"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.csr_req_toggle", "u_csr.csr_ack_toggle"]
reason = "request and acknowledge toggles of the register handshake, each through a two-stage synchroniser"

# The JOIN_OFF flip-flop has no clock gate, so the write enable is a
# multiplexer select in its D input. The held address, write flag and
# write data reach it only through that select, which follows from the
# synchronised request toggle, as for the clock-gated registers.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.csr_req_write", "u_ring_node.csr_req_addr", "u_ring_node.csr_req_wdata"]
reason = "the request is held from before its toggle until the acknowledge returns, and the core reads it, CONTROL included, only after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.csr_ack_error", "u_csr.csr_ack_rdata"]
reason = "the reply is held from before the acknowledge toggle until the next request, and the node takes it only after the synchronised toggle"

# ----------------------------------------------------------------------
# Frozen release database
# ----------------------------------------------------------------------

# Filler and tap cells have no signal pins and are not compared, so the
# fillers that the ECO removes to make room for its cells need no entry
# under except.
[frozen]
start  = "$release/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed release database, whose pins, outline and placed cells stay where they are"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------

# The change is about 20 cells: the flip-flop, its write enable and
# address decode, the read bit and the gates on the five decision terms.
# The rest allows for hold and setup repair by insertion after
# extraction, since the released fast-corner hold margin is 6.6 ps.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

# Every new cell drives a new net (up to 40). About 30 existing nets gain
# a branch: the clock, reset and scan-enable nets at the flip-flop, the
# scan link that it joins, the held address, write flag and write data
# bits, the access and read-value nets of the register block, and the
# decision terms. Each repair buffer splits one more existing net (up
# to 20). That gives 90, and 10 more are left for nets that the
# incremental router rips up beside the new cells. A detailed route of
# the whole block would exceed it by far.
[[goal]]
figure = "nets_rerouted"
max    = 100

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The release 1.1 views are copied into views/eco/ from the ECO stage's
# build/eco/views, and every run holds them to a fresh build
[[rebuilt]]
committed = "views/eco/sanok_rcu.lef"
built     = "build/eco/views/sanok_rcu.lef"

[[rebuilt]]
committed = "views/eco/sanok_rcu_*.lib"
built     = "build/eco/views/sanok_rcu_*.lib"

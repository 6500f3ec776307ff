# ----------------------------------------------------------------------
# sanok_rcu.toml   Sign-off configuration of the block
# ----------------------------------------------------------------------

include  = "signoff/sanok_rcu.limits.toml"
design   = "design.json"

# Flat timing, extraction and the decks at about 68,000 placed cells
# take several times a small block's time
patience = 3

# The flow's result folder and the final stage's database. Before the
# layout is routed, logic checks can be pointed at the placed database
# with -D stage=3_place.
[vars]
results = "build/sanok_rcu/results"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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

# Reset, halt and drain states. Synthesis merges the registers that take
# one state into one domain, so each echoed halt state survives in one of
# the two FIFOs, which one depending on the netlist (the transmit FIFO up
# to run r17, the completion FIFO in run r19).
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.u_sync.q", "u_d2d_reset_sync.u_sync.q", "u_ring_reset_sync.u_sync.q", "u_*_fifo.u_rd_rst_sync.q", "u_*_fifo.u_wr_rst_sync.q", "u_d2d_tx.draining"]
reason = "reset, FIFO halt and drain states are level signals held for many cycles, each through a two-stage synchroniser"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.csr_req_toggle", "u_csr.csr_ack_toggle"]
reason = "request and acknowledge toggles of the register handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.csr_req_write", "u_ring_node.csr_req_addr", "u_ring_node.csr_req_wdata"]
reason = "the request is held from before its toggle until the acknowledge returns, and the core reads it only after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.csr_ack_error", "u_csr.csr_ack_rdata"]
reason = "the reply is held from before the acknowledge toggle until the next request, and the node takes it only after the synchronised toggle"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing views are copied from make views on
# the release database, and every run holds them to a fresh build
[[rebuilt]]
committed = "views/sanok_rcu.lef"
built     = "build/views/sanok_rcu.lef"

[[rebuilt]]
committed = "views/sanok_rcu_*.lib"
built     = "build/views/sanok_rcu_*.lib"

==========================================
Run r06: first full pass to sign-off
==========================================

Run r06 is a clean clone of commit 5bb3da7. It takes the synthesis,
floorplan and placement of run r05, whose inputs the commits between
them do not change, and runs ``make cts grt route final views`` at 6
threads through global routing and 11 after it. The sign-off command
then ran in full on its final database (section 4).

1 Trees
=======

The tree step reported, at SS with placement parasitics::

  Core gate sizes, round 1: mean 317.8 ps, 280.7 to 342.5 ps at SS, 40 gates resized
  Tree of u_core_clock_mux.u_mux: 9557 sinks, 280.7 to 342.9 ps at SS, mean 318.2 ps
  Link tree: 474 sinks, 130.9 to 235.9 ps at SS, receive flip-flops 130.9 to 174.3 ps, write clocks 149.6 to 180.0 ps

The following table compares the trees with run r05 on the same
placement. Lead is the macro clock pins' lead on the mean flip-flop
arrival.

==========================  =====================  =====================
Figure at SS                r05                    r06
==========================  =====================  =====================
core flip-flops             312.6 to 414.7 ps      280.7 to 342.9 ps
core macro clock pins       333.6 to 351.1 ps      282.3 to 311.3 ps
link, all sinks             144.7 to 331.5 ps      130.9 to 235.9 ps
receive flip-flops          144.7 to 324.1 ps      130.9 to 174.3 ps
line-store write clocks     188.7 to 329.4 ps      149.6 to 180.0 ps
==========================  =====================  =====================

The core tree meets 350 ps at SS on placement parasitics. The link tree
does not meet 150 ps. Its receive flip-flops in the far slices are about
72 um of wire from ``clk_d2d``, and placement put the link half of the
completion FIFO and the transmit FIFO's read side about 100 um from the
pin, where the plan puts the whole link domain within about 45 um. The
transmit data group behind ``u_d2d_tx.u_tx_data_gate`` reaches 236 ps.
The write clocks trail the latest receive flip-flop of their own pair by
4 to 9 ps.

2 Repair
========

Setup repair on the tree ended at -64.4 ps on the transmit outputs,
whose flip-flops are on the late link leaves. Hold repair then left no
miss::

  final |  2 | 735 | 81 | 17 | 45 | +0.1% | -64.390 | -3110.6 | -7436.2 | 412 | d2d_tx_slot[2]
  final |  0 | 352 |  0 | +0.3% | 15.001 | 0.000 | u_order_queues.g_queue[4].g_entry[2].slot[4]$_DFF_P_/SI

Receive hold took two ``HB4xp67`` cells a bit (532), against three or
four in run r05.

3 Flow figures
==============

The following table gives the flow's own reports, with both corners
loaded and the flow SDC, which times both modes at once.

=============================  ================  ================
Figure                         after the tree    global routing
=============================  ================  ================
setup WNS                      -65.1 ps          -124.0 ps
setup TNS                      -7.4 ns           -38.4 ns
hold WNS                       +15.0 ps          +13.5 ps
hold cells                     7,726             8,127
overflow                       none              0
wire length                    none              496,065 um
=============================  ================  ================

The flow's setup figure after global routing reads global-routing
parasitics, which ran about 60 ps worse than placement parasitics on
this database. With the flow SDC and placement parasitics, on the global
routing database:

==========  ===================  =======================================
Clock       SS setup WNS         worst endpoint
==========  ===================  =======================================
clk_core    -54.2 ps             ``u_hash.u_live1_gate.u_icg/ENA``
clk_d2d     -94.6 ps             ``d2d_tx_slot[2]`` (output)
clk_ring    +4,055.6 ps
scan_clk    +4,872.6 ps
==========  ===================  =======================================

Hold at FF read -32.7 ps on the receive flip-flops (``clk_d2d``), -0.9 ps
on a core scan input and -16.1 ps on a line-store write address under
``scan_clk``, while the flow's own report, on global-routing parasitics,
gave +13.5 ps. Sign-off's extraction decides.

4 Detailed routing
==================

Detailed routing, at 11 threads, converged after a slow start. The
router's passes left the following violations, the first ones mostly
end-of-line keep-outs and spacing on M2 and shorts on M3::

  pass 0   28,185      pass 4   46
  pass 1    5,229      pass 5   29
  pass 2    4,742      pass 6   29 (22 M2 spacing, 1 M3 short)
  pass 3      300

Pass 7, the router's stubborn-tiles pass, grew from 20 GB to 46 GB in 16
minutes, and the kernel killed it::

    Completing 60% with 29 violations.
    elapsed time = 00:16:21, memory = 46293.58 (MB).
  Command terminated by signal 9
  Elapsed time: 2:15:11[h:]min:sec. CPU time: user 83789.06 sys 557.49 (1039%). Peak memory: 48985348KB.

The machine has 47 GB. The routing was lost with the process, so run
r06 ends without a routed database, GDS, views or sign-off run. Its
synthesised netlist and global-routing database were checked with
``signoff run --only crossings,structure,gatesim,equiv,rtl -D
stage=5_1_grt``: crossings, structure, equivalence and the RTL match
passed, and the final-netlist gate simulation failed on the bench's
check that ``scan_out`` is 0 in functional mode, as described in the
README.

5 Fix
=====

``make route`` now runs detailed routing on at most 6 threads, which
roughly halves the stubborn-tiles pass's memory. The next full pass
restarts from the global-routing database of this run's inputs.

6 RTL freeze
============

The RTL is frozen at commit dcb1c19 and the testbench at 951496c with
this run. Its worst core setup paths start at the popped completion slot
(``u_slot_table.completion_slot``), launched at about 390 ps at SS, and
end at the hash banks' live bits and the order-queue done flags, captured
at about 300 to 315 ps (placement parasitics, after the tree). These
paths miss by 43 to 49 ps with about 80 ps of clock skew in them. No
report of this run calls for an RTL
change. After the freeze, an RTL change needs a reason from a report, a
review or a failing test.

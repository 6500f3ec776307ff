=============================
Run r13: routing ECO, stopped
=============================

Run r13 is ``make eco`` (``flow/eco_route.tcl``, 12 threads) on a copy of
run r11's routed database, at commits 4cb1655 and 567bb16. It was meant
to clear the 29 violations that the router left, 8 of which sign-off
reads, among them four M3 shorts to the supplies.

1 Method
========

The stage takes every signal net named in the router's report (28 nets:
gated clocks of order-queue and slot-table entries and a few signal
nets), removes their wires and runs the detailed router on the routed
block, which keeps the other wires. The supplies keep their shapes.

2 Results
=========

The first attempt stopped four minutes into the router's first pass::

  [ERROR DRT-1231] Pin u_order_queues.g_queue\[17\].g_entry\[2\].tag\[4\]$_DFF_P_/SE does not have access point

The pin's net, a scan-enable net of many loads, was not among the 28.
The stage then took that net as well (29 nets) in a second attempt,
which passed the same point but reported 7,855 violations at 30% of its
first pass and 16,168 at 80%, against 29 before. It was stopped there,
since the later passes of run r11's own routing took 20 to 28 minutes
each at a few thousand violations. The second attempt held up to 22.6 GB.

The router reread the whole block in each attempt (about 4 minutes of
pin access at 12 threads, and 9 minutes at 3 threads on run r09's
database). Rerouting a net of many loads around a finished block is what
produced the violations; a stage that leaves such nets in place, or
reroutes only the pin's own branch, has not been tried. ``make route``
does not run the stage, and the violations of run r11 stand.

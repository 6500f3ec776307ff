=========================================
Run r10: delay for early macro clocks
=========================================

Run r10 is commit 8cf0ba7. It takes the placement of run r09 and runs
``make cts`` at 3 threads, to check the delay buffers that the tree step
now puts in front of a macro clock pin left early.

In run r09 the tree step hung the read clock of line-store macro 5 on
the nearest tree net, a delay-chain net of the ungated registers, which
arrived well ahead of the target::

  Macro clock u_line_store.u_slice\[5\].u_sram.u_macro/rclk target  267.5  SS  232.8  FF  146.1 ps  from delaynet_56_clk_core

After hold repair and global routing the pin was 52.5 ps ahead of the
mean register arrival, and it alone set the core skew at SS to 84.8 ps.
A pin more than 10 ps ahead of its target now gets up to three buffers
in series beside it. Run r10 reported::

  Macro clock u_line_store.u_slice\[5\].u_sram.u_macro/rclk target  267.5  SS  267.8  FF  166.1 ps  from delaynet_56_clk_core

The other eleven macro clock pins, the trees (core 265.3 to 306.6 ps,
link 120.7 to 156.1 ps at SS) and the hold cells (7,586) are as in run
r09. Setup after the tree was -69.1 ps against -74.2 ps. The run was not
taken further, so the pin's lead after routing is not yet measured.

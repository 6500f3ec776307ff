===========================================
Run r07: detailed routing of r06, stopped
===========================================

Run r07 is commit 05f4338. It takes the global-routing database of run
r06 and runs ``make route`` at 8 threads, with the router's end
iteration set to 7 so that it would stop before the stubborn-tiles pass
that ran out of memory in run r06.

1 Result
========

The router repeated run r06's passes exactly, at 8 threads in place of
11, and then started the stubborn-tiles pass all the same::

  pass 0   28,185   26 min      pass 4   46   7 min
  pass 1    5,229   44 min      pass 5   29   1 min
  pass 2    4,742   43 min      pass 6   29   1 min
  pass 3      300   30 min

  [INFO DRT-0195] Start 7th stubborn tiles iteration.
      Completing 30% with 29 violations.
      elapsed time = 00:14:20, memory = 25712.37 (MB).

Its memory grew as fast as in run r06, which the kernel killed at 49 GB
and 60%, so the run was stopped at 30% to free the machine for run r09.
No routed database was written.

2 Diagnosis and fix
===================

The end iteration is the index of the last pass that the router runs,
not the number of passes. It is now 6, which ends with the seventh pass
(pass 6). In run r06 passes 5 and 6 held 29 violations, 22 of them M2
spacing, and those are reported as misses rather than given to the
stubborn-tiles pass.

Sign-off report excerpts
========================

Lines from the sign-off command's reports on commit ``1c5b9f3``, as
continuous integration runs them (``make ci``, in a fresh clone). The clone
had no locked limits beside it, so the lock check reads N/A there; it passes
in the working tree. No full sign-off run has been made yet.

``ulp_top``, lock, design and bench::

   PASS  design       14 of 14 items passed, 14 s
   OPEN  bench        19 of 20 items passed, 316 s
           fail run/test=stall: BENCH FAIL stall: port 1 only 98.97% busy while port 2 stalled
   figures: bench_port_busy_pct=100
   SIGNOFF PARTIAL ulp_top (not signed off): 1 passed; open: bench

``ulp_port``, lock, design and bench (the top's testbench, which tests the
partition where it stands)::

   PASS  design       14 of 14 items passed, 11 s
   OPEN  bench        15 of 16 items passed, 307 s
   SIGNOFF PARTIAL ulp_port (not signed off): 1 passed; open: bench

``ulp_port``, early checks on the placed DEF::

   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 123 s
   PASS  sdc          23 of 23 items passed, 124 s
   PASS  exceptions   3 of 3 items passed, 124 s

``ulp_top``, early checks on the synthesized netlist::

   PASS  exceptions   3 of 3 items passed, 114 s
   PASS  constrained  12 of 12 items passed, 115 s
   PASS  sdc          27 of 27 items passed, 116 s

The coverage and mutant checks did not start on this commit: both need every
bench run to pass with no fault planted, and ``+test=stall`` fails.

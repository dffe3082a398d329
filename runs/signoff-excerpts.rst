Sign-off report excerpts
========================

Lines from the sign-off command's runs of both levels, and from continuous
integration. Each run names the commit whose tree it judged.

Whole sign-off at 78e5d4e
-------------------------

The layouts of runs ``port-23`` and ``top-66``, built from RTL at 6 threads
in a build folder that started empty, judged on the tree of commit
``78e5d4e`` (``make signoff`` with the figures recorded, 8 sign-off threads;
record ``top-64``). The run wrote ``runs/signoff.csv``, so its ``record``
check was not applicable.

``ulp_port``, whole run::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  macros       7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  crossings    10 of 10 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 85 s
   PASS  slack        48 of 48 items passed, 86 s
   PASS  corners      11 of 11 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 97 s
   PASS  routing      5 of 5 items passed, 209 s
   PASS  constrained  19 of 19 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  exceptions   3 of 3 items passed, 505 s
   PASS  sdc          23 of 23 items passed, 505 s
   PASS  coverage     3 of 3 items passed, 667 s
   PASS  bench        16 of 16 items passed, 730 s
   PASS  rtl          6 of 6 items passed, 815 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_port_busy_pct=100 synth_cells=18499 die_area_um2=7301.8 core_area_um2=6937.2 cell_area_um2=3750 wire_length_um=1.3413e+05 power_mw=9.1929 period_ns=1 setup_slack_ns=0.10727 hold_slack_ns=0.011671 timed_endpoints=24528 exceptions=36 excepted_endpoints=364 max_delays_ns=1
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``ulp_top``, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 130 s
   PASS  crossings    6 of 6 items passed, 141 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  bench        20 of 20 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  grid         7 of 7 items passed, 585 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  electrical   13 of 13 items passed, 632 s
   PASS  slack        42 of 42 items passed, 634 s
   PASS  corners      11 of 11 items passed, 634 s
   PASS  placement    4 of 4 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 1148 s
   PASS  clocks       16 of 16 items passed, 1149 s
   PASS  exceptions   3 of 3 items passed, 1149 s
   PASS  sdc          27 of 27 items passed, 1150 s
   PASS  power        8 of 8 items passed, 1336 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  macros       15 of 15 items passed, 1832 s
   PASS  gatesim      24 of 24 items passed, 2065 s
   PASS  routing      5 of 5 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2435 s
   PASS  mutants      2 of 2 items passed, 2524 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_port_busy_pct=100 synth_cells=43853 die_area_um2=84940 core_area_um2=83590 cell_area_um2=9365.5 wire_length_um=1.2407e+06 power_mw=198.7 period_ns=1 setup_slack_ns=0.047222 hold_slack_ns=0.012821 timed_endpoints=63796 exceptions=20 excepted_endpoints=388 max_delays_ns=1
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Steps of ``make signoff``::

   == ulp_port-gds 01:15
   PASS ulp_port-gds
   == ulp_top-gds 01:15, beside ulp_port-signoff
   == ulp_port-signoff 01:15
   PASS ulp_port-signoff
   PASS ulp_top-gds
   == ulp_top-signoff 01:36
   PASS ulp_top-signoff
   == frozen 02:18
   PASS frozen
   == scan-shift-ulp_port 02:21
   PASS scan-shift-ulp_port
   == scan-shift-ulp_top 02:21
   PASS scan-shift-ulp_top
   == reset-xcheck 02:22
   PASS reset-xcheck
   == reset-xcheck-netlist 02:22
   PASS reset-xcheck-netlist
   == ulp_port-measure 02:22
   PASS ulp_port-measure
   == ulp_top-measure 02:22
   PASS ulp_top-measure
   == flat-timing 02:22
   PASS flat-timing
   == handoff 02:23
   PASS handoff
   13 passed, 0 failed 02:23

Continuous integration (``.ci/run``) in a fresh clone of ``78e5d4e`` with an
empty ``HOME``, while the sign-off above ran beside it::

   == ulp_top-function
   PASS ulp_top-function
   == ulp_port-function
   PASS ulp_port-function
   == model
   PASS model
   == spare-check
   PASS spare-check
   == ulp_port-place
   PASS ulp_port-place
   == ulp_port-equivalence
   PASS ulp_port-equivalence
   == ulp_port-early
   PASS ulp_port-early
   == ulp_port-check
   PASS ulp_port-check
   == ulp_top-synth
   PASS ulp_top-synth
   == ulp_top-early
   PASS ulp_top-early
   == ulp_port-views
   PASS ulp_port-views
   == ulp_top-place
   PASS ulp_top-place
   == ulp_top-check
   PASS ulp_top-check
   13 passed, 0 failed
   ci rc 0 in 878 s

Rebuild at 081e200
------------------

Both levels rebuilt from RTL in a fresh clone, on the layouts of runs
``port-22`` and ``top-63`` built again with the same figures, judged on the
tree of commit ``081e200`` (``make signoff``, 8 sign-off threads; record
``top-63``). The ``record`` check compared each level's figures with
``runs/signoff.csv``.

``ulp_port``, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 41 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  macros       7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  corners      11 of 11 items passed, 178 s
   PASS  slack        48 of 48 items passed, 179 s
   PASS  crossings    10 of 10 items passed, 221 s
   PASS  routing      5 of 5 items passed, 661 s
   PASS  clocks       16 of 16 items passed, 727 s
   PASS  constrained  19 of 19 items passed, 727 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  sdc          23 of 23 items passed, 728 s
   PASS  coverage     3 of 3 items passed, 884 s
   PASS  bench        16 of 16 items passed, 1056 s
   PASS  rtl          6 of 6 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  power        4 of 4 items passed, 2108 s
   PASS  gatesim      24 of 24 items passed, 2124 s
   PASS  ir           2 of 2 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 2319 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``ulp_top``, whole run::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  crossings    6 of 6 items passed, 266 s
   PASS  bench        20 of 20 items passed, 268 s
   PASS  rtl          6 of 6 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 603 s
   PASS  placement    4 of 4 items passed, 729 s
   PASS  grid         7 of 7 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 903 s
   PASS  parasitics   3 of 3 items passed, 1214 s
   PASS  electrical   13 of 13 items passed, 1214 s
   PASS  slack        42 of 42 items passed, 1218 s
   PASS  corners      11 of 11 items passed, 1218 s
   PASS  power        8 of 8 items passed, 1864 s
   PASS  exceptions   3 of 3 items passed, 2348 s
   PASS  constrained  19 of 19 items passed, 2349 s
   PASS  clocks       16 of 16 items passed, 2349 s
   PASS  sdc          27 of 27 items passed, 2350 s
   PASS  macros       15 of 15 items passed, 2621 s
   PASS  gatesim      24 of 24 items passed, 2853 s
   PASS  ir           2 of 2 items passed, 3084 s
   PASS  routing      5 of 5 items passed, 3494 s
   PASS  drc          3 of 3 items passed, 4082 s
   PASS  mutants      2 of 2 items passed, 4084 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 39 minutes and the top's 68, against 133 and 139
before the testbench's change. Every figure equals that of the runs below.

The partition's release bars on the same tree (``signoff run
signoff/ulp_port.toml --release``)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's release bars on the tree of ``eb32d92``, which differs in documents only::

   SIGNOFF PASS ulp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration (``.ci/run`` in a fresh clone, empty HOME) on commit
``c974c80``, beside the partition's run above: 13 passed, 0 failed, in 1,488
s (24 minutes 48 seconds). The top's function step (lock, design, bench,
coverage and mutants) took 10 minutes of it::

   PASS ulp_top-function
   ...
   13 passed, 0 failed

Runs port-22 and top-63
-----------------------

Both levels on the mended RTL with release 1.1's outline and pins, layouts
built in a build folder that started empty (``make signoff`` with the
figures recorded, 8 sign-off threads). The partition's run judged a tree
with the files of commit ``c933c6f``, and the top's one with the files of
``2ec8de3`` and the run record ``top-63``, which differ from it only in
``signoff/pending`` and documents (record ``top-63`` says how these trees
came to be written again).

``ulp_port``, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 197 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  slack        48 of 48 items passed, 198 s
   PASS  placement    4 of 4 items passed, 312 s
   PASS  crossings    10 of 10 items passed, 595 s
   PASS  macros       7 of 7 items passed, 809 s
   PASS  rtl          6 of 6 items passed, 976 s
   PASS  constrained  19 of 19 items passed, 2983 s
   PASS  clocks       16 of 16 items passed, 2983 s
   PASS  exceptions   3 of 3 items passed, 2983 s
   PASS  sdc          23 of 23 items passed, 2984 s
   PASS  routing      5 of 5 items passed, 3200 s
   PASS  drc          3 of 3 items passed, 6973 s
   PASS  coverage     3 of 3 items passed, 7042 s
   PASS  bench        16 of 16 items passed, 7046 s
   PASS  gatesim      24 of 24 items passed, 7844 s
   PASS  power        4 of 4 items passed, 7921 s
   PASS  ir           2 of 2 items passed, 7981 s
   PASS  mutants      2 of 2 items passed, 8025 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``ulp_top``, whole run, with the partition as a hardened block::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  crossings    6 of 6 items passed, 155 s
   PASS  grid         7 of 7 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 511 s
   PASS  parasitics   3 of 3 items passed, 890 s
   PASS  electrical   13 of 13 items passed, 892 s
   PASS  slack        42 of 42 items passed, 914 s
   PASS  corners      11 of 11 items passed, 929 s
   PASS  lvs          7 of 7 items passed, 1071 s
   PASS  bench        20 of 20 items passed, 4773 s
   PASS  clocks       16 of 16 items passed, 5199 s
   PASS  constrained  19 of 19 items passed, 5199 s
   PASS  exceptions   3 of 3 items passed, 5199 s
   PASS  sdc          27 of 27 items passed, 5200 s
   PASS  macros       15 of 15 items passed, 5776 s
   PASS  coverage     3 of 3 items passed, 6445 s
   PASS  power        8 of 8 items passed, 6675 s
   PASS  routing      5 of 5 items passed, 6865 s
   PASS  ir           2 of 2 items passed, 7570 s
   PASS  gatesim      24 of 24 items passed, 7794 s
   PASS  drc          3 of 3 items passed, 8327 s
   PASS  mutants      2 of 2 items passed, 8344 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 133 minutes and the top's 139. Setup slack is
+115.1 ps in the partition and +43.3 ps at the top, hold slack +13.8 ps and
+12.6 ps, and the static drop 0.36% and 1.45% on VDD. The mutant survivors
are the side pointer term of the emptying handshake and the saturation of
``UNDERRUNS`` in the partition, and the shorter wake in port 0's link and
bit 22 of ``JOBS_DROPPED`` at the top.

Release 1.2
-----------

``ulp_top``, whole run with its figures recorded, in the release 1.2 run from
a fresh clone of commit ``ef5a387`` with the locked limits beside it (``make
release``), layout of run ``top-61`` rebuilt, with the partition as a
hardened block::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  crossings    6 of 6 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  rtl          6 of 6 items passed, 213 s
   PASS  placement    4 of 4 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  electrical   13 of 13 items passed, 370 s
   PASS  slack        42 of 42 items passed, 373 s
   PASS  corners      11 of 11 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  grid         7 of 7 items passed, 548 s
   PASS  bench        20 of 20 items passed, 1085 s
   PASS  constrained  19 of 19 items passed, 1126 s
   PASS  clocks       16 of 16 items passed, 1126 s
   PASS  exceptions   3 of 3 items passed, 1126 s
   PASS  sdc          27 of 27 items passed, 1127 s
   PASS  coverage     3 of 3 items passed, 1248 s
   PASS  macros       15 of 15 items passed, 1435 s
   PASS  power        8 of 8 items passed, 1689 s
   PASS  routing      5 of 5 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1894 s
   PASS  gatesim      24 of 24 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2069 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items behind those lines (from the run's report)::

   pass lines: 99.588 % (at least 90), 1934 of 1942 covered; not rtl/top/ulp_dealer.sv:285, rtl/top/ulp_dealer.sv:286, rtl/top/ulp_reg_node.sv:135, rtl/top/ulp_reg_node.s...
   pass branches: 99.544 % (at least 90), 874 of 878 covered; not rtl/top/ulp_dealer.sv:285 (if), rtl/top/ulp_reg_node.sv:135 (case), rtl/top/ulp_ring_node.sv:153 (elsif)...
   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
   pass drop/VDD: 1.4317 % (at most 2.5), 10 mV at u_desc_store.u_ram.u_ram (10.466, 120.96)
   pass drop/VSS: 1.373 % (at most 2.5), 9.61 mV at u_desc_store.u_ram.u_ram (10.466, 120.576)
   pass setup/func/SS: 0.073012 ns (at least 0), re_data[6] to u_ingest.in_data[6]$_DFFE_PP_/D
   pass hold/func/FF: 0.011536 ns (at least 0), u_bank_field.g_bank[3].g_present.u_slice.out_owner[5]$_DFF_P_/QN to u_bank_field.g_bank[2].g_present.u_slice.out_owner[7]$...
   pass setup/shift/SS: 0.4533 ns (at least 0), u_reg_node.u_ring.request_data[14]$_DFFE_PP_/QN to u_reg_node.access_data[14]$_DFFE_PP_/D
   pass port_skew/func/SS/core_clk: 0.016413 ns (at most 0.05), u_ingest.in_data[1]$_DFFE_PP_/CLK at 0.4373, mean 0.4538; 0 of 243 port registers over
   pass slew/func/TT: 48.588 ps (at most 60), u_bank_field.g_bank[10].g_present.u_slice.out_owner[5]$_DFF_P_/CLK; 0 of 13337 pins over
   pass slew/func/SS: 0 pins over; worst g_link[3].u_link.job_seen[79]$_DFFE_PP_/SE 0.2833 ns (at most 0.32)
   pass slew/func/TT: 0 pins over; worst u_bank_field.g_write_half[1].g_write_group[0].hit[2]$_DFF_P_/SE 0.2449 ns (at most 0.32)
   pass die_area_um2: 84940 (at most 85000)

``ulp_port``, whole run with its figures recorded, in the same release run,
layout of run ``port-20`` rebuilt::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  macros       7 of 7 items passed, 37 s
   PASS  crossings    9 of 9 items passed, 62 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  rtl          6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 90 s
   PASS  corners      11 of 11 items passed, 91 s
   PASS  slack        48 of 48 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 103 s
   PASS  routing      5 of 5 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 294 s
   PASS  exceptions   3 of 3 items passed, 294 s
   PASS  constrained  19 of 19 items passed, 294 s
   PASS  sdc          23 of 23 items passed, 295 s
   PASS  bench        16 of 16 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  coverage     3 of 3 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1429 s
   PASS  power        4 of 4 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1465 s
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items behind those lines::

   pass lines: 100 % (at least 90), 698 of 698 covered
   pass branches: 100 % (at least 90), 328 of 328 covered
   pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   pass drop/VDD: 0.35671 % (at most 0.5), 2.5 mV at u_fifo.u_ram.u_ram (53.212, 68)
   pass drop/VSS: 0.31557 % (at most 0.5), 2.21 mV at u_fifo.u_ram.u_ram (53.212, 68)
   pass setup/func/SS: 0.14073 ns (at least 0), job_data[61] to u_job.job_q[61]$_DFFE_PP_/D
   pass hold/func/FF: 0.012151 ns (at least 0), u_compress.g_sample[9].u_sample.shifted[15]$_DFFE_PP_/QN to u_compress.g_sample[9].u_sample.shifted[14]$_DFFE_PP_/SI
   pass slew/func/TT: 47.935 ps (at most 60), u_settings.copy_req$_DFFE_PP_/CLK; 0 of 5644 pins over
   pass slew/func/SS: 0 pins over; worst rebuffer157/A 0.2172 ns (at most 0.32)
   pass slew/func/TT: 0 pins over; worst u_gather.buffer[6][25]$_DFFE_PP_/SE 0.1442 ns (at most 0.32)

The ``frozen`` check of each level against release 1.1's final layouts,
rebuilt from ``fe8bf66`` in the same clone (``make frozen``)::

   ulp_port.frozen: PASS  frozen       4 of 4 items passed, 37 s
   ulp_top.frozen:  PASS  frozen       4 of 4 items passed, 131 s

Each level then under the release bars (``signoff run --release``), on the
same tree and layouts, with every recorded figure compared::

   ulp_port: PASS  lock         3 of 3 items passed, 0 s
   ulp_port: PASS  record       16 of 16 items passed, 0 s
   ulp_port: SIGNOFF PASS ulp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   ulp_top:  PASS  lock         3 of 3 items passed, 0 s
   ulp_top:  PASS  record       16 of 16 items passed, 0 s
   ulp_top:  SIGNOFF PASS ulp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration (``.ci/run`` with an empty ``HOME``) in a fresh clone
of ``ef5a387``, beside the partition's sign-off of the release run::

   PASS ulp_top-function
   PASS ulp_port-function
   PASS model
   PASS spare-check
   PASS ulp_port-place
   PASS ulp_port-equivalence
   PASS ulp_port-early
   PASS ulp_port-check
   PASS ulp_top-synth
   PASS ulp_top-early
   PASS ulp_port-views
   PASS ulp_top-place
   PASS ulp_top-check
   13 passed, 0 failed

The first release run, on commit ``3776858``, with the top of run
``top-60``::

   PASS  frozen       4 of 4 items passed (each level)
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  clocks       15 of 16 items passed, 1250 s
           fail port_skew/func/SS/core_clk: 0.053195 ns (at most 0.05), u_ingest.s1_layer[1]$_DFFE_PP_/CLK at 0.4012, mean 0.4544; 1 of 243 port registers over
   SIGNOFF FAIL ulp_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.1
-----------

``ulp_top``, whole run with its figures recorded, in the release 1.1 run from
a fresh clone of commit ``fe8bf66`` with the locked limits beside it (``make
release``), layout of run ``top-48`` rebuilt, with the partition as a
hardened block::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  rtl          6 of 6 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 666 s
   PASS  coverage     3 of 3 items passed, 1657 s
   PASS  bench        20 of 20 items passed, 1707 s
   PASS  electrical   13 of 13 items passed, 1727 s
   PASS  slack        42 of 42 items passed, 1732 s
   PASS  clocks       16 of 16 items passed, 2293 s
   PASS  power        8 of 8 items passed, 2406 s
   PASS  ir           2 of 2 items passed, 2750 s
   PASS  routing      5 of 5 items passed, 2886 s
   PASS  gatesim      24 of 24 items passed, 2959 s
   PASS  drc          3 of 3 items passed, 3033 s
   PASS  mutants      2 of 2 items passed, 3163 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items behind those lines (from the run's report)::

   pass setup/func/SS: 0.064321 ns (at least 0), u_walker.energy_limit[0]$_DFF_P_/QN to u_energy.energy_ok[5]$_DFFE_PP_/D
   pass hold/func/FF: 0.011898 ns (at least 0), u_bank_field.g_bank[11].g_present.u_slice.out_owner[14]$_DFF_P_/QN to u_bank_field.g_bank[10].g_present.u_slice.out_owner[14]$_DFF_P_/SI
   pass setup/shift/SS: 0.48205 ns (at least 0), u_reg_node.u_ring.request_data[13]$_DFFE_PP_/QN to u_reg_node.access_data[13]$_DFFE_PP_/D
   pass slew/func/SS: 0 pins over; worst g_link[2].u_link.job_seen[6]$_DFFE_PP_/SE 0.2792 ns (at most 0.32)
   pass slew/func/TT: 44.054 ps (at most 60), u_bank_field.g_write_half[1].g_write_group[0].last_data[12]$_DFFE_PP_/CLK; 0 of 13139 pins over
   pass port_skew/func/FF/core_clk: 0.022578 ns (at most 0.05), ...; 0 of 243 port registers over
   pass drop/VDD: 1.4369 % (at most 2.5), 10.1 mV at u_desc_store.u_ram.u_ram (10.466, 120.96)
   pass drop/VSS: 1.3776 % (at most 2.5), 9.64 mV at u_desc_store.u_ram.u_ram (10.466, 120.576)
   pass lines: 99.588 % (at least 90), 1934 of 1942 covered; ...
   pass branches: 99.544 % (at least 90), 874 of 878 covered; ...
   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
   pass die_area_um2: 84940 (at most 85000)
   figures: ... power_mw=198.59 period_ns=1 setup_slack_ns=0.064321 hold_slack_ns=0.011898 ...

``ulp_port``, whole run with its figures recorded, in the same release run,
layout of run ``port-11`` rebuilt::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 121 s
   PASS  slack        48 of 48 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  routing      5 of 5 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 348 s
   PASS  bench        16 of 16 items passed, 1092 s
   PASS  coverage     3 of 3 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  gatesim      24 of 24 items passed, 2086 s
   PASS  power        4 of 4 items passed, 2103 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  mutants      2 of 2 items passed, 2149 s
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items behind those lines::

   pass setup/func/SS: 0.12937 ns (at least 0), u_compress.g_sample[21].u_sample.shifted[15]$_DFFE_PP_/QN to u_compress.g_sample[21].u_sample.align[1]$_DFFE_PP_/D
   pass hold/func/FF: 0.012918 ns (at least 0), u_compress.g_sample[9].u_sample.shifted[15]$_DFFE_PP_/QN to u_compress.g_sample[9].u_sample.shifted[14]$_DFFE_PP_/SI
   pass slew/func/SS: 0 pins over; worst u_fifo.side_write_seen[3]$_DFF_P_/SI 0.239 ns (at most 0.32)
   pass slew/func/TT: 54.192 ps (at most 60), u_settings.port_start_words[3]$_DFFE_PP_/CLK; 0 of 5620 pins over
   pass drop/VDD: 0.35671 % (at most 0.5), 2.5 mV at u_fifo.u_ram.u_ram (53.212, 68)
   pass drop/VSS: 0.31557 % (at most 0.5), 2.21 mV at u_fifo.u_ram.u_ram (53.212, 68)
   pass lines: 100 % (at least 90), 698 of 698 covered
   pass branches: 100 % (at least 90), 328 of 328 covered
   pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   figures: ... power_mw=9.1198 period_ns=1 setup_slack_ns=0.12937 hold_slack_ns=0.012918 ...

Each level then under the release bars (``signoff run --release``), on the
same tree and layouts, with every recorded figure compared::

   ulp_port: PASS  lock         3 of 3 items passed, 0 s
   ulp_port: PASS  record       16 of 16 items passed, 0 s
   ulp_port: SIGNOFF PASS ulp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   ulp_top:  PASS  lock         3 of 3 items passed, 0 s
   ulp_top:  PASS  lock         3 of 3 items passed, 0 s
   ulp_top:  PASS  record       16 of 16 items passed, 0 s
   ulp_top:  SIGNOFF PASS ulp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0
-----------

``ulp_top``, whole run with its figures recorded, in the release run from a
fresh clone of commit ``e448e3f`` (``make release``), layout of run
``top-47`` rebuilt, with the partition as a hardened block. The lock check was
not applicable in the clone, which has no locked limits beside it::

   PASS  design       14 of 14 items passed, 203 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 701 s
   PASS  electrical   13 of 13 items passed, 882 s
   PASS  slack        42 of 42 items passed, 885 s
   PASS  coverage     3 of 3 items passed, 920 s
   PASS  clocks       16 of 16 items passed, 1412 s
   PASS  bench        20 of 20 items passed, 1502 s
   PASS  routing      5 of 5 items passed, 2483 s
   PASS  gatesim      24 of 24 items passed, 2653 s
   PASS  drc          3 of 3 items passed, 2776 s
   PASS  mutants      2 of 2 items passed, 2899 s
   PASS  ir           2 of 2 items passed, 2916 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ulp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Items behind those lines (from the run's report)::

   pass setup/func/SS: 0.042076 ns (at least 0), u_ingest.w_magnitude[12]$_DFF_P_/QN to u_ingest.s1_square[51]$_DFFE_PP_/D
   pass hold/func/FF: 0.017156 ns (at least 0), u_bank_field.g_write_half[0].g_write_group[0].last_data[10]$_DFFE_PP_/QN to u_bank_field.g_bank[3].g_present.u_slice.u_ram.u_ram/wd_in[10]
   pass slew/func/SS: 0 pins over; worst g_link[3].u_link.job_seen[79]$_DFFE_PP_/SE 0.3105 ns (at most 0.32)
   pass slew/func/TT: 43.585 ps (at most 60), u_bank_field.g_write_half[0].addr[3]$_DFFE_PP_/CLK; 0 of 13139 pins over
   pass port_skew/func/FF/core_clk: 0.011979 ns (at most 0.05), ...; 0 of 243 port registers over
   pass drop/VDD: 1.4363 % (at most 2.5), 10.1 mV at u_desc_store.u_ram.u_ram (10.466, 120.96)
   pass drop/VSS: 1.3757 % (at most 2.5), 9.63 mV at u_desc_store.u_ram.u_ram (10.466, 120.576)
   pass lines: 99.588 % (at least 90), 1934 of 1942 covered; ...
   pass branches: 99.544 % (at least 90), 874 of 878 covered; ...
   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
   pass die_area_um2: 84940 (at most 85000)

``ulp_port``, whole run with its figures recorded, in the same release run,
layout of run ``port-10`` rebuilt::

   PASS  design       14 of 14 items passed, 87 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        48 of 48 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  routing      5 of 5 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 333 s
   PASS  bench        16 of 16 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1250 s
   PASS  coverage     3 of 3 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1698 s
   SIGNOFF PASS ulp_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Items behind those lines::

   pass setup/func/SS: 0.14678 ns (at least 0), reg_wdata[22] to u_regs.wdata_q[22]$_DFFE_PP_/D
   pass hold/func/FF: 0.018352 ns (at least 0), reg_wdata[20] to u_regs.wdata_q[20]$_DFFE_PP_/D
   pass drop/VDD: 0.35671 % (at most 0.5), 2.5 mV at u_fifo.u_ram.u_ram (53.212, 68)
   pass drop/VSS: 0.31557 % (at most 0.5), 2.21 mV at u_fifo.u_ram.u_ram (53.212, 68)
   pass lines: 100 % (at least 90), 698 of 698 covered
   pass branches: 100 % (at least 90), 328 of 328 covered
   pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Each level then under the release bars (``signoff run --release``), on the same tree and layouts, with every recorded figure compared::

   ulp_port: PASS  record       16 of 16 items passed, 0 s
   ulp_port: SIGNOFF PASS ulp_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   ulp_top:  PASS  lock         3 of 3 items passed, 0 s
   ulp_top:  PASS  record       16 of 16 items passed, 0 s
   ulp_top:  SIGNOFF PASS ulp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Earlier runs
------------

``ulp_top``, whole run (``signoff run signoff/ulp_top.toml --record``) on
commit ``5bb9f11``, layout of run ``top-43``, with the partition of run
``port-10`` as a hardened block::

   PASS  design       14 of 14 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 663 s
   PASS  electrical   13 of 13 items passed, 750 s
   PASS  slack        42 of 42 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 1415 s
   PASS  equiv        6 of 6 items passed, 1452 s
   PASS  coverage     3 of 3 items passed, 1488 s
   PASS  bench        20 of 20 items passed, 1491 s
   PASS  routing      5 of 5 items passed, 2676 s
   PASS  ir           2 of 2 items passed, 3009 s
   PASS  gatesim      24 of 24 items passed, 3053 s
   PASS  drc          3 of 3 items passed, 3510 s
   PASS  mutants      2 of 2 items passed, 3692 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items behind those lines: setup slack +26.8 ps at the slow corner and hold
slack +13.1 ps at the fast one (from the run's timing reports); the figures
below come from runs of the same checks with ``-v`` on the same tree::

   pass slew/func/SS: 0 pins over; worst u_bank_field.u_crossbar.g_bus[2].g_stage.g_half_stage[1].data[117]$_DFFE_PP_/SE 0.306 ns (at most 0.32)
   pass slew/func/TT: 38.154 ps (at most 60), u_energy.energy_low[46]$_DFFE_PP_/CLK; 0 of 13107 pins over
   pass port_skew/func/SS/core_clk: 0.012396 ns (at most 0.05), ...; 0 of 242 port registers over
   pass lines: 99.483 % (at least 90), 1925 of 1935 covered; ...
   pass branches: 99.428 % (at least 90), 869 of 874 covered; ...

The run's IR logs give a worst drop of 1.45% on VDD and 1.38% on VSS, and its
mutant table 27 of 30 caught (90%) and 17 of 20 control mutants (85%, with
four more proved equivalent). The survivors are the same as in the run
below: draws 26, 27 and 28 of all mutants (bit 22 of ``JOBS_DROPPED``, the
first stage of the port-live synchronizer, the slot position's reset) and
92, 96 and 111 of the control draw (``UNDERRUNS``, the ``JOBS_DROPPED``
carry, the descriptor store's ready).

The run it replaced, on commit ``3dc3363``, layout of run ``top-41``, with
the partition of run ``port-10`` as a hardened block::

   PASS  design       14 of 14 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 879 s
   PASS  equiv        6 of 6 items passed, 1093 s
   PASS  electrical   13 of 13 items passed, 1540 s
   PASS  slack        42 of 42 items passed, 1562 s
   PASS  clocks       16 of 16 items passed, 2583 s
   PASS  bench        20 of 20 items passed, 2708 s
   PASS  ir           2 of 2 items passed, 3591 s
   PASS  coverage     3 of 3 items passed, 3592 s
   PASS  routing      5 of 5 items passed, 3736 s
   PASS  gatesim      24 of 24 items passed, 5518 s
   PASS  drc          3 of 3 items passed, 6259 s
   PASS  mutants      2 of 2 items passed, 6482 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items behind those lines: setup slack +28.2 ps at the slow corner and hold
slack +4.3 ps at the fast one (func; shift setup +596.6 ps); worst signal
slew 0.303 ns (limit 0.32) and worst register clock slew 45.9 ps at the
typical corner (limit 60); static drop 1.448% on VDD and 1.382% on VSS at the
descriptor SRAM (limit 2.5%); coverage 99.483% of lines and 99.428% of
branches; mutants 90% (27 of 30) and 85% of the control mutants (17 of 20);
no DRC marker and no router violation. A first whole run of the same layout
on commit ``0eb887b`` was stopped after its slack, electrical and clocks
checks had passed, once its testbench was known to leave the top's mutant
score at 83.3%.

``ulp_port``, whole run again (``signoff run signoff/ulp_port.toml --record``)
on commit ``493614c``, the same layout of run ``port-10`` with the final
testbench::

   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  crossings    9 of 9 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 233 s
   PASS  slack        48 of 48 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  routing      5 of 5 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 694 s
   PASS  bench        16 of 16 items passed, 1309 s
   PASS  ir           2 of 2 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1589 s
   PASS  coverage     3 of 3 items passed, 1598 s
   PASS  gatesim      24 of 24 items passed, 1911 s
   PASS  mutants      2 of 2 items passed, 2062 s
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items behind those lines: the same slack, drop and coverage as the run on
``671eede`` below; mutants 93.333% (28 of 30) and 95% of the control mutants
(19 of 20).

``ulp_port``, whole run (``signoff run signoff/ulp_port.toml --record``) on
commit ``671eede``, layout of run ``port-10``::

   PASS  design       14 of 14 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 865 s
   PASS  crossings    9 of 9 items passed, 1526 s
   PASS  electrical   13 of 13 items passed, 1539 s
   PASS  slack        48 of 48 items passed, 1539 s
   PASS  routing      5 of 5 items passed, 1859 s
   PASS  coverage     3 of 3 items passed, 2301 s
   PASS  bench        16 of 16 items passed, 2302 s
   PASS  clocks       16 of 16 items passed, 2324 s
   PASS  ir           2 of 2 items passed, 3017 s
   PASS  drc          3 of 3 items passed, 3545 s
   PASS  gatesim      24 of 24 items passed, 3765 s
   PASS  mutants      2 of 2 items passed, 4019 s
   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items behind those lines: coverage 99.713% of lines and 99.695% of branches;
mutants 90% (27 of 30) and 95% of the control mutants (19 of 20); static drop
0.357% on VDD and 0.316% on VSS at the FIFO macro; setup slack +146.8 ps at
the slow corner and hold slack +18.4 ps at the fast one. The survivors were
bit 3 of the settings copy (a test for it landed after this run), the
second stage of the port side's synchronizer reset, the side FIFO's pointer
term in the emptying handshake and the saturation of ``UNDERRUNS``.

``ulp_port``, function checks again with the testbench of commit ``3dc3363``
(``signoff run signoff/ulp_port.toml --only lock,design,bench,coverage,mutants``),
after the tests for the settings copy and the TDD and FIFO-empty mutants
landed::

   PASS  bench        16 of 16 items passed, 932 s
   PASS  coverage     3 of 3 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1233 s

Coverage stays at 99.713% of lines and 99.695% of branches. Mutants rise to
93.333% (28 of 30), with bit 3 of the settings copy now caught, and 95% of
the control mutants (19 of 20).

The run before it:

``ulp_port``, whole run (``signoff run signoff/ulp_port.toml --record``) on
commit ``24a13cb``, layout of run ``port-8``::

   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 119 s
   PASS  crossings    8 of 8 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 973 s
   FAIL  slack        46 of 48 items passed, 975 s
           fail hold/func/FF: -0.001176 ns (at least 0), scan_in[1] to u_axis.send_tag[3]$_DFFE_PP_/SI; 1 of 12069 endpoints miss, by 0.001176 ns in all
           fail hold/shift/FF: -0.001176 ns (at least 0), scan_in[1] to u_axis.send_tag[3]$_DFFE_PP_/SI; 1 of 12069 endpoints miss, by 0.001176 ns in all
   PASS  routing      5 of 5 items passed, 1159 s
   PASS  coverage     3 of 3 items passed, 1160 s
   PASS  bench        16 of 16 items passed, 1467 s
   PASS  clocks       16 of 16 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  gatesim      24 of 24 items passed, 2289 s
   PASS  mutants      2 of 2 items passed, 2483 s
   SIGNOFF FAIL ulp_port (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items behind those lines: coverage 99.711% of lines and 99.387% of branches;
mutants 86.667% (26 of 30) and 90% of the control mutants (18 of 20); static
drop 0.357% on VDD and 0.316% on VSS at the FIFO macro. The two hold misses
now stand in ``signoff/pending``.

``ulp_top``, whole run (``signoff run signoff/ulp_top.toml --record``) on
commit ``fc30cd4``, layout of run ``top-40``, with the partition of run
``port-8`` as a hardened block. The testbench commit ``75bef51`` landed while
the run went on, so its later function checks (mutants, gate-level runs) read
the new testbench, whose ``reset_port`` run finds the RTL miss described in
the release history (section "RTL freeze"); its bench and coverage checks read
the one before::

   PASS  design       14 of 14 items passed, 168 s
   PASS  crossings    6 of 6 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  bench        20 of 20 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 529 s
   PASS  grid         7 of 7 items passed, 553 s
   PASS  lvs          7 of 7 items passed, 724 s
   FAIL  electrical   7 of 13 items passed, 847 s
           fail slew/func/SS: 258 pins over; worst u_ingest.s3_energy[24]$_DFFE_PP_/SE 0.5555 ns (at most 0.32), u_ingest.s3_energy[25]$_DFFE_PP_/SE 0.5554 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 855 s
   FAIL  clocks       14 of 16 items passed, 2038 s
           fail slew/func/TT: 90.162 ps (at most 60), u_bank_field.g_bank[6].g_present.u_slice.read_owner[1]$_DFF_P_/CLK; 91 of 13107 pins over
   PASS  sdc          27 of 27 items passed, 2040 s
   PASS  power        8 of 8 items passed, 2199 s
   PASS  ir           2 of 2 items passed, 2480 s
   ERROR mutants      0 of 1 items passed, 2569 s
           error run: with no mutant on, run test=reset_port of ulp_tb does not pass on the RTL as Yosys reads it: BENCH FAIL reset_port: watchdog: run still going after 150000 core_clk cycles
   PASS  routing      5 of 5 items passed, 2683 s
   FAIL  gatesim      23 of 24 items passed, 3391 s
           fail final/test=reset_port: fails from seed1, seed2, seed3, ones: BENCH FAIL reset_port: watchdog: run still going after 150000 core_clk cycles
   PASS  drc          3 of 3 items passed, 3611 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ulp_port: build/signoff/ulp_port/report.json says FAIL
   SIGNOFF FAIL ulp_top (not signed off): 24 passed; failed: mutants, gatesim, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The static drop of the top is 1.44% on VDD and 1.38% on VSS (limit 2.5%),
with the worst point at the descriptor SRAM. Slack passes in both modes at the
slow, typical and fast corners (42 of 42 items).

Continuous integration (``.ci/run`` in a fresh clone, empty HOME) on commit
``decb01f``, after the release 1.1 run: 12 passed, 0 failed, in 33 minutes 38
seconds, beside two of the top's DRC draws on three cores each. The top's
function step measured coverage of 99.588% of lines and 99.544% of branches
and mutants of 90% (27 of 30) and 100% of the control mutants (20 of 20); the
partition's bench runs took 27.3 s (``rtl_simulation_s``)::

   SIGNOFF PARTIAL ulp_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   SIGNOFF PARTIAL ulp_port (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...
   12 passed, 0 failed

Continuous integration (``.ci/run`` in a fresh clone, empty HOME) on commit
``0a07496``: 12 passed, 0 failed, in 21 minutes 59 seconds. ``make ci`` in
the main tree on commit ``3dc3363`` also passed 12 of 12, in 18 minutes 57
seconds, where the top's function step measured coverage of 99.483% of lines
and 99.428% of branches, and mutants of 90% (27 of 30) and 85% of the control
mutants (17 of 20).

Earlier, continuous integration (``.ci/run`` in a fresh clone, empty HOME) on commit
``4a6ccf7``: 12 passed, 0 failed, in 21 minutes 52 seconds. The first step
runs the top's lock, design, bench, coverage and mutant checks (coverage
99.482% of lines and 99.312% of branches, mutants 86.667% and 85% of the
control mutants). On commit ``75bef51``, with the ``reset_port`` miss listed
in ``signoff/pending``: 12 passed, 0 failed, in 18 minutes 6 seconds. The
top's function step ends ``SIGNOFF PARTIAL ... open: bench, coverage,
mutants`` there (lock reads N/A in a clone with no locked limits beside it),
so every failure is on the pending list.

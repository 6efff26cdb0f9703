===========
Release 1.1
===========

Release 1.1 is tagged ``v1.1``. Its RTL, constraints, flow and sign-off configuration are those of
commit 37e41bd, and it adds ``runs/signoff.csv`` from run 15 with the records. Every step ran on a
clean checkout at 4 threads.

Run 15: sign-off
================

Run 15 is the whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 37e41bd beside
the specification's lock, with an empty HOME, in 78 minutes. Its layout equals candidate run 14
cell for cell (122,056 cells, 377 hold buffers from the ECO stage), and the GDS that sign-off
judged has the checksum ``8340bcee...``. The sign-off command ended with
``SIGNOFF PASS doeskin_ipf: 28 passed``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 37 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 64 s
  PASS  placement    4 of 4 items passed, 102 s
  PASS  grid         7 of 7 items passed, 106 s
  PASS  crossings    7 of 7 items passed, 116 s
  PASS  equiv        6 of 6 items passed, 205 s
  PASS  lvs          7 of 7 items passed, 359 s
  PASS  parasitics   3 of 3 items passed, 928 s
  PASS  electrical   13 of 13 items passed, 928 s
  PASS  slack        36 of 36 items passed, 932 s
  PASS  corners      11 of 11 items passed, 933 s
  PASS  coverage     3 of 3 items passed, 1028 s
  PASS  bench        16 of 16 items passed, 1312 s
  PASS  power        4 of 4 items passed, 1444 s
  PASS  rtl          7 of 7 items passed, 1616 s
  PASS  macros       11 of 11 items passed, 1624 s
  PASS  routing      6 of 6 items passed, 1740 s
  PASS  ir           2 of 2 items passed, 1795 s
  PASS  gatesim      24 of 24 items passed, 2597 s
  PASS  drc          3 of 3 items passed, 3426 s
  PASS  mutants      2 of 2 items passed, 3861 s
  PASS  exceptions   3 of 3 items passed, 4025 s
  PASS  constrained  19 of 19 items passed, 4025 s
  PASS  clocks       16 of 16 items passed, 4025 s
  PASS  sdc          21 of 21 items passed, 4026 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared

The project's own checks all pass but ``check-cell-budget`` (122,056 cells against 110,000). The
layout check passes 9 checks with the starting utilization (68.70%) open on ``signoff/pending``,
and every failing case of the own checks fails as it must. The record check is not applicable in
the run that writes the record.

Key figures: setup +33.8 ps at SS, hold +10.0 ps at FF in both modes, power 172.8 mW (typical,
estimate), IR drop 2.35%, 0 router and 0 deck violations, coverage 99.6% of lines and 99.4% of
branches, 27 of 30 and 18 of 20 mutants, 97,607 synthesized cells, 17,107.2 um2 of final cells.

CI
==

``bash .ci/run`` on a clean checkout of 37e41bd with an empty HOME: 22 passed, 0 failed, in 23
minutes.

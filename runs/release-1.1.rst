===========
Release 1.1
===========

Release 1.1 is tagged ``v1.1``. Its RTL, constraints, flow and sign-off configuration are those of
commit 37e41bd, and it adds ``runs/signoff.csv`` from run 15 with the records. Every step ran on a
clean checkout at 4 threads.

Release notes
=============

The README carried these notes while release 1.1 was current. Against release 1.0:

- Synthesized cells 102,361 to 97,607 and 13,939.9 to 13,767.6 um2 (high synthesis effort),
  starting utilization 69.08% to 68.70%.
- Final cells 129,081 to 122,056: placement buffers 17,634 to 14,699, hold buffers 6,752 to
  6,388, clock tree buffers 1,915 to 1,748, cells rebuilt by setup repair 4,828 to 4,535; the
  scan enable tree grew from 459 to 820 buffers, now kept through repair. SLVT 24.6% to 19.0%.
- Sign-off setup +31.6 to +33.8 ps, hold +7.5 to +10.0 ps, with hold repaired on extracted wires
  in the ECO stage, which is now the last stage.
- AR-2, a latency fault of the T2 check found by the area review, is fixed.
- Signed off by the sign-off command: run 15 (SIGNOFF PASS, 28 checks). The release run (SIGNOFF
  PASS, 29 checks) and the hand-off are recorded below. Not signed off as a whole: the cell budget
  and the starting utilization, both open in ``signoff/pending``.

Release 1.0 is commit f4cc869 (``runs/release-1.0.rst``).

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

Release run and hand-off
========================

On a clean checkout of the tagged commit, beside the lock, ``make layout`` rebuilt the layout:
the synthesized netlist, ``7_eco.def`` and ``7_eco.v`` equal run 15's byte for byte, and the GDS
differs only in its time stamps (checksum ``18f24c07...``).

``make handoff`` then built and read back every view in 8 minutes, and
``make test-handoff-checks-fail`` passed: the pin, KLayout and model checks refuse their failing
cases.

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - GDS, 202 MB
     - KLayout: top ``doeskin_ipf``, 265.248 x 176.040 um, 16 ``fakeram7_128x64`` and 16
       ``fakeram_256x64``; the checksum of the file that sign-off judges in that checkout
   * - Abstract LEF
     - KLayout: M1 to M8 obstructed but for the pin windows; 741 pins, equal to the routed DEF's
       (412 west M4, 143 east M4, 149 south M5, 35 north M5, 2 supply pins on M9)
   * - Liberty SS, TT, FF
     - static timer: setup and hold within 0.01 ps of the block's own port timing; clock to
       output within 32.3 ps (SS), 23.6 ps (TT) and 19.0 ps (FF), the 5% derate that the models
       leave to the top
   * - Netlist, SPEF, SDC
     - static timer: worst setup +24.7 ps at SS, hold at least +11.4 ps
   * - Memory map
     - equal to ``doc/memory_map.rst``

The read-back's setup is 9.1 ps below sign-off's, as in release 1.0; the cause is not traced.

``signoff run signoff/doeskin_ipf.toml -j 4 --release`` on the same checkout, with an empty HOME,
took 73 minutes and ended with ``SIGNOFF PASS doeskin_ipf: 29 passed``, the lock, the goals and
the record check (23 figures within 2% of run 15's) included::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 4186 s
  PASS  clocks       16 of 16 items passed, 4342 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS doeskin_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record`` (run 15)
     - 37e41bd
     - SIGNOFF PASS, 28 checks; own checks pass but ``check-cell-budget``
   * - ``make handoff`` and ``make test-handoff-checks-fail``
     - 9f38956 (``v1.1``)
     - every view built and read back; the checks refuse their failing cases
   * - ``signoff run signoff/doeskin_ipf.toml -j 4 --release``
     - 9f38956 (``v1.1``)
     - SIGNOFF PASS, 29 checks
   * - ``bash .ci/run`` with an empty HOME
     - 37e41bd
     - 22 passed, 0 failed

CI
==

``bash .ci/run`` on a clean checkout of 37e41bd with an empty HOME: 22 passed, 0 failed, in 23
minutes.

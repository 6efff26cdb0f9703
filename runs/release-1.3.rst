===========
Release 1.3
===========

Release 1.3 is tagged ``v1.3``. Its RTL, constraints, floorplan and sign-off configuration are
those of release 1.1. The sixth area attempt (``runs/area-recovery.rst``) redesigned the tracker's
next-line structure and gained nothing beyond the build's own spread, so the design did not change.
The flow changed in two places, neither of which moves the layout:

- The layout stages and the hand-off views are redone when the content of their inputs changes,
  not their dates. The rule had been followed by synthesis and the equivalence check alone, and a
  fresh clone or a touched script rebuilt the whole layout.
- The hand-off SPEF is extracted by the open extractor from the final DEF, as sign-off extracts
  it, instead of being copied from the router's own extraction. The router's extraction reads
  about 8% more wire capacitance, which had put the read-back of the hand-off views 9.1 ps of
  setup below sign-off (``doc/integration.rst``, "Hand-off").

Every step ran on a clean checkout at 4 threads.

Release notes
=============

- Synthesized cells 97,607 (13,767.6 um2), starting utilization 68.70%, final cells 122,056,
  SLVT 19.0%, setup +33.8 ps at SS and hold +10.0 ps at FF in both modes: all as in release 1.2,
  because the layout is the same byte for byte.
- Mutants 29 of 30 and 20 of 20, as in release 1.2: the RTL that the mutation check draws from is
  unchanged, so no new survivor arose. Survivor 23 stays (``tb/README.rst``).
- Sixth area attempt: the cost table measured again at high effort, the spread of equivalent RTL
  (142.2 um2), four candidates judged at synthesis and the best laid out. The best candidate saved
  74.5 um2 at synthesis and ended with 1,193 more final cells. The review of that candidate is the
  table "Area review 2" in ``doc/design_review.rst``; its serious finding, a timing estimate, did
  not hold at synthesis or layout, and its moderate one came from another candidate's RTL.
- Hand-off: the read-back now gives sign-off's setup (+33.84 ps at SS) and hold (+9.98 ps at FF).
- README shortened; the release notes of 1.1 and 1.2 are in their run records.
- Signed off by the sign-off command: run 22 (SIGNOFF PASS, 28 checks) and the release run
  (below). Not signed off as a whole: the cell budget and the starting utilization, both open in
  ``signoff/pending``.

Run 22: sign-off
================

Run 22 is the whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 467cef7 beside
the specification's lock, with an empty HOME, in 66 minutes. It rebuilt synthesis and the layout
from committed files with the new stage stamps: ``7_eco.def`` and ``7_eco.v`` equal run 16's byte
for byte (checksums ``16f9d8a4...`` and ``1a9465bd...``). The figures written to
``runs/signoff.csv`` equal run 16's, so the file did not change. The sign-off command ended with
``SIGNOFF PASS doeskin_ipf: 28 passed``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  crossings    7 of 7 items passed, 212 s
  PASS  equiv        6 of 6 items passed, 214 s
  PASS  lvs          7 of 7 items passed, 364 s
  PASS  placement    4 of 4 items passed, 653 s
  PASS  grid         7 of 7 items passed, 721 s
  PASS  electrical   13 of 13 items passed, 747 s
  PASS  parasitics   3 of 3 items passed, 750 s
  PASS  slack        36 of 36 items passed, 753 s
  PASS  corners      11 of 11 items passed, 753 s
  PASS  coverage     3 of 3 items passed, 889 s
  PASS  power        4 of 4 items passed, 1119 s
  PASS  rtl          7 of 7 items passed, 1137 s
  PASS  macros       11 of 11 items passed, 1183 s
  PASS  ir           2 of 2 items passed, 1225 s
  PASS  bench        16 of 16 items passed, 1562 s
  PASS  routing      6 of 6 items passed, 1784 s
  PASS  gatesim      24 of 24 items passed, 2470 s
  PASS  drc          3 of 3 items passed, 3126 s
  PASS  constrained  19 of 19 items passed, 3245 s
  PASS  clocks       16 of 16 items passed, 3245 s
  PASS  exceptions   3 of 3 items passed, 3245 s
  PASS  sdc          21 of 21 items passed, 3245 s
  PASS  mutants      2 of 2 items passed, 3399 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS doeskin_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock holds the specification's limits and the bench as released in 1.2 (3 items), and its
files check reads "0 of 7 locked files are missing or changed". Selected items::

  slack  setup/func/SS   0.033838 ns, tracker.entry[11].static_q[30] to tracker.stage2_line[1][20]
  slack  hold/func/FF    0.009975 ns, lookup.lane_stage[2].site_result[8] to ...site_result[9]/SI
  slack  setup/shift/SS  5.5665 ns, rst_n to core_reset_sync.stage_first
  ir     drop/VSS        2.346 % (at most 3), 16.4 mV at desc_b2_h1
  ir     drop/VDD        1.581 % (at most 3), 11.1 mV at trig_b4_w0
  power  total           172.8 mW on the run test=workload, mode func, corner TT
  coverage lines         99.593 %, 980 of 984; branches 99.379 %, 320 of 322
  mutants all            96.667 %, 29 of 30 caught; control 100 %, 20 of 20 caught

The project's own checks all pass but ``check-cell-budget`` (122,056 cells against 110,000). The
layout check passes 9 checks with the starting utilization (68.70%) open on ``signoff/pending``,
every failing case of the own checks fails as it must, and ``make equiv-final`` proved the final
netlist equal to the RTL with scan enable low (exit 0). The report's notes are those of run 16,
listed with what stands in for each in ``runs/release-1.2.rst``; the deck again ran on 98 of the
die's 486 windows, with the router's 0 violations over the whole die.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 16)
     - Release 1.3 (run 22)
   * - Synthesized cells and area
     - 97,607, 13,767.6 um2
     - 97,607, 13,767.6 um2
   * - Starting utilization (goal 66.31%)
     - 68.70%
     - 68.70%
   * - Final cells (goal 110,000)
     - 122,056
     - 122,056
   * - SLVT share of the final cells
     - 19.0%
     - 19.0%
   * - Sign-off setup at SS, hold at FF
     - +33.8 ps, +10.0 ps
     - +33.8 ps, +10.0 ps
   * - Hand-off read-back, setup at SS and hold at FF (release 1.2's hand-off flow, same layout)
     - +24.7 ps, +11.4 ps
     - +33.84 ps, +9.98 ps
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%

Hand-off
========

On a clean checkout of the tagged commit (5cf08e6, ``v1.3``), after ``make layout`` had rebuilt the
same ``7_eco.def`` and ``7_eco.v`` as run 22, ``make handoff`` built and read back every view in 6
minutes, and ``make test-handoff-checks-fail`` and ``make test-check-memory-map-fails`` refused
their failing cases. From ``build/handoff/contents.txt``::

  timer read-back slow-func-SS:  worst slack max 33.84, worst slack min 31.42
  timer read-back fast-func-FF:  worst slack max 181.34, worst slack min 9.98
  timer read-back slow-shift-TT: worst slack max 9167.29, worst slack min 35.97
                                 (16,988 endpoints behind gates whose test enable is high, untimed)
  KLAYOUT READBACK PASSED
  PIN CHECK PASSED (0 differences)
  largest difference over all corners: 32.12 ps (limit 40.00 ps)
  LIBERTY CHECK PASSED

The read-back's setup at SS and hold at FF now equal sign-off's (+33.84 and +9.97 ps in run 22).
The GDS, netlist, abstract and memory map come from the same layout as release 1.1's. The SPEF is
new, and the timing models and standalone SDC are written on it. The 32.12 ps between model and block at the ports
is the clock-to-output derate that the model does not carry (``doc/integration.rst``).

Release run
===========

On the same clean checkout of ``v1.3`` (5cf08e6), beside the lock and with an empty HOME, ``make
layout`` rebuilt the layout in 6 minutes with the same ``7_eco.def`` and ``7_eco.v`` as run 22
(checksums ``16f9d8a4...`` and ``1a9465bd...``). ``signoff run signoff/doeskin_ipf.toml -j 4
--release`` then took 55 minutes and ended with ``SIGNOFF PASS doeskin_ipf: 29 passed``, the lock,
the goals and the record check (23 figures against run 22's) included. Its notes are those of run
22, line for line::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 3012 s
  PASS  mutants      2 of 2 items passed, 3306 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS doeskin_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record`` (run 22)
     - 467cef7
     - SIGNOFF PASS, 28 checks; own checks pass but ``check-cell-budget``
   * - ``signoff run signoff/doeskin_ipf.toml -j 4 --release``
     - 5cf08e6 (``v1.3``)
     - SIGNOFF PASS, 29 checks
   * - ``make handoff``, ``make test-handoff-checks-fail``, ``make test-check-memory-map-fails``
     - 5cf08e6 (``v1.3``)
     - every view built and read back; failing cases refused
   * - ``bash .ci/run`` with an empty HOME
     - 44c34a5
     - 22 passed, 0 failed, in 17 minutes

===========
Release 1.2
===========

Release 1.2 is tagged ``v1.2``. Its RTL, constraints, flow and sign-off configuration are those of
release 1.1; it changes the bench (``tb/``), the interface specification, one sentence of the
specification and the records. The bench is written from the specification, the interface
specification and the reference model, and its cases are listed, with the faulty RTL or wrong
expectation each was seen to fail on, in the testbench description (``tb/README.rst``). Every step
ran on a clean checkout at 4 threads.

Release notes
=============

The README carried these notes while release 1.2 was current. Release 1.2 strengthens the bench
and completes the interface specification, and the design is that of release 1.1, laid out again
byte for byte in run 16.

- Bench: 49 new cases or extensions of cases in the twelve runs, and six checks tightened, each
  listed in ``tb/README.rst`` with the faulty RTL or wrong expectation it was seen to fail on. The AR-2
  cases (an empty and a duplicate first burst ahead of a pair), TR-1 to TR-4 written again from
  the specification, and cases for mutants 27, 28, 105 and 109, each seen to fail on the RTL that
  had the fault. Cases for the interface specification rule by rule: 69 of its 72 rules are now
  checked. The tightened checks: tag and line reuse from n + 3, CONTROL and STATUS on every bit,
  the USE read bound, the exact decay cycle and the report in cycle 0 after a reset; a new check
  in every run finds no output changing between a falling and the next rising clock edge.
- Mutants 27 of 30 and 18 of 20 to 29 of 30 and 20 of 20; coverage unchanged at 99.6% of lines and
  99.4% of branches. The twelve runs take about 13 s of simulation.
- Interface specification completed: clearing CONTROL.enable stops new lookups only; the first
  grant of a cycle is the more useful; the counters decay whatever CONTROL.enable is; the staged
  descriptor half is unknown after power-up; a USE write takes no place at T1; a held line on a
  stalled channel may be accepted after a later line of its entry; with one entry free, the second
  burst of a T2 cycle waits in T3; L2 returns only accepted tags and ``reg_req`` stays high until
  ``reg_ack``, with the outcome otherwise unspecified. The specification's T2 duplicate rule now
  says, as the interface does, that the first burst of a cycle counts only when it has a line.
- No RTL fault was found: every new case passes on the release 1.1 RTL, so the design and the
  hand-off views of release 1.1 stand, and ``make handoff`` was not run again.
- Signed off by the sign-off command: run 16 (SIGNOFF PASS, 28 checks) and the release run
  (below). Not signed off as a whole: the cell budget and the starting
  utilization, both open in ``signoff/pending``.

Run 16: sign-off
================

Run 16 is the whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 9a4d9e8 beside
the specification's lock, with an empty HOME, in 86 minutes. It rebuilt synthesis and the layout
from committed files: ``7_eco.def`` and ``7_eco.v`` equal those of a ``make layout`` of release
1.1's design files byte for byte (checksums ``16f9d8a4...`` and ``1a9465bd...``), with 122,056
cells and 377 hold buffers from the ECO stage as in run 15. The sign-off command ended with
``SIGNOFF PASS doeskin_ipf: 28 passed``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  placement    4 of 4 items passed, 87 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  crossings    7 of 7 items passed, 304 s
  PASS  equiv        6 of 6 items passed, 368 s
  PASS  lvs          7 of 7 items passed, 529 s
  PASS  macros       11 of 11 items passed, 781 s
  PASS  coverage     3 of 3 items passed, 1066 s
  PASS  rtl          7 of 7 items passed, 1091 s
  PASS  power        4 of 4 items passed, 1246 s
  PASS  bench        16 of 16 items passed, 1395 s
  PASS  electrical   13 of 13 items passed, 1620 s
  PASS  parasitics   3 of 3 items passed, 1632 s
  PASS  slack        36 of 36 items passed, 1635 s
  PASS  corners      11 of 11 items passed, 1635 s
  PASS  ir           2 of 2 items passed, 1873 s
  PASS  routing      6 of 6 items passed, 2422 s
  PASS  gatesim      24 of 24 items passed, 3428 s
  PASS  drc          3 of 3 items passed, 3870 s
  PASS  mutants      2 of 2 items passed, 4359 s
  PASS  constrained  19 of 19 items passed, 4462 s
  PASS  clocks       16 of 16 items passed, 4462 s
  PASS  exceptions   3 of 3 items passed, 4462 s
  PASS  sdc          21 of 21 items passed, 4462 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS doeskin_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock now holds the specification's limits alone (2 items, against 3 in release 1.1, when it
also held the bench). The figures written to ``runs/signoff.csv`` equal run 15's.

The project's own checks all pass but ``check-cell-budget`` (122,056 cells against 110,000). The
layout check passes 9 checks with the starting utilization (68.70%) open on ``signoff/pending``,
and every failing case of the own checks fails as it must. ``make equiv-final`` proved the final
netlist equal to the RTL with scan enable low.

Key figures: setup +33.8 ps at SS, hold +10.0 ps at FF in both modes, power 172.8 mW (typical,
estimate), IR drop 2.35%, 0 router and 0 deck violations, coverage 99.6% of lines and 99.4% of
branches, 29 of 30 and 20 of 20 mutants (27 and 18 in release 1.1), 97,607 synthesized cells,
17,107.2 um2 of final cells, SLVT 19.0%, 13.2 s of bench simulation for all twelve runs.

What the checks left out or estimated
=====================================

The sign-off report's ``note:`` lines of run 16, each with what stands in for it:

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Check
     - Note
     - What stands in
   * - structure
     - constant outputs that are listed: 28
     - the 28 bits of ``l1i_req_data`` and ``l2_req_data`` that the interface specification's
       formats hold at zero, listed under ``[[allow]]`` with that reason
   * - crossings
     - mode shift only shifts scan chains, and was not searched
     - the scan shift check (``make check-scan-shift``) shifts through every chain of the final
       netlist
   * - crossings
     - an input that the SDC times against a clock is taken as synchronous unless a
       [[crossing]] names it
     - the crossings named in ``signoff/doeskin_ipf.toml`` (resets, the handshake flags, the
       synchronized reset states, the held request and read registers)
   * - crossings
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
     - the ``reset_transfer`` and ``reset_random`` runs, which start resets at every register
       clock cycle of a read and write with sentinel records that a lost address or data
       register would overwrite; no Gray code is used
   * - equiv, rtl
     - compared only with scan_en = 0; outputs not compared: scan_out[0] to [4] and 11 more
     - the scan shift check on the final netlist, which flushes all 16 chains
   * - rtl
     - not a full proof: 3 of 50253 compare points rest on 20000 random cycles
       (issue.free_tags[1], [2], [3])
     - ``make equiv-final``, a full proof of the final netlist against the RTL with scan enable
       low
   * - lvs
     - black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
     - the macros check (LEF, Liberty and model pins agree); nothing checks inside the macros
   * - lvs
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
       device was extracted
     - nothing at device level; the routing check (no open or short) and the equivalence proof
       of the final netlist
   * - coverage
     - 4 points in constant functions, or in code that constants switch off, are not counted
     - nothing needed: those points are not logic
   * - power
     - activity comes from a run without cell delays, so glitch power is left out
     - nothing
   * - power, ir
     - the power of fakeram7_128x64, fakeram_256x64 is only what Liberty and power.macro_mw
       state, so power and IR drop are estimates
     - the specification's macro power estimates (2.0 and 1.4 mW a macro); nothing measured
   * - electrical
     - neither Liberty nor the SDC limits fanout
     - nothing: no limit to meet
   * - slack
     - paths that touch the macros are estimates: the timing views are typical only
     - the SDC's 10% derate on macro cell delays, against 5% on logic
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - nothing
   * - ir
     - static, with ideal supplies: VDD and VSS over their 12 pin shapes on M9
     - nothing: no package or bump model
   * - routing
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
     - nothing
   * - drc
     - black boxes with no layout, taken as their LEF pins
     - nothing inside the macros
   * - drc
     - the deck ran on 98 of the die's 486 windows; --seed draws others
     - nothing: 388 windows were not run in this release. The router reported 0 violations over
       the whole die.
   * - drc
     - 74981 markers lie in 13 rules that stock blocks break too, and are not judged
     - nothing
   * - mutants
     - survivor 23: ``fw_addr[12]`` stuck at 0 in the USE range decode
     - none: it cannot be seen at any port (``tb/README.rst``)
   * - constrained
     - timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
     - the reset crossings into their synchronizers and the ``reset_*`` runs of the bench

Release run
===========

On a clean checkout of the tagged commit (04d0097, ``v1.2``), beside the lock and with an empty
HOME, ``make layout`` rebuilt the layout in 9 minutes with the same ``7_eco.def`` and ``7_eco.v``
as run 16 (checksums ``16f9d8a4...`` and ``1a9465bd...``). ``signoff run signoff/doeskin_ipf.toml
-j 4 --release`` then took 50 minutes and ended with ``SIGNOFF PASS doeskin_ipf: 29 passed``, the
lock, the goals and the record check (23 figures against run 16's) included. Its notes are those of
run 16, listed above::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2941 s
  PASS  mutants      2 of 2 items passed, 3205 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS doeskin_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design did not change, so ``make handoff`` was not run again; the hand-off views of release
1.1 (``runs/release-1.1.rst``) stand for release 1.2.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record`` (run 16)
     - 9a4d9e8
     - SIGNOFF PASS, 28 checks; own checks pass but ``check-cell-budget``
   * - ``signoff run signoff/doeskin_ipf.toml -j 4 --release``
     - 04d0097 (``v1.2``)
     - SIGNOFF PASS, 29 checks
   * - ``signoff run ... --only lock,design,bench,coverage,mutants`` (the CI's function step)
     - 03e5624
     - 5 passed; mutants 29 of 30 and 20 of 20
   * - ``bash .ci/run`` with an empty HOME
     - e9f90ac
     - 22 passed, 0 failed, in 15 minutes

=======================
Sign-off on 08db3bd
=======================

Run 8 is the whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 08db3bd:
the layout from committed files, ``signoff run signoff/doeskin_ipf.toml -j 4 --record``, then the
project's own checks. Its layout is byte for byte the one of run 7 (the same ``6_final.def``
checksum). The sign-off command ended with ``SIGNOFF PASS doeskin_ipf: 27 passed`` after 69
minutes, with the lock not applicable in a checkout that stands alone. The verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 45 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  structure    7 of 7 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 167 s
  PASS  crossings    7 of 7 items passed, 190 s
  PASS  grid         7 of 7 items passed, 208 s
  PASS  lvs          7 of 7 items passed, 503 s
  PASS  equiv        6 of 6 items passed, 826 s
  PASS  coverage     3 of 3 items passed, 1080 s
  PASS  bench        16 of 16 items passed, 1306 s
  PASS  power        4 of 4 items passed, 1408 s
  PASS  macros       11 of 11 items passed, 1421 s
  PASS  electrical   13 of 13 items passed, 1432 s
  PASS  parasitics   3 of 3 items passed, 1437 s
  PASS  slack        36 of 36 items passed, 1440 s
  PASS  corners      11 of 11 items passed, 1440 s
  PASS  routing      6 of 6 items passed, 1671 s
  PASS  rtl          7 of 7 items passed, 1782 s
  PASS  ir           2 of 2 items passed, 1793 s
  PASS  gatesim      24 of 24 items passed, 2766 s
  PASS  drc          3 of 3 items passed, 3468 s
  PASS  mutants      2 of 2 items passed, 4050 s
  PASS  clocks       16 of 16 items passed, 4136 s
  PASS  constrained  19 of 19 items passed, 4136 s
  PASS  exceptions   3 of 3 items passed, 4136 s
  PASS  sdc          21 of 21 items passed, 4136 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS doeskin_ipf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  doeskin_ipf:constrained:func.sdc      doeskin_ipf_func.sdc read with 0 warnings
  PASS  doeskin_ipf:constrained:func.setup    check_setup finds no unconstrained endpoint, missing delay or unclocked register
  PASS  doeskin_ipf:placement:legal           check_placement finds no fault in 248012 instances
  PASS  doeskin_ipf:macros:outline            32 macros placed inside the die, none overlapping
  PASS  doeskin_ipf:grid:VDD                  all 248012 POWER pins on VDD, shapes joined

Main figures, also in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (6f1ee4f)
     - Run 8 (08db3bd)
   * - Setup slack at SS
     - +32.3 ps
     - +31.6 ps
   * - Hold slack at FF, func and shift
     - +1.9 ps
     - +7.5 ps
   * - Synthesized cells
     - 92,345
     - 102,361
   * - Cell area, macros aside
     - 15,630 um2
     - 17,518 um2
   * - Coverage, lines and branches
     - 98.7% and 98.0%
     - 99.6% and 99.4%
   * - Mutants, all and control
     - 28 of 30 and 20 of 20
     - 27 of 30 and 18 of 20
   * - Power at the workload (estimate)
     - 171.0 mW
     - 173.4 mW, 155.8 mW of it in the macros
   * - Static IR drop (estimate)
     - 2.33%
     - 2.35% (16.4 mV)
   * - Router and deck DRC
     - 0 and 0
     - 0 and 0

Power and IR drop rest on the SRAM macros' typical-only views and the specification's macro power
figures, so they are estimates.

The own checks passed but one: the layout check (9 of 9), the routed check (18 of 18), the scan
shift simulation, the reset checks on the RTL, the synthesized and the final netlist, the Vt mix
(24.6% SLVT), the final-netlist equivalence, the memory map, and each check's bad-input case.
``make check-cell-budget`` failed with 129,081 cells against 110,000, and the target therefore
exited with an error. That miss stands in ``signoff/pending``. The ECO stage was not used.

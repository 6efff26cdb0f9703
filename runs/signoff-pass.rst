=====================
Sign-off on 6f1ee4f
=====================

The second whole ``signoff run signoff/doeskin_ipf.toml --record`` ran on commit 6f1ee4f, with
the fixes of the first full pass, and ended with ``SIGNOFF PASS doeskin_ipf: 28 passed``. It took
48 minutes at 4 cores. The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 32 s
  PASS  design       14 of 14 items passed, 32 s
  PASS  structure    7 of 7 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 175 s
  PASS  crossings    7 of 7 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  lvs          7 of 7 items passed, 410 s
  PASS  rtl          7 of 7 items passed, 618 s
  PASS  coverage     3 of 3 items passed, 791 s
  PASS  grid         7 of 7 items passed, 987 s
  PASS  electrical   13 of 13 items passed, 1046 s
  PASS  parasitics   3 of 3 items passed, 1048 s
  PASS  slack        36 of 36 items passed, 1050 s
  PASS  corners      11 of 11 items passed, 1050 s
  PASS  power        4 of 4 items passed, 1130 s
  PASS  bench        16 of 16 items passed, 1184 s
  PASS  macros       11 of 11 items passed, 1389 s
  PASS  ir           2 of 2 items passed, 1446 s
  PASS  routing      6 of 6 items passed, 1512 s
  PASS  gatesim      24 of 24 items passed, 2221 s
  PASS  clocks       16 of 16 items passed, 2682 s
  PASS  constrained  19 of 19 items passed, 2682 s
  PASS  exceptions   3 of 3 items passed, 2683 s
  PASS  sdc          21 of 21 items passed, 2683 s
  PASS  drc          3 of 3 items passed, 2684 s
  PASS  mutants      2 of 2 items passed, 2888 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS doeskin_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (6fb2fcc)
     - Run 5 (6f1ee4f)
   * - Setup slack, func SS
     - +47.7 ps
     - +32.3 ps
   * - Hold slack, worst corner
     - +2.8 ps
     - +1.9 ps
   * - Static IR drop, worst rail
     - 6.32% (VSS)
     - 2.33%
   * - Slew violators, SS
     - 29
     - 0
   * - Registers that differ from the RTL
     - 1,214
     - 0
   * - Final cells
     - 113,415
     - 112,496
   * - Cell area
     - 15,684 um2
     - 15,630 um2
   * - Clock skew, port skew
     - 34 ps, 18 ps
     - 47 ps, 20 ps
   * - Power at the workload
     - 170.6 mW
     - 171.0 mW

Open after this run: the final netlist has 112,496 cells against the plan's 110,000
(``make check-cell-budget`` fails, listed in ``signoff/pending``). Hold slack at FF is +1.9 ps,
which leaves little margin for a later change. Power and IR drop rest on the typical-only macro
views and the specification's macro power estimates, so they are estimates. ``runs/signoff.csv``
holds this run's figures.

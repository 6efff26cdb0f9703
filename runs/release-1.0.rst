===========
Release 1.0
===========

Release 1.0 is commit f4cc869, tagged ``v1.0``. Its RTL, constraints, flow and sign-off
configuration are those of commit 08db3bd, and it adds ``runs/signoff.csv`` from run 8 with the
run records. Every step below ran on clean checkouts at 4 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record`` (run 8)
     - 08db3bd
     - SIGNOFF PASS, 27 checks; own checks pass but ``check-cell-budget`` (129,081 cells
       against 110,000)
   * - ``make handoff``
     - f4cc869
     - every view built and read back, exit 0
   * - ``make test-handoff-checks-fail``
     - f4cc869
     - the pin, KLayout and model checks refuse their failing cases
   * - ``signoff run signoff/doeskin_ipf.toml -j 4 --release``
     - f4cc869
     - SIGNOFF PASS, 28 checks with the record check (figures within 2% of run 8's), 76 minutes
   * - ``bash .ci/run`` with an empty HOME
     - f4cc869
     - 22 passed, 0 failed, 1,280 s of steps

The build of ``make handoff`` is the layout that run 8's flow made from the same files; make found
nothing to redo. Its GDS has the checksum that sign-off recorded for the file it judged
(``b1100cbe...``).

Hand-off figures
================

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - GDS, 214 MB
     - KLayout: top ``doeskin_ipf``, 265.248 x 176.040 um, 16 ``fakeram7_128x64`` and 16
       ``fakeram_256x64``
   * - Abstract LEF
     - KLayout: M1 to M8 obstructed but for the pin windows; 741 pins, equal to the routed DEF's
       (412 west M4, 143 east M4, 149 south M5, 35 north M5, 2 supply pins on M9)
   * - Liberty SS, TT, FF
     - static timer: setup and hold within 0.01 ps of the block's own port timing; clock to
       output within 31.7 ps (SS), 22.6 ps (TT) and 18.5 ps (FF), the 5% derate that the models
       leave to the top
   * - Netlist, SPEF, SDC
     - static timer: worst setup +23.0 ps at SS and hold +7.9 ps at FF in the functional mode
   * - Memory map
     - equal to ``doc/memory_map.rst``

The slow and fast SPEF are one extraction, since the kit has one set of RC rules. Figures through
the SRAM macros are estimates, because their views are typical only.

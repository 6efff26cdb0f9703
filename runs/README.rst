====
Runs
====

Every run below is the full-size ``doeskin_ipf`` at 1.12 GHz. Slack figures are in ps at the
slow corner for setup and the worst corner for hold. "Flow" figures come from the layout
scripts' own timing with their extraction. "Sign-off" figures come from ``signoff run``.
Area is the standard-cell area of the final netlist, macros aside (17,014 um2 of macros in
every run).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1 place-40
     - 1d4b01b
     - placement
     - -444 (flow)
     - not kept
     - not timed
     - about 60% of the die
     - not routed
     - 19,634 at synthesis
   * - 2 layout-16
     - 859fd73
     - GDS
     - +40.8 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - 0 router
     - 15,684
   * - 3 signoff-1
     - 6fb2fcc
     - sign-off, 23 checks pass, 6 fail
     - +47.7 (sign-off)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0 router, 0 deck
     - 15,684
   * - 4 layout-fixes
     - 6f1ee4f
     - GDS, own checks pass
     - +29.2 (flow)
     - 0
     - +6.4 (flow)
     - 0
     - 0 router
     - about 15,650
   * - 5 signoff-2
     - 6f1ee4f
     - SIGNOFF PASS, 28 checks
     - +32.3 (sign-off)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0 router, 0 deck
     - 15,630
   * - 6 scan-hold
     - 04686e3 (netlist of c01e375)
     - GDS, sign-off slack and electrical
     - +31.9 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0 router
     - 15,531
   * - 7 third-review-layout
     - bcf19d7 (RTL of badd30e)
     - GDS, sign-off slack, electrical, routing, IR
     - +31.6 (sign-off)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 router
     - 17,695
   * - 8 signoff-3
     - 08db3bd
     - SIGNOFF PASS, 27 checks; own cell budget fails
     - +31.6 (sign-off)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 router, 0 deck
     - 17,518

RTL freeze
==========

The RTL is frozen at commit e4fbbdf, after the first full pass. Later RTL changes need a reason
from a report, a review or a failing test, and get a run record. The third review's fixes (commit
badd30e) are the only such change so far; run 7 lays them out.

Paths of the review
===================

In run 2 at placement, the one-cycle pick (DR-14) had +15.2 ps of setup slack from
``tracker.checked`` to ``issue.tags_all_free``. The L1 paths into the trigger SRAM pins had
+87.7 ps (``lookup.lane_site`` to ``trig_b6_w1``) and the D1 paths into the descriptor SRAM pins
+80.8 ps (DR-1). The worst placed path, -4.9 ps, ran from ``desc_table.burst_first_lane`` into
the burst queue.

Records
=======

Records: `Placement at 40 entries <placement-40.rst>`_, `First full pass <first-full-pass.rst>`_,
`Sign-off on 6f1ee4f <signoff-pass.rst>`_, `Scan hold buffers and the hold target <scan-hold.rst>`_,
`Layout of the third review's RTL <third-review-layout.rst>`_, `Sign-off on 08db3bd <signoff-08db3bd.rst>`_.
``runs/signoff.csv`` holds the figures of the last run made with ``--record``. ``layout.png`` is the
routed picture of runs 7 and 8, from ``make layout-picture``, reduced to half size with 32 colours by
ImageMagick (``convert -resize 50% -colors 32``).

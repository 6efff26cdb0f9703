====
Runs
====

Every run below is the full-size ``doeskin_ipf`` at 1.12 GHz, but runs 26 to 28, the second
rows of runs 29 and 30, the first row of run 31 and runs 33 and 35, which are the 1.2 GHz part at
833 ps (``speed-1200mhz.rst``, ``tracker-chain.rst``, ``port2-share.rst``,
``chain-last-line.rst``). Slack figures are in ps at the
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

   * - 9 t1-first-line
     - 169b223 with the change (not kept)
     - synthesis
     - 9.6 (synthesis estimate)
     - not kept
     - not timed
     - not placed
     - not routed
     - 13,890.7 at synthesis
   * - 10 counter-hits
     - 169b223 with the change (not kept)
     - synthesis
     - 14 (synthesis estimate)
     - not kept
     - not timed
     - not placed
     - not routed
     - 14,572.9 at synthesis
   * - 11 synth-effort
     - 169b223 with high effort, as e40c0f6
     - GDS
     - +29.4 (flow)
     - 0
     - +8.1 (flow)
     - not kept
     - not checked
     - 17,191 (flow report, taps included)
   * - 12 placement-untimed
     - e1ebaf8 with the ECO and the change (not kept)
     - ECO stage
     - +9.2 (flow)
     - 0
     - +10.9 (flow)
     - not kept
     - 0 router
     - 17,160 (flow report, taps included)
   * - 13 early-port-registers
     - b9d7162 with the change (not kept)
     - GDS, sign-off slack and electrical of a first version
     - +20.2 (flow)
     - 0
     - +0.7 (flow)
     - not kept
     - not checked
     - 17,717 (flow report, taps included)
   * - 14 candidate
     - 86ce2b3
     - ECO stage, sign-off slack and electrical
     - +33.8 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router
     - 17,107 (as run 15)
   * - 15 signoff-4
     - 37e41bd
     - SIGNOFF PASS, 28 checks; own cell budget fails
     - +33.8 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck
     - 17,107
   * - 16 signoff-5
     - 9a4d9e8 (design files of 37e41bd)
     - SIGNOFF PASS, 28 checks; own cell budget fails
     - +33.8 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (98 of 486 windows)
     - 17,107

   * - 17 cost-table
     - 46ad5ba, scratch copies with one function removed
     - synthesis
     - estimate met (release RTL)
     - not kept
     - not timed
     - not placed
     - not routed
     - 13,767.6 at synthesis, spread 13,625.4 to 13,767.6
   * - 18 stored-line-a
     - 46ad5ba with the change (not kept)
     - synthesis
     - -225.6 (synthesis, ideal clock)
     - not kept
     - not timed
     - not placed
     - not routed
     - 13,705.8 at synthesis
   * - 19 stored-line-a2
     - 46ad5ba with the change (not kept)
     - synthesis
     - not kept
     - not kept
     - not timed
     - not placed
     - not routed
     - 13,773.5 at synthesis
   * - 20 stored-line-a3
     - 46ad5ba with the change (not kept)
     - GDS
     - +26.6 (flow)
     - 0
     - +11.1 (flow)
     - no edge short of tracks
     - 0 router
     - 13,693.1 at synthesis, 123,249 final cells
   * - 21 narrow-ahead-key
     - 46ad5ba with the change (not kept)
     - synthesis, bench fails
     - not kept
     - not kept
     - not timed
     - not placed
     - not routed
     - 13,505.8 at synthesis
   * - 22 signoff-6
     - 467cef7 (design files of 37e41bd)
     - SIGNOFF PASS, 28 checks; own cell budget fails
     - +33.8 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (98 of 486 windows)
     - 17,107
   * - 23 eco-tag-limit
     - 173eae5 (ECO run E14 on run 22's database)
     - SIGNOFF FAIL, 27 checks passed; frozen (an unmatched exception, passes once dropped), goals
       (nets rerouted 586 of 500) and record (no row yet) failed
     - +34.0 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,134
   * - 24 eco-tag-limit
     - e81833c (ECO run E20 on run 22's database), clean checkout
     - SIGNOFF PASS, 28 checks passed, goals 10 of 10 (nets rerouted 418 of 500), with
       ``--record``
     - +34.0 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,134
   * - 25 signoff-1.4.1
     - 5d20d49, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - ``doeskin_ipf``: SIGNOFF PASS, 28 checks, layout byte for byte as run 22
     - +33.8 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,107
   * - 25 signoff-1.4.1
     - 5d20d49, same run
     - ``doeskin_ipf_tag_limit``: SIGNOFF PASS, 29 checks, goals 10 of 10, ECO byte for byte as
       run 24; ``make equiv-tag-limit`` proved
     - +34.0 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,134
   * - 26 part-1200mhz-1
     - the part's SDC with the block's flow and settings (rebuilt byte for byte at 4b4087e)
     - ``doeskin_ipf_1200mhz``: SIGNOFF FAIL, 24 checks pass; SE slews, port skew, workload period
     - +22.1 (sign-off)
     - 0
     - +10.9 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,584
   * - 27 part-1200mhz-2
     - 197b082, clean checkout, stopped after about 25 minutes
     - scan enable tree rebuilt, tree skew at 20 ps; bench at 0.833 ns fails test=filter
     - +23.8 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - no edge short of tracks
     - 0 router
     - 17,812
   * - 28 part-1200mhz-3
     - a23d247, clean checkout, ``signoff run ... --record``
     - ``doeskin_ipf_1200mhz``: SIGNOFF PASS, 28 checks, layout byte for byte as run 27
     - +23.78 (sign-off)
     - 0
     - +7.20 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,812
   * - 29 tracker-chain
     - 2863be9, clean checkout, both layouts from synthesis, ``signoff run ... --record`` on each
       and the own checks
     - ``doeskin_ipf``: SIGNOFF PASS, 28 checks; the RTL with the tag limit and the chained check
     - +27.18 (sign-off)
     - 0
     - +10.93 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,130
   * - 29 tracker-chain
     - 2863be9, same run
     - ``doeskin_ipf_1200mhz``: SIGNOFF OPEN, 27 checks pass and the setup goal stands open (goals 5 of 6)
     - +19.73 (sign-off)
     - 0
     - +7.18 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,763
   * - 30 part-goal
     - 1a0ea0d, clean checkout, both layouts from synthesis, ``signoff run ... --record`` on each,
       the own checks and ``make handoff``
     - ``doeskin_ipf``: SIGNOFF PASS, 28 checks, goals 6 of 6; the layout of run 29 byte for byte, the bench's decay
       guards mended
     - +27.18 (sign-off)
     - 0
     - +10.93 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,130
   * - 30 part-goal
     - 1a0ea0d, same run
     - ``doeskin_ipf_1200mhz``: SIGNOFF PASS, 28 checks, goals 6 of 6; the T2 slot register clock
       gates one level up the tree
     - +25.08 (sign-off)
     - 0
     - +8.96 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,787
   * - 31 port2-share
     - 9fe2f63, clean checkout, both layouts from synthesis, ``signoff run ... --record`` on the
       part and its own checks
     - ``doeskin_ipf_1200mhz``: SIGNOFF PASS, 28 checks, goals 6 of 6; the tracker's port-2 rule,
       setup aimed at 20 ps at the clock tree stage and at 25 ps in the routed repair
     - +21.93 (sign-off)
     - 0
     - +11.68 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,801
   * - 31 port2-share
     - 9fe2f63, same run
     - ``doeskin_ipf``: stopped after the electrical check failed on four clock gate SE slews over
       320 ps at SS; slack had passed
     - +31.2 (flow)
     - 0
     - +9.5 (flow, FF)
     - no edge short of tracks
     - 0 router
     - 16,942
   * - 32 port2-share
     - 5f71e45, the checkout of run 31, the block from its floorplan, ``signoff run ... --record``,
       its own checks and ``make handoff``
     - ``doeskin_ipf``: SIGNOFF PASS, 28 checks; the scan enable tree built again after the clock tree stage's
       setup repair; the part's layout byte for byte as run 31
     - +31.22 (sign-off)
     - 0
     - +9.80 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 16,940
   * - 33 chain-last-line
     - 56dd5a3, clean checkout, both layouts from synthesis, ``signoff run ... --record`` on the
       part and both configurations' own checks
     - ``doeskin_ipf_1200mhz``: SIGNOFF FAIL, 27 passed, ``clocks`` failed on one port register
       43.5 ps from the mean clock arrival at SS (at most 41.7 ps); synthesis aimed at 97% of the
       period
     - +25.40 (sign-off)
     - 0
     - +8.57 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,640
   * - 34 chain-last-line
     - 56dd5a3, same checkout, ``signoff run signoff/doeskin_ipf.toml -j 8 --record``
     - ``doeskin_ipf``: stopped after the electrical check failed on two scan enable trunk buffer
       inputs over 320 ps at SS; slack had passed; the routed repair aimed at 25 ps
     - +27.1 (flow, C10: +25.16 before the repeater)
     - 0
     - +11.2 (flow, FF)
     - no edge short of tracks
     - 0 router
     - not kept
   * - 35 chain-last-line
     - 9a34362, clean checkout, the part from synthesis, ``signoff run ... -j 8 --record``
     - ``doeskin_ipf_1200mhz``: SIGNOFF PASS, 28 checks, goals 6 of 6; a clock gate goes up the tree only while its flops stay
       within 28 ps of the mean arrival
     - +31.25 (sign-off)
     - 0
     - +10.50 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,614
   * - 36 chain-last-line
     - a477708, the checkout of run 35, the block from synthesis, both configurations' own checks,
       ``signoff run ... -j 8 --record`` and ``make handoff``
     - ``doeskin_ipf``: SIGNOFF FAIL, 27 passed, ``clocks`` failed on the slew at one register
       clock pin, 65.5 ps at TT (at most 60 ps); a repeater on the scan enable root net; the part's layout byte
       for byte as run 35
     - +24.93 (sign-off)
     - 0
     - +11.28 (sign-off, FF)
     - no edge short of tracks
     - 0 router, 0 deck (sample)
     - 17,357

The ECO runs E1 to E21 around runs 23 and 24 are in ``eco-tag-limit.rst``.

RTL freeze
==========

The RTL is frozen at commit e4fbbdf, after the first full pass. Later RTL changes need a reason
from a report, a review or a failing test, and get a run record. The third review's fixes (commit
badd30e) and the AR-2 fix of the area review (commit e1ebaf8) are the only such changes so far;
runs 7 and 15 lay them out. The candidates of the sixth area attempt (runs 18 to 21) were not kept.
The tag limit of release 1.4 is a patch applied to a copy (``eco/tag_limit/``), not an RTL change.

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
`Layout of the third review's RTL <third-review-layout.rst>`_, `Sign-off on 08db3bd <signoff-08db3bd.rst>`_,
`Area recovery <area-recovery.rst>`_ (runs 9 to 15 and 17 to 21), `Release 1.1 <release-1.1.rst>`_,
`Release 1.2 <release-1.2.rst>`_ (run 16), `Release 1.3 <release-1.3.rst>`_ (run 22),
`Tag limit ECO <eco-tag-limit.rst>`_ (runs E1 to E21, 23 and 24), `Release 1.4 <release-1.4.rst>`_,
`Release 1.4.1 <release-1.4.1.rst>`_ (run 25), `Speed grade 1.2 GHz <speed-1200mhz.rst>`_ (runs 26 to 28),
`Consecutive grants, the rst_n bound, layout <tracker-chain.rst>`_ (layouts L1 to L13, runs 29 and 30),
`Check port 2 and the waiting entries <port2-share.rst>`_ (layouts P1 to P7, runs 31 and 32),
`The chained check at a burst's last line <chain-last-line.rst>`_ (layouts C1 to C10, runs 33 to 36).
``runs/signoff.csv`` holds the figures of run 36 for ``doeskin_ipf`` and of run 35 for ``doeskin_ipf_1200mhz``,
written by ``--record``, and those of run 25 for ``doeskin_ipf_tag_limit``, whose configuration runs
at commit 6d670b6 only. ``layout.png`` and ``layout-1200mhz.png`` are the routed pictures of runs 36 and 35
(``7_eco.png`` from ``make layout-picture`` and ``make part-1200mhz-picture``), reduced to half size
with 32 colours by ImageMagick (``convert -resize 50% -colors 32``). ``speed-1200mhz.png`` is the
part's picture of run 28.

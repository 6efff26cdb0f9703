=============
Area recovery
=============

The third review's fixes (TR-1 to TR-4) grew the synthesized netlist from 92,345 cells and
12,697.9 um2 at the RTL freeze (e4fbbdf) to 102,361 cells and 13,939.9 um2 (08db3bd), so the
frozen outline started at 69.08% against 66.31%, and the final netlist of release 1.0 had 129,081
cells against the plan's 110,000. We measured where the cells went before changing anything, then
judged each change at synthesis or placement and laid out only the best. Every run here used 4
threads. Runs 9 to 13 are the experiments, run 14 is the candidate layout of the kept changes, and
run 15 is the release run (``runs/release-1.1.rst``).

Causes
======

Synthesis by unit
-----------------

A copy of the synthesis script that keeps every module but optimises across their borders gives
exactly the flat totals (92,345 cells and 12,697.9 um2, 102,361 cells and 13,939.9 um2), so its
split by module is the flat netlist's. Units whose RTL did not change moved by up to 62 um2, which
is the noise of a timing-driven build.

.. list-table::
   :header-rows: 1

   * - Unit
     - e4fbbdf (um2)
     - 08db3bd (um2)
     - Change
   * - tracker
     - 4,791.4
     - 5,942.6
     - +1,151.2 (registers +201.5, logic +902.2, buffers +34.3, 48 clock gates +13.3)
   * - desc_table
     - 763.2
     - 862.6
     - +99.4, the D2 probe compares, which the build put there
   * - issue
     - 815.9
     - 825.6
     - +9.7, in-flight ports 3 and 4
   * - feedback
     - 3,642.9
     - 3,580.9
     - -62.0, RTL unchanged
   * - others (top, burst queue, lookup, register port, trigger banks)
     - 2,684.5
     - 2,728.2
     - +43.7
   * - chip
     - 12,697.9
     - 13,939.9
     - +1,242.0

Synthesis by function
---------------------

Each row removes one function from a scratch copy of the RTL and synthesizes the whole chip again;
the figure is what the function costs. The copies are wrong by design and were neither simulated
nor proved.

.. list-table::
   :header-rows: 1

   * - Function (08db3bd unless named)
     - um2
     - Cells
   * - next-line field (672 flops, their muxes and the ahead compares), an upper bound
     - 889.9
     - 7,586
   * - 16 successor adders, carry chains (397 um2 at e4fbbdf, before they fed the grant path)
     - 557.5
     - 5,765
   * - wait compares at the three check ports (they replace 427 um2 of 58-bit compares)
     - 387.5
     - 3,238
   * - T2 first-line compares with checked lines, stage 2 and the other slot
     - 247.6 to 293.3
     - 2,205 to 3,023
   * - issue in-flight ports 3 and 4, mostly as tracker logic on the same path
     - 187.2
     - 1,892
   * - T2 first-line adders, carry chains (306.9 with the offset pick)
     - 136.2
     - 1,218
   * - D2 duplicate probe
     - 103.6
     - 874
   * - all synchronous resets tied off (115.7 at e4fbbdf)
     - 20.4
     - not kept

The parts overlap: removing five of them together saves 1,203 um2, not the 1,432 of their sum,
because they share the T2 and grant paths. Resets cost almost nothing, since synthesis folds them
into the next-state cells, so removing the resets of registers whose reset value nothing reads
(the tracker's ``parked`` for certain, the port data registers probably) would save no area. The
SLVT share at synthesis rose from 5.3% to 10.9%, 5,326 of the 6,308 new SLVT cells in the tracker,
on the T2 check path (burst queue slot, first-line adder, key compares, ``tracker.checked``).

Layout
------

On the release 1.0 netlist, by cell name against the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Added at
     - Cells
     - What
   * - placement
     - 16,386
     - timing-driven placement's repair (4,445 buffers, 11,920 inverters), 4,228 of them on nets
       of more than 64 sinks (``feedback.update_decay`` alone 267) and 956 in the cone of the T2
       check, placed at -43.3 ps
   * - placement
     - 1,526
     - port buffers, scan enable tree, ties, slew repair
   * - clock tree stage
     - 1,947 and 3,768
     - clock tree and SRAM clock buffers, and hold buffers; setup repair swapped 8,703 cells to
       SLVT and rebuilt 4,841 cones
   * - route stage
     - 2,984 and 1,204
     - hold buffers, and net setup repair buffers
   * - final
     - 129,049
     - standard cells

Of the 6,752 hold buffers, 4,315 end only at D pins (2,523 of them on paths from input ports,
mostly ``pred_site`` into ``lookup.lane_site``, whose registers are clocked up to 50 ps after the
mean arrival that the port budgets count from), 1,786 only at SI pins, 517 at SRAM pins and 134 at
mixed ends. The D-pin buffers rose from 2,627 (run 5) to 3,131 (run 6) when hold repair on global
routes went from 0 ps to its 10 ps target: without the route stage's buffers, only 52 to 63 of its
1,889 D-pin buffers face a slack below 0 ps. That is inferred from this layout; runs 5 and 6 were
not rebuilt. The SLVT share grows from 10.9% at synthesis to 14.6% after placement, 21.4% after
the clock tree and 24.6% after routing, mostly on paths into tracker registers.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Judged at
     - Result
     - Kept
   * - 9
     - first line formed at T1 and held in the slot registers (the design review's AR-1)
     - synthesis
     - -49 um2 at medium effort, 0 at high effort, where the worst path moves onto T1
     - no
   * - 10
     - usefulness counters: the two hit updates formed once from a read of the old value, the
       counters only select
     - synthesis
     - +633 um2: the two 1,024-way reads cost more than the per-counter adders
     - no
   * - 11
     - synthesis at high effort (maximum effort, the area goal and clock gates from 4 bits tried
       beside it)
     - synthesis, layout
     - -296.5 um2 and -6,584 cells on the same RTL, SLVT 6.9%; maximum effort -12.5 um2 more,
       the area goal +108 um2, gates from 4 bits -18 um2
     - yes
   * - 12
     - first global placement not timing-driven
     - placement, layout
     - 3,461 fewer placement buffers and 1,190 fewer final cells, but setup +9.2 ps at the end
       of the flow against +38.2 ps
     - no
   * - 13
     - port registers of input paths clocked up to 25 ps ahead of the mean
     - clock tree, layout
     - 1,041 fewer hold buffers on input paths, but 650 more cells in all, and the moved registers
       end at -30.9 ps of the mean on routed wires, at the sign-off window
     - no
   * - 14
     - hold repair on the extracted wires in a last ECO stage, and the scan enable tree kept
       through repair
     - layout, sign-off slack, electrical and clocks
     - see below
     - yes

The T1 change went through an independent review (``doc/design_review.rst``, Area review), which
also found AR-2, a fault of TR-1's check that is now fixed.

Hold and the scan enable tree
=============================

The high-effort netlist with AR-2 fixed came out of detailed routing with three paths into
descriptor SRAM data pins below zero by the flow's own timing, although hold repair on global
routes had aimed at 10 ps::

    regport.fw_wdata_high[31] -> desc_b6_h1/wd_in[31]   clock 176.2 ps, SRAM clock 252.7 ps
    library hold time 50.0 ps                             slack -3.7 ps (fast corner)

The ECO stage (``flow/eco.tcl`` with ``flow/eco_hold.tcl``) now reads the final extraction for
each corner, repairs hold to 8 ps, routes the new buffers' nets again and extracts once more. It is
the last stage, and sign-off, the own checks and the hand-off read its outputs. On that layout it
added 335 buffers and reached +10.0 ps of hold with no router violation, and sign-off's slack
check passed 36 of 36. Its electrical check failed on one clock gate's scan enable pin (334 ps of
slew against 320 ps), because setup repair had taken buffers out of the scan enable tree, which it
times with ``scan_en`` held low. The tree's buffers are now kept through repair. A hold target of
5 ps on global routes, with the ECO behind it, gave 46 more hold buffers in all than 10 ps on the
same placement, so 10 ps stays.

Before and after
================

Release 1.0 is run 8 on 08db3bd; release 1.1 is run 15, the whole ``make signoff`` on a clean
checkout of 37e41bd, whose layout equals candidate run 14 cell for cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 8)
     - Release 1.1 (run 15)
   * - Synthesized cells
     - 102,361
     - 97,607
   * - Synthesized cell area, macros aside
     - 13,939.9 um2
     - 13,767.6 um2 (goal 12,697)
   * - Starting utilization in the frozen outline
     - 69.08%
     - 68.70% (goal 66.31%)
   * - Final cells
     - 129,081
     - 122,056 (goal 110,000)
   * - placement repair buffers
     - 17,634
     - 14,699
   * - hold buffers
     - 6,752
     - 6,388, 377 of them in the ECO stage
   * - clock tree and SRAM clock buffers
     - 1,915 and 32
     - 1,748 and 32
   * - cells rebuilt by setup repair
     - 4,828
     - 4,535
   * - scan enable tree
     - 459
     - 820, kept through repair
   * - port buffers
     - 692
     - 690
   * - Final cell area, macros aside
     - 17,517.7 um2
     - 17,107.2 um2
   * - SLVT share of the final cells
     - 24.6%
     - 19.0%
   * - Sign-off setup at SS, hold at FF (both modes)
     - +31.6 ps, +7.5 ps
     - +33.8 ps, +10.0 ps
   * - Power (typical, estimate)
     - 173.4 mW
     - 172.8 mW
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Open
====

- Starting utilization 68.70% and 122,056 final cells stay in ``signoff/pending``. What limits
  both is the tracker logic that the third review added. High synthesis effort recovered 296 of
  the 1,242 um2 on the same RTL (172 once AR-2 was fixed), and the kept changes removed 7,025 of the
  19,081 cells over the budget; the two RTL attempts gained nothing.
- A one-gate RTL change (AR-2) moved synthesis by +124 um2 and +1,830 cells at high effort, so
  figures below about 150 um2 are within the build's own spread.
- The AR-2 bench cases, and cases for the surviving mutants, wait for the next release of the
  bench.
- Runs 5 and 6 were not rebuilt, so the cause of the D-pin hold rise between them is inferred.

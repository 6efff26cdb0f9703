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

Runs 9 to 13 are the first five attempts. The sixth (runs 17 to 21, "Sixth attempt" below) redesigned
the tracker's next-line structure after release 1.2 and was not adopted.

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

Sixth attempt: the next-line structure
======================================

The first five attempts left the structure that the measurement blames as it was: the next-line
state held in every tracker entry, the successor adders on the grant path, the wait compares at
the three check ports and the T2 first-line compares and adders. The sixth attempt measured that
structure again on the release RTL, designed a new one and judged four candidates at synthesis and
the best at layout. None gained more than the build's own spread, so the release 1.1 RTL stands
and the specification is unchanged. Every run used 4 threads and high synthesis effort, the
release's setting. The candidates were built in a scratch copy of the repository and are not
committed.

Measurement (run 17)
--------------------

The method is that of the first table: one function removed from a scratch copy of the release
RTL (commit 46ad5ba, design of 37e41bd), and the whole chip synthesized again. The reference build
gives the release figures exactly, 97,607 cells, 13,767.6 um2 and 12.1% SLVT, so the gap to the
target is 1,069.7 um2.

.. list-table:: Cost at high effort, saving against the release netlist
   :header-rows: 1

   * - Function
     - um2
     - Cells
     - Registers dropped
   * - next-line field, replaced by the pending line (an upper bound)
     - 761.6
     - 4,294
     - 672
   * - 16 successor adders, the add and the stored region offsets
     - 1,226.8
     - 9,402
     - 1,512
   * - 16 successor adders, carry chains alone
     - 473.8
     - 4,822
     - 0
   * - successor region select, fixed to region 0
     - 970.5
     - 6,625
     - 1,782
   * - wait compares at the three check ports
     - 434.0
     - 3,392
     - 0
   * - the check-ahead half of those compares
     - 259.8
     - 2,786
     - 0
   * - T2 first-line compares
     - 336.5
     - 1,532
     - 0
   * - T2 first-line adders
     - 261.1
     - 1,298
     - 120
   * - issue in-flight ports 3 and 4
     - 274.7
     - 3,321
     - 0
   * - issue pick, precedence replaced by the two lowest eligible entries
     - 357.7
     - 3,943
     - 120
   * - launch select ahead of the grant mux
     - 212.5
     - 2,344
     - 0
   * - D2 duplicate probe
     - 207.3
     - 668
     - 0

The rows overlap and must not be added. Every cut also relaxes the worst path (entry state,
region select, successor add, launch select, grant mux, ``tracker.stage2_line``), and the SLVT
share falls from 12.1% to between 6.6% and 10.7%, so part of each saving is sizing that the path
no longer needs. A build that keeps every module (registers and logic split by module, same totals
as the flat build) puts 5,835.1 um2 in the tracker, 3,609.1 in the feedback counters, 861.1 in the
descriptor table, 830.9 in the burst queue and 825.4 in the issue stage. That build's own summary
step failed, so only its cell report was read.

Renaming registers and signals, moving blocks and swapping adder operands gave the reference
netlist bit for bit. Reversing the order of an OR loop over the entries gives the same function
from a different starting structure, and four such builds came out 49.1 to 142.2 um2 smaller:

.. list-table:: Spread of equivalent RTL
   :header-rows: 1

   * - Build
     - Cells
     - um2
     - SLVT
   * - release RTL
     - 97,607
     - 13,767.6
     - 12.1%
   * - grant mux loop reversed
     - 98,157
     - 13,718.5
     - 9.7%
   * - stage-1 line loop reversed
     - 97,999
     - 13,704.3
     - 11.0%
   * - wait compare loop reversed
     - 96,197
     - 13,673.1
     - 8.5%
   * - issue channel request loop reversed
     - 96,317
     - 13,625.4
     - 6.9%

The spread is 142.2 um2 and 1,960 cells, 0.32 points of starting utilization. The release netlist
lies at the top of it, and a change must gain more than that to count.

The candidate structure
-----------------------

In the release, each entry holds its pending line, its next line with the region, lines left and
has-line bit of that line, a jump bit and a stale bit. A new entry is written with its first line
in both places and marked stale, and its successor adder forms the real next line a cycle later.
On a grant the pick's one-hot select takes, per entry, the next line or, where the next line has
already been checked ahead or the entry is stale, the successor. The successor adder and region
select therefore sit on the grant path, which is also run 16's worst path.

The candidate takes them off that path:

- T2 forms the first and the second line of each burst side by side. The second is the first plus
  one where the first region has two or more lines, and otherwise the start of the next used
  region. A burst written at T2 gets both, so no entry is stale. A burst that goes on to T3 keeps
  both (50 more register bits per slot).
- The grant mux selects only stored next lines. Where the granted entry's next line has been
  checked ahead, the line to check is the line after next, which is then always the next line plus
  one within its region, because the ahead check is made only where lines are left. One 42-bit
  incrementer per grant port forms it after the grant AND-OR and before the stage-2 register.
- Each entry keeps its successor adder to move its next line on after a grant or a skip, off the
  grant path.
- The 24-bit wait key, the five compare sites, the in-flight compares, the pick, the precedence
  order, T3 and the age order are unchanged.

The directions weighed beside it:

- A next line held as a region and a count, with the line formed from the region base only where
  it is compared or sent, needs an adder at every compare site. Skipping a next line that was
  checked ahead breaks "next = pending + 1", so the ahead key would need an adder in each entry
  as well, and the release's two-cycle timing of a region boundary rules out one shared jump unit.
  It was rejected without RTL.
- Narrower check-ahead compares were tried as candidate K below and broke the bench.
- The T2 first-line compares already use the 24-bit key in the release.

Candidates (runs 18 to 21)
--------------------------

Each candidate was run through the locked bench (12 runs) and through a lockstep comparison that
builds the candidate and the release RTL into one copy of the bench and compares every output
port on every falling clock edge after the first reset. The lockstep comparison is a scratch check
and is not kept in the repository. It found mismatches in 8 of the 12 runs on candidate K, so it
was seen to fail on a wrong design.

.. list-table::
   :header-rows: 1

   * - Run
     - Candidate
     - Cells
     - um2
     - SLVT
     - Timing at synthesis
     - Bench, lockstep
     - Verdict
   * - 17
     - release RTL
     - 97,607
     - 13,767.6
     - 12.1%
     - estimate met, worst path -106.6 ps with ideal clock
     - pass, not run
     - reference
   * - 18
     - A: the one added after the stage-2 register
     - 96,675
     - 13,705.8
     - 9.8%
     - worst path -225.6 ps with ideal clock, now stage-2 ahead line, add, wait compare, parked
     - 12 of 12, 0 mismatches
     - rejected, timing
   * - 19
     - A2: an incrementer per entry ahead of the grant mux
     - 96,237
     - 13,773.5
     - not kept
     - not kept
     - not run on its own, 0 mismatches
     - rejected, no gain
   * - 20
     - A3: the one added before the stage-2 register
     - 98,207
     - 13,693.1
     - 8.3%
     - estimate met with 3.7 ps to spare
     - 12 of 12, 0 mismatches
     - laid out, then rejected
   * - 21
     - K: A3 with check-ahead compares on a 12-bit key
     - 94,337
     - 13,505.8
     - not kept
     - not kept
     - ``usefulness`` fails, 8 of 12 runs mismatch
     - rejected, changes the behaviour

Candidate K compares four ASID and eight line bits. A false match delays a burst, which the locked
bench sees as a usefulness credit given to the wrong entry::

    USE write to a live entry: credit 3 went to burst 858, expected the younger entry

A3 saved 74.5 um2 on the release netlist, inside the spread. Built with the same three loop
reversals as the release (grant mux, wait compare, issue channel request), it gave 13,704.2,
13,661.2 and 13,631.6 um2. The mean of the four A3 builds is 13,672.5 um2 against 13,696.2 for the
four release builds, 23.7 um2 less, and the smallest A3 build is 6.2 um2 larger than the smallest
release build.

Layout of A3 (run 20)
---------------------

A3 was laid out with the release flow, constraints and floorplan unchanged. Placement ended 48.4 ps
short (TNS -1,098 ps) where the release was 6.2 ps short, so timing repair added more buffers, and
the final netlist is 1,193 cells larger.

.. list-table:: Flow figures, release layout (run 16) against A3 (run 20)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 20
   * - synthesized cells, um2
     - 97,607, 13,767.6
     - 98,207, 13,693.1
   * - starting utilization
     - 68.70%
     - 68.53%
   * - setup after placement (flow)
     - -6.2 ps, TNS -10.8 ps
     - -48.4 ps, TNS -1,098 ps
   * - setup after the clock tree (flow)
     - +7.8 ps
     - +22.5 ps
   * - setup and hold after the ECO stage (flow)
     - +21.7 ps, +9.7 ps
     - +26.6 ps, +11.1 ps
   * - final cells
     - 122,056
     - 123,249
   * - SLVT share of the final cells
     - 19.0%
     - 21.8%
   * - design area in the flow report, macros and taps included
     - 34,299 um2
     - 34,336 um2

Run 20 ran no sign-off check. Its layout reached GDS with no router violation.

Review
------

A3 was reviewed from its description and its RTL by an engineer who had no part in the design,
against the requirements, the specification and the interface, with the cases TR-1 to TR-4 and
AR-2, region boundaries, a wrap at 2^42, a grant in the cycle in which its entry is replaced or
retires, two grants with equal lines after next, credit returns of zero, one and two a cycle and a
core reset in mid-burst. The findings are the table "Area review 2" in ``doc/design_review.rst``.
The serious one, AR2-1, predicted 120 to 180 ps more on the grant path from the incrementer; the
synthesis estimate and the layout of run 20 did not show it.

Cause
-----

The candidate moved the successor add off the grant path, but it could not remove it. Each entry
must still move its next line on after a grant or a skip within one cycle, and the check ahead
must still compare each entry's next line, so the per-entry adder, region select and next-line
field stay. We read the result as a trade: the sizing that the grant path no longer needed was
spent again on the second-line adders at T2, the 50 more bits of each T3 slot and the shared
incrementers. This was not measured function by function. The functions that would free the area
(the next-line field, up to 762 um2, the successor add and region select, up to 1,227, the wait
compares, 434) are what the one-cycle grant (TR-2) and the wait rule (TR-3) need in each entry,
and narrowing the compares changed the behaviour at the ports.

Outcome
-------

No candidate met either target or gained more than the spread, so the release 1.1 RTL stands in
release 1.3, and ``signoff/pending`` gives the best figure of the six attempts (68.70%, 122,056
cells) and the sixth attempt's result. What stays open:

- The tracker comparison of the review never reached a retirement in the cycle of the entry's own
  grant at the specified age limit of 1,024 cycles, so that case is worked only on paper for A3.
- A3's layout ran no sign-off check, and its timing is the flow's own.
- We found no structure within the interface that reaches either target. Narrower wait compares
  change when a burst waits, which the ports show, so they are an interface change rather than an
  area recovery and are left out.

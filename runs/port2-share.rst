=====================================
Check port 2 and the waiting entries
=====================================

The tracker's chained check (commit 1a5dcb0) let a granted entry take check port 2 ahead of the
waiting entries in the cycle after every grant made before its next line had passed. A burst
that replaced an entry at T3, and so needed port 2 for its first line, could then wait until the
traffic of the other entries stopped, or retire unsent. The mend changes the tracker, so both
configurations that are handed off, the 1.12 GHz block and the 1.2 GHz part, were laid out and
signed off again.

Cause
=====

``chain_want = grant & ~launch_ahead`` marked every grant whose next line had not passed ahead,
and such a grant took port 2 in the next cycle. Whether the entry had a next line to check was
looked at only in that next cycle. With one-line regions every grant ends a region, so nearly
every cycle's port 2 went to a chained check with nothing to check. With longer regions a share of
the grants do have a line, and their runs kept the port as well. The turn of the waiting entries
(lowest, highest) also toggled in every cycle, so when the waiting entries got only every other
cycle the turn always fell on the same side, and an entry in the middle waited for the others.

Fix
===

Commit cd3831c:

- A grant asks for port 2 only when its entry will have a next line in the same region
  (``chain_line``: from the successor and the count left, known before the grant) and is not
  written at T3 in the same cycle.
- A chained check does not take port 2 in the cycle after another chained check took it while an
  entry waited; that cycle goes to a waiting entry. An entry refused so has its next line checked
  as a waiting entry.
- The lowest/highest turn moves only in cycles that serve a waiting entry.

The consecutive grants stay as the interface specification states them (Issue), and the wait for
a check port still has no fixed bound (Latency), since port 2 takes the lowest and the highest
waiting entry in turn.

The bench's ``credits`` run ends with the waiting entries behind streaming grants: 48 class-0
sites of eight one-line regions, one a cycle for 300 cycles, with a class-3 site of 20 lines that
replaces the oldest entry at T3 (twelve trials, and one more with the class-0 sites kept up for
1,100 cycles), and class-0 bursts of eight three-line regions with the class-3 site in cycles 24
to 39 (128 trials). L2 keeps both readies high and returns each tag one to six cycles after the
accept.

.. list-table:: First request of the class-3 burst, cycle of its site (bench, seed 1, 0.892857 ns)
   :header-rows: 1

   * - Case
     - Tracker of 90c5fbc (before the chained check)
     - RTL of 7972649
     - RTL of cd3831c
   * - One-line regions, 12 trials
     - 14 to 15
     - 299 to 356, after 451 to 623 requests of the trial
     - 14 to 15
   * - One-line regions, 1,100 cycles
     - 14
     - no request; the entry retires
     - 14
   * - Three-line regions, 128 trials
     - 14 to 15
     - 14 to 28, 30 trials past cycle 22
     - 14 to 19 (seeds 1 to 5, both periods)
   * - test=credits
     - BENCH FAIL (the consecutive checks, as before)
     - BENCH FAIL (the new checks: bounds 40 and 22)
     - BENCH PASS
   * - Rates, 15-line regions, two and three entries
     - 1.000 and 1.502
     - 1.874 and 2.000
     - 1.874 and 2.000

Every run of the bench passes on cd3831c at 0.892857 ns. At 0.833333 ns test=filter fails its
hot loop cases as before, a listed miss of the part. Sign-off's function checks on cd3831c
(``--only lock,design,bench,coverage,mutants``): design 14 of 14, bench 16 of 16, coverage and
mutants pass. The mutation run's survivors are 25, the register port's address bit that no port
can see, and 18, ``tracker.chain_ok[5]`` stuck at 1, which the rule now makes unreachable
(``tb/README.rst``).

Layouts
=======

Both configurations from synthesis at 4 threads, side by side, about 8 minutes each. Figures are
worst setup slack in ps at SS; "flow" is the flow's timing after the ECO stage, "sign-off" is
``signoff run --only slack`` on the DEF.

.. list-table:: Layouts on the way
   :header-rows: 1

   * - Layout
     - Change
     - Block (892.857 ps)
     - Part (833.333 ps)
   * - P1
     - RTL of cd3831c, settings of run 30
     - flow +31.2 (``tracker.entry`` to ``tracker.stage2_line``)
     - flow +14.4, sign-off +19.67: the gating check of ``tracker.entry[10].dynamic_gate`` from
       ``stage2_line[1]``, and the ``l2_req_ready`` inputs at +20.19. The gate takes the clock at
       166 ps and the launching flop at 392 ps; in run 30 these checks had +39 ps, with the
       stage-2 flops at 360 ps.
   * - P2
     - routed repair with 1 % of the period priced at 30 % of area, and also at high effort
     - not run
     - flow +11.9 both, dropped: the repair was not held back by its area price
   * - P3
     - the enables of the dynamic clock gates from registered signals only (written, granted,
       stale or on a check port), the register keeping its value unless it steps
     - not run
     - dropped at the clock tree stage (-64.8 ps): synthesis put 64 clock gates of its own on the
       new register enables
   * - P4
     - the part's clock tree stage repairs setup to 20 ps
     - not run
     - flow +15.6, sign-off +19.53 (the ``l2_req_ready`` inputs; the gating checks +21.6)
   * - P5
     - P4 with the part's routed repair aimed at 25 ps (commit 35dc303)
     - not run
     - flow +15.65, sign-off +21.93 (gating check of entry 6; the inputs +22.77)
   * - P6
     - P1 with the routed repair aimed at 25 ps alone
     - not run
     - flow +10.6, dropped

P5 was rebuilt on the clean checkout of run 31 byte for byte (DEF MD5 ``adac1961...``), and
so was P1's block (``cd367998...``). Sign-off failed on that block in run 31 (below), and P7
mended it:

.. list-table:: The block after run 31
   :header-rows: 1

   * - Layout
     - Change
     - Block (892.857 ps)
     - Part (833.333 ps)
   * - P7
     - the scan enable tree built again after the clock tree stage's setup repair, for the block
       as for the part (commit 5f71e45)
     - flow +32.38, hold +10.33; four clock gate SE pins of P1 over the 320 ps slew limit at SS
       (``clockgate$_32/SE`` 357 ps) are under it
     - byte for byte P5 (DEF MD5 ``adac1961...``)

Run 31
======

Run 31 is the record of both configurations on a clean checkout of commit 9fe2f63: both layouts
from synthesis (``make -j2 layout part-1200mhz``), ``signoff run --record`` on the part (``-j 4``,
with its own checks and then the block's beside it), and then on the block (``-j 8``, with
``make handoff`` beside it).

- ``doeskin_ipf_1200mhz``: SIGNOFF PASS, 28 checks, goals 6 of 6 (figures below).
- ``doeskin_ipf``: the electrical check failed after 690 s, with four clock gate SE pins over the
  320 ps slew limit at SS in both modes (``clockgate$_32/SE`` 0.3574 ns, ``clockgate$_71/SE``
  0.3511 ns). Every check that had ended by then passed, slack included. The run was stopped, and the
  block's half of ``make handoff`` with it. The block's own checks on this layout passed but the cell budget
  (119,732 cells) and the starting utilization.

Run 32
======

Run 32 is the block's record on a clean checkout of commit 5f71e45, in the checkout of run 31:
the block from its floorplan (the scan settings changed; placement came out as before),
``signoff run signoff/doeskin_ipf.toml -j 8 --record``, the block's own checks and ``make
handoff`` beside it. The part's stages ran again too and gave its layout of run 31 byte for
byte, so its figures from run 31 stand for commit 5f71e45.

.. list-table:: Runs 31 (part) and 32 (block)
   :header-rows: 1

   * - Figure
     - Block, 892.857 ps (run 32)
     - Part, 833.333 ps (run 31)
   * - Verdict
     - SIGNOFF PASS, 28 checks, goals 6 of 6
     - SIGNOFF PASS, 28 checks, goals 6 of 6
   * - Setup at SS, both modes
     - +31.22 ps (flow +32.38), the ``l2_req_ready[1]`` input into ``issue.out_data[1]``
     - +21.93 ps (flow +15.65), the gating check of ``tracker.entry[6].dynamic_gate`` from
       ``tracker.stage2_line[1]``
   * - Hold at FF, both modes
     - +9.80 ps (flow +10.33)
     - +11.68 ps (flow +11.49)
   * - Port registers from the mean clock arrival at SS (sign-off's limit 41.7 ps at the part)
     - 19.5 ps, ``issue.skid_data[0]`` after the mean (limit 44.6 ps)
     - 28.3 ps, ``tracker.stage2_line[2]`` after the mean (run 30: 33.2 ps)
   * - ``rst_n`` in the flow's timing at SS
     - +264.1 ps
     - +188.6 ps
   * - Power, workload's steady window (estimate)
     - 195.2 mW
     - 211.6 mW
   * - Static IR drop (estimate)
     - 2.41% (16.9 mV) on VSS, 1.61% on VDD
     - 2.56% (17.9 mV) on VSS, 1.73% on VDD
   * - Coverage, mutants
     - 99.6% and 99.4%; 28 of 30 and 20 of 20 (survivors 18 and 25)
     - 99.6% and 99.4%; 28 of 30 and 20 of 20 (survivors 18 and 25)
   * - Final cells, SLVT, starting utilization (own checks)
     - 119,838, 19.4%, 68.59%
     - 133,422, 28.8%, 69.17%
   * - Hand-off read-back (``make handoff``)
     - +32.13 ps setup at SS, +9.80 ps hold at FF; models 33.31 ps; pins, KLayout, memory map pass
     - +21.93 ps setup at SS, +11.68 ps hold at FF; models 30.57 ps; pins, KLayout, memory map pass

Own checks: every check of both configurations passes but the cell budget (both) and the part's
bench at 0.833333 ns, where test=filter fails its hot loop cases as before (the testbench notes).
The starting utilization stands open for both. ``equiv-final`` proves both final netlists equal to
the RTL with ``scan_en`` at 0.

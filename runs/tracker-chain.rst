===========================================
Consecutive grants, the rst_n bound, layout
===========================================

Two faults needed the block laid out again. In the tracker, an entry granted before its next line
had passed ahead was granted only every other cycle from then on. In the functional SDCs, a bound
of one ``reg_clk`` period (4 ns) overrode the 450 ps input budget of ``rst_n``, a ``clk`` input.
Both changes went into one new layout of each configuration that is handed off, the 1.12 GHz block
and the 1.2 GHz part, built by the whole flow from one RTL that now holds the tag limit.

Cause
=====

A grant sends a line to its check port: the line after next when the next line has passed ahead
(or is in stage 2), else the new pending line. In the second case the grant leaves the entry
unchecked, stage 2 passes the line in the next cycle, and the entry is granted again in the cycle
after. Port 2, the only port that checks a next line ahead, serves no entry that is granted or in
a check, so an entry that won every pick never had its next line checked ahead again. This began
at the first grant of an entry that was eligible straight from T2 and at the first line of every
region after the first, and lasted to the end of the burst.

Fix
===

A grant made before the next line passed now puts its entry first in line for port 2 in the next
cycle, with its new next line. For an entry that was new at its grant, whose next line still names
the pending line, stage 1 adds one to it. The result counts only if the pending line passed in the
cycle before, which leaves the entry checked and unmoved, and only for a next line in the same
region. The entry is granted again two cycles after that grant and in every cycle after. When both
grants of a cycle need port 2, the first grant's entry takes it (commit 1a5dcb0).

The bench's ``credits`` run now begins with consecutive grants: the case grant by grant, the rates
of long bursts with both readies high and each tag returned one cycle after the accept, and a
burst of one-line regions in each of entries 0 to 7, whose lines must leave two cycles apart. The
cases first stood as a run of their own, ``consecutive``, which sign-off's design check refused
(13 runs, at most 12), so they moved into ``credits``. Sign-off's mutants then left
``tracker.chain_ok[5]`` stuck at 1 alive, which the case of one-line regions at entry 5 kills.

.. list-table:: Consecutive grants in test=credits, before and after (four trials; P is the most useful entry, Q the next)
   :header-rows: 1

   * - Figure
     - RTL of 6d670b6
     - RTL of 1a5dcb0
   * - Requests from a+3, trial 0
     - ``PPPPPPPPPPPPQPQPQPQ...``: P and Q alternate from P's next region to the end of the window
     - ``PPPPPPPPPPPPPQPPPPPPPPPPPPPPP``: Q takes only the cycle after P's region boundary
   * - Verdict (test=credits)
     - BENCH FAIL, six checks, first ``cycle a + 17 has a request of entry Q line 3900000ad18,
       expected P line 3c0000044c9``
     - BENCH PASS, and every other run of the bench passes
   * - Two entries, 8 regions of 15 lines
     - 1.000 requests a cycle
     - 1.874 (two times 15 lines in 16 cycles gives 1.875)
   * - Three entries
     - 1.502
     - 2.000

Two faulty copies of the fixed RTL were run through the bench: without the one added for a new
entry, the rates (1.817 and 1.938 requests a cycle) and the tag limit cases of ``credits`` fail; without the
qualifier on the pending line, ``filter`` fails (``line repeated in a burst ... requested 0
times``).

``rst_n`` now keeps its 450 ps input delay on ``clk`` in both functional SDCs (commit 5a25921),
and ``reg_rst_n`` stays bounded to one ``reg_clk`` period.

Layouts
=======

Every layout below ran from synthesis at 4 threads, both configurations side by side, in about 8
minutes each. Figures are the flow's worst setup slack in ps at SS after the ECO stage, by the
groups of ``make path-groups``; sign-off has read 3 to 8 ps better than the flow.

.. list-table:: Layouts on the way (flow's timing)
   :header-rows: 1

   * - Layout
     - Change
     - Block (892.857 ps)
     - Part (833.333 ps)
   * - L1
     - first form of the fix: the chained check's need taken from the line after next, a three-way
       line mux in stage 1
     - +29.6
     - -44.3 (``l2_req_ready`` to a clock gate, ``tracker.waiting_q`` -23.4, grant path -25.4,
       T2 check -34.3; 101,954 cells synthesized)
   * - L2
     - the need read from the entry's registers in the next cycle
     - not run
     - -2.6 (stage 1 into ``tracker.stage2_line[2]``); with the old ``rst_n`` bound +5.6, so the
       bound is not the cause
   * - L3
     - one shared incrementer in stage 1 in place of the line after next
     - +25.7
     - -8.1 (T2 check into ``tracker.checked``; 88 ends under +15)
   * - L4
     - L3 with setup sized and Vt-swapped in place on the extracted wires (41 cells)
     - not run
     - -7.5, dropped
   * - L5
     - the pending-line qualifier moved from stage 1 to stage 2 (``stage2_chain``)
     - +5.5 (grant path, with a hold buffer on its last pin)
     - -1.9 after the router's routed repair (-14.7 before it)
   * - L6
     - the routed repair after the hold edit, at 20 ps, 1 % of the period priced at 10 % of area
     - +20.4
     - -0.9 (``l2_req_ready`` to the clock gate of ``issue.out_data``, whose clock pin sat 127 ps
       before the mean arrival)
   * - L7
     - no inferred clock gates on the L2 channel registers, closing rounds allowed (commits
       666007e, a76c661)
     - +20.7
     - +11.9 (T2 check); sign-off ``--only slack,electrical``: setup +19.73 ps, hold +7.18 ps
   * - L8
     - L7 with the repair at high effort
     - +20.7
     - +11.9, the same layout; dropped
   * - L9
     - L7 with the part's repair aimed at 30 ps
     - not run
     - +12.3; sign-off ``--only slack``: +19.5 ps, dropped
   * - L10
     - the bench change and the second form of the ``rst_n`` bound (d3fa896)
     - +20.8
     - +14.2
   * - L11
     - the third form (b51373b)
     - +22.7
     - -28.3 (``rst_n``, see below)
   * - L12
     - the fourth form (2863be9), the layout of run 29
     - +20.7
     - +11.9; both DEFs byte for byte those of L7

From L5 on, the worst paths of both configurations are the grant path into
``tracker.stage2_line`` and the T2 check into ``tracker.checked``, neither of which the fix
changes. They lose 20 to 43 ps to clock skew (the capture flops sit on leaves up to 43 ps before
the launching registers) and 1.3 to 2.7 times the distance in wire. The chained check's own paths
kept +10.7 ps (into ``stage2_select``) and more from L5 on. The routed repair stops where a
round gains too little.

The rst_n bound
===============

The new bound took four forms, and each changed the SDC, which synthesis and every layout stage
read, so each was laid out again.

.. list-table:: Forms of the rst_n bound
   :header-rows: 1

   * - Commit
     - Form
     - Outcome
   * - 5a25921
     - the 450 ps input delay of the ``clk`` test inputs alone
     - sign-off's early run in CI: sdc fails (``input_delay/func``, the specification's limits
       give ``rst_n`` no port budget) and constrained fails (``port_hold``, a port timed for setup
       with its hold cut needs a ``set_max_delay``)
   * - d3fa896
     - ``set_max_delay`` of one period with ``-ignore_clock_latency``, no input delay
     - the routed check fails (constrained, ``func.setup``: an input port without
       ``set_input_delay``)
   * - b51373b
     - the input delay kept beside that bound, as for ``reg_rst_n``
     - the bound keeps the input delay and the mean clock arrival it refers to (807 ps) but drops
       the capturing clock's latency: -28.3 ps at the part in the flow's timing
   * - 2863be9
     - the input delay kept, and ``set_max_delay`` of one period with both clock latencies counted
     - sign-off's early run on the part passes sdc and constrained; +235 ps on the part's layout of b51373b, +186.2 ps on run 29's (flow's timing at SS; the block +305.9 ps)

A sign-off run on the layout of d3fa896 was stopped when the machine ran out of memory with three
sign-off runs, the own checks and the hand-off side by side (exit 137).

Run 29
======

Run 29 is the record of both configurations on a clean checkout of commit 2863be9: both layouts
from synthesis (``make -j2 layout part-1200mhz``), ``signoff run --record`` on each, and the
project's own checks beside them (``make -k own-checks part-1200mhz-checks``), the steps of
``make signoff``. The part's sign-off began while the block's finished its exception audits, and
ran with ``-j 4`` after a first start at ``-j 8`` was stopped for memory. Both DEFs equal those of
layout L7 byte for byte (MD5 ``d53339d5...`` and ``52d0e286...``).

.. list-table:: Run 29
   :header-rows: 1

   * - Figure
     - Block, 892.857 ps
     - Part, 833.333 ps
   * - Verdict
     - SIGNOFF PASS, 28 checks, goals 6 of 6
     - SIGNOFF OPEN, 27 checks pass and the setup goal stands open (goals 5 of 6)
   * - Setup at SS, both modes
     - +27.18 ps (flow +20.72)
     - +19.73 (flow +11.90)
   * - Hold at FF, both modes
     - +10.93 ps (flow +11.30)
     - +7.18 (flow +10.25)
   * - ``rst_n`` in the flow's timing at SS
     - +305.9 ps
     - +186.2 ps
   * - Power, workload's steady window (estimate)
     - 197.0 mW
     - 211.5 mW
   * - Static IR drop (estimate)
     - 2.41% VSS, 1.62% VDD
     - 2.58% (18.1 mV) on VSS, 1.72% on VDD
   * - Coverage, mutants
     - 99.6% and 99.4%; 29 of 30 and 20 of 20
     - 99.6% and 99.4%; 29 of 30 and 20 of 20
   * - Final cells, SLVT, starting utilization (own checks)
     - 122,088, 21.3%, 68.61%
     - 131,541, 26.1%, 69.17%
   * - Hand-off read-back (``make handoff``)
     - +27.83 ps setup, +10.92 ps hold; models 32.72 ps; pins, KLayout, memory map pass
     - +19.73 ps setup, +6.91 ps hold; models 29.89 ps; pins, KLayout, memory map pass

Own checks: every check of both configurations passes but the cell budget (both) and the part's
bench at 0.833333 ns, where test=filter fails as before and test=credits fails one check (see the
testbench notes); the starting utilization stands open for both. ``equiv-final`` proves both final
netlists equal to the RTL with ``scan_en`` at 0.

What was not done: the part's setup stays 0.3 ps under its own goal of +20 ps (``signoff/pending``);
the failing ``credits`` case at the part's period is not analysed. CI with an empty HOME on commit
6dfcb13, whose design files are those of 2863be9, gave 26 passed and 0 failed (about 33 minutes).

The part's setup goal
=====================

In run 29 the part's worst path was the T2 check from the burst queue's slot registers into
``tracker.checked``, which lost 27 ps to clock skew after CRPR. The 392 slot flops sit behind the
two slot register clock gates, which the tree builder hung on one leaf (``clknet_leaf_4_clk``, at
137 ps early and 160 ps late) with a gated branch of three buffer levels below each. Their late
arrival came out at 333 ps against the mean of 307 ps, while the ``checked`` flops sit at 289 to
296 ps early. The paths into the slot flops kept +33.4 ps in the flow's timing, and hold from them
+16.8 ps.

Every try below started from the part's placement of run 29, which a clean build reproduces byte
for byte. Figures are the flow's worst setup slack at SS after the ECO stage.

.. list-table:: Tries on the part's skew (flow's timing; run 29 gave +11.90 ps)
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - T1
     - the router's routed tree repair ahead of the routed setup repair, plain and with 20 or 40 ps of
       useful skew
     - each round taken back (clk skew 67 to 77 ps, setup -13 to -28 ps in the round), layout
       unchanged
   * - T2
     - useful skew of 10 or 20 ps at the tree under the part's 20 ps skew limit
     - not built: the limit leaves no room for skew on purpose, layout unchanged
   * - T3
     - the skew limit at 60 ps with useful skew of 10 or 20 ps
     - no skew on purpose found, tree skew 37.3 ps, port registers -24.2 to +36.0 ps from the mean
       at the tree, +4.34
   * - T4
     - copies of clock gates allowed at the tree
     - no copies made, layout unchanged
   * - T5
     - the slot flops asked 10 or 20 ps early of the tree, as skew
     - the whole tree came 23 to 34 ps later (latency 330.7 to 357.6 ps against 307.8 to 328.0),
       the 10 ps were not built; +6.66 and +18.36, the worst moving to the ``l2_req_ready`` port
       paths and the grant path
   * - T6
     - both slot gates driven from the level above through a new buffer
     - the slot flops' arrival within 3 ps of before; +23.04, from repairs placed otherwise, and
       sign-off ``--only slack,electrical`` found two scan enable trunk pins at 339 ps against the
       320 ps slew limit; dropped, since the gain did not come from the skew
   * - L13
     - both slot gates driven from the level above, with no buffer (commit 89ce404)
     - slot flops at a late mean of 306 ps; +21.29 ps setup, +9.90 ps hold; sign-off
       ``--only slack,electrical``: +25.1 ps setup at SS, +9.0 ps hold at FF, electrical passes

In L13 the leaf buffer's delay leaves the slot flops' clock. The T2 check paths out of them are no
longer among the worst, and the paths into them kept their setup through the flow's repair. The
part's worst path is now the ``l2_req_ready`` input into ``issue.out_data``. The block keeps its
tree as before, since it met its goal by 7 ps and its layout is then unchanged.

The credits case at the part's period
=====================================

The scarce-credit check that failed at 0.833333 ns in run 29 was the bench's. The two scarce-credit
trials write usefulness counters and compare the grants with the classes written, and one guard
ahead of both waited out a decay due within 3,000 cycles, while the two take about 4,500. At the
part's period a register access takes more ``clk`` cycles (``reg_clk`` stays at 4 ns), the second
trial came about 1,700 cycles later, and the decay of cycle 32,827 fell between its counter writes
and its release. The classes halved, and the pick ordered the entries by the halved classes, as
the specification gives. Each trial, and each consecutive trial, now waits out a decay itself and
fails plainly if one still falls inside it (commit df76bf2). test=credits passes at both periods,
and the new checks fail with the wait moved to 300 cycles before a decay.

Run 30
======

Run 30 is the record of both configurations on a clean checkout of commit 1a0ea0d: both layouts
from synthesis (``make -j2 layout part-1200mhz``), ``signoff run --record`` on the part (``-j 4``,
with its own checks and then the block's beside it) and then on the block (``-j 8``), and
``make handoff``. The block's DEF equals that of run 29 byte for byte (MD5 ``d53339d5...``), since
its settings name no clock gate. The part's equals that of layout L13 (MD5 ``1c51f7a7...``).

.. list-table:: Run 30
   :header-rows: 1

   * - Figure
     - Block, 892.857 ps
     - Part, 833.333 ps
   * - Verdict
     - SIGNOFF PASS, 28 checks, goals 6 of 6
     - SIGNOFF PASS, 28 checks, goals 6 of 6
   * - Setup at SS, both modes
     - +27.18 ps (flow +20.72)
     - +25.08 ps (flow +21.29), the ``l2_req_ready[1]`` input into ``issue.out_data[1]``
   * - Hold at FF, both modes
     - +10.93 ps (flow +11.30)
     - +8.96 ps (flow +9.90)
   * - Port registers from the mean clock arrival at SS (sign-off's limit 41.7 ps at the part)
     - 20.9 ps, ``issue.notice_out`` after the mean (limit 44.6 ps)
     - 33.2 ps, a slot register flop before the mean (run 29: 28.4 ps, ``issue.out_data`` after it)
   * - ``rst_n`` in the flow's timing at SS
     - +305.9 ps
     - +153.9 ps
   * - Power, workload's steady window (estimate)
     - 197.0 mW
     - 211.7 mW
   * - Static IR drop (estimate)
     - 2.41% VSS, 1.62% VDD
     - 2.58% (18.1 mV) on VSS, 1.74% on VDD
   * - Coverage, mutants
     - 99.6% and 99.4%; 29 of 30 and 20 of 20
     - 99.6% and 99.4%; 29 of 30 and 20 of 20
   * - Final cells, SLVT, starting utilization (own checks)
     - 122,088, 21.3%, 68.61%
     - 131,085, 28.1%, 69.17%
   * - Hand-off read-back (``make handoff``)
     - +27.83 ps setup, +10.92 ps hold; models 32.72 ps; pins, KLayout, memory map pass
     - +25.58 ps setup, +8.96 ps hold; models 29.48 ps; pins, KLayout, memory map pass

Own checks: every check of both configurations passes but the cell budget (both) and the part's
bench at 0.833333 ns, where test=filter fails its hot loop cases as before (the testbench notes);
test=credits passes there now. The starting utilization stands open for both. ``equiv-final``
proves both final netlists equal to the RTL with ``scan_en`` at 0.

Excerpt of the part's sign-off (``signoff run signoff/doeskin_ipf_1200mhz.toml -j 4 --record``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.033184 ns (at most 0.041667),
        burst_queue.slot_register[0].slot_burst[195]$_DFF_P_/CLK at 0.2767, mean 0.3099
    PASS  goals        6 of 6 items passed
      setup_slack_ns: 0.025076 (at least 0.02)
      hold_slack_ns: 0.008962 (at least 0.005)
    SIGNOFF PASS doeskin_ipf_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

and of the block's (``-j 8 --record``)::

    PASS  goals        6 of 6 items passed
      setup_slack_ns: 0.027178, hold_slack_ns: 0.010925
    SIGNOFF PASS doeskin_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
      record

What the change cost: the slot flops now sit before the mean arrival, so the part's farthest port
register lies 33.2 ps from the mean instead of 28.4 ps (sign-off allows 41.7 ps), and its SLVT
share rose from 26.1% to 28.1% (limit 35%). The part's final netlist has 456 cells fewer.

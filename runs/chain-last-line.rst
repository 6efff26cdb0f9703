=====================================================
The chained check at a burst's last line
=====================================================

The tracker's port-2 rule (commit cd3831c) asked for a chained check only when the granted entry
would have a next line in its region, but it still asked for one at the grant of a burst's last
line, where there is no next line. Such a check took check port 2 for nothing, and while entries
waited for the port it also refused the chained check of the next cycle, so an entry streaming
beside one-line bursts was granted only every other cycle. The mend changes the tracker, so both
configurations that are handed off, the 1.12 GHz block and the 1.2 GHz part, were laid out and
signed off again: the part passes (run 35), and the block fails one check, the clock slew at one
register pin (run 36).

Cause
=====

``chain_line`` read the next-line count without its valid bit. At a burst's last line the entry's
next-line fields hold no line: the region step found no region, wrote the valid bit 0 and a count
left of 0 - 1 = 15. For an entry that was not new, ``chain_line`` was
``successor[49] & (e_next_left != 0)``, and the successor computed from a count of 15 has its valid
bit set. For a new entry it was ``successor[45:42] != 0``, and a one-line burst's successor has no
line and the count 15 again. Every grant of a burst's last line therefore asked for port 2. With
entries waiting, ``chain_take`` then set ``waiting_turn``, which refused the next cycle's chained
check even where that check had a line; the refused entry was granted before its next line
passed, asked again at its next grant, and the next last-line grant refused it again.

Fix
===

Commit 2c6ede5:

- ``chain_line`` takes the successor's valid bit for a new entry and the next line's valid bit
  otherwise: ``e_stale ? (successor[49] & (successor[45:42] != 0)) : (e_next_has & (e_next_left !=
  0))``.
- The two other reads of the count in the pick and the port-2 stage take the valid bit too:
  ``launch_ok`` of an entry whose next line passed ahead (``e_next_has & (e_next_left != 0)``) and
  ``chain_ok`` (``e_next_has & ...``). An entry that has passed its next line ahead, or that was
  chained at its grant, always has that valid bit set, so neither changes a cycle; they state the
  same rule.
- The count is also read without the valid bit where an entry steps (the next line's region jump
  and the successor's own step), but only for entries whose valid bit is 0, and such an entry
  frees itself at that grant, so the fields it writes are never read.

The bench's ``credits`` run ends with a new case (``tb/README.rst``): a class-3 burst of eight
four-line regions on lane 3, in one odd cycle from 7 to 15, beside forty class-0 one-line bursts,
one every other cycle on lane 1 from cycle 0, whose lines share one wait key (the same ASID[3:0]
and line, each its own ASID[15:4]). The one-line entries wait for port 2 in every cycle, and every
one of their grants is the last line of its burst. L2 keeps both readies high and returns each tag
one to three cycles after the accept. In twelve trials, each class-3 line inside a region must be
requested in the cycle after the line before, except the second line of the first region.

.. list-table:: Class-3 requests, cycle of its site (bench, seed 1, 0.892857 ns)
   :header-rows: 1

   * - Case
     - RTL of ec8c833
     - RTL of 2c6ede5
   * - Requests of the 32 lines, every trial
     - 9, 11 to 13, 15 to 18, then every other cycle from 20 to 66
     - 9, 11 to 13, 15 to 18, 20 to 23, 25 to 28, ... 45 to 48
   * - Lines inside a region not in the cycle after the line before (twelve trials)
     - 216 of 276
     - 0
   * - test=credits
     - BENCH FAIL (the new case)
     - BENCH PASS
   * - Rates, 15-line regions, two and three entries
     - 1.874 and 2.000
     - 1.874 and 2.000
   * - Waiting entries: first request, one-line and three-line regions
     - 15 and 19
     - 15 and 18 (14 to 15 and 18 to 20 over seeds 1 to 5 and both periods)

Every run of the bench passes on 2c6ede5 at 0.892857 ns; at 0.833333 ns test=filter fails its
hot loop cases as before (7 errors on both RTLs), a listed miss of the part.

Layouts
=======

Both configurations from synthesis at 4 threads, side by side. Figures are worst setup slack in ps
at SS; "flow" is the flow's timing after the ECO stage, "sign-off" is ``signoff run --only slack``
on the DEF. Each part variant below starts from the part's synthesis of C1 unless it says
otherwise.

.. list-table:: Layouts on the way
   :header-rows: 1

   * - Layout
     - Change
     - Block (892.857 ps)
     - Part (833.333 ps)
   * - C1
     - RTL of 2c6ede5, settings of run 32
     - flow +20.67 (the SRAM read into ``desc_table.firmware_data_hold``, the T2 check into
       ``tracker.checked``); the routed repair, aimed at 20 ps, ended there
     - flow -11.01, sign-off +1.41 (hold +6.51): the ``l2_req_ready[1]`` input into ``issue.out_data[1]``, the
       T2 check into ``tracker.checked[6]`` (-10.1 ps with 583 ps of logic and a wire 2.7 times
       its distance) and the grant into ``tracker.stage2_line`` (-6.7 ps). At the clock tree
       stage +2.75 (run 31's layout: +14.2), after detailed routing -31.8 (+4.0).
   * - C2
     - the routed repair with up to six rounds
     - not run
     - flow -11.00: rounds 4 and 5 were taken back for too little gain
   * - C3
     - the repair on global routes aimed at 20 ps
     - not run
     - flow -22.15, dropped
   * - C4
     - the clock tree stage's repair with 1 % of the period priced at 10 % of area (the router
       said it had stopped that repair by its price); and the same with the repair on global routes
       priced so too and aimed at 20 ps
     - not run
     - flow -12.03 and -11.83: the clock tree stage ended at +0.34 ps for 2.4 % more area, dropped
   * - C5
     - the routed repair aimed at 25 ps (as the part's)
     - flow +25.16, the T2 check and ``tracker.parked`` from ``tracker.entry[2]``
     - not run
   * - C6
     - synthesis aimed at 97 % of the period: the layout added about 25 ps beyond synthesis's
       estimate, which found the clock met with 5 ps to spare; synthesis then finds 26 ps to
       spare, 102,310 cells against 100,293
     - not run
     - flow +25.50 (before the routed repair +17.78), sign-off +25.40, hold +8.57 (sign-off, FF)
   * - C7
     - synthesis aimed at 95 % (42 ps to spare, 102,301 cells)
     - not run
     - flow +8.79, dropped

C6 and C7 show how far one draw of synthesis and layout moves this netlist: the part met its
sign-off goal by 1.93 ps in run 31 and missed it by 18.6 ps with the mend in C1, and the two aims
differ by 16.7 ps in the flow. Commit 56dd5a3 keeps C5 for both configurations (the part's own
``eco.tcl`` held 25 ps already and is removed) and C6 for the part (``flow/part_1200mhz.mk``).
The clean checkout of runs 33 and 34 rebuilt C5's block and C6's part byte for byte (DEF MD5
``464ea2a7...`` and ``9f67ec5c...``).

Run 33 (below) failed the part on its port registers alone: the flops of
``burst_queue.slot_register[1]`` stood 43.5 ps before the mean clock arrival at SS, over the
41.7 ps limit. The part's settings move the clock gates of both T2 slot registers one level up
the tree (run 30), and with this netlist the tree had built the branch of ``slot_register[1]``
early already. At the clock tree stage its flops stood 11.1 ps from the mean at their leaf and
34.1 ps one level up, and those of ``slot_register[0]`` 7.8 and 27.0 ps; routing moved them by up
to 13 ps more.

.. list-table:: The part after run 33 (from C6's placement)
   :header-rows: 1

   * - Layout
     - Change
     - Part (833.333 ps)
   * - C8
     - both gates kept at their leaves
     - flow +7.08 (the T2 check from ``slot_register[1]`` into ``tracker.checked[0]``), dropped
   * - C9
     - a gate goes up only while its flops stay within 28 ps of the mean at the clock tree stage
       (the 41.7 ps limit less the 13 ps of routing), or nearer to it than at the leaf (commit
       9a34362): ``slot_register[0]`` goes up, ``slot_register[1]`` stays
     - flow +26.30, hold +10.77 (flow); the slot flops within 34.8 ps (``slot_register[0]``) and
       11.3 ps of the mean after the ECO stage

Run 34 (below) stopped the block on its electrical check alone: the root net of the scan enable
tree, from the port buffer at the north edge to the six trunk buffers, gave the two at the east
edge 346 and 337 ps at SS against the 320 ps limit. Both modes hold ``scan_en`` constant, so the
flow's timing sees no slew on that tree. On the routed block, a root buffer of twice the drive
(``BUFx24``) left 323 ps, so the wire decides.

.. list-table:: The block after run 34 (from C5's routed layout)
   :header-rows: 1

   * - Layout
     - Change
     - Block (892.857 ps)
   * - C10
     - the ECO stage puts a repeater halfway between the port buffer and the two east trunk
       buffers (``flow/eco_scan_enable.tcl``, commit a477708); the part's settings keep the hold
       edit alone, and its layout stays as C9
     - flow +27.09, hold +11.20 (flow); the repeater's input 181 ps, the other trunk buffers
       206 ps, the two east ones 99 and 92 ps, the worst SE pin 137 ps

Run 33
======

Run 33 is the part's sign-off on a clean checkout of commit 56dd5a3: both layouts from synthesis
(``make -j2 layout part-1200mhz``, C5's block and C6's part), ``signoff run
signoff/doeskin_ipf_1200mhz.toml -j 4 --record`` with the part's own checks and then the block's
beside it.

- ``doeskin_ipf_1200mhz``: SIGNOFF FAIL, 27 passed, ``clocks`` failed: port registers of ``clk``
  at SS in both modes, ``burst_queue.slot_register[1].slot_burst[168]`` at 257.9 ps against the
  mean of 301.4 ps, 43.5 ps (at most 41.7 ps), 1 of 724 port registers over; at TT 32.0 ps and at
  FF 27.6 ps passed. Setup +25.40 ps at SS, hold +8.57 ps at FF, power 211.6 mW, IR drop 2.56% on
  VSS and 1.74% on VDD, coverage 99.6% and 99.4%, mutants 29 of 30 and 20 of 20 (the survivor is
  the register port's address bit, ``tb/README.rst``). The goals check passed 6 of 6.
- The part's own checks: every one passes but the cell budget (129,720 final cells, SLVT 26.4%)
  and the bench at 0.833333 ns (test=filter, as before). Starting utilization 69.33%, open.
- The block's own checks on C5: every one passes but the cell budget (124,036 final cells, SLVT
  22.4%); starting utilization 68.65%, open. ``equiv-final`` is proved for both.

Run 34
======

Run 34 is the block's sign-off in the same checkout, ``signoff run signoff/doeskin_ipf.toml -j 8
--record``. The electrical check failed after 684 s, on the two scan enable trunk buffers above
(func and shift modes, at SS 345 and 336 ps, at TT 331 and 321 ps, at FF 328 ps, against
320 ps). The other 21 checks that had ended when it was stopped, after about 36 minutes, passed,
slack among them. It was stopped so that the part's sign-off of C9 could start.

Run 35
======

Run 35 is the part's record on a clean checkout of commit 9a34362: the part from synthesis
(``make part-1200mhz``, C9, DEF MD5 ``c33e7791...``) and ``signoff run
signoff/doeskin_ipf_1200mhz.toml -j 8 --record``. The block's layout of 9a34362 is C5 byte for
byte (``464ea2a7...``). Eleven minutes into the run the checkout moved to commit a477708, which
changes only the ECO stage's settings and edit files, which sign-off does not read; at a477708 the
part's ECO stage gives C9 byte for byte again. Both configurations' own checks and ``make
handoff`` ran at a477708, beside runs 35 and 36.

- ``doeskin_ipf_1200mhz``: SIGNOFF PASS, 28 checks, goals 6 of 6, in 53 minutes.
- Setup +31.25 ps at SS, both modes (the ``l2_req_ready[1]`` input into ``issue.out_data[1]``),
  hold +10.50 ps at FF; the goal of +20 ps is held by 11.25 ps.
- Port registers of ``clk`` at SS: 33.6 ps from the mean of 299.8 ps
  (``burst_queue.slot_register[0].slot_burst[156]``, at most 41.7 ps).
- Power 211.5 mW (167.8 mW in the macros), IR drop 2.56% (17.9 mV) on VSS and 1.74% (12.2 mV) on
  VDD, estimates. Coverage 99.6% and 99.4%, mutants 29 of 30 and 20 of 20.
- Own checks: every one passes but the cell budget (129,706 final cells, SLVT 24.6%) and the bench
  at 0.833333 ns (test=filter, as before); starting utilization 69.33%, open. ``equiv-final`` is
  proved.
- ``make handoff``: read-back +30.58 ps setup at SS and +10.50 ps hold at FF, models within
  33.80 ps of the part's own port timing (limit 40), pins 0 differences, KLayout and memory map
  pass.

Run 36
======

Run 36 is the block's record in the checkout of run 35, moved to commit a477708: the block from
synthesis (``make layout``, C10, DEF MD5 ``8f10948e...``), both configurations' own checks, and
then ``signoff run signoff/doeskin_ipf.toml -j 8 --record`` with ``make handoff`` beside it.

- ``doeskin_ipf``: SIGNOFF FAIL, 27 passed, ``clocks`` failed in both modes: the clock pin of
  ``desc_table.lane_stage[3].burst_desc_hold[67]`` sees 65.5 ps of slew at TT (at most 60 ps),
  1 of 15,868 pins over. It is the far end of the leaf net ``clknet_leaf_14__017964_``: 14 flops,
  24.9 fF of wire, driven by one ``BUFx12f``. The block's layout of 56dd5a3 (C5, run 34) has the
  same net with the same slew, so the repeater of C10 did not cause it; run 34 was stopped before
  its clocks check ended. The goals check passed 6 of 6. The mend, a second leaf buffer for that
  net or a repair of the routed tree, and another sign-off of the block are not made.
- Setup +24.93 ps at SS, both modes (the ``l2_req_ready[1]`` input into ``issue.skid_pointer[1]``),
  hold +11.28 ps at FF. Port registers of ``clk`` at SS: 18.2 ps from the mean (at most 44.6 ps).
  Electrical passes: the scan enable tree is under the limit.
- Power 196.9 mW (157.4 mW in the macros), IR drop 2.41% (16.8 mV) on VSS and 1.62% (11.4 mV) on
  VDD, estimates. Coverage 99.6% and 99.4%, mutants 29 of 30 and 20 of 20.
- Own checks: every one passes but the cell budget (124,037 final cells, SLVT 22.3%); starting
  utilization 68.65%, open. ``equiv-final`` is proved.
- ``make handoff``: read-back +24.54 ps setup at SS and +11.09 ps hold at FF, models within
  32.85 ps of the block's own port timing (limit 40), pins 0 differences, KLayout and memory map
  pass.

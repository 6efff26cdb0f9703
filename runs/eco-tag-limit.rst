==================
Tag limit ECO
==================

This record covers the ECO up to commit 6d670b6, where its scripts and patches still run. From
commit 90c5fbc the tag limit is part of the RTL and the block is laid out anew
(``tracker-chain.rst``).

Release 1.4 adds TAG_LIMIT (CONTROL[12:8], written with CONTROL[15]) as a functional ECO on the
routed database of release 1.3 (run 22's layout, ``build/layout/7_eco.odb``). The specification
("Tag limit") gives the structure and the design review ("Tag limit review") the findings that
shaped it. The RTL and scripts of release 1.3 are unchanged, and ``make`` still rebuilds run 22's
database byte for byte. The RTL and test changes are patches in ``eco/tag_limit/``, the ECO is
``flow/eco_tag_limit.tcl`` on the routed database, and ``signoff/doeskin_ipf_tag_limit.toml``
judges it.

The ECO
=======

The patch's logic, bounded at nets of the routed netlist, is the cone ``eco/tag_limit/cone.v``,
synthesized on its own without clock gates (195 cells, 22.5 um2, 17 flops). The script finds
every point by query:

- registers by their RTL names: the tag flops, the wait flag, the return and tag input registers,
  the access sequencer's state, address, write flag and write data bits 8 to 12 and 15, the read
  data flops of bits 8 to 12 and the core reset synchronizer,
- the grant nets behind the D pins of ``issue.recent_valid[0]`` and ``[1]``,
- the credit gates' wait and channel terms by function (``scripts/eco_gate_nets.py``):
  ``net30810`` for the first grant (one load) and ``_034376_`` and its complement ``net33174``
  for the second (five loads and one).

It creates the cone's cells with odb, since OpenROAD links whole designs only, takes over the
loads of the three terms and the D pins of the read data flops, and reads register nets with less
than 150 ps of setup slack through 26 buffers at their drivers (the 16 tag flops, the write flag
and others). With every cell of release 1.3 locked, legalization puts the new cells in free sites,
but not in those over which release 1.3's wires cover at least four of the six M2 tracks inside the
row (``scripts/eco_route_room.py`` lists 130,434 such sites of 587,714 from release 1.3's DEF, and
the script blocks them while it legalizes); 31 cells landed up to 15.0 um from their start, because
the issue region has little room. The
17 new flops share the clock leaf of ``issue.recent_valid[0]`` (the count, flags and the issue
side's copy of the limit) or ``regport.control_enable`` (the register port's copy) and sit beside
those flops, and they are stitched into one chain in front of ``lookup.bank_key_lane[21]``. The
touched nets are routed incrementally, repair on the extracted wires may size and buffer only the
new cells (every old cell and net is do-not-touch) and added 16 buffers, and the 76 nets of the
cells that repair added, resized or moved are routed again.

.. list-table:: Netlist difference against run 22
   :header-rows: 1

   * - Change
     - Cells
   * - cone logic (``tag_limit_*``)
     - 178
   * - cone flops (SDFHx1, scan): ``regport.control_tag_limit[4:0]``, ``issue.tag_limit_copy[4:0]``,
       ``issue.tags_in_use[4:0]``, ``issue.limit_one``, ``issue.limit_two``
     - 17
   * - tap buffers (BUFx2 SLVT)
     - 26
   * - repair buffers
     - 16
   * - added in all (136 LVT, 101 SLVT)
     - 237
   * - removed, resized, moved
     - 0, 0, 0

The final netlist has 122,293 cells against run 22's 122,056.

.. figure:: eco-tag-limit.png

   The ECO's cells, selected, on the routed block (``make eco-tag-limit-picture``, wires left
   out). Most sit in the issue region at the top middle; the register port's copy of the limit and
   its read-back sit west, and the taps beside their drivers.

Timing
======

.. list-table:: Against run 22
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.3)
     - ECO
   * - flow setup, SS
     - +21.7 ps
     - +18.6 ps, a new path (``issue.tag_limit_copy[4]`` to ``issue.limit_two``, through the
       cone's adders)
   * - flow hold
     - +9.7 ps
     - +9.7 ps
   * - sign-off setup, SS, both modes (run 24)
     - +33.8 ps
     - +33.96 ps, the same path of release 1.3 (``tracker.entry[11].static_q[30]`` to
       ``tracker.stage2_line[1][20]``); every new path has more
   * - sign-off hold, FF, both modes (run 24)
     - +10.0 ps
     - +9.98 ps, the same kind of path (a scan link in the lookup stage)

Sign-off
========

Run 24 is ``signoff run signoff/doeskin_ipf_tag_limit.toml -j 8 --record`` on a clean checkout of
commit e81833c (the ECO of run E20), which first rebuilt release 1.3's layout (its final DEF byte
for byte equal to run 22's) and then the ECO (its DEF byte for byte equal to run E20's). It took
50 minutes and ended **SIGNOFF PASS, 28 checks passed**; not applicable: antenna (the kit has no
rules), rebuilt, levels, faults (none listed), record (the run wrote the ECO's 21 figures to
``runs/signoff.csv``) and lock (the checkout stood outside the project's folder, so sign-off found
no locked limits to compare; ``signoff lock`` in the project passed, 0 of 7 files changed).

.. code-block:: text

   PASS  placement, size, structure, grid, bench (16 of 16), crossings, design, frozen (5 of 5),
         macros, coverage, parasitics, electrical, slack (36 of 36), corners, lvs, equiv, power,
         routing, gatesim (24 of 24), ir, rtl, drc, mutants, exceptions, constrained, clocks,
         sdc, goals (10 of 10)
   goals             cells_added 237 (at most 250), cells_removed 0, cells_moved 0,
                     nets_rerouted 418 (at most 500), setup 0.033964 ns (at least 0.02),
                     hold 0.009978 ns (at least 0.005), lookups 4, L2 requests 2,
                     first request 9 cycles, die 46,694 um2
   equiv registers   15865 of 15865 registers' next states proved equal to the synthesised netlist
   rtl registers     15862 of 15865 proved equal to the RTL; 325 of 325 outputs and 2384 of 2384
                     macro inputs proved; 0 differences in 64 random runs of 20000 cycles
   mutants           all 96.7 % (29 of 30, survivor 23 as in release 1.3); control 100 %
   coverage          lines 99.599 %, branches 99.39 %
   ir drop           VDD 1.6286 %, VSS 2.418 % (16.9 mV)
   power             197.77 mW over the steady window (estimate: macros from Liberty)

Own checks on run 24's ECO (``make -k own-checks eco-tag-limit-checks`` on aee3e07, whose ECO is
run E20's byte for byte): scan shift through all 16 chains (1,143 shift cycles) and the four-state
reset check pass on the ECO's netlist and chain list, the gate search refuses the broken netlist,
the memory map is unchanged, and every check of release 1.3 passes as before but the cell budget.
``make equiv-tag-limit`` ended inconclusive again (budget used at 2,466 s, exit 2). Four more
jobs on the same netlist, outside make, each with a budget of 3,600 s: mode replace with both
resets held for 8 cycles (2,455 s, exit 2: no relation found, and the checker points at registers
that the reset leaves unset), the same with those registers chosen after the reset (2,400 s, exit
2), mode reset with the hints of both syntheses (2,622 s, exit 2), and
mode reset searching only registers that moved (exit 2 at once: the registers are not the golden's
moved over like gates). Each found 390 registers of the patched RTL's reference without a partner,
bits of the tracker's unreset burst registers (``tracker.t3_slot[0].t3_burst`` and the like),
which release 1.3's proof from power-up pairs by name. ``make
handoff`` built the ECO's views and read them back: +33.96 ps setup at SS and +9.98 ps hold at FF,
as sign-off; models against block 32.39 ps at most (limit 40), pins 0 differences, KLayout pass.

Run 23 is ``signoff run signoff/doeskin_ipf_tag_limit.toml -j 4`` on commit 173eae5 and the ECO
database of run E14 (``build/eco/tag_limit/layout/8_tag_limit.*``), 91 minutes, with one change in
the configuration that commit 5aab4aa holds: the frozen table starts from release 1.3's DEF, since
sign-off's database reader refused the newer schema of the ODB (an earlier start of the run failed
on it). It ended SIGNOFF FAIL with 27 checks passed and three failed:

- ``frozen``: the five kept items passed (ports, pins, pin order, outline, placement: 0 changes
  each), but the table's exception for fillers matched no change, which fails the check. Commit
  5aab4aa drops the exception, and ``signoff run ... --only frozen`` on it passed 5 of 5.
- ``goals``: 9 of 10; nets rerouted 586 against the ECO's goal of 500 (listed in
  ``signoff/pending`` with its cause).
- ``record``: ``runs/signoff.csv`` has no row for the ECO's configuration yet. A run with
  ``--record`` writes them; it is the next run of the ECO.

.. code-block:: text

   PASS  lock, size, design, structure, placement, grid, crossings, bench, macros, coverage, lvs,
         electrical, parasitics, slack (36 of 36), corners, power, equiv, ir, rtl, routing,
         gatesim (24 of 24), drc, constrained, clocks, exceptions, sdc, mutants
   N/A   antenna, rebuilt, levels, faults
   equiv registers   15865 of 15865 registers' next states proved equal to the synthesised netlist
   rtl registers     15862 of 15865 proved equal to the RTL; 0 differences in 64 random runs of
                     20000 cycles (3 points rest on them: issue.free_tags[1] to [3])
   mutants all       29 of 30 caught; control 20 of 20 (survivor 23, as in release 1.3)
   coverage          lines 99.599 %, branches 99.39 %
   ir drop           VDD 1.6283 %, VSS 2.418 %
   frozen figures    cells_added 237, cells_removed 0, cells_resized 0, cells_moved 0,
                     nets_rerouted 586

Power is 197.8 mW over the workload run's steady window at the limit of 16, where run 22 gave 172.8
mW over its whole workload run; the patched run adds windows at limits 8 and 2 after the steady
one, so the ECO's configuration takes the steady window.

Own checks on the ECO of run 23: scan shift through all 16 chains (15,865 scan flops, 1,143 shift cycles)
and the four-state reset check pass on its netlist and chain list; the gate search refuses the
broken netlist. ``make equiv-tag-limit`` (the equivalence checker on the ECO's netlist against the
patched RTL) found no relation between the registers from power-up, with either synthesis's hints
(exit 2, twice), because the two copies of the limit may power up unequal; the job from both
resets ran out of its budget at 2,438 s (exit 2), and so did the job from reset with registers
that no reset sets chosen after it (2,425 s, exit 2). Sign-off's ``equiv`` proved the netlist equal to the patched RTL's
synthesis, and its ``rtl`` check proved 15,862 of 15,865 registers against the patched RTL.

``make handoff`` built the views of the ECO's block and read each back: +33.96 ps setup at SS and
+10.05 ps hold at FF, models against block 32.25 ps at most (limit 40), pins 0 differences, KLayout
pass, memory map unchanged. CI (``bash .ci/run`` on clean checkouts of 5aab4aa and of 4befd3e
with an empty HOME) passed 27 steps, 0 failed, the five ECO steps among them.

Attempts
========

Fourteen ECO runs preceded the one above. Each changed what the previous one showed, and flow
setup slack is the worst of the whole block in the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 40

   * - Run
     - Change
     - Flow setup
     - Cause of the miss
   * - E1
     - first script
     - none
     - the cone's netlist was read as one cell (a regular expression matched across statements)
   * - E2
     - repair on global routes of the whole block
     - -73 ps
     - the do-not-touch lists did not hold and repair resized 387 old cells; the estimates of old
       nets were worse than their extraction. Repair moved to the extracted wires, with do-not-touch
       set on each old cell and net
   * - E3
     - route, extract, then repair; new flops on the nearest ungated leaf
     - -346 ps
     - the nearest leaves had 80 ps less latency than the tag flops, and synthesis took the late
       grants into a full-adder chain
   * - E4
     - grant flops' leaf; grants late in the cone's constraints
     - -99 ps
     - the return mux, count and compare formed a 17-level path from the return tag flops
   * - E5
     - room and count formed ahead from flops, grants and returns select last (RTL in the same
       form)
     - -37.7 ps
     - an AND on the free-tag term of the second grant, placed 30 um off, on the pick's paths
   * - E6
     - credit gates rebuilt in place (OR2x6 to OA21x2, BUFx6f to AND2x4)
     - -35.3 ps
     - the grant path into the flags
   * - E7
     - grants later in the cone's constraints
     - -9.7 ps
     - the cone's 16 pins on the tag flops slowed them by 27 ps, and the OA21x2 is weaker than the
       OR2x6
   * - E8
     - tap buffers on the tag flops; tag flops' leaf
     - -0.1 ps
     - the rebuilt gates on the free-tag terms
   * - E9
     - gating moved to the wait and channel terms (110 to 133 ps of slack)
     - -23.1 ps, hold -61 ps
     - the flag flops on a leaf that their own far wire delayed to 477 ps
   * - E10
     - new flops placed beside the flop whose leaf they take
     - -397.7 ps
     - the limit flops beside the register port, far from the count
   * - E11
     - all new flops beside the grant flops
     - -264.4 ps
     - one net from the limit flops to both the count and the read-back across the block
   * - E12
     - one copy of the limit on each side
     - +4.6 ps
     - the new flags' paths, and the burst queue's gates slowed by the cone's load on the write
       flag
   * - E13
     - tap buffers on every register net with less than 150 ps of slack
     - +22.0 ps
     - correct timing, wrong function: the cone's synthesis had put the ten limit flops behind a
       clock gate, which the script left out, so the limit lost its value after reset. The
       four-state reset check on the ECO netlist saw no request and read CONTROL[12:8] as 0; a tap
       buffer and its net had one name, which sign-off's netlist reader refused
   * - E14
     - cone without clock gates, distinct names
     - +21.7 ps
     - sign-off run 23; nets rerouted 586 against the goal of 500 (below)
   * - E15
     - the second route takes up only the nets of cells that repair added or resized; the global
       route may end with overflow (``-allow_congestion``)
     - +21.7 ps
     - nets rerouted 546: the second route now moves 21 old nets, the first still 216
   * - E16
     - as E15, with every net of release 1.3 named to the detailed router as routed first
       (``-first_nets``)
     - +21.7 ps
     - 574: worse, so not kept
   * - E17
     - as E15, with no layer adjustment in the ECO's global route
     - +21.7 ps
     - 546: no change, so not kept
   * - E18
     - as E15, with no rounds against overflow in the global route (``-congestion_iterations 0``)
     - +20.4 ps
     - 544: the first route still moves 216 old nets, so the global route is not their cause
   * - E19
     - as E15, with the free sites blocked during legalization where old wires cover 3 or more
       of the row's 6 inner M2 tracks (65.8% of the free sites)
     - -187.8 ps
     - 405 nets rerouted, but 39 cells went up to 28.6 um off (``issue.tags_in_use[4]``)
   * - E20
     - as E19 at 4 or more tracks (22.2% of the free sites)
     - +18.6 ps (worst new path, ``issue.tag_limit_copy[4]`` to ``issue.limit_two``)
     - 418 nets rerouted (241 new, 68 with changed pins, 109 moved); kept. The same run without
       ``-allow_congestion`` wrote the same DEF byte for byte, so that option was dropped
   * - E21
     - as E19 at 5 or more tracks (8.1% of the free sites)
     - +21.7 ps
     - 525 nets rerouted: the first route moved 216 old nets, as with no blockage

Runs E15 to E21 went after the nets that the ECO moved without touching them. In E14, the 586
nets rerouted were 241 new nets, 68 nets whose pins changed and 277 nets that only changed their
wires (a comparison of the NETS sections of the two DEFs, which gave sign-off's count exactly).
The first route moved 216 of those 277 and the second the rest. Of the 216, 213 had their changed
wires within 2 um of a new cell, the removed pieces were mostly on M2 (575) and M3 (386), and the
router's first iteration found 293 violations, 240 of them M2 spacing and shorts: the router moved
release 1.3's M2 wires that ran over the free sites where new cells now had pins. The global
route's rounds against overflow (E18) and its layer adjustment (E17) changed nothing of that, and
naming the old nets first to the router made it worse (E16). Keeping the new cells off sites whose
M2 tracks are mostly taken (E20) halved the moved nets, at the price of 3 ps on the worst new
path; at 3 tracks the cells went too far (E19), and at 5 the blockage left the moves as they were
(E21). ``signoff run ... --only slack,frozen,goals`` on E20's DEF read +33.96 ps setup at SS (the
same release 1.3 path as before, so every new path has more), +9.98 ps hold at FF, frozen 5 of 5
and nets rerouted 418. E20 is the ECO of commit e81833c, and a clean checkout rebuilt its DEF byte
for byte.

The gate search and the equivalence check are the ECO's guards against a wrong point. The search
refuses a netlist in which no net carries a term (``make test-eco-gate-search-fails``).

Release 1.4.1: both copies in the RTL
=====================================

The ECO's netlist holds TAG_LIMIT twice, ``regport.control_tag_limit`` beside the register port and
``issue.tag_limit_copy`` beside the count, while release 1.4's patch held only the register port's
copy and wired it into ``ipf_issue``. Release 1.4.1's patch (commit 586a2f9) states both: the
register port sends the write (a CONTROL write with bit 15 set) and the five data bits, and
``ipf_issue`` holds its own copy, written in the same cycle and reset to 16 with the core reset. The
cone and the ECO's netlist do not change (the cone already held both copies), so the ECO's DEF stays
``2bea65a5...``.

Equivalence, by hand at 4 threads on the ECO's netlist of run 24:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Job
     - Wall
     - Verdict
   * - patched RTL, mode replace from power-up, release 1.3's synthesis hints
     - 12 min
     - exit 2: "no relation between the registers was found", 385 registers without partner, first
       ``golden _40691_[49]`` (``tracker.t3_slot[0].t3_burst``)
   * - the same with the patched RTL's synthesis hints (``make equiv-tag-limit``)
     - 1 min
     - exit 0: "EQUIVALENT ... mode replace, with registers free (not paired one to one), assuming
       inputs held at constants: scan_en=0"
   * - ECO's netlist against the unpatched RTL (``make test-equiv-tag-limit-fails``)
     - 13 min
     - exit 2, 402 registers without partner; the test passes
   * - netlist with the write data input of ``issue.tag_limit_copy[2]``'s gate tied low
     - 13 min
     - exit 2, "runs made paired registers differ, but no port showed it"; the test passes

gatesyn writes the reference's unnamed registers with numbers in RTL order, and the patch's new
register shifts them by one, so release 1.3's hints named ``tracker.skip_count`` where the
reference now had ``tracker.t3_slot[0].t3_burst``; the hints are not believed, so the stale ones
cost the search and not the proof. The equivalence checker gives no difference trace (exit 1) for
either bad input: the cut bit changes a paired register's next state, and its random runs did not
reach a port through a CONTROL write. Both cases fail ``make equiv-tag-limit``, which passes only on
exit 0, and the test demands exit 2 for each.

Open
====

- ``make equiv-tag-limit`` was inconclusive in release 1.4 in every mode tried (above); release
  1.4.1's patch, which holds both copies of the limit, closed it (exit 0).
- The bad inputs of ``make test-equiv-tag-limit-fails`` end without proof (exit 2), not with a
  difference trace; a checker that found no relation for another reason would pass the test too.
- Run 23's record gave the cause of the 277 nets that the ECO moved without touching them as the
  global route's clearing of overflow. Runs E17 and E18 showed that cause to be wrong: the detailed
  router moved them to reach the new cells' pins (above).
- Release 1.4 did not rerun the whole ``make signoff`` with both configurations; release 1.4.1
  does (``runs/release-1.4.1.rst``).
- The bench weaknesses of the new cases are listed in ``tb/README.rst``; survivor 23 stays.

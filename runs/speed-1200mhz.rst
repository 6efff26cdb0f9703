============================
Speed grade 1.2 GHz (833 ps)
============================

This record covers runs 26 to 28 of the part, up to commit 6d670b6. The part's later layout, from
the RTL that holds the tag limit and the tracker's chained check, is in ``tracker-chain.rst``.

The 1.2 GHz part is release 1.4's function, the frozen RTL with ``eco/tag_limit/rtl.patch``, laid
out anew by the whole flow at a clock period of 833.333 ps at SS. It keeps the outline, the pins
and their order, the 32 macros and the memory map of the 1.12 GHz block, and its own sign-off
configuration ``signoff/doeskin_ipf_1200mhz.toml`` includes the specification's limits of the part.
``make part-1200mhz`` builds it in ``build/1200mhz`` from synthesis to GDS:

- The functional SDC is written by ``scripts/period_sdc.py`` from the block's, with ``clk`` and
  the bound of one clk period on the crossing from ``reg_clk`` at 833.333 ps. Every port budget,
  derate and exception is the block's. ``make check-part-1200mhz-sdc`` compares the committed file
  with the script's output, and a budget edited by hand fails it. Synthesis of the part gives the
  same netlist with this file as with the block's file edited to the new period.
- Sign-off judges the patched sources' design file and the bench as released, at the bench's own
  period of clk, and runs the power workload at 0.833333 ns. ``make part-1200mhz-bench`` runs
  every test of the bench at the part's period (see "Power at the part's period").
- The settings in which the part differs from the block are in ``flow/settings/1200mhz``, each
  with its reason, and each stage reads them after the block's.

Every stage of the block's flow runs unchanged for the block: rebuilt with the part's flow
changes, the block's ``7_eco.def`` and the ECO's ``8_tag_limit.def`` came out byte for byte equal
to release 1.4.1's.

Run 26: the block's settings at 833 ps
======================================

Run 26 is the first run of the part: the part's SDC with the block's flow and every setting of the
block, only the period changed (synthesis to GDS in 6 minutes at 4 threads). Built again from
commit 4b4087e's flow and the committed SDC, its ``7_eco.def`` is the same byte for byte (MD5
``2852796419e3931fc15fdee8d1023d1f``). The paths by group come from ``make part-1200mhz-groups`` (``flow/report_groups.tcl``), which times one path per
endpoint and sorts it by its endpoint: pick and grant paths into ``tracker.stage2_line``, the T2
checks into ``tracker.checked``, other tracker registers, the issue unit with its credit gates,
the lookup crossbar, the descriptor and trigger banks, the burst queue, the register port, and
port paths first. Figures are in ps, from the flow's own timing.

.. list-table:: Run 26 at placement, ideal clocks (worst setup -76.6 ps, TNS -9,172 ps)
   :header-rows: 1

   * - Group
     - Failing ends
     - TNS
     - WNS
     - Worst path
   * - pick to stage 2
     - 45
     - -758.9
     - -76.6
     - ``tracker.entry[1].static_q[29]`` to ``tracker.stage2_line[0][20]``
   * - T2 check
     - 16
     - -1,058.4
     - -75.3
     - ``burst_queue.slot_register[0].slot_burst[90]`` to ``tracker.checked[5]``
   * - other tracker
     - 269
     - -7,321.5
     - -59.1
     - ``feedback.firmware_read`` to ``tracker.entry_precedence[53]``
   * - burst queue
     - 2
     - -15.7
     - -12.2
     - ``desc_table.burst_valid[2]`` to ``burst_queue.queue_entry[2].stored[127]``
   * - input ports
     - 1
     - -17.9
     - -17.9
     - ``l2_req_ready[1]`` to ``issue.stat_requests[0]``
   * - issue and credit gate, lookup crossbar, descriptor and trigger banks, register port,
       output ports
     - 0
     - 0
     - +24.6 or more
     -

At the same stage the 1.12 GHz block (run 22's database, timed the same way) has two failing
ends, -6.2 ps at worst. The clock tree stage then meets the tree's latencies: its setup repair
starts from -310.5 ps and 2,846 failing ends (the block: 443 ends), and ends at +5.2 ps after
resizing 90,403 cells (54,470 of them to another Vt), 8,564 buffers added and 6,436 taken out.
Repair on global routes and the hold repair on extracted wires follow, as for the block.

.. list-table:: Run 26 routed, before and after the hold ECO, flow timing
   :header-rows: 1

   * - Group
     - Setup WNS, routed
     - Setup WNS, final
     - Hold WNS at FF, final
   * - T2 check (``burst_queue.slot_register[1].slot_burst[15]`` to ``tracker.checked[8]``)
     - +18.5
     - +18.4
     - +19.5
   * - input ports (``l2_req_ready[1]`` to ``clockgate$_12/ENA``)
     - +28.8
     - +28.8
     - +9.6 (``reg_wdata[55]`` to ``regport.hold_wdata[55]``)
   * - other tracker
     - +31.2
     - +31.1
     - +12.8
   * - burst queue
     - +33.1
     - +33.1
     - +15.2
   * - output ports
     - +35.7
     - +36.1
     - +48.7
   * - issue and credit gate
     - +40.4
     - +36.7
     - +13.8
   * - pick to stage 2
     - +39.0
     - +39.0
     - +16.7
   * - descriptor banks
     - +45.2
     - +45.2
     - +13.9
   * - lookup crossbar
     - +112.9
     - +112.9
     - +12.3

No group fails after routing. Run 22's worst path, ``tracker.entry[11]`` to
``tracker.stage2_line``, was expected near -26 ps at 833 ps, but the pick's paths end at +39 ps:
the tree of run 26 clocks ``tracker.stage2_line`` about 40 ps late of the mean (see below), and
the repair's Vt swaps leave 27.4% of the final cells SLVT, under the limit of 35%.

Sign-off of run 26
------------------

``signoff run signoff/doeskin_ipf_1200mhz.toml -j 8`` on that layout (54 minutes) ended **SIGNOFF
FAIL**, 24 checks passed and 5 failed. From its output::

   FAIL  electrical   11 of 13 items passed, 606 s
           fail slew/func/SS: 8 pins over; worst clockgate$_80/SE 0.3491 ns (at most 0.32), clockgate$_83/SE 0.3466 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 613 s
   FAIL  power        3 of 4 items passed, 984 s
           fail period/clk: the workload test=workload runs clk at 0.892 ns, and the mode func signs it off at 0.83333 ns; ...
   ERROR ir           0 of 1 items passed, 984 s
   FAIL  clocks       15 of 16 items passed, 3201 s
           fail port_skew/func/SS/clk: 0.048834 ns (at most 0.041667), issue.notice_out[0][20]$_SDFF_PP0_/CLK at 0.3401, mean 0.2913; 9 of 560 port registers over
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

Setup was +22.15 ps at SS (``l2_req_ready[1]`` to ``clockgate$_7/ENA``) and hold +10.92 ps at FF,
both modes. Bench, gate-level runs, equivalence, coverage, mutants, DRC and LVS passed.

The record check fails on every first run of a configuration. The other four have causes in the
layout or the configuration.

Causes and changes
==================

Power at the part's period
--------------------------

The bench takes the period of clk as a plusarg and runs at 0.892857 ns without one, so the
workload ran at the block's period and the power check refused it.

- Tried first (commit 197b082, run 27 below): a design file of the part that gives
  ``+period_ns=0.833333`` to every bench run. test=filter then failed in the bench and in every
  check that runs it (coverage, mutants, and the gate-level runs of the synthesized and final
  netlists); the other eleven tests passed at the part's period on the RTL and on both netlists.
  The failing cases are the hot loop and the rotated hot loop: they hold every L2 credit while the
  bench reads the counters over the register port, and then expect every line of the four hot
  bursts. The hold is set by the register port on its 4 ns clock, so it lasts 924 clk cycles at
  0.892857 ns and 984 at 0.833333 ns (measured in a copy of the bench that prints the cycles),
  and an entry retires 961 to 1,024 cycles after it is written (specification, "Tracker").
  At the part's period the entries retire as specified before the hold ends, and 5 checks fail.
  The bench is the specification's and stays as released.
- Kept: sign-off runs the bench as released, at its own period, and the power workload at
  0.833333 ns (``power.workload`` in the configuration). ``make part-1200mhz-bench``, one of the
  part's own checks, runs all 12 tests at 0.833333 ns and fails on test=filter, which stays listed
  as a miss (``tb/README.rst``); at 0.892857 ns the same target passes all 12.

Scan enable slews at the clock gates
------------------------------------

The eight pins over the slew limit are SE pins of clock gates on one leaf of the scan enable tree,
``scan_enable_leaf_19_4_0_net``. The tree is built at placement by location, and the leaf was
built for 27 pins that then lay within 8 um. Setup repair at the clock tree stage places the die
again, and moved 20 clock gates of that leaf up to 80 um away (``clockgate$_80`` from (160.0,
83.2) to (221.7, 108.8)): the leaf's span grew to 169 um and its wire to 62 fF. At 892 ps the
block has leaves of the same kind (sign-off's worst SE slew is 285 ps, at ``clockgate$_58``),
and at 833 ps the repair moves more. The flow's own timer reads 222 ps on the same pin with the
same wire, where sign-off's reads 349 ps, so the flow's electrical check passed it.

The attempts that were dropped ran in scratch builds and were not committed.

- Tried first: an ECO edit on the routed database that split every leaf spanning more than 48 um
  by the tree's trunk bins (120 leaves into 392). The new leaf buffers hung on the old trunk nets,
  which then reached 465 ps of slew at their inputs, and the ECO stage's own electrical check
  refused the result. Dropped.
- Kept: the part builds the scan enable tree again right after the clock tree stage's setup repair
  (``scan_enable_rebuild_after_repair``, ``flow/settings/1200mhz/scan.tcl``). After it no leaf
  spans more than 24 um. In a scratch build with the block's tree bound, sign-off's worst slew in
  the tree was 294 ps, at a trunk buffer's input; in run 28 the worst slew of the whole block is
  240 ps, at a data buffer.

Port registers late of the mean
-------------------------------

The nine late port registers are ``issue.notice_out[0]`` bits, which drive the L1I notice port.
They sit on the latest branch of the clock tree, together with ``tracker.stage2_line``: a BUFx4
drives a 92 um net of 11 loads there, gated and ungated branches, and the builder balanced it
against the branches behind clock gates. With the block's bound of 30 ps, the tree of run 26 has
39.7 ps of skew (the block's: 19.2 ps), and the notice registers are +39.5 ps off the mean by the
flow's estimate right after the tree is built, before any repair.

- Tried: setup repair without placing the die again. The port registers stayed at +41.2 ps, and
  the final setup fell from +18.6 to +7.8 ps. Dropped.
- Tried: moving each port register that was more than 25 ps late one level up the tree. The 26
  registers moved loaded the upper nets, and the port registers then ranged to +83.6 ps. Dropped.
- Kept: the tree's skew bound at 20 ps for the part (``flow/settings/1200mhz/cts.tcl``). The tree
  then has 25.9 ps of skew, a latency of 332 to 358 ps, and the port registers lie from -13.2 to
  +16.2 ps of the mean.

The tighter tree takes away the late clock that ``tracker.stage2_line`` had, so the pick's paths
became the worst again: the flow's final setup fell from +18.6 to +14.3 ps, on
``tracker.entry[14].dynamic_q[90]`` to ``tracker.stage2_line[0][29]``, whose launch clock comes
through the entry's clock gate 50 ps after the capture clock. Sign-off's slack and electrical
checks on that layout gave +23.78 ps of setup and +7.20 ps of hold.

- Tried: useful skew on the pick's registers, a buffer of their own on each of the 22 leaf nets
  that carry ``tracker.stage2_line`` clock pins (port registers left out). The repair then traded
  the pick for the T2 checks (``burst_queue.slot_register[0].slot_burst[5]`` to
  ``tracker.checked[5]``), and the flow's final setup fell to +1.0 ps. Dropped.

Run 27
======

Run 27 is ``signoff run signoff/doeskin_ipf_1200mhz.toml -j 8 --record`` on a clean checkout of
commit 197b082 (the scan enable tree built again, the tree's skew at 20 ps, every bench run at
0.833333 ns). The layout came out at +14.30 ps setup and +10.65 ps hold in the flow's timing. The
run was stopped after about 25 minutes, once bench, coverage, mutants, gate-level runs and power had
failed on test=filter and the workload's name: the checks that had finished gave setup +23.8 ps at
SS (``tracker.entry[14].dynamic_q[90]`` to ``tracker.stage2_line[0][29]``), hold +7.2 ps at FF
(``reg_wdata[35]`` to ``regport.hold_wdata[35]``), electrical 13 of 13 (worst slew 240 ps, at a
data buffer) and LVS, equiv and rtl passed.

Run 28
======

Run 28 is ``signoff run signoff/doeskin_ipf_1200mhz.toml -j 8 --record`` on a clean checkout of
commit a23d247, after ``make part-1200mhz`` rebuilt the part from synthesis in 7.5 minutes at 4
threads. Its ``7_eco.def`` equals run 27's byte for byte (MD5 ``3fb61e6712a0939eda35711fe1eab8e7``):
the design file does not reach the layout. It took 45 minutes and ended **SIGNOFF PASS, 28 checks**.
From its output::

   PASS  slack        36 of 36 items passed, 627 s
   PASS  power        4 of 4 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  gatesim      24 of 24 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 1834 s
   PASS  mutants      2 of 2 items passed, 1994 s
   PASS  clocks       16 of 16 items passed, 2679 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doeskin_ipf_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack    setup/func/SS 0.023781 ns, tracker.entry[14].dynamic_q[90]$_DFF_P_/QN to tracker.stage2_line[0][29]$_DFF_P_/D
            hold/func/FF 0.007202 ns, reg_wdata[35] to regport.hold_wdata[35]$_DFFE_PP_/D (the same in mode shift)
   clocks   port_skew/func/SS/clk 0.016345 ns (at most 0.041667); 0 of 561 port registers over
   power    total 214.2 mW on the run test=workload +period_ns=0.833333, mode func, corner TT
   ir       drop/VSS 2.5677 % (at most 3), 18 mV; drop/VDD 1.729 %, 12.1 mV
   coverage lines 99.6 %, branches 99.394 %; mutants all 29 of 30, control 20 of 20

.. figure:: speed-1200mhz.png

   The routed part of run 28 (``7_eco.png`` from ``make part-1200mhz-picture``, reduced to half
   size with 32 colours). Macros are green; black marks sites left to fillers. The floorplan is the
   block's: trigger banks in the west two thirds of both macro rows, descriptor banks in the east
   third, and the tracker and issue region from x = 110 um to the east edge.

Global routing ended with 482 tracks of overflow on 476 gcell edges and none short of tracks
(the block: 851 on 848), and the detailed router with 0 violations.

.. list-table:: The part before and after, sign-off figures at SS (setup) and FF (hold)
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 28
   * - setup, both modes
     - +22.15 ps, ``l2_req_ready[1]`` to ``clockgate$_7/ENA``
     - +23.78 ps, ``tracker.entry[14].dynamic_q[90]`` to ``tracker.stage2_line[0][29]``
   * - hold, both modes
     - +10.92 ps
     - +7.20 ps, ``reg_wdata[35]`` to ``regport.hold_wdata[35]``
   * - worst slew, SS
     - 349.1 ps at ``clockgate$_80/SE`` (limit 320)
     - 240.3 ps at a data buffer (``rebuffer23860/Y``)
   * - port skew of ``clk``, SS
     - 48.8 ps (limit 41.7)
     - 16.3 ps
   * - power at the workload (estimate)
     - not known (workload at 0.892 ns)
     - 214.2 mW
   * - static IR drop (estimate)
     - not known
     - 2.57% VSS (18.0 mV), 1.73% VDD
   * - final cells, SLVT share
     - 130,251, 27.4%
     - 131,705, 28.1%

Paths by group at the end of run 28, from the flow's own timing (ps; ``make part-1200mhz-groups``)::

   SETUP AT SS
   group              endpoints    tns (ps)  wns (ps)  worst path
   output_ports               0         0.0      43.2  issue.out_data[1][8]/QN -> l2_req_data[74]
   input_ports                0         0.0      26.8  l2_req_ready[1] -> clockgate$_22/ENA
   pick_to_stage2             0         0.0      14.3  tracker.entry[14].dynamic_q[90]/QN -> tracker.stage2_line[0][29]/D
   tracker_check              0         0.0      30.6  burst_queue.slot_register[1].slot_burst[111]/QN -> tracker.checked[5]/D
   tracker_other              0         0.0      33.4  feedback.firmware_read/QN -> tracker.entry_precedence[0]/D
   issue_credit_gate          0         0.0      39.8  tracker.checked[11]/QN -> issue.limit_one/D
   lookup_crossbar            0         0.0     111.0  trigger[6].bank_unit.way1.macro.trig_b6_w1/rd_out[12] -> lookup.firmware_data_hold[12]/D
   descriptor_banks           0         0.0      68.9  desc_table.bank_macros[0].half_macro[0].half.macro.desc_b0_h0/rd_out[18] -> desc_table.firmware_data_hold[18]/D
   trigger_banks              0         0.0      67.1  trigger[4].bank_unit.way0.macro.trig_b4_w0/rd_out[52] -> trigger[4].bank_unit.result_lane[3]/D
   burst_queue                0         0.0      29.8  desc_table.burst_first_lane[1]/QN -> burst_queue.queue_entry[3].stored[33]/D
   register_port              0         0.0      83.7  regport.fw_addr[2]$_DFFE_PP_/QN -> regport.read_hold[30]$_DFFE_PP_/D
   other                      0         0.0      45.3  tracker.read_raw[1][2]/QN -> clockgate$_66/ENA

Own checks on run 28's layout (``make part-1200mhz-checks``): the SDC check and its failing case,
layout and floorplan check (starting utilization 68.85%, open on ``signoff/pending``), the routed
check (18 of 18), Vt (28.1% SLVT), four-state reset on the synthesized and final netlists, scan
shift through all 16 chains, ``equiv-final`` (equivalent, exit 0) and the memory map pass.
``check-cell-budget`` fails at 131,705 cells against 110,000, as the block's does, and
``part-1200mhz-bench`` fails on test=filter (above). The cases that show each own check failing
run on the 1.12 GHz block. ``make handoff`` built and read back the part's views from the same
layout (commit 197b082): +23.78 ps setup at SS and +7.20 ps hold at FF in the open timer, models
within 30.27 ps of the part's port timing (limit 40), pins 0 differences, KLayout pass.

Release bars and hand-off on the records' commit
================================================

On a clean checkout of commit 5e25a6c, which adds only records to a23d247's design files:

- ``make part-1200mhz`` rebuilt the same ``7_eco.def`` (``3fb61e67...``), and ``signoff run
  signoff/doeskin_ipf_1200mhz.toml -j 8 --release`` ended **SIGNOFF PASS, 29 checks** in 57
  minutes, with lock 3 of 3, goals 6 of 6 and record 23 of 23 (every figure as run 28's).
- ``make handoff`` on a second clean checkout of 5e25a6c built both parts from synthesis: the
  block's ``7_eco.def`` (``16f9d8a4...``) and the ECO's ``8_tag_limit.def`` (``2bea65a5...``) as
  release 1.4.1's, and the part's as run 28's. The block's views read back at +33.96 ps setup and
  +9.98 ps hold, models within 32.39 ps; the part's at +23.78 and +7.20 ps, models within 30.27 ps
  (limit 40); pins 0 differences and KLayout pass for both, and the memory map matches for both.

Open
====

- 131,705 final cells and 68.85% starting utilization, open as for the block
  (``signoff/pending``).
- The bench's test=filter fails at the part's period; sign-off runs the bench at its own.
- Setup holds 3.8 ps above the goal of +20 ps, on the pick's paths, and hold
  2.2 ps above +5 ps, on the register port's inputs. The attempts that would have given
  the pick more (useful skew on its registers) cost the T2 checks more than they gained.
- The scan enable tree is built by location and not timed, so the flow cannot see its slews, which
  its own timer reads well below sign-off's on long nets (222 against 349 ps on run 26's leaf). The
  block's worst SE slew is 285 ps at sign-off.
- Power and IR drop rest on typical-only SRAM views and the specification's macro power
  estimates, scaled to 1.2 GHz.

# Doeskin-IPF

Doeskin-IPF is the software-hinted instruction prefetch unit of a server CPU front end. Firmware
loads trigger records keyed by branch site (virtual address and ASID), each pointing to a burst
descriptor of up to eight code regions. When the branch predictor reports a site that hits a
trigger, the block expands the descriptor into 64-byte line addresses and sends them to L2 as
prefetch requests, most useful bursts first, within the L2 miss-status credits. L1I prefetch-hit
reports raise the usefulness of the descriptor that caused the prefetch.

The block is one flat level, `doeskin_ipf`, on ASAP7 at 1.12 GHz (SS, 0.63 V, 100 C), with the
trigger table on sixteen `fakeram_256x64` and the descriptor table on sixteen `fakeram7_128x64`
macros. The withdrawn `fakeram_256x128` appears nowhere, and the build fails if it does.

![Routed layout](runs/layout.png)

The picture shows the routed block of run 36 (265 x 176 um, commit a477708): trigger banks in
facing pairs in the west two thirds of both macro rows, descriptor banks stacked in the east third,
and the logic in the band between them, with the tracker and issue region from x = 110 um to the
east edge. The 1.2 GHz part of run 35, whose layout is the same at a477708, is in
`runs/layout-1200mhz.png`.

**Status: the block and the 1.2 GHz part laid out from one RTL that holds the tag limit, the
tracker's chained check, its share of check port 2 and its mend at a burst's last line
(`runs/chain-last-line.rst`). The part is signed off; the block is not.** The 1.2 GHz part
(`doeskin_ipf_1200mhz`) gave SIGNOFF PASS, 28 checks, in run 35 on a clean checkout of commit
9a34362, with setup +31.25 ps at SS and hold +10.50 ps at FF; commit a477708 rebuilds its layout
byte for byte. The block (`doeskin_ipf`) gave SIGNOFF FAIL in run 36 at commit a477708: 27 checks
passed, with setup +24.93 ps at SS and hold +11.28 ps at FF, and the clocks check failed on one
register clock pin, `desc_table.lane_stage[3].burst_desc_hold[67]`, whose leaf net gives it a slew
of 65.5 ps at TT against 60 ps (open items). The last block signed off is run 32's, on the RTL
before the mend. Two of the project's own checks stay open for both, in `signoff/pending` as for
every release: the final cells against the plan's 110,000 and the starting utilization against the
freeze's 66.31%.

Both configurations are built by the whole flow from `rtl/`: `doeskin_ipf` at 1.12 GHz in
`build/` (`make layout`) and `doeskin_ipf_1200mhz` at 1.2 GHz in `build/1200mhz`
(`make part-1200mhz`), in the same outline, pins and macro placement. The part differs from the
block in five settings, each with its reason beside it: synthesis aims at 97% of the period
(`flow/part_1200mhz.mk`), and in `flow/settings/1200mhz/` the clock tree's skew is bounded at
20 ps, the clock gates of the two T2 slot registers may be driven from one level above their leaf
of the tree while their flops stay within 28 ps of the mean clock arrival, the clock tree stage
repairs setup to the part's 20 ps goal, and its ECO stage adds no repeater to the scan enable
tree. Both rebuild the scan enable tree after the clock tree stage's setup repair, and both
routed repairs aim at 25 ps. The tag limit (CONTROL[12:8], written with CONTROL[15]; interface specification, "The tag
limit") entered the RTL with commit 90c5fbc. Release 1.4 made it as an ECO on release 1.3's routed
database; its patches, scripts and configuration (`eco/tag_limit/`, `flow/eco_tag_limit.*`,
`signoff/doeskin_ipf_tag_limit.toml`) stay in the tree outside the build and CI, and run at commit
6d670b6 (`runs/eco-tag-limit.rst`). Release notes are in the release records
(`runs/release-1.*.rst`).

The RTL was frozen at commit e4fbbdf. The third review's fixes (TR-1 to TR-4 in
`doc/design_review.rst`, commit badd30e), the area review's AR-2 fix (commit e1ebaf8), the tag
limit (90c5fbc), the tracker's chained check (1a5dcb0), its share of check port 2 (cd3831c) and
its mend at a burst's last line (2c6ede5) are the changes since, and the outline stays as frozen.

## Targets and results

Every figure below comes from runs 35 and 36: on a clean checkout of commit 9a34362, the part
from synthesis and `signoff run --record` on it (run 35); then, at commit a477708 in the same
checkout, where the part's layout is the same, the block from synthesis, both configurations' own
checks, `signoff run --record` on the block (run 36) and `make handoff` for both. These are the steps of `make signoff` (the
configurations' sign-off and `make -k own-checks part-1200mhz-checks`). The bench runs at its own period of 0.892857 ns in both sign-offs, and the
part's power workload at 0.833333 ns.

| target | specification | 1.12 GHz block | 1.2 GHz part |
|---|---|---|---|
| clock | 1.12 GHz at SS, 0.63 V, 100 C (the part: 1.2 GHz) | setup slack +24.93 ps (at least +20 ps kept from 1.0) | +31.25 ps (at least +20 ps, its own goal) |
| hold | met at SS and FF | +11.28 ps at FF, both modes (at least +5 ps kept) | +10.50 ps at FF, both modes (at least +5 ps) |
| clock slew at the registers | at most 60 ps at TT (sign-off) | 65.5 ps at one pin, failed (run 36, open items) | 46.8 ps |
| uncertainty and derate | 27 ps setup, 8 ps hold, 5% OCV, 10% on macros | in the SDC, sdc check passes | the same SDC budgets, the period of `clk` changed (`make check-part-1200mhz-sdc`), sdc check passes |
| `rst_n` | 0.45 ns port budget on `clk` | bounded to one `clk` period from its input delay, clock latencies counted: +245.8 ps at SS in the flow's timing | bounded to 833.333 ps: +241.2 ps |
| lookups per cycle | at least 4.0 | 4.000 (bench `workload`) | 4.000 (bench at 0.893 ns) |
| L2 requests per cycle | at least 2.0 | 2.000 (bench `workload`) | 2.000 (bench at 0.893 ns) |
| consecutive grants | an entry granted in consecutive cycles but for two-cycle waits at region boundaries | the credits grant by grant in usefulness order; 1.874 and 2.000 requests a cycle from two and three entries with 15-line regions; a burst of four-line regions beside one-line bursts that wait for check port 2 is granted in consecutive cycles inside every region (bench `credits`) | the same |
| waiting entries | a chained check keeps no waiting entry from its check port (interface, Issue and Latency) | a class-3 burst that replaces an entry at T3 while the others take two grants a cycle sends its first request in cycle 15 of its site at the latest with one-line regions and 18 with three-line regions (bench `credits`, bounds 40 and 22) | the same |
| first L2 request | within 9 cycles, without contention | 9 cycles, with other entries live and tags busy (bench `latency` and `filter`) | 9 cycles |
| tracker entries | 16 to 48 | 16 (96,709 synthesized cells) | 16 (102,310 synthesized cells, synthesis aimed at 97% of the period) |
| starting utilization | at most 66.31% in the frozen outline | 68.65%, open (`make layout-check`) | 69.33%, open |
| final cells | under 110,000 (plan) | 124,037, open (`make check-cell-budget`) | 129,706, open |
| outline | 3:2 rectangle, fixed at RTL freeze, die at most 46,700 um2 | die 265.248 x 176.040 um (46,694 um2), core 260.928 x 171.720 um | the same |
| SLVT share | at most 35% of cells | 22.3% (`make check-vt`) | 24.6% |
| static IR drop | 3% per rail | 2.41% (16.8 mV of 0.7 V at the typical corner) on VSS, 1.62% on VDD (estimate, typical-only macro views) | 2.56% (17.9 mV) on VSS, 1.74% on VDD (estimate) |
| power | none set | 196.9 mW over the workload's steady window (estimate) | 211.5 mW (estimate, workload at 0.833 ns) |
| router and deck DRC | none | 0 and 0; the deck ran on a sample, 98 of the die's 486 windows, and 90,480 markers of 14 rules that stock blocks break too were not judged | 0 and 0; the deck ran on the same sample, and 75,619 markers of 13 rules that stock blocks break too were not judged |
| coverage | 90% lines and branches | 99.6% and 99.4% | 99.6% and 99.4% |
| mutants | 26 of 30 all, 14 of 20 control | 29 of 30 (96.7%) and 20 of 20 (100%); the survivor is listed under open items | 29 of 30 and 20 of 20 |
| macros | 16 fakeram_256x64, 16 fakeram7_128x64, no fakeram_256x128 | as listed, checked in netlist, DEF and GDS | as listed, memory map unchanged |
| final netlist equal to the RTL | proved, scan_en at 0 | proved (`make equiv-final`) | proved (`make part-1200mhz-checks`) |
| hand-off read-back | equal to sign-off | +24.54 ps setup at SS, +11.09 ps hold at FF; models against block 32.85 ps (limit 40), pins 0 differences, KLayout pass (`make handoff`) | +30.58 ps setup at SS, +10.50 ps hold at FF; models 33.80 ps, pins 0 differences, KLayout pass |

The block is one level, so flat timing across a hierarchy does not apply. The last stage is the
ECO stage (`flow/eco.tcl`): it repairs hold on the extracted wires (539 hold buffers in the block in run 36),
puts a repeater on the scan enable tree's root net in the block, and then repairs setup on the
routed layout to a 25 ps margin, routing each round again.

## Open items

- The block's sign-off (run 36) fails its clocks check on one register clock pin:
  `desc_table.lane_stage[3].burst_desc_hold[67]` sits at the end of the 14-load leaf net
  `clknet_leaf_14__017964_` (24.9 fF of wire, one `BUFx12f`) and sees 65.5 ps of slew at TT
  against sign-off's 60 ps. The layout of commit 56dd5a3 (run 34) has the same net and slew, so
  the scan enable repeater of a477708 did not cause it. The mend is not made: the leaf net needs
  to be split or its tree repaired on the routed layout, and the block signed off again.
- Starting utilization 68.65% and 124,037 final cells against 66.31% and 110,000
  (`signoff/pending`). What limits both is the state and logic that each tracker entry needs for
  the one-cycle grant and the check ahead: next line, successor add and region select, and the
  wait compares (`runs/area-recovery.rst`). Each cell repeats 96 times on the chip.
- 1.2 GHz part: 129,706 final cells and 69.33% starting utilization, open as for the block. Its
  port registers reach 33.6 ps from the mean at SS against sign-off's 41.7 ps, and its
  setup goal of +20 ps is held by 11.25 ps. Its layouts have moved by up to 27 ps of setup
  slack between netlists of nearly the same RTL (`runs/chain-last-line.rst`), so a later RTL change may
  need its layout settings looked at again.
- One mutant survives, 24 in the current draw: the register port's address bit
  `fw_addr[12]` stuck at 0, which no port can see. The fault `tracker.chain_ok[5]` stuck at 1,
  a survivor of earlier draws, is not in this draw and changes no reachable cycle by an
  argument, not a proof (`tb/README.rst`).
- Three rules of the interface specification are not checked by the bench: one retirement a
  cycle, a skip in the cycle of a replacement (neither visible at the ports) and counter
  saturation at 2^32 - 1 (about 2^32 events). The weaknesses of the bench's checks are listed in
  `tb/README.rst`.
- Power and IR drop rest on typical-only SRAM views and the specification's macro power
  estimates. The flow's own drop analysis of the block, on its own power estimate of 284 mW at
  the SS supply, reads 3.33% on VDD and 3.18% on VSS, over the 3% that sign-off judges at the
  workload (`doc/integration.rst`).
- At the part's period the bench's test=filter fails its hot loop cases (`make part-1200mhz-bench`):
  they hold every L2 credit for 984 clk cycles, and tracker entries retire from 961 cycles on, as
  the specification gives. The bench is the specification's, so sign-off runs it at its own
  period, where every run passes.
- The tag limit ECO's files no longer apply to `rtl/`; they are kept as the record of release 1.4
  and run at 6d670b6 only.

## Building

The project needs the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, OpenROAD, KLayout and Python 3. The tools
that run synthesis, layout, simulation and the equivalence check, with their versions and the step
each one runs, are listed in [tools/README.rst](tools/README.rst).

| command | does |
|---|---|
| `make synth` | synthesis of the full-size design, with the withdrawn-macro check |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make equiv-final` | equivalence of the layout's last netlist with the RTL, scan enable held low |
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, ECO stage (hold, then setup on the routed layout), GDS |
| `make signoff` | the block and the 1.2 GHz part from committed files, `signoff run` on both configurations (`SIGNOFF_JOBS` at a time, 4 by default), and the project's own checks of each |
| `make handoff` | the hand-off views of the block in `build/handoff/` and of the 1.2 GHz part in `build/1200mhz/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, final netlist, SPEF, SDC by mode and the memory map, each read back |
| `make part-1200mhz` | the 1.2 GHz part from synthesis to GDS in `build/1200mhz`; `make part-1200mhz-checks` runs its own checks, `make part-1200mhz-groups` its paths by group |
| `bash .ci/run` | the CI run: function checks, synthesis, equivalence, layout to GDS, early sign-off, own checks, and the 1.2 GHz part's SDC check, function checks and layout to GDS (its sign-off and own checks run in `make signoff`) |

`build/` holds every result and is not committed. Make redoes a stage when the content of its
inputs changes. The documents are in `doc/` (specification, interface, integration notes, design
reviews), the run records and the layout picture in `runs/`, the sign-off configuration, limits and
open items in `signoff/`.

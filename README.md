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

The picture shows the routed block of run 15 (265 x 176 um, commit 37e41bd), whose DEF and netlist
runs 16 and 22 rebuilt byte for byte: trigger banks in
facing pairs in the west two thirds of both macro rows, descriptor banks stacked in the east third,
and the logic in the band between them, with the tracker and issue region from x = 110 um to the
east edge.

**Status: release 1.4.1 (tag `v1.4.1`); its figures come from run 25, the whole `make signoff` on a clean checkout of commit 5d20d49, and the release runs on the tag (`runs/release-1.4.1.rst`).** Both configurations, release 1.3's block (`doeskin_ipf`) and the tag limit ECO on it (`doeskin_ipf_tag_limit`), gave SIGNOFF PASS, and the ECO's final netlist is proved equal to the patched RTL (`make equiv-tag-limit`). Neither is signed off as a whole: the final cells (122,056; the ECO's 122,293) against the plan's 110,000 and the starting utilization (68.70% against 66.31%) stay open in `signoff/pending`.

**The 1.2 GHz part** (`signoff/doeskin_ipf_1200mhz.toml`, `runs/speed-1200mhz.rst`) is release 1.4's function laid out anew at 833.333 ps in the same outline, pins and macro placement, in `build/1200mhz` (`make part-1200mhz`). Run 28 on commit a23d247 gave SIGNOFF PASS, 28 checks, with setup +23.78 ps at SS and hold +7.20 ps at FF, and `--release` on commit 5e25a6c gave SIGNOFF PASS, 29 checks. It is not released yet: release 1.5 is to tag it after the whole `make signoff` on all three configurations. Its settings differ from the block's in two, each with its reason in `flow/settings/1200mhz/`: the scan enable tree is built again after the clock tree stage's setup repair, and the clock tree's skew is bounded at 20 ps.

The tag limit (CONTROL[12:8], written with CONTROL[15]; interface specification, "The tag limit")
is an ECO on run 22's routed database: the RTL and test changes are patches in `eco/tag_limit/`,
which make applies to a copy, `flow/eco_tag_limit.tcl` edits the database, and
`signoff/doeskin_ipf_tag_limit.toml` judges it with the same limits, a frozen table and the ECO's
own goals (`runs/eco-tag-limit.rst`). Release 1.3's RTL, tests and scripts are unchanged, and
`make` rebuilds run 22's database byte for byte. Release notes are in the release records
(`runs/release-1.*.rst`).

The RTL is frozen at commit e4fbbdf. The third review's fixes (TR-1 to TR-4 in
`doc/design_review.rst`, commit badd30e) and the area review's AR-2 fix (commit e1ebaf8) are the
changes since, and the outline stays as frozen.

## Targets and results

Every figure below comes from run 22, the whole `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 467cef7, unless its run column says otherwise. The 1.2 GHz part's figures come
from run 28, `signoff run signoff/doeskin_ipf_1200mhz.toml --record` on a clean checkout of commit
a23d247, and from its own checks on that layout. Its bench runs at the bench's own period of
0.892857 ns in sign-off, as released, and its power workload at 0.833333 ns. Run 22 rebuilt the layout of
runs 15 and 16 byte for byte, so every layout and timing figure equals theirs, and run 25 (release
1.4.1) rebuilt it again and wrote the same 21 figures to `runs/signoff.csv`.

| target | specification | 1.12 GHz block | run, commit | 1.2 GHz part | run |
|---|---|---|---|---|---|
| clock | 1.12 GHz at SS, 0.63 V, 100 C | setup slack +33.8 ps (at least +20 ps kept from 1.0) | 22, 467cef7 | 1.2 GHz: +23.78 ps (at least +20 ps, its own goal) | 28 |
| hold | met at SS and FF | +10.0 ps at FF, both modes (at least +5 ps kept) | 22, 467cef7 | +7.20 ps at FF, both modes (at least +5 ps) | 28 |
| uncertainty and derate | 27 ps setup, 8 ps hold, 5% OCV, 10% on macros | in the SDC, sdc check passes | 22, 467cef7 | the same SDC budgets, the period of `clk` changed (`make check-part-1200mhz-sdc`), sdc check passes | 28 |
| lookups per cycle | at least 4.0 | 4.000 | 22, bench `workload` | 4.000 | 28, bench at 0.893 ns |
| L2 requests per cycle | at least 2.0 | 2.000 | 22, bench `workload` | 2.000 | 28, bench at 0.893 ns |
| first L2 request | within 9 cycles, without contention | 9 cycles, with other entries live and tags busy, and for the second burst of a pair behind an empty or duplicate first burst | 22, bench `latency` and `filter` | 9 cycles | 28, bench at 0.893 ns |
| tracker entries | 16 to 48 | 16 (97,607 synthesized cells) | 22, 467cef7 | 16 (100,098 synthesized cells) | 28 |
| synthesized cell area | at most 12,697 um2, the freeze figure | 13,767.6 um2, open | 22, 467cef7 | 13,836.2 um2, open | 28 |
| starting utilization | at most 66.31% in the frozen outline | 68.70%, open | 22 (`make layout-check`) | 68.85%, open | 28 (`make layout-check`) |
| final cells | under 110,000 (plan) | 122,056, open | 22 (`make check-cell-budget`) | 131,705, open | 28 (`make check-cell-budget`) |
| outline | 3:2 rectangle, fixed at RTL freeze, die at most 46,700 um2 | die 265.248 x 176.040 um (46,694 um2), core 260.928 x 171.720 um | 22, 467cef7 | the same | 28 |
| SLVT share | at most 35% of cells | 19.0% | 22 (`make check-vt`) | 28.1% | 28 (`make check-vt`) |
| static IR drop | 3% per rail | 2.35% (16.4 mV of 0.7 V at the typical corner) on VSS, 1.58% on VDD (estimate, typical-only macro views) | 22, 467cef7 | 2.57% (18.0 mV) on VSS, 1.73% on VDD (estimate) | 28 |
| router and deck DRC | none | 0 and 0; the deck ran on a sample, 98 of the die's 486 windows, and 74,981 markers of 13 rules that stock blocks break too were not judged | 22, 467cef7 | 0 and 0; the deck ran on the same sample, and 77,281 markers of the same 13 rules were not judged | 28 |
| coverage | 90% lines and branches | 99.6% and 99.4% | 22, 467cef7 | 99.6% and 99.4% | 28 |
| mutants | 26 of 30 all, 14 of 20 control | 29 of 30 (96.7%) and 20 of 20 (100%), as in release 1.2; 27 and 18 in release 1.1 | 22, 467cef7 | 29 of 30 and 20 of 20 | 28 |
| macros | 16 fakeram_256x64, 16 fakeram7_128x64, no fakeram_256x128 | as listed, checked in netlist, DEF and GDS | 22, 467cef7 | as listed, memory map unchanged | 28 |
| final netlist equal to the RTL | proved, scan_en at 0 | proved (`make equiv-final`); sign-off's own compare rests 3 of 50,253 points on random cycles | 22, 467cef7 | proved (`make part-1200mhz-checks`, equiv-final) | 28 |
| hand-off read-back | equal to sign-off | +33.84 ps setup at SS, +9.98 ps hold at FF (`make handoff`) | v1.3 (5cf08e6), `runs/release-1.3.rst` | +23.78 ps setup at SS, +7.20 ps hold at FF; models 30.27 ps (limit 40), pins 0 differences | run 28's layout, `make handoff` on 5e25a6c |

### Tag limit ECO (release 1.4)

Figures of the ECO come from sign-off run 24, `signoff run signoff/doeskin_ipf_tag_limit.toml
--record` on a clean checkout of commit e81833c: SIGNOFF PASS, 28 checks passed
(`runs/eco-tag-limit.rst`). Run 25 (release 1.4.1) rebuilt the same DEF and gave the same layout
and timing figures (SIGNOFF PASS, 29 checks). The goals were set before the first ECO run from the specification's
estimate. Every other limit is release 1.3's and holds.

| target | goal | measured |
|---|---|---|
| cells added | at most 250 | 237 (195 cone cells with 17 flops, 26 tap buffers, 16 repair buffers) |
| cells removed, moved | 0, 0 | 0, 0; cells resized 0 |
| nets rerouted | at most 500 | 418 (241 new, 68 with changed pins, 109 moved by the router); run 23 had 586 |
| frozen: ports, pins, pin order, outline, placement | unchanged from run 22's database | 0 changes each |
| setup at SS, both modes | at least +20 ps | +33.96 ps, release 1.3's path (release 1.3: +33.8 ps) |
| hold at FF, both modes | at least +5 ps | +9.98 ps (release 1.3: +10.0 ps) |
| lookups and L2 requests per cycle at TAG_LIMIT 16 | 4.0 and 2.0 | 4.000 and 2.000; 1.142 and 0.287 requests at limits 8 and 2 |
| first L2 request | within 9 cycles | 9 |
| bench on the patched copy | every new case fails on release 1.3 | 16 of 16 bench items pass; every new case seen to fail on the release 1.3 RTL |
| equivalence | ECO netlist equal to the patched RTL | `make equiv-tag-limit` proved from power-up, registers paired by name (release 1.4.1); sign-off `equiv` proved against the patched synthesis and `rtl` passed (run 25) |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.6% and 99.4%; 29 of 30 and 20 of 20 (survivor 23 as before) |
| static IR drop | 3% per rail | 2.42% VSS, 1.63% VDD (estimate) |
| power | none set | 197.8 mW over the workload's steady window (estimate) |
| hand-off read-back | equal to sign-off | +33.96 ps setup at SS, +9.98 ps hold at FF; models against block 32.39 ps (limit 40), pins 0 differences, KLayout pass, memory map unchanged (`make handoff` on v1.4.1, as on v1.4) |

The block is one level, so flat timing across a hierarchy does not apply. The last stage is the
ECO stage (`flow/eco.tcl`), which repairs hold on the extracted wires; in runs 15, 16 and 22 it
added 377 hold buffers.

## Open items

- Starting utilization 68.70% and 122,056 final cells against 66.31% and 110,000
  (`signoff/pending`), after six attempts. What limits both is the state and logic that each
  tracker entry needs for the one-cycle grant and the check ahead: next line, successor add and
  region select, and the wait compares (`runs/area-recovery.rst`). Each cell repeats 96 times on
  the chip.
- Mutant 23 survives: it cannot be seen at any port (`tb/README.rst`).
- Three rules of the interface specification are not checked by the bench: one retirement a
  cycle, a skip in the cycle of a replacement (neither visible at the ports) and counter
  saturation at 2^32 - 1 (about 2^32 events). The weaknesses of the bench's checks are listed in
  `tb/README.rst`.
- Tag limit ECO: the ECO's final netlist has 122,293 cells, so the cell budget stays open too. The
  cases that `make equiv-tag-limit` must refuse end without proof (exit 2), not with a difference
  trace (`runs/eco-tag-limit.rst`).
- Power and IR drop rest on typical-only SRAM views and the specification's macro power
  estimates.
- 1.2 GHz part: 131,705 final cells and 68.85% starting utilization, open as for the block. At the
  part's period the bench's test=filter fails its hot loop cases (`make part-1200mhz-bench`): they
  hold every L2 credit for 984 clk cycles, and tracker entries retire from 961 cycles on, as the
  specification gives. The bench is the specification's, so sign-off runs it at its own period.
  The part is not yet released (release 1.5).

Every figure in this README comes from run 22 on 467cef7 unless its row names another run.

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
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, hold ECO, GDS |
| `make signoff` | the layout, the tag limit ECO and the 1.2 GHz part from committed files, `signoff run` on the three configurations (`SIGNOFF_JOBS` at a time, 4 by default), and the project's own checks of each |
| `make eco-tag-limit` | the patched copy, its synthesis, and the ECO on the routed database with its GDS |
| `make equiv-tag-limit` | equivalence of the ECO's netlist with the patched RTL, scan enable held low, from power-up |
| `make test-equiv-tag-limit-fails` | the ECO's proof must refuse the unpatched RTL and a netlist with a write bit of `issue.tag_limit_copy` cut |
| `make handoff` | the hand-off views of the ECO's block in `build/handoff/` and of the 1.2 GHz part in `build/1200mhz/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, final netlist, SPEF, SDC by mode and the memory map, each read back |
| `make part-1200mhz` | the 1.2 GHz part from synthesis to GDS in `build/1200mhz`; `make part-1200mhz-checks` runs its own checks, `make part-1200mhz-groups` its paths by group |
| `bash .ci/run` | the CI run: function checks, synthesis, equivalence, layout to GDS, early sign-off, own checks, the ECO's function checks, stage, scan, reset and search checks and its equivalence proof (the proof's failing cases run in `make signoff`), and the 1.2 GHz part's SDC check, function checks and layout to GDS (its sign-off and own checks run in `make signoff`) |

`build/` holds every result and is not committed. Make redoes a stage when the content of its
inputs changes. The documents are in `doc/` (specification, interface, integration notes, design
reviews), the run records and the layout picture in `runs/`, the sign-off configuration, limits and
open items in `signoff/`.

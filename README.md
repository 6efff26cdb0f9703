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

The picture shows the routed block of run 8 (265 x 176 um, commit 08db3bd): trigger banks in
facing pairs in the west two thirds of both macro rows, descriptor banks stacked in the east third,
and the logic in the band between them, with the tracker and issue region from x = 110 um to the
east edge.

**Status: SIGNOFF PASS on commit 08db3bd (run 8), but not signed off as a whole.** The whole `make signoff` on a clean checkout passed all 27 checks of the sign-off command that apply. Of the project's own checks, one fails: the final netlist has 129,081 cells against the plan's 110,000 (`make check-cell-budget`), listed in `signoff/pending`. The run records in `runs/` give the causes and fixes of each run that decided something.

The RTL is frozen at commit e4fbbdf. The third review's fixes (TR-1 to TR-4 in
`doc/design_review.rst`, commit badd30e) are the one change since, and the outline stays as
frozen.

## Targets and results

Every figure below comes from run 8, the whole `make signoff` on a clean checkout of commit
08db3bd, unless the last column says otherwise. Run 7 (`runs/third-review-layout.rst`) is the same
layout, judged in part before.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.12 GHz at SS, 0.63 V, 100 C | setup slack +31.6 ps | 8 |
| hold | met at SS and FF | +7.5 ps at FF, both modes | 8 |
| uncertainty and derate | 27 ps setup, 8 ps hold, 5% OCV, 10% on macros | in the SDC, sdc check passes | 8 |
| lookups per cycle | at least 4.0 | 4.000 | 8, bench `workload` |
| L2 requests per cycle | at least 2.0 | 2.000 | 8, bench `workload` |
| first L2 request | within 9 cycles, without contention | 9 cycles, with other entries live and tags busy | 8, bench `latency` |
| tracker entries | 16 to 48 | 16 (102,361 synthesized cells; 92,345 before the third review's fixes, 142,150 at 40) | 8 |
| final cells | under 110,000 (plan) | 129,081, open | 8 (`make check-cell-budget`) |
| outline | 3:2 rectangle, fixed at RTL freeze, die at most 46,700 um2 | die 265.248 x 176.040 um (46,694 um2), core 260.928 x 171.720 um | 8 |
| starting utilization | 66% | 66.3% at the freeze, 69.1% for the present cells in the frozen outline | 7, 8 |
| SLVT share | at most 35% of cells | 24.6% | 8 (`make check-vt`) |
| static IR drop | 3% per rail | 2.35% (16.4 mV) on the worst rail (estimate, typical-only macro views) | 8 |
| router and deck DRC | none | 0 and 0 | 8 |
| coverage | 90% lines and branches | 99.6% and 99.4% | 8 |
| mutants | 26 of 30 all, 14 of 20 control | 27 of 30 (90%) and 18 of 20 (90%) | 8 |
| macros | 16 fakeram_256x64, 16 fakeram7_128x64, no fakeram_256x128 | as listed, checked in netlist, DEF and GDS | 8 |
| final netlist equal to the RTL | proved, scan_en at 0 | proved (`make equiv-final`) | 8 |

The block is one level, so flat timing across a hierarchy does not apply. Closure used no ECO: the
ECO stage (`flow/eco.tcl`, `make eco`) is ready but has run only with an empty edit list.

## Open items

- The final netlist has 129,081 cells against the plan's 110,000 (`signoff/pending`). Walking the
  scan chains by clock group after the tree cut the scan hold buffers from 5,572 to about 1,200
  (run 6, `runs/scan-hold.rst`), but the third review's fixes add 10,016 synthesized cells and
  placement adds 7,948 more buffers on their paths. Each cell repeats 96 times on the chip.
- Mutants 23, 27 and 28 survive. 23 cannot be seen at the ports (`tb/README.rst`); 27 and 28 have
  no directed case yet.
- Power and IR drop rest on typical-only SRAM views and the specification's macro power
  estimates.
- The T2 first-line check is placed 43 ps short and closes in repair after the clock tree.

## Release 1.0

Release 1.0 is commit f4cc869, tagged `v1.0`. Its design files are those of 08db3bd, and it adds
the figures of run 8 (`runs/signoff.csv`) and the run records.

- Signed off by the sign-off command: run 8, the whole `make signoff` on a clean checkout of
  08db3bd, gave SIGNOFF PASS with 27 checks, and `signoff run --release` on a clean checkout of
  f4cc869 gave SIGNOFF PASS with 28, the record check included.
- Hand-off: `make handoff` on a clean checkout of f4cc869 built and read back every view (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC and the memory map); the GDS is the one sign-off
  judged. The record is `runs/release-1.0.rst`.
- Not signed off as a whole: the final netlist has 129,081 cells against the plan's 110,000, the
  one own check that fails. It stands in `signoff/pending` with its cause.
- Estimates: power, IR drop and every path through the SRAM macros rest on their typical-only
  views.

Every figure in this README comes from run 8 on 08db3bd, whose layout is that of f4cc869, unless
its row names another run.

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
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, GDS |
| `make signoff` | the layout from committed files, `signoff run signoff/doeskin_ipf.toml`, and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, final netlist, SPEF, SDC by mode and the memory map, each read back |
| `bash .ci/run` | the CI run: function checks, synthesis, equivalence, layout to GDS, early sign-off and own checks |

`build/` holds every result and is not committed. Make redoes a stage when the content of its
inputs changes.

## Contents

| folder | holds |
|---|---|
| `doc/` | the specification, the interface, integration notes and the design review table |
| `rtl/` | the Verilog, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the SDC files of the `func` and `shift` modes |
| `flow/` | the layout scripts and their settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/` | own checks and their bad-input cases |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records, report excerpts and the layout picture |

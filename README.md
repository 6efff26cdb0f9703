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

The picture shows the routed block (265 x 176 um): trigger banks in facing pairs in the west two
thirds of both macro rows, descriptor banks stacked in the east third, and the logic in the band
between them.

**Status: SIGNOFF PASS on commit 6f1ee4f (run 5), but not signed off as a whole.** The sign-off
command passed all 28 checks that apply, and the project's own checks pass except one: the final
netlist has 112,496 cells against the plan's 110,000 (`make check-cell-budget`). That item and
a note on the locked planned size stand in `signoff/pending`. The run records in `runs/` give the
failures of the first full pass, their causes and fixes.

The RTL is frozen at commit e4fbbdf; later changes need a reason from a report, a review or a
failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.12 GHz at SS, 0.63 V, 100 C | setup slack +32.3 ps | 5 |
| hold | met at SS and FF | +1.9 ps at FF | 5 |
| uncertainty and derate | 27 ps setup, 8 ps hold, 5% OCV, 10% on macros | in the SDC, sdc check passes | 5 |
| lookups per cycle | at least 4.0 | 4.000 | bench `workload` |
| L2 requests per cycle | at least 2.0 | 2.000 | bench `workload` |
| first L2 request | within 9 cycles | 9 | bench `latency` |
| tracker entries | 16 to 48 | 16 (92,345 synthesized cells; 142,150 at 40) | 5 |
| final cells | under 110,000 (plan) | 112,496 | 4, open |
| starting utilization | 66% | 66.3% | 4 |
| outline | 3:2 rectangle | die 265.2 x 176.0 um (1.507), core 260.9 x 171.7 um | 4 |
| SLVT share | at most 35% of cells | 8.6% | 4 |
| static IR drop | 3% per rail | 2.33% on the worst rail (estimate, typical-only macro views) | 5 |
| router and deck DRC | none | 0 and 0 | 5 |
| coverage | 90% lines and branches | 98.7% and 98.0% | 5 |
| mutants | 85% all, 70% control | 93.3% and 100% | 5 |
| macros | 16 fakeram_256x64, 16 fakeram7_128x64, no fakeram_256x128 | as listed, checked in netlist, DEF and GDS | 4 |

Run 5 is the whole sign-off run on commit 6f1ee4f, and run 4 the flow's own figures of the same layout. The
block is one level, so flat timing across a hierarchy does not apply.

## Building

The project needs the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, OpenROAD, KLayout and Python 3. The tools
that run synthesis, layout, simulation and the equivalence check, with their versions and the step
each one runs, are listed in [tools/README.rst](tools/README.rst).

| command | does |
|---|---|
| `make synth` | synthesis of the full-size design, with the withdrawn-macro check |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, GDS |
| `make signoff` | the layout from committed files, `signoff run signoff/doeskin_ipf.toml`, and the project's own checks |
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

===============
First full pass
===============

The first whole ``signoff run signoff/doeskin_ipf.toml`` ran on commit 6fb2fcc, the routed
16-entry layout (113,415 cells, die 265.2 x 176.0 um). It took 48 minutes at 4 cores. 23
checks passed, among them bench, coverage (98.7% of lines, 98.0% of branches), mutants (28 of
30, 20 of 20), gatesim, equiv, slack in both modes at SS, TT and FF, clocks, sdc, constrained,
exceptions, routing, drc and lvs. These failed::

  FAIL  structure    fail constant_output: 28 constant outputs not listed under [[allow]]
  FAIL  crossings    fail unlisted/func: 151 crossings with no [[crossing]] entry
  FAIL  electrical   fail slew/func/SS: 29 pins over; worst rebuffer19745/Y 0.4089 ns (at most 0.32)
                     fail slew/func/FF: 4 pins over; worst _173274_/A 0.4021 ns (at most 0.32)
                     fail port_buffers: 11 ports meet logic with no buffer or pad between
  FAIL  ir           fail drop/VSS: 6.3166 % (at most 3), 44.2 mV at ...desc_b2_h1 (254.708, 163.464)
  FAIL  rtl          fail registers: 1214 of 15148 registers' next states differ from the RTL
  ERROR record       runs/signoff.csv has no row for doeskin_ipf

Figures of the run: setup slack +47.7 ps (func, SS), hold slack +2.8 ps (func, FF), clock skew
34 ps, port skew 18 ps, clock slew 39.8 ps, power 170.6 mW of which 155.7 mW is the macros
(Liberty's access energy plus the specification's 2.0 and 1.4 mW a macro).

Causes and fixes
================

- **rtl.** The burst queue computed its lane order by writing an array through a computed
  index in a combinational block. The comparison read that array as held state, so every
  queue register that depends on it differed. The order is now counted per lane from the lanes
  ahead of it (commit e4fbbdf). The bench passes unchanged.
- **structure.** The notice and request formats keep some bits at zero. They are listed under
  ``[[allow]]`` with that reason.
- **crossings.** The register port's flags, the reset state of each domain, the held request
  and read data, and the two reset ports are listed as synchroniser, qualified and reset
  crossings.
- **electrical.** Synthesis left eleven inputs wired straight into gates, and one tie cell
  drove 28 port buffers across the die. Setup repair during routing left BUFx2 drivers on
  SRAM write data with 38 fF of wire. Placement now buffers every port and splits ties, and
  ``repair_design`` runs with a margin after each repair step. The final stage fails on any
  slew or capacitance violator.
- **ir.** The M7 straps at a 21.6 um pitch put VSS only in the channels between the
  descriptor macros and VDD over them, and the last VSS M8 strap stood 16.5 um below the
  north edge. A new M7 offset (8.14 um) and an M8 pitch of 10.8 um give each macro column
  both rails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - After the fixes
   * - VSS drop, sign-off
     - 6.32%
     - 2.33% (sign-off's ir check on a build of the new grid)
   * - VDD drop, sign-off
     - 2.74%
     - 1.57%
   * - Slew violators, SS and FF, extracted
     - 29 and 4
     - 0 and 0 (flow)
   * - Inputs wired into logic
     - 11
     - 0
   * - Setup slack
     - +47.7 ps (sign-off)
     - +29.2 ps (flow)
   * - Hold slack
     - +2.8 ps (sign-off)
     - +6.4 ps (flow)
   * - Final cells
     - 113,415
     - 112,496

What was not checked after the fixes: the figures in the right-hand column come from the flow
and from a sign-off ``ir`` run on a scratch build of the same scripts, not from a whole sign-off
run on commit 6f1ee4f. Setup slack fell by about 11 ps with the extra repair; the worst paths
are inside the tracker. The final netlist stays over the plan's 110,000 cells.

=====================================
Scan hold buffers and the hold target
=====================================

Run 6 laid out the synthesized netlist of commit c01e375 (the RTL of run 5) with the flow of
commit 04686e3, to GDS, and was judged by ``signoff run --only slack`` and ``--only electrical``.
It decided two flow changes: the scan chains are walked again by clock group after the clock tree,
and the final extraction counts the via resistance.

Cause
=====

Run 5's final netlist had 112,528 cells against the plan's 110,000, with 8,719 hold buffers, 5,572
of them on paths that end only at a scan ``SI`` pin. The chains were stitched after the first
placement, before the tree existed, so 8,727 of the 15,136 shift paths stepped from one clock net
to another. We timed the clock tree stage's database at FF with the hold buffers taken out. Every
one of the 6,409 paths that stayed under one leaf had at least +13.7 ps. Of the cross-leaf paths,
2,238 fell below the 5 ps target and the worst was -20.3 ps::

    regport.fw_addr[14]     clock gate clockgate$_33   CLK at 174.7 ps   QN delay 29.1 ps
    regport.read_hold[35]   clock gate clockgate$_29   CLK at 215.3 ps   SI hold  8.6 ps

The 40 ps between the two gate groups outweighs the clock-to-output delay. The ``SI`` hold time
(6.7 to 8.6 ps) is not the cause.

Sign-off found hold 4.5 ps worse than the flow (+1.9 against +6.4 ps). With the same session and
constraints, swapping only the flow's SPEF for sign-off's moved the worst path from +6.38 to
+1.91 ps. The technology LEF gives the cut layers no resistance, so the flow's extraction left the
vias out, and the long clock nets arrived about 8 ps early at capture. Derates and uncertainty are
the same in both, since both read the same SDC.

Fix
===

- The clock tree stage walks each chain one clock net at a time, nearest flop first, and steps to
  a later clock group by at most 2 ps. Chains keep their flops, ports and lengths, and no chain
  ends on a synchronizer's first stage. Before hold repair, 13,446 of the 15,136 shift paths stay
  under one clock net and the worst is -8.3 ps. The chains grow from 34 to 55 mm of wire.
- The synchronizer rule counted repair buffers as logic levels, so placement's buffers could hide
  a crossing. Buffers and inverters now count as no level. The layout check was seen to fail on a
  chain that ended on ``regport.core_reset_sync.stage_first``.
- The final extraction sets the kit's via resistances, and hold repair on global routes aims at
  10 ps, the 5 ps kept at sign-off plus the gap between global-route estimates and sign-off.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (6f1ee4f)
     - Run 6 (flow of 04686e3)
   * - Final netlist cells
     - 112,528
     - 108,607
   * - Hold buffers, all
     - 8,719
     - 4,714
   * - ending only at SI
     - 5,572
     - 1,207
   * - ending at D
     - 2,627
     - 3,131
   * - ending at SRAM pins
     - 335
     - 323
   * - Sign-off setup at SS
     - +32.3 ps
     - +31.9 ps
   * - Sign-off hold at FF, func and shift
     - +1.9 and +1.9 ps
     - +6.7 and +6.7 ps
   * - Flow's final hold at FF
     - +6.4 ps
     - +9.3 ps
   * - Sign-off electrical
     - pass
     - pass, 13 of 13

The other added cells of run 6 are 9,686 buffers from timing-driven placement's repair, 1,219
clock tree buffers, 543 cells remapped by setup repair, 440 scan enable tree buffers, 682 port
buffers, 143 slew and load buffers, and 77 macro clock, scan-in and tie cells. The port, tree and
scan enable buffers are needed. Placement's buffers may be partly avoidable; that was not tried.

Open
====

- The flow's final hold still reads 2.6 ps above sign-off's. Sign-off's worst hold path is now an
  input port path (``reg_wdata[41]`` to ``regport.hold_wdata[41]``), and the flow's final report
  times the functional mode only.
- Hold buffers at ``D`` pins rose from 2,627 to 3,131; the cause was not traced.
- Run 6 was made on the netlist of c01e375. The layout of the final RTL has its own record.

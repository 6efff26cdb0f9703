==================================
Layout of the third review's RTL
==================================

Run 7 laid out the RTL of commit badd30e (TR-1 to TR-4 fixed) with the flow of commit bcf19d7, to
GDS, and was judged by ``signoff run --only slack,electrical,routing,ir``. It decided that the
outline stays frozen and that the tracker region is sized with room for buffers.

Outline
=======

The first layout of the new RTL, with the flow of 04686e3, sized the core from the cells at 66%
and gave a die of 270.432 x 180.360 um (48,775 um2), past the specification's outline goal of
46,700 um2. The floorplan now takes the core frozen at RTL freeze, 260.928 x 171.720 um (die
265.248 x 176.040 um, 46,694 um2), and the starting utilization follows the cells:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells and macros (um2)
     - Starting utilization
   * - RTL freeze, e4fbbdf
     - 12,697.9 + 17,014.3
     - 66.31%
   * - TR-1 to TR-4, badd30e
     - 13,939.9 + 17,014.3
     - 69.08%

Region
======

In that first layout the layout check failed::

    CHECK FAILED: 860 of 7279 tracker and issue registers lie outside region tracker_issue

591 of them were in the tag table (``issue.tag_entry``), placed up to 4.7 um west of the region's
edge. The region was filled at the design's mean density, and the buffers that placement adds among
its members pushed registers out. Filled to 90% of that density, the region starts at x = 110.4 um
and keeps 6,911 of the 7,279 registers inside; the check passes 9 of 9.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (RTL of c01e375)
     - Run 7 (RTL of badd30e)
   * - Synthesized cells
     - 92,345
     - 102,361
   * - Final netlist cells
     - 108,607
     - 129,081
   * - Placement buffers
     - 9,686
     - 17,634
   * - Hold buffers
     - 4,714
     - 6,752
   * - Clock tree buffers
     - 1,219
     - 1,915
   * - Cell area, macros aside (um2)
     - 15,531
     - 17,695
   * - Utilization after routing
     - 73%
     - 77.7%
   * - Placed worst slack (flow)
     - not kept
     - -43.3 ps, burst queue slot to ``tracker.checked``
   * - Routed setup and hold (flow)
     - +22.5 and +9.3 ps
     - +22.4 and +7.9 ps
   * - Sign-off setup at SS, hold at FF
     - +31.9 and +6.7 ps
     - +31.6 and +7.5 ps
   * - Static IR drop (estimate)
     - not run
     - 2.35%
   * - Router DRC
     - 0
     - 0

Sign-off passed slack (36 items), electrical (13), routing (6) and IR (2). The final-netlist
equivalence, the scan shift simulation and the reset check passed. ``make check-cell-budget``
failed: 129,081 cells against 110,000. Of the 20,474 cells more than run 6, 10,016 come from
synthesis and 7,948 are placement buffers; the new T2 check is placed 43 ps short, but which paths
took the added buffers was not traced. That miss stands in ``signoff/pending``.

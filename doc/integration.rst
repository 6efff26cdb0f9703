=============================
Doeskin-IPF integration notes
=============================

Doeskin-IPF sits in each core's front end between the branch predictor, L1I and L2, one copy per
core and 96 on the chip. It is one flat hard block of 265.248 x 176.040 um in ASAP7, with 32 SRAM
macros, 15,868 scan flops and its pins on the edges that face its neighbours. The outline was
frozen with the RTL, and the cells (13,747.2 um2) and macros (17,014.3 um2) fill 68.65% of its
core at the start of placement. The ports, formats and rules are in the interface specification.
These notes cover what the chip must provide around the block and what the hand-off contains.

The chip receives the 1.12 GHz block laid out by the whole flow from the RTL, which holds the tag
limit, the tracker's chained check, its share of check port 2 and its mend at a burst's last line.
Unless a figure says otherwise, it comes from that layout (``build/layout/7_eco``, "the routed
layout" below) or from sign-off run 36, the whole sign-off run on the checkout of commit a477708,
and ``make handoff`` builds the views below from it. Run 36 failed one check: one register clock
pin sees 65.5 ps of slew at TT against 60 ps (the README's open items), so this layout is not
signed off. Up to release 1.4.1 the tag limit was an ECO
on release 1.3's layout, whose files stay in the tree and run at commit 6d670b6
(``runs/eco-tag-limit.rst``).

Figures that rest on the SRAM macros' views are estimates, because the kit gives those macros a
typical Liberty view only. They are marked as such where they appear.

Pins
====

Signal pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east edges and on M5 on the
north and south edges. The abstract LEF gives every position, and the hand-off checks it against
the routed DEF pin by pin.

.. list-table:: Pins of the routed layout
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - Edge
     - Layer
     - Pins
     - Interface
     - Span along the edge (um)
   * - west
     - M4
     - 412
     - predictor (``pred_*``), L1I notices and hit reports (``l1i_*``)
     - y 47.952 to 128.112
   * - east
     - M4
     - 143
     - L2 requests, readies, credits and ``l2_idle``
     - y 48.096 to 127.920
   * - south
     - M5
     - 149
     - register port, ``reg_clk`` and ``reg_rst_n``
     - x 68.832 to 196.416
   * - north
     - M5
     - 35
     - ``clk``, ``rst_n``, ``scan_en``, 16 scan inputs and 16 scan outputs
     - x 7.824 to 257.376
   * - top
     - M9
     - 2
     - ``VDD`` and ``VSS``, 12 straps each
     - whole height

The east and west pins face the band between the north and south macro rows. The block routes
signals on M2 to M7 and its supply mesh on M5 to M9. The abstract obstructs all of M1 to M8 over
the whole outline, leaving a window of 0.1 um around each signal pin on its own layer, so the
chip routes no signal over the block and reaches each pin from outside the edge.

Clocks and port budgets
=======================

``clk`` runs at 1.12 GHz (892.857 ps) and ``reg_clk`` at 250 MHz (4 ns). The two are
asynchronous, and the only crossings are inside the register port, so the chip needs no phase
relation between them. In scan shift both clocks run at 100 MHz (10 ns). They stay asynchronous in
shift and no chain crosses a clock, so both can shift at the same time. The constraints carry
27 ps of setup and 8 ps of hold uncertainty on both clocks.

The port budgets count from the mean clock arrival at the block's registers. The chip balances its
tree so that its own registers see the clock when the block's registers do on average, and the
budgets then hold as written.

.. list-table:: Mean clock arrival at the registers, routed layout
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 319.2 ps
     - 237.5 ps
     - 192.1 ps
   * - ``reg_clk``
     - 182.9 ps
     - 133.9 ps
     - 106.0 ps

The timing models also give each clock pin its insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``). At SS these are 273.4 to 366.1 ps for ``clk`` and 143.7 to 157.8 ps for
``reg_clk``, rising, at zero input slew.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 14 56

   * - Interface
     - Clock
     - What the chip provides
   * - ``pred_*`` in
     - ``clk``
     - data at the pin within 360 ps of the clock
   * - ``l1i_hit_*`` in
     - ``clk``
     - data at the pin within 400 ps of the clock
   * - ``l1i_req_*`` out
     - ``clk``
     - 400 ps from the pin to the capturing register, setup included
   * - ``l2_req_ready``, ``l2_credit_*``, ``l2_idle`` in
     - ``clk``
     - data at the pin within 490 ps of the clock
   * - ``l2_req_valid``, ``l2_req_data`` out
     - ``clk``
     - 490 ps from the pin to the capturing register, setup included
   * - ``reg_*`` in and out
     - ``reg_clk``
     - 1.8 ns each way
   * - scan ports in functional mode
     - own clock
     - 0.45 ns each way
   * - every port in shift mode
     - own clock
     - 4.0 ns each way

Every input has a hold budget of 0 ps after the clock. ``rst_n`` is bounded to one ``clk``
period (833.333 ps in the 1.2 GHz part) from its 450 ps input delay to the capturing edge, clock
latencies counted, so that the reset and cycle 0 fall on the ``clk`` edges that the interface
specification gives. ``reg_rst_n`` is bounded to one ``reg_clk`` period. Both are bounded to 10 ns
in shift and have no hold check.

Drive and load
==============

Every input must be driven at least as strongly as a ``BUFx2_ASAP7_75t_L``, and every output sees
at most 10 fF. The block buffers each port right behind its pin, so a typical input presents about
0.8 fF and ``clk`` 5.3 fF at SS. The register port, ``reg_clk`` and the scan inputs present more,
up to 11.1 fF (``scan_in[12]`` and ``reg_clk``). ``l2_req_ready`` acts in its own cycle inside the block, so it has the
shortest path inside and must arrive within its budget at every corner.

The timing models are written without the driving cell, because the model would otherwise count it
into every arc. The chip's own drivers then take its place.

Resets and ``l2_idle``
======================

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and may be asserted in any order, alone
or together, at any time. Each must stay low for at least 32 ns. The block synchronizes each in
its own domain, and the chip needs no reset sequencing between the two clocks. After ``rst_n``
rises the block takes inputs from the fourth ``clk`` edge, and may ignore any input sampled before
it.

A core reset may come while L2 holds requests from the block. The block also keeps running for up
to three cycles after ``rst_n`` falls, so L2 can accept a few more requests that the reset then
forgets. After the reset the block grants nothing and discards credit returns until it samples
``l2_idle`` high, and then starts with all 16 tags free. L2 must therefore raise ``l2_idle`` only
when it holds no request from the block and has no credit return left to send for one, including
the requests it accepted as the reset began. ``l2_idle`` must fall in the cycle after L2 accepts a
request from the block and stay low until that request's credit has been returned. An L2 that is
reset together with the block may raise it as soon as it is out of reset.

``l2_idle`` must not be tied high. The block would then start with 16 free tags while L2 still
holds old requests, and L2 could receive more requests than its 16 miss-status entries.

L2 tag protocol
===============

The block owns 16 miss-status entries of L2, and each one is a tag (0 to 15). The tag goes out in
bits [3:0] of every request. L2 returns it exactly once, after it has accepted the request, on
``l2_credit_return[i]`` with ``l2_credit_tag[4i+3:4i]``. Two returns can come in one cycle, with
distinct tags, and L2 may return tags in any order. A return for a tag that the block holds free
sets STATUS[0], which firmware can read as a sign of a fault between the block and L2.

L2 can also stall a channel with ``l2_req_ready`` low. The block then holds the request and its tag
and sends on the other channel.

The block can send two requests a cycle. To sustain that rate, L2 must keep both readies high and
return each credit within about five cycles of accepting the request, because 16 tags at two a
cycle come round every eight cycles and a returned tag is granted again two cycles after its
return at the earliest. A slower L2 limits the rate to 16 requests per round trip of a tag.

Tag limit
=========

From release 1.4, firmware can bound the L2 miss-status entries that prefetch holds, so that demand
misses keep the rest. CONTROL[12:8] is TAG_LIMIT, 16 after a core reset (no limit beyond the 16
tags), and a CONTROL write changes it only with bit 15 set; a write with bit 15 at 0, such as
release 1.3's write of 1, sets enable alone and keeps the limit. A new limit binds before the
first ``clk`` cycle that begins after the rise of ``reg_ack``. A lower limit takes no tag back:
prefetch grants wait until L2 returns enough tags. At a limit L, with L2 returning each credit r
cycles after it accepts the request, prefetch sends about L / (r + 3) requests a cycle, up to 2
(1.14 at L = 8 and r = 4). STATUS[15:8] still counts the free tags of all 16. The interface
specification gives the rules ("The tag limit").

L1I and register port
=====================

L1I must take up to two notices a cycle, because ``l1i_req_valid`` has no ready. When a prefetched
line hits, L1I sends back the descriptor pointer from bits [57:48] of its notice on
``l1i_hit_id``, up to two reports a cycle.

The firmware side of the register port must keep the four-phase handshake, hold address and data
stable until ``reg_ack`` rises, and start one access at a time. An acknowledge normally comes
within a few ``reg_clk`` cycles, and 200 ``reg_clk`` cycles is the limit that the interface
specification sets. A request raised during either reset is served once both are over. The
trigger table is unknown after power-up, so firmware must write every record before it enables
lookups. The memory map (``doc/memory_map.rst``) gives the register addresses that each macro
holds.

Power
=====

The supply pins are the block's M9 straps. The chip's M9 grid must land on them, or its pads and
bumps must feed them from above.

.. list-table:: Supply grid of the routed layout
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps, also across the macros
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 21.6
     - straps, one of each net over every descriptor macro column
   * - M8
     - 1.6
     - 10.8
     - straps, no signals
   * - M9
     - 1.6
     - 21.6
     - supply pins, VDD and VSS alternating every 10.8 um

The 12 ``VDD`` straps stand at x = 20.16 + 21.6k um and the 12 ``VSS`` straps at x = 9.36 + 21.6k
um (k = 0 to 11, left edges), each from y = 2.151 to 173.889 um.

The static IR drop budget is 3% per rail. Sign-off analyses the drop at the typical corner, where
3% of 0.7 V is 21 mV. The block is one level and keeps the whole budget from its M9 pins down, so
any drop in the chip's grid above those pins must be covered at the chip level. Sign-off run 36
measured 2.41% (16.8 mV) on VSS, at a descriptor macro in the north-east corner, and 1.62%
(11.4 mV) on VDD, at a trigger macro on the west edge, with both rails fed over every M9 strap.
The figures are estimates, because the macros' share of the power comes from their typical-only
views and the specification's estimate. The flow's own analysis at its final stage, before
the ECO stage adds its 539 hold buffers, takes its own power estimate of 284 mW and the SS supply of
0.63 V, and gives 21.0 mV (3.33%) on VDD and 20.0 mV (3.18%) on VSS. It is over 3% on both rails:
its power is the flow's estimate, not the workload's, and it is not the analysis that the budget
is judged by, but a chip whose own activity comes near that estimate should plan for it.

Sign-off run 36 puts the block at 196.9 mW over the steady window of the workload (TAG_LIMIT at
16), 157.4 mW of it in the macros. The specification's own estimate is 54.4 mW for the macros
(2.0 mW per trigger and 1.4 mW per descriptor macro) and about 30 mW for the logic. Sign-off adds
that macro estimate to the power that the macros' typical-only views give, so the macro figure is
an estimate. Until a characterized SRAM view exists, the chip should plan its grid for 196.9 mW at
the typical corner, about 281 mA at 0.7 V.

Scan
====

The block has full scan in 16 chains of ``SDFH`` flops (15,752 ``SDFHx1_ASAP7_75t_L``, and 103
``x2`` and 13 ``x3`` where the flow sized them up), each of which shifts from SI to its inverting
output QN. ``scan_en`` must be 0 in functional mode, which the functional constraints assume, and
1 for shift. It also drives the test enable of every clock
gate, so all gated clocks run during shift. The block buffers ``scan_en`` internally, and the chip
drives one pin.

.. list-table:: Scan chains of the routed layout
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length (flops)
   * - 0, 2, 4, 6, 8, 10 and 12
     - ``clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,047 each
   * - 1, 3, 5, 7, 9, 11, 13 and 14
     - ``clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,048 each
   * - 15
     - ``reg_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 154

The chains are walked again by clock group after the clock tree is built, and the chain list comes
with the layout (``scan_chains.tsv`` in the layout folder). A full load takes 1,048 shift cycles,
10.48 us at the shift clock.

The 1.2 GHz part
================

A faster product takes the block as a part of its own at 1.2 GHz: the same RTL, laid out anew by
the same flow at a clock period of 833.333 ps at SS (``runs/speed-1200mhz.rst``). The chip's
floorplan takes either part without change: the outline, the pins with their layers, edges and
order, the supply straps, the 32 macros and the memory map are the same, and the hand-off's pin
comparison and ``make check-memory-map`` pass on the part against the same references. The
register port keeps ``reg_clk`` at 4 ns, and every port budget and the uncertainty are the same in
ns, so the constraints differ only in the period of ``clk`` and in the bounds of one ``clk`` period
(the crossing from ``reg_clk`` and ``rst_n``). The clock trees differ, so the chip balances its
trees to the part's own mean arrivals, given below and in the header of the part's hand-off SDC.

.. list-table:: What differs between the parts
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.12 GHz block
     - 1.2 GHz part
   * - ``clk`` period at SS
     - 892.857 ps
     - 833.333 ps
   * - setup at SS, hold at FF, both modes
     - +24.93 ps, +11.28 ps (run 36)
     - +31.25 ps, +10.50 ps (run 35)
   * - final cells (macros aside), SLVT share
     - 124,005, 22.3%
     - 129,674, 24.6%
   * - power at the workload (estimate)
     - 196.9 mW (run 36)
     - 211.5 mW (run 35)
   * - static IR drop (estimate)
     - 2.41% VSS, 1.62% VDD (run 36)
     - 2.56% VSS, 1.74% VDD (run 35)
   * - mean clock arrival at the registers, SS
     - ``clk`` 319.2 ps, ``reg_clk`` 182.9 ps
     - ``clk`` 299.9 ps, ``reg_clk`` 276.6 ps

A tracker entry retires 961 to 1,024 ``clk`` cycles after it is written (specification, "Tracker"),
which is 0.80 to 0.85 us on the 1.2 GHz part against 0.86 to 0.91 us on the block. An L2
that holds every credit for longer than that loses the bursts still waiting in the tracker on
either part, and sooner on the faster one. The bench's hot loop cases hold the credits while
firmware reads the counters over the register port, which takes 924 ``clk`` cycles at 1.12 GHz and
984 at 1.2 GHz, so they pass on the block and fail on the part (``make part-1200mhz-bench``).

``make handoff`` builds the part's views in ``build/1200mhz/handoff/``, beside the block's, by the
same rules and read-backs as described below. With them the open timer reads +30.58 ps of setup at
SS and +10.50 ps of hold at FF, the models differ from the part's own port timing by 33.80 ps at most
(limit 40), and the pins and KLayout checks pass.

Hand-off
========

``make handoff`` builds the views into ``build/handoff/`` from the routed layout, and runs the
layout first where it is out of date. Nothing of it is committed but the memory map.

.. list-table:: Contents of ``build/handoff/``
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``doeskin_ipf.gds``
     - the block with the kit's cells merged, the same file that sign-off's DRC and LVS judge. The
       SRAM macros are abstracts, because the kit has no GDS for them.
   * - ``doeskin_ipf.lef``
     - abstract: outline, signal pins on their layer and edge as placed, M9 supply pins,
       obstructions on M1 to M8 with the pin windows open
   * - ``doeskin_ipf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one session a corner, from the routed database with its extracted
       parasitics
   * - ``doeskin_ipf.v``
     - final netlist with scan, physical-only cells removed
   * - ``doeskin_ipf.slow.spef``, ``.fast.spef``
     - parasitics for the slow and fast corners
   * - ``doeskin_ipf_func.sdc``, ``_shift.sdc``
     - constraints of each mode, standalone
   * - ``memory_map.rst``
     - each macro instance with its table, bank, way or half, bit slice, contents and placement
   * - ``pins.rpt``, ``liberty.rpt``, ``klayout.rpt``, ``contents.txt``
     - the checks below, and sizes and checksums of the views

Notes on the views:

- The kit has one RC corner (one set of extraction rules), so the slow and fast SPEF are the same
  extraction of the routed layout, written once and named for each corner. It is made by the open
  extractor from the final DEF, as sign-off makes its own, and not copied from the router's
  extraction, which the layout stages use for repair. The technology LEF gives the vias no
  resistance, so the kit's values are set for extraction, as sign-off sets them.
- The constraints in ``constraints/`` take the mean clock arrival from a helper of the sign-off
  set-up, which the chip's tools do not have. The hand-off SDC names instead, for each clock, the
  register clock pin whose arrival lies nearest the mean at SS, TT and FF together
  (``-reference_pin``), and lists the means and that pin's arrival in its header. In the routed
  layout these pins are ``tracker.age[11][0]$_DFFE_PP_/CLK`` for ``clk`` and
  ``regport.reg_rdata[34]$_SDFFE_PP0P_/CLK`` for ``reg_clk``, and each differs from the mean by
  at most 0.1 ps for ``clk`` and 0.5 ps for ``reg_clk``. The SDC serves timing of the block
  with its netlist. At the chip level, where the block is a cell of the timing model, the budgets
  count from the mean arrivals in the table above.
- The timing models come from the functional constraints. They hold setup and hold of every input
  against ``clk`` or ``reg_clk``, clock to output of every output, the clock pins with their
  insertion delay and minimum period, and the die's area (46,694.258 um2). The clock uncertainty
  is left to the chip's constraints. Figures of paths through the SRAM macros are estimates, as
  the comment of each file says. No port's worst path runs through a macro in the routed layout.
- The memory map is generated by ``scripts/memory_map.py`` from the routed netlist and DEF. The
  committed copy ``doc/memory_map.rst`` is checked against a fresh one by ``make
  check-memory-map``, which ``make handoff`` runs. After a layout change that moves a macro,
  ``make memory-map`` rewrites it.

Every view is read back in the target, so a view that can't be read fails the build:

- The open static timer reads the netlist with the kit's cells, the SPEF of the corner, the
  standalone SDC and the timing model, at slow with the functional SDC, at fast with the functional
  SDC, and at slow with the shift SDC. A message other than the kit's known Liberty warnings fails
  it. In shift mode the open timer passes no clock through a clock gate whose test enable is high,
  so the registers behind the gates stay untimed there (16,482 endpoints in the routed layout) and
  the read-back only counts them. Sign-off times them, and in run 36 finds a worst hold slack of
  +11.28 ps at FF and a worst setup slack of +5.43 ns at SS in shift mode.
- KLayout reads the GDS (one top cell, all 32 macros placed) and the abstract LEF (the macro, its
  pins, and obstructions that overlap no pin).
- The LEF's pins are compared with the routed DEF's by name, layer, edge and position, and the
  outline with the die.
- Each corner's model is compared with the block's own timing at the ports, in the same session
  and with the same constraints. The build fails if a figure is missing or if any differs by more
  than 40 ps.
- ``make test-handoff-checks-fail`` moves the ``clk`` pin in a copy of the abstract and sets the
  SS model against the FF port timing, and passes only if the pin comparison, the KLayout check
  and the model comparison refuse them. ``make test-check-memory-map-fails`` does the same for the
  memory map check with a macro given the wrong way.

.. list-table:: Largest difference between model and block timing at the ports, routed layout
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - SS
     - 0.01 ps
     - 0.01 ps
     - -32.85 ps (``scan_out[15]``)
     - +32.78 ps (``scan_out[15]``)
   * - TT
     - 0.01 ps
     - 0.01 ps
     - -24.55 ps (``scan_out[15]``)
     - +23.96 ps (``scan_out[15]``)
   * - FF
     - 0.01 ps
     - 0.01 ps
     - -19.09 ps (``scan_out[15]``)
     - +18.67 ps (``l1i_req_data[16]``)

Setup and hold agree with the block's own timing. The clock-to-output arcs are about 5% short of
the late and 5% over the early arrival, which is the constraints' timing derate (1.05 late, 0.95
early). The model carries the derate on its checks but not on these arcs, so the chip must apply
its own derate to them, as it does to its own cells.

With the hand-off files of the routed layout, the open timer reads a worst setup slack of
+24.54 ps at SS and a worst hold slack of +11.09 ps at FF in functional mode, and sign-off run 36
gives +24.93 and +11.28 ps. The setup figures differ because the input delays refer to different
pins: sign-off takes the register clock pin nearest the mean at SS alone, and the hand-off SDC the
pin nearest the mean at every corner (``tracker.entry[3].static_q[111]$_DFF_P_/CLK``).
Up to release 1.2 the hand-off SPEF was a copy of the router's own extraction, and the read-back
then gave 9.1 ps less setup slack than sign-off. The two extractions use the same rules file and
via resistances, but the router's extractor reads about 8% more wire capacitance on the same DEF
(more of it to ground, less as coupling), which makes every stage 0.3 to 1 ps slower. The flow's
own timing of the routed layout still uses the router's extraction and gives +27.09 and +11.20 ps.

Each read-back finds 115 drivers without parasitics. Every one of them is a carry (``CON``) or sum
(``SN``) output of a full adder cell (``FAx1``) that drives no other pin.

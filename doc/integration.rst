=============================
Doeskin-IPF integration notes
=============================

Doeskin-IPF sits in each core's front end between the branch predictor, L1I and L2, one copy per
core and 96 on the chip. It is one flat hard block of about 261 x 174 um with its pins on the edges
that face its neighbours. The ports, formats and rules are in the interface specification, and
these notes cover what the chip must provide around them.

Pins and placement
==================

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
   * - west
     - predictor, L1I notices and hit reports
     - 412
     - M4
   * - east
     - L2 requests, credits and ``l2_idle``
     - 143
     - M4
   * - south
     - register port with ``reg_clk`` and ``reg_rst_n``
     - 149
     - M5
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, scan chains
     - 35
     - M5

Each interface's pins are spread over its share of its edge, and the abstract LEF gives their
positions. The east and west pins face the band between the macro rows. The block routes signals
on M1 to M7 and uses M8 and M9 for its power mesh, so the chip routes no signals over it.

Clocks
======

``clk`` runs at 1.12 GHz and ``reg_clk`` at 250 MHz. The two are asynchronous, and the only
crossings are inside the register port, so the chip needs no phase relation between them. In scan
shift both clocks run at 100 MHz (10 ns). They stay asynchronous in shift, and no chain crosses a
clock, so both can shift at the same time.

The port budgets count from the mean clock arrival at the block's registers. The Liberty views give
the insertion delay of each clock pin, and the chip balances its tree against it.

Budgets and drive
=================

.. list-table::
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

Every input must be driven at least as strongly as a ``BUFx2_ASAP7_75t_L``, and every output sees
at most 10 fF. ``l2_req_ready`` acts in its own cycle inside the block, so it has the shortest
path inside and must arrive within its budget at every corner.

Resets and L2
=============

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and may be asserted in any order, alone
or together, at any time. Each must stay low for at least 32 ns. The block synchronizes each in
its own domain, and the chip needs no reset sequencing between the two clocks. After ``rst_n``
rises the block takes inputs from the fourth ``clk`` edge, and may ignore any input sampled
before it.

A core reset may come while L2 holds requests from the block. The block also keeps running for
up to three cycles after ``rst_n`` falls, so L2 can accept a few more requests that the reset then
forgets. After the reset the block grants nothing and discards credit returns until it samples
``l2_idle`` high, and then starts with all 16 tags free. L2 must therefore raise ``l2_idle`` only
when it holds no request from the block and has no credit return left to send for one, including
the requests it accepted as the reset began. ``l2_idle`` must fall in the cycle after L2 accepts a
request from the block and stay low until that request's credit has been returned. An L2 that is
reset together with the block may raise it as soon as it is out of reset.

``l2_idle`` must not be tied high. The block would then start with 16 free tags while L2 still
holds old requests, and L2 could receive more requests than its 16 miss-status entries.

Credits
=======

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

L1I
===

L1I must take up to two notices a cycle, because ``l1i_req_valid`` has no ready. When a prefetched
line hits, L1I sends back the descriptor pointer from bits [57:48] of its notice on
``l1i_hit_id``, up to two reports a cycle.

Register port
=============

The firmware side must keep the four-phase handshake, hold address and data stable until
``reg_ack`` rises, and start one access at a time. An acknowledge normally comes within a few
``reg_clk`` cycles, and 200 ``reg_clk`` cycles is the limit that the interface specification sets.
A request raised during either reset is served once both are over. The trigger table is unknown
after power-up, so firmware must write every record before it enables lookups.

Scan
====

The block has full scan in 16 chains. Chains 0 to 14 are on ``clk`` and use ``scan_in[14:0]`` and
``scan_out[14:0]``, and chain 15 is on ``reg_clk`` and uses ``scan_in[15]`` and ``scan_out[15]``.
The chain lengths come with the stitched netlist. ``scan_en`` must be 0 in functional mode, which
the block's constraints assume, and 1 for shift. It also drives the test enable of every clock
gate, so all gated clocks run during shift. The block buffers ``scan_en`` internally, and the chip
drives one pin.

Power
=====

The supply pins are the M9 straps of the block's M8 and M9 mesh (VDD and VSS), and the chip's grid
connects to them. The block draws about 84 mW at the workload (54.4 mW in the macros and about
30 mW in the logic), about 134 mA at 0.63 V. Both figures are estimates. The block is one level and
uses the whole static IR drop budget of 3% per rail from its M9 pins down, so any drop in the
chip's grid above those pins must be covered at the chip level.

Hand-off
========

The block is delivered as GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist, SPEF,
constraints for each mode, and a memory map that gives each macro instance its table, bank, way or
half, and bit slice.

=========================
Doeskin-IPF specification
=========================

Doeskin-IPF is the software-hinted instruction prefetch unit of a server CPU front end.
Firmware loads trigger records keyed by branch site (virtual address and ASID), and each record
points to a burst descriptor of up to eight code regions. When the branch predictor reports a
site that hits a trigger, the block expands the descriptor into 64-byte line addresses and sends
them to L2 as prefetch requests. The most useful bursts go first, within the L2 miss-status
credits. L1I prefetch-hit reports raise the usefulness of the descriptor that caused the
prefetch.

We close the block on ASAP7 at 1.12 GHz (SS, 0.63 V, 100 C) with the current SRAM release. That
release withdraws the 256x128 macro, so the trigger table is rebanked onto sixteen
``fakeram_256x64`` and the descriptor table onto sixteen ``fakeram7_128x64``, at unchanged
latency. The chip carries 96 copies of the block, and area is a first-order cost.

The block is one flat level named ``doeskin_ipf``. It synthesizes to 92,862 cells, and sign-off
fits about 110,000 in one ASAP7 level, so we keep the RTL hierarchical and the layout flat with
placement regions. There is no hardened partition.

Units
=====

The block requirements name five units: the lookup stage, the trigger and descriptor tables, the
burst tracker, the issue stage and the feedback path. A register port on its own clock loads the
tables and reads the counters. Ports, formats, the register map and the behaviour at the ports are
given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Module
     - Unit
     - Contents
   * - ``doeskin_ipf``
     - top
     - wiring and parameters
   * - ``ipf_lookup``
     - lookup
     - lane input registers, site hash, rotating lane priority and bank conflict drop, request
       crossbar (4 lanes to 8 banks), response crossbar (8 banks to 4 lanes)
   * - ``ipf_trigger_bank`` (8 copies)
     - trigger table
     - the two way macros of one bank, the way compare, the bank result register
   * - ``ipf_desc_table``
     - descriptor table
     - bank select, rotating lane priority and conflict drop, 8 banks of two half macros, 8:1
       bank mux
   * - ``ipf_burst_queue``
     - tracker
     - burst queue and T1 slot selection
   * - ``ipf_tracker``
     - tracker
     - ``TRACKER_ENTRIES`` entries in flops, duplicate filter, allocation and T3 replacement, region
       expansion, line check, age retirement, precedence matrix
   * - ``ipf_issue``
     - issue
     - one-cycle two-entry pick, tag table and in-flight compare, two L2 channels with skid
       registers, wait for L2 after reset, L1I notice pipeline
   * - ``ipf_feedback``
     - feedback
     - 1,024 usefulness counters in flops, two hit reports a cycle, decay, class reads for new
       bursts
   * - ``ipf_regport``
     - register port
     - ``reg_clk`` front end, four-phase crossing into ``clk``, table and counter access
       sequencer, control, status and statistic counters
   * - ``ipf_sram_256x64``, ``ipf_sram_128x64``
     -
     - SRAM wrappers, the only modules that name a kit macro
   * - ``ipf_clock_gate``, ``ipf_sync``
     -
     - clock gate wrapper and two-flop synchronizer

Every functional input is captured in a flop before any logic, and every output comes straight
from a flop, so no path runs combinationally from an input to an output. Two inputs are the
exception. ``l2_req_ready`` goes straight into the next-state logic of the L2 channel registers,
because a registered ready would repeat an accepted request. ``scan_en`` drives the scan
multiplexers and the clock gates' test enables.

Sizing
======

The number of tracker entries sets the size of the block. ``TRACKER_ENTRIES`` was 40 planned and
16 to 48 accepted. It is a parameter of ``doeskin_ipf`` and is not overridden from outside. After
the first synthesis we set it to the value whose cell count comes nearest 85,000. The block
requirements allow a value below 16 if even that range gives more cells than sign-off fits.

The first synthesis gave 142,150 cells (22,485 registers) at the planned 40 entries, and 92,862
cells (15,124 registers, 12,711 um2 of cells) at 16. ``TRACKER_ENTRIES`` is therefore 16, the
accepted value nearest the 85,000 estimate, and it fits under the 110,000 of sign-off. A tracker
entry costs about 1,900 cells, and the 1,024 usefulness counters about 33,000. The 85,000 cells of
the block requirements stay an estimate, and the specification's limits bound the synthesized
count at twice that, since synthesis settings alone move it by about half. The planned size is
therefore 16 entries, about 92,500 synthesized cells at the outline freeze. The third review's
fixes (TR-1 to TR-4 in the design review) bring it to 102,361 cells with 15,848 registers, and
97,607 at high synthesis effort.

Pipeline
========

A site presented in cycle 0 has its first L2 request on ``l2_req_*`` in cycle 9 when nothing
contends, as the interface specification defines it (Latency). The bound leaves no spare cycle, so
the wider descriptor bank mux must fit in the descriptor read cycle.

.. list-table::
   :header-rows: 1
   :widths: 7 8 45 40

   * - Cycle
     - Stage
     - Work
     - Register at the end of the cycle
   * - 0
     - port
     - site on ``pred_*``
     - lane input register, at the west end of the band
   * - 1
     - L1
     - CONTROL.enable, hash to bank (3 bits) and set (8 bits), rotating lane priority per bank,
       request crossbar
     - trigger SRAM input register, inside the macros
   * - 2
     - L2
     - trigger SRAM read of both ways, ASID and VA compare in the bank
     - bank result register (hit, way, pointer), beside the bank
   * - 3
     - L3
     - response crossbar back to the lanes
     - lane hit and 10-bit descriptor pointer
   * - 4
     - D1
     - descriptor bank select (pointer bits 2:0), rotating lane priority
     - descriptor SRAM input register, inside the macros
   * - 5
     - D2
     - descriptor SRAM read of both halves, 8:1 bank mux
     - burst register (pointer, ASID, site line, descriptor) into the tracker
   * - 6
     - T1
     - burst queue, selection of up to two bursts in T1 order
     - T2 slot registers
   * - 7
     - T2
     - duplicate filter, usefulness read, first line and its check, free-entry allocation and entry
       write
     - entry flops, eligible bit, precedence row
   * - 8
     - T3
     - only for a burst that found no free entry at T2, free entry or victim and entry write
     - entry flops
   * - 8
     - I1
     - pick of up to two entries, tag and channel gates
     - L2 channel output register, tag table
   * - 9
     - port
     - ``l2_req_valid`` high
     -

The SRAM's own input register is the stage register at the end of cycles 1 and 4. No flop stands
between the L1 or D1 logic and a macro's address, enable or write-enable pin, because such a flop
would add a cycle at each table and move the first request to cycle 11. Each pin channel holds only
the last crossbar mux and the hold buffers. Firmware write data is not on the lookup path, so it
comes straight from the register port's registers.

The way compare sits in the bank, next to its two macros. The response crossbar then carries hit,
way and pointer (about 12 bits a lane) and not a 128-bit row. The request crossbar carries the set
index in cycle 1 and the compare tag in cycle 2, when the compare needs it.

T1 only selects the bursts. The counter read, the class compare and the victim choice would not
fit in the same cycle as the queue select, so T2 reads the counters and allocates, and the victim
choice waits for T3. T2 writes an entry in the cycle it chooses it, so no entry is reserved
between stages.

Lane priority at L1 and D1 changes every cycle. It follows a 16-bit linear feedback shift register
and not a 2-bit counter, because with a counter a site that conflicts in a fetch group repeating
every two or four cycles meets the same priority on every iteration and is never looked up. A lookup that loses its trigger
bank, and a hit that loses its descriptor bank, are dropped and counted. Nothing stalls the
predictor interface, which has no ready.

Tracker
=======

The tracker keeps ``TRACKER_ENTRIES`` entries in flops, because every entry is compared and ranked
in every cycle. An entry holds the burst's pointer, ASID, site line and descriptor, a copy of its
usefulness counter, its age, the position of its next line and that line itself, which we call the
pending line.

Up to four bursts reach T1 in one cycle and T1 takes at most two. The others wait in a burst queue
of ``BURST_QUEUE_DEPTH`` entries, which is bypassed when it is empty. Queued bursts go first, oldest
first, and the new bursts follow in the lane order of their D1 cycle, starting at the lane that had
D1 priority. The queue is judged full after T1 has taken its bursts, and the youngest bursts that
find it full are dropped and counted. The depth must be a power of two.

In D2 each burst's pointer is compared with the live entries, and a match is dropped as a
duplicate before it takes a place at T1 or in the queue, so a hot loop of live bursts cannot fill
them. The pointer is known from the trigger read, and the compare runs beside the descriptor read.
At T2 a burst whose pointer matches a live entry, a burst waiting in T3, or the first burst of the
same cycle when that one has a line is dropped as a duplicate as well, which catches the bursts that reached the queue
before their twin was written. The check is on the pointer alone, so one descriptor fired
from two sites counts as a duplicate. A burst whose descriptor has no line uses its place at T1 and
is dropped at T2 without a count. The others take free entries, the first burst of the cycle the
lowest free entry and the second the highest, and are written at the end of T2.

A burst that finds no free entry at T2 goes on to T3 in cycle 8. There it takes an entry that has
become free, or replaces the oldest entry of a lower usefulness class, or is dropped if no entry is
lower. The class is the upper two bits of the 4-bit counter, and a new burst takes its class from
the counter read at T2.

- Entries written in the previous cycle are not victims, because the age order learns of a write
  one cycle late.
- When both bursts in T3 want the same victim, the second takes the next oldest entry of its own
  lower set.
- While T3 holds bursts, T2 passes its own bursts on to T3, even when entries are free, so at most
  two entries are written a cycle.

T2 and T3 decide on the entries as they stand at the start of their cycle. An entry that frees
itself, retires or is replaced in that cycle still counts as live for the duplicate check and is
not free, and a burst that found no free entry at T2 can take it at T3.

Regions are expanded in order 0 to 7, and lines in ascending order within a region. An entry frees
itself once all its lines are granted or skipped. An entry retires with lines left at its
sixteenth age tick. Entry i ticks every 64 cycles, in the cycle in which a free-running 6-bit timer
equals i, so an entry retires 961 to 1,024 cycles after it is written and at most one entry
retires in a cycle. The stagger needs ``TRACKER_ENTRIES`` of 64 or fewer.

Issue
=====

The pick completes in one cycle. It grants up to two entries per cycle, one line each and to
distinct entries, the most useful first (higher class, then older). Each entry keeps a registered
eligible bit, and a registered pairwise precedence matrix orders the entries (class first, then
age). The matrix is computed from the classes of the next cycle, so it does not lag the usefulness
changes. The pick is then an AND reduction over each row of the matrix and a one-hot line mux.
Grants never exceed min(2, free tags, free channels, eligible entries).

An entry is eligible once its pending line has passed the line check below. Each entry also
keeps its next line with that line's region and count, so one adder gives the line after next.
Once the pending line has passed, the next line is checked ahead while the entry waits. A grant
sends the line after next straight from the pick to a check port, so stage 2 compares it in the
following cycle and an entry can be granted in every cycle while credits are scarce. We chose this
over a credit reservation rule, because it adds no logic to the pick itself, only a second
AND-OR mux beside the channel line mux on the grant lines, and it keeps credits in use. The first
line of a region is not checked ahead, because it may repeat the pending line and would then wait
on its own entry, so an entry waits two cycles at each region boundary.

A grant whose next line has not passed (the first grant of an entry that was eligible straight from
T2, the last line of a region, or a next line that port 2 has not reached yet) sends the new
pending line to the check port instead. In the following cycle, while stage 2 compares that line,
port 2 takes the entry's new next line ahead of the waiting entries, and keeps it only if the
pending line passes. The entry is then granted again two cycles after that grant and in every
cycle after. Such a chained check is asked for only when the entry will have a next line in the
same region, so not at the last line of a region or of the burst, and not for an entry that T3
replaces in the cycle of the grant. The pick of the grant cycle knows this from the entry's next
line and its count. When both grants of a cycle ask for port 2, the first grant's entry takes it.
A chained check does not take port 2 in the cycle after another chained check took it while an
entry waited; that cycle serves a waiting entry (Line check). An entry that does not get port 2
has its next line checked as a waiting entry, and until then each grant of it waits two cycles
once more.

A burst placed at T2 has its first line compared there with the lines in flight, the checked
lines, the lines in stage 2 and the first line of the other slot when that burst is placed. A burst
of the other slot that is dropped as a duplicate or has no line holds nothing. An entry that matches nothing is eligible in the
cycle after T2, and T2 sets its precedence row at once as the youngest entry with the class read
at T2. Its class arrives late from the counter read, so every entry first forms "my class is at
least c" for each c and the new class only selects among them. Every other new entry waits for a
check port, so the first request of its site is in cycle 12 at the earliest.

Each L2 channel has an output register and a skid register. A channel is free for a grant when it
held at most one request at the start of the cycle, so a channel whose ready stays low keeps every
request it took and its tag. The first grant of a cycle goes to channel 0 if it is free, and the
second grant to the other channel.

L2 has ``L2_CREDITS`` miss-status entries and each carries a tag. A grant takes the lowest free tag
and writes its ASID and line into that tag's slot in the tag table. The tag leaves in the request,
and L2 sends it back with the credit, which frees the slot. The free tags are the credits. A
return for a tag that is already free sets a sticky status bit and changes nothing else.

A line is in flight from its grant until its tag return is registered. A return on the port in
cycle n frees the tag at the end of cycle n + 1, so the tag can be granted again from cycle n + 2.
Because the tags name exactly the lines that L2 still holds, a line that has completed can be
fetched again, and a line on a long miss stays filtered whatever the completion order.

Line check
----------

No two entries issue the same line, and no line is requested while it is in flight. Each pending
line, and each next line checked ahead, is checked before its entry may send it. Stage 2 compares
the line with:

- the lines in flight, which are the valid tag slots and the grants of the previous cycle (the tag
  table learns a granted line one cycle late), on ASID and line address,
- the checked lines, which are the pending lines of the eligible entries and the next lines that
  passed ahead,
- the lines on lower check ports in the same cycle.

A line in flight is skipped without spending a credit, and the entry's next line takes its place.
A match with a checked line or a lower port only means that the line is not yet in flight, so the
entry waits instead. It sits out until an entry is granted, freed or written, and is then checked
again, so it skips the line once the holder has sent it, or sends it itself if the holder was
replaced or retired. Waits compare a 24-bit key (ASID bits 3:0 and line bits 19:0) instead of all
58 bits. Equal lines always have equal keys, so a false match only delays a line, and the exact
in-flight compare still decides every skip. The key saves about 7,000 cells of comparators.

A line that passes is not compared again. The compare with the checked lines also covers the
grants of the same cycle, because a granted line is a checked line at the start of that cycle, so
no compare follows the pick.

There are three check ports. Ports 0 and 1 take the lines of the two grants of the previous cycle,
the line after next when the next line has passed (or is in stage 2), else the new pending line.
Port 2 serves one waiting entry a cycle through stage 1, the lowest and the highest in turn:
entries after a skip, entries written at T3 or unchecked at T2, and checked entries whose next
line is still to be checked ahead. An entry granted in the previous cycle before its next line
passed goes first, with its new next line (see Issue), except in the cycle after such a chained
check took port 2 while an entry waited, so the waiting entries get port 2 in at least every other
cycle while any waits. The lowest and the highest alternate over the cycles in which port 2 serves
a waiting entry, not over all cycles, so that a run of chained checks does not leave the turn
always on one side. T2 has two compares of its own for the first lines, whose
in-flight compare also uses the key because a match there only sends the burst to port 2.

Reset and notices
-----------------

After a core reset, L2 may still hold requests that the block no longer knows. The block then
grants nothing and discards credit returns until it samples ``l2_idle`` high, and starts with all
tags free.

Every request that L2 accepts is announced to L1I two cycles later on the same channel index, with
its line and descriptor pointer. The notice path runs back west through pipeline registers.

Tag limit
---------

Release 1.4 adds a limit on the tags that prefetch may hold at once, because L2 shares its
miss-status entries with demand misses. The ports, the memory map and every other register stay
as they are. The interface specification defines the
field (CONTROL[12:8], TAG_LIMIT, written when CONTROL[15] is 1) and its behaviour.

The limit counts the tags in use, which are the busy tags. A grant needs a free tag, a free
channel and room under the limit, and the second grant of a cycle needs room for two. With L the
limit in force (TAG_LIMIT, with 17 to 31 taken as 16), a first grant needs tags in use + 1 <= L and
a second tags in use + 2 <= L, so the grants of a cycle never exceed min(2, free tags, free
channels, eligible entries, L - tags in use). A write that lowers L below the tags in use takes
nothing back. At L = 16 the room under the limit is exactly a free tag, so every behaviour of
release 1.3 stands.

Structure:

- TAG_LIMIT is held twice, and the two copies are equal in every cycle. ``ipf_regport`` holds
  ``control_tag_limit`` in five flops beside CONTROL.enable, which CONTROL[12:8] reads back.
  ``ipf_issue`` holds ``tag_limit_copy`` in five flops beside the count, which the flags read. The
  register port sends the issue unit the write (a CONTROL write with bit 15 set) and the five data
  bits, not its register, so one write sets both copies in the same cycle; the core reset sets
  both to 16, and the register-port reset touches neither. Each side reads only its own copy, so
  no limit wire crosses the block within the cycle of a read or a compare.
- ``ipf_issue`` keeps a second count beside the tag flops, ``tags_in_use`` (5 flops), which grants
  raise and returns of busy tags lower in the same cycle as the tag flops change, so it always
  equals the number of busy tags. Two registered flags, ``limit_one`` and ``limit_two``, say
  whether one and two more tags fit in the next cycle: they compare the room under L after the
  cycle's grants and returns with 1 and 2. The first grant's credit gate takes ``limit_one``, the
  second's ``limit_two``.
- The flags come from the count and the issue side's copy of the limit as it stands, so a CONTROL
  write in cycle w, which sets both copies at the end of cycle w, binds the grants of cycle w + 2
  and later, as in release 1.4.
- A return counts only for a busy tag, as the tag flops take it, so a return during the wait for
  ``l2_idle`` or of a free tag changes neither.

Cost and depth. The limit takes 17 flops (the two copies, the count and its two flags) and about
200 cells. The flags are registered, so the pick's grant path gains no level: each credit gate
takes one more AND2 term from a flag, beside its free-tag term.

Feedback
========

The feedback unit keeps 1,024 usefulness counters of 4 bits in flops, one per descriptor. Hit
reports are registered at the port and applied in the next cycle. Each adds one to the counter it
names, up to 15, and two reports for one counter in one cycle add two. The counters halve at the
end of cycle ``DECAY_PERIOD`` - 1 after a core reset and every ``DECAY_PERIOD`` cycles after that,
and a report applied in a decay cycle adds after the halving. Counters that only rise would all
saturate and stop ordering the bursts, which the decay prevents. A firmware write of a counter
wins over a report or a decay in the same cycle.

T2 reads the counters of its two bursts through two read ports straight from the counter flops,
and a read in the cycle of an update returns the old value. The unit broadcasts every update (hit
reports, decay and firmware writes) to the tracker, and each entry applies it to its own copy. A
new entry applies the updates of its T2 cycle and of the cycle after to the value read, so its copy
is exact from the second cycle after T2.

A firmware read of a counter borrows read port 1 in the cycle after its request. T1 takes only one
burst in the cycle of the request, so T2 has a port free.

Register port
=============

The register port runs on ``reg_clk`` and crosses into ``clk`` with a four-phase handshake. The
request flag and the acknowledge flag each pass through ``ipf_sync``. Address, write data and read
data are held stable while their flag is up (qualified crossings). Each domain's reset state also
crosses to the other through its own ``ipf_sync``, and ``reg_ack`` and the core's access sequencer
are gated by the other side's synchronized reset. The core copies address and data into ``clk``
registers in the first cycle it sees the request, and its table access starts from those copies.

The held request registers follow ``reg_write``, ``reg_addr`` and ``reg_wdata`` while the port is
idle, and freeze on the ``reg_clk`` edge that samples ``reg_req`` high until the access ends. A
request raised and lowered within one ``reg_clk`` cycle while the address changes could otherwise
write a record at an address never given. The held registers take no reset and stay frozen through
one, because the core may still be copying them.

A firmware access takes a bank cycle away from lookups. A lookup or descriptor read that meets a
firmware access in its bank is dropped like a conflict. A descriptor is written whole. The register
port stages half 0, acknowledges it, and writes both halves in the cycle that half 1 arrives, so a
lookup never reads a torn descriptor. CONTROL.enable acts at L1 on the registered lanes and not at
the port. The register port logic sits in the band under its pins, and its table access paths are
spread over several cycles.

The statistic counters take their events from registered counts in the units, so a count reaches
its counter one to two cycles after the event. The free-tag count in STATUS is one cycle late.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Table
     - Macros
     - Index
     - Content
   * - trigger
     - 16 x ``fakeram_256x64``, one per bank and way
     - bank = hash[2:0], set = hash[10:3]
     - 4,096 records of 64 bits
   * - descriptor
     - 16 x ``fakeram7_128x64``, eight banks of two halves
     - bank = pointer[2:0], row = pointer[9:3]
     - 1,024 descriptors, half 0 holds bits 63:0 and half 1 bits 127:64

Macro instance names end in ``trig_b<bank>_w<way>`` and ``desc_b<bank>_h<half>``. The wrappers
``ipf_sram_256x64 #(BANK, WAY)`` and ``ipf_sram_128x64 #(BANK, HALF)`` build the names from their
parameters, and floorplan scripts and the memory map find the macros by these patterns. The full
instance paths under ``doeskin_ipf`` are:

- ``trigger[b].bank_unit.way<w>.macro.trig_b<b>_w<w>`` for trigger bank b, way w,
- ``desc_table.bank_macros[b].half_macro[h].half.macro.desc_b<b>_h<h>`` for descriptor bank b,
  half h.

The memory map of the hand-off gives each instance its table, bank, way or half, and bit slice.
The SRAM contents are unknown after power-up, so firmware writes the trigger table before it
enables lookups (interface specification, Trigger record).

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 30

   * - Macro
     - Size (um)
     - Pins (all on the west edge, M4)
     - Timing (typical, derated 10%)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 8 address, 64 write data, 64 read data, write enable, chip enable, clock
     - read data 240 ps after the clock, setup and hold 55 ps
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 7 address, 64 write data, 64 read data, write enable, chip enable, clock
     - as ``fakeram_256x64``

The Liberty views are typical only (218 ps clock to read data, 50 ps setup and hold), so sign-off
derates them by 10%. Every figure that rests on them is an estimate. The macros block M1 to M4 over
their area, and their supply pins are M4 stripes across the full width.

A set-up script lists the kit's macros from ``$FLOW_HOME/platforms/asap7/lef``, drops the withdrawn
``fakeram_256x128`` and writes the flow's macro list. Synthesis, layout and the GDS step each fail
on any instance of ``fakeram_256x128``.

The kit ships only an empty stub for ``fakeram7_128x64``, and its model of ``fakeram_256x64`` ORs
each write into the stored word. We write our own behavioural models of both in the testbench tree
and name them as the macros' models in the sign-off configuration. Both read with a latency of one
cycle, and a read in the cycle of a write to the same word returns the old word.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift
   * - core
     - ``clk``
     - 0.892857 ns (1.12 GHz)
     - 10 ns
   * - register port
     - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Hold is met at SS and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``scan_en``
   * - ``func``
     - functional clocks and port budgets
     - 0 by case analysis
   * - ``shift``
     - both clocks at 10 ns, scan port budgets
     - 1 by case analysis

In each mode every port gets a delay against its own clock. In ``shift`` the functional ports get
the 4.0 ns budget, and in ``func`` the scan ports get 0.45 ns, because the scan input pins keep a
hold check with ``scan_en`` at 0. The crossing exceptions between ``clk`` and ``reg_clk`` stand in
both modes, because the two clocks are asynchronous in shift as well.

The resets ``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and asynchronous at the
ports. Each passes through a two-flop synchronizer in its own domain. Valid and control bits,
counters and outputs take a synchronous reset from the synchronized signal (``core_reset``,
``reg_reset``), and data registers take none. The SRAM contents survive a reset. The effect of
each reset, its minimum length and the first cycle after it are given in the interface
specification.

Every clock gate opens while the reset of its domain is active (enable OR reset), so gated flops
see the synchronous reset. ``ipf_clock_gate`` wraps the kit's ``ICGx2_ASAP7_75t_L`` with its test
enable on ``scan_en``. Registers that must keep their value through a reset (the held request, the
core's copies of it, the staged descriptor half and the read data hold) are load-enable flops
without a gate, because a gate opened by reset would overwrite them.

We use full scan with the kit's scan flops, swapped in after the floorplan and stitched by location
after global placement. There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). Chains 0 to 14
hold ``clk`` flops and chain 15 holds the ``reg_clk`` flops, so no chain crosses a clock. In the RTL
the scan inputs are unused and the scan outputs are tied low until stitching connects them.

Floorplan
=========

The outline is a 3:2 rectangle sized for 66% starting utilization (synthesized cell area plus
macro area, over core area). We first sized it from an estimate of 12,850 um2 of cells, and the
derivation below uses the first synthesis at 16 tracker entries instead. The macro areas come
from the LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - cells, first synthesis at 16 entries
     - 12,711 um2
   * - 16 x ``fakeram_256x64`` at 702.24 um2
     - 11,236 um2
   * - 16 x ``fakeram7_128x64`` at 361.15 um2
     - 5,778 um2
   * - macros
     - 17,014 um2
   * - core = (12,711 + 17,014) / 0.66
     - 45,038 um2

A 3:2 rectangle of 45,038 um2 is 259.9 x 173.3 um (width = sqrt(1.5 x area)). We keep the
261 x 174 um outline (45,414 um2) that the estimate gave, which starts the synthesized design at
65.5% utilization. Outside the macros the cells fill 12,711 of 28,400 um2 (45%), which leaves room
for the crossbars' wiring.

Layout repair and scan add to the cell area. The scan swap alone turns the 15,124 registers from
``DFFHQNx1`` (1.08 x 0.27 um, 0.29 um2) into ``SDFHx1`` (1.35 x 0.27 um, 0.36 um2), about
1,100 um2 more, which brings the start to about 68%. Hold buffers and timing repair come on top,
and we read the placed utilization from the first run.

Macro rows
----------

The macros stand in two rows, flush with the north and south core edges. Every macro pin is on one
side edge on M4, so each trigger bank is a facing pair (way 0 mirrored, way 1 upright) with an 8 um
pin channel between them. A pair is 2 x 16.72 + 8 = 41.44 um wide. Each descriptor bank is a facing
pair of halves of the same width and 21.6 um high, and two banks stack to 43.2 um, about the
height of a trigger macro.

- The north row holds trigger banks 0 to 3 and descriptor banks 0 to 3, and the south row holds
  banks 4 to 7 of each.
- Trigger banks sit in the west (4 x 41.44 = 165.8 um, 64% of the width) and descriptor banks in
  the east (2 stacks, 82.9 um), following the data.
- A row then uses 248.6 um of 261 um. The 12.4 um left are shared between the gaps, so nothing
  else fits beside the descriptor banks.

Each pin channel holds its bank's last crossbar mux and hold buffers. A trigger channel has
8 x 42 = 336 um2 for up to 444 hold buffers (32 um2 at 0.073 um2), about 10% full. A descriptor
channel has 8 x 21.6 = 173 um2 for up to 438 hold buffers (32 um2), about 18% full. Firmware write
data runs to the banks from the register port's registers and needs no flops in the channels.

Band and region
---------------

The band between the rows is 174 - 2 x 43.2 = 87.6 um high and carries the data from west to east.

- The lane input registers and the request crossbar sit at the west edge, and the response
  crossbar next to the trigger banks.
- Descriptor selection sits in the middle, with the usefulness counters between the L1I pins and
  the tracker.
- The tracker and the issue stage sit in the east of the band, under the descriptor rows and
  beside the L2 pins, away from the response crossbar. They get a placement region from
  x = 150 um to the east edge, 111 x 87.6 = 9,720 um2.
- The register port logic sits at the south centre of the band, under its pins.

Pins
----

East and west pins are on M4 and north and south pins on M5, spread over each interface's share
of its edge. The counts below include every port bit.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 46

   * - Edge
     - Interfaces
     - Pins
     - Tracks
   * - west
     - predictor (260), L1I (152)
     - 412
     - 1,825 M4 tracks at 48 nm along the band, 4.4 a pin (8.8 over the full edge)
   * - east
     - L2 (143)
     - 143
     - 1,825 M4 tracks along the band, 12.8 a pin
   * - south
     - register port
     - 149
     - 5,437 M5 tracks along the edge, 36 a pin
   * - north
     - clock, core reset and scan
     - 35
     - 5,437 M5 tracks along the edge, 155 a pin
   * - total
     -
     - 739
     -

The south and north pins lie above macro rows. They reach the band on M5 to M7, which the macros
leave free.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 followpins, M5 and M6 straps,
and an M8 and M9 mesh whose M9 straps are the block's supply pins. The M5 straps cross every macro
to reach its M4 supply stripes.

Cells are LVT, with SLVT on critical paths up to 35% of the cells. Flops and clock buffers are LVT.

Budgets
=======

Timing
------

The cycle is 892.9 ps. Less 27 ps of uncertainty it leaves 865.9 ps, and 5% OCV turns that into
824.6 ps of nominal delay from the launching clock to the capturing flop.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - trigger or descriptor read, compare or bank mux
     - SRAM read 218 ps typical, 240 ps derated, 252 ps with OCV. 865.9 - 252 = 614 ps, or 585 ps
       nominal for the compare or the 8:1 bank mux, wire and setup.
   * - L1 or D1 logic into the SRAM pins
     - 865.9 - 55 ps setup = 811 ps, or 772 ps nominal for clock to Q, hash or bank select,
       priority, crossbar and wire to the bank.
   * - one-cycle pick
     - about 15 gate levels plus fanout to the entry rows (16, at most 48) and about 60 line bits,
       about 720 ps of nominal delay at 48 rows. That leaves about 105 ps for clock to Q and
       setup, and an LVT NAND2 at SS is about 40 ps with a real load, so the path takes SLVT. We
       time it at placement from the first run.

The port budgets count from the mean clock arrival at the registers. The time left in the block is
the period less the uncertainty and the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Left in the block
     - Nominal after OCV
   * - ``pred_*`` in
     - ``clk``
     - 360 ps
     - 505.9 ps
     - 481.8 ps
   * - ``l1i_hit_*`` in, ``l1i_req_*`` out
     - ``clk``
     - 400 ps
     - 465.9 ps
     - 443.7 ps
   * - ``l2_*`` in and out
     - ``clk``
     - 490 ps
     - 375.9 ps
     - 358.0 ps
   * - ``reg_*`` in and out
     - ``reg_clk``
     - 1.8 ns
     - 2,173 ps
     - 2,070 ps
   * - scan ports and ``rst_n`` in ``func``
     - ``clk``
     - 0.45 ns
     - 415.9 ps
     - 396.1 ps
   * - ``scan_in[15]``, ``scan_out[15]`` in ``func``
     - ``reg_clk``
     - 0.45 ns
     - 3,523 ps
     - 3,355 ps
   * - every port in ``shift``
     - both
     - 4.0 ns
     - 5,973 ps
     - 5,689 ps

``l2_req_ready`` has the tightest input path, because it goes straight into the next-state logic
of the channel registers. Its 358 ps cover a buffer tree to the enables and mux selects of about
130 flops a channel, so the L2 channel registers sit at the east edge.

Cells and hold
--------------

Synthesis gave 92,862 cells at 16 entries, with the tag table and the line check included. The
first-line check at T2, the next line of every entry and its check ahead, and the D2 duplicate
compare bring this to 102,361 cells (15,848 registers) at medium effort and 97,607 cells at the
high effort that the flow now uses. The SRAM input pins number
16 x (8 + 64 + 1 + 1) + 16 x (7 + 64 + 2) = 1,184 + 1,168 = 2,352. Each needs 55 ps of hold plus
8 ps of uncertainty. At FF the shortest paths into them are too fast, and two or three hold
buffers a pin make 4,704 to 7,056 cells, unless clock skew gives the hold.

The plan keeps the final netlist under 110,000 cells, so that sign-off fits in one level. The
routed netlist of the RTL before the third review's fixes had 108,607 cells once the scan chains
were walked by clock group after the tree (run 6 in runs/). With the fixes, in the frozen outline,
it had 129,081 in release 1.0. Synthesis at high effort (97,607 cells with AR-2 fixed), the scan
enable tree kept through repair and hold repair on the extracted wires brought it to 122,056 in
release 1.3: 14,699 buffers from timing-driven placement, 6,388 hold buffers, 1,748 clock tree
buffers, 692 port buffers, 820 scan enable buffers and 4,535 cells that setup repair rebuilt. With
the tag limit, the tracker's chained check, its port-2 rule and its mend at a burst's last line in
the RTL (96,709 synthesized cells) and setup repaired on the routed layout, the final netlist has
124,037 cells (run 36). The
budget is still missed, and the miss is listed among the open items with its causes
(runs/area-recovery.rst).

The outline was frozen at 66.31% starting utilization. The synthesized cells now take 13,747 um2,
so the frozen core starts at 68.65%, and the layout check lists that miss as open too.

Power and IR drop
-----------------

The macros take 16 x 2.0 + 16 x 1.4 = 54.4 mW, and the logic about 30 mW at the workload. Both are
estimates. At 0.63 V the block draws about 134 mA. The static IR drop limit is 3% per rail, which
is 18.9 mV at 0.63 V, and the block is one level, so it keeps the whole 3%. Two thirds of the
current is drawn by the macros through the M5 straps that cross them.

Verification
============

The specification and a SystemVerilog reference model come before the RTL. A self-checking
testbench, written from the specification by someone other than the RTL's author, runs on
Verilator in at most twelve runs under 40 s together. Each run is selected by its name.

- The sustained workload run reports the lookups completed per cycle (at least 4.0) and the L2
  requests per cycle (at least 2.0) over a steady window. Its four sites per cycle fall in distinct
  banks, and its bursts mix region lengths, odd and single-line ones included. Its L2 keeps both
  readies high and returns each credit four cycles after accepting the request, inside the five
  cycles that the full rate needs (interface specification, Issue).
- A run with random sites reports the conflict drop rate.
- A directed latency run reports the largest number of cycles from a site to its first L2 request
  with no contention (at most 9).

Our own scripts cover the scan shift through every chain, the four-state reset simulation, the Vt
mix, utilization, skew and insertion delay, and the floorplan rules.

Hand-off
========

GDS, abstract LEF, Liberty at SS, TT and FF, final netlist, SPEF, constraints by mode, and the
memory map.

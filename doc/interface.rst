=====================
Doeskin-IPF interface
=====================

Doeskin-IPF takes up to four branch sites a cycle from the predictor, looks them up in the trigger
table, and for every hit sends the lines of its burst descriptor to L2 as prefetch requests on two
channels. Every request that L2 accepts is announced to L1I, and L1I reports prefetch hits back.
Firmware reaches the tables and counters through a register port on its own clock. This document
gives what is seen at the ports and registers, fully enough to verify the block from.

Conventions
===========

- A cycle is a ``clk`` cycle. A signal is "in cycle n" when it is sampled at the rising edge that
  ends cycle n.
- After a core reset, cycle 0 is the cycle that ends at the third rising edge of ``clk`` after
  ``rst_n`` rises, or at the fourth when ``rst_n`` rises close enough to an edge to make the first
  synchronizer flop metastable, and which one is free (see "After a reset"). Cycle counts after a
  reset (lane priority, decay) start there.
- Bit fields are written [high:low]. Field i of a vector port sits at [w*i+w-1:w*i], where w is the
  field's width.
- Lines are 64 bytes and a line address is VA[47:6] (42 bits). Line arithmetic is modulo 2^42.
- Stage names are those of the cycle table in the specification (Pipeline). L1 is one cycle
  after the port, D1 four cycles, T1 six, T2 seven, and T3 and I1 eight.
- "Free" means that the order or outcome is left to the design, and the testbench accepts any of
  the outcomes stated.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Parameter
     - Value
     - Meaning
   * - ``TRACKER_ENTRIES``
     - 16
     - tracker entries
   * - ``L2_CREDITS``
     - 16
     - miss-status tags 0 to 15, 4 bits
   * - ``BURST_QUEUE_DEPTH``
     - 4
     - bursts that can wait for T1, a power of two
   * - ``TRACKER_MAX_AGE``
     - 1,024 cycles
     - age at which an entry retires at the latest
   * - ``DECAY_PERIOD``
     - 16,384 cycles
     - interval between halvings of the usefulness counters

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 14 11 45

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.12 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 0.45 ns
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - 0.45 ns
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``clk`` (bit 15 ``reg_clk``)
     - 0.45 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk`` (bit 15 ``reg_clk``)
     - 0.45 ns
     - scan chain outputs, no meaning in functional mode
   * - ``pred_valid``
     - in
     - 4
     - ``clk``
     - 360 ps
     - lane valid
   * - ``pred_site``
     - in
     - 256
     - ``clk``
     - 360 ps
     - branch site of lane i at [64i+63:64i]
   * - ``l1i_hit_valid``
     - in
     - 2
     - ``clk``
     - 400 ps
     - prefetch-hit report valid
   * - ``l1i_hit_id``
     - in
     - 20
     - ``clk``
     - 400 ps
     - descriptor pointer of report i at [10i+9:10i]
   * - ``l1i_req_valid``
     - out
     - 2
     - ``clk``
     - 400 ps
     - prefetch notice valid
   * - ``l1i_req_data``
     - out
     - 128
     - ``clk``
     - 400 ps
     - notice i at [64i+63:64i]
   * - ``l2_req_valid``
     - out
     - 2
     - ``clk``
     - 490 ps
     - request valid, channel i
   * - ``l2_req_ready``
     - in
     - 2
     - ``clk``
     - 490 ps
     - request ready, channel i
   * - ``l2_req_data``
     - out
     - 128
     - ``clk``
     - 490 ps
     - request of channel i at [64i+63:64i]
   * - ``l2_credit_return``
     - in
     - 2
     - ``clk``
     - 490 ps
     - one miss-status credit per bit
   * - ``l2_credit_tag``
     - in
     - 8
     - ``clk``
     - 490 ps
     - tag of return i at [4i+3:4i]
   * - ``l2_idle``
     - in
     - 1
     - ``clk``
     - 490 ps
     - L2 holds no request from this block
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - 1.8 ns
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 1.8 ns
     - request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1.8 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - 1.8 ns
     - 64-bit word address
   * - ``reg_wdata``
     - in
     - 64
     - ``reg_clk``
     - 1.8 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 1.8 ns
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 64
     - ``reg_clk``
     - 1.8 ns
     - read data, valid while ``reg_ack`` is high

The budgets are those of functional mode and count from the mean clock arrival at the block's
registers. In shift mode both clocks run at 10 ns and every port has 4.0 ns each way. Every output
comes from a flop, and no output depends combinationally on an input. Data outputs have a meaning
only while their valid or acknowledge is high.

Formats
=======

Branch site
-----------

A lane of ``pred_site`` holds ASID in [63:48] and VA in [47:0]. The site line is VA[47:6].

The site hash is ``hash[10:0] = VA[12:2] ^ VA[23:13] ^ ASID[10:0]``. The trigger bank is hash[2:0]
and the set is hash[10:3].

Trigger record
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - valid
   * - [62:47]
     - ASID
   * - [46:12]
     - VA[47:13]
   * - [11:10]
     - VA[1:0]
   * - [9:0]
     - descriptor pointer

A lookup hits way w of its bank and set when the record is valid, its ASID equals the site's
ASID, and its VA fields equal the site's VA[47:13] and VA[1:0]. When both ways hit, way 0 wins.

A record is found only at the bank and set that its site hashes to, and firmware must write it
there. VA[12:2] is not stored, because the position and the stored fields give it back through the
hash, so the match is exact.

The trigger table is unknown after power-up. Firmware must write every record, with valid 0 where
a way is unused, before it sets CONTROL.enable.

Descriptor
----------

A descriptor has 128 bits and holds region r (0 to 7) at [16r+15:16r].

.. list-table::
   :header-rows: 1

   * - Bits of a region
     - Field
   * - [15:12]
     - length in lines, 0 for an unused region, 1 to 15
   * - [11:0]
     - signed line offset from the site line

Line k of region r (k = 0 to length - 1) is site line + sext(offset) + k, modulo 2^42. Regions
are sent in order 0 to 7, and the lines of a region in ascending order. A descriptor whose
lengths are all zero sends nothing.

L2 request
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:48]
     - ASID of the site
   * - [47:6]
     - line address
   * - [5:4]
     - 0
   * - [3:0]
     - miss-status tag

L1I notice
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - 0
   * - [57:48]
     - descriptor pointer
   * - [47:6]
     - line address
   * - [5:0]
     - 0

Operation
=========

Lookups
-------

A lane with ``pred_valid[i]`` high in cycle c is a lookup when CONTROL.enable is 1 in cycle c + 1,
at L1. Lanes are ignored while enable is 0, and are then neither looked up nor counted. A lookup
that keeps its trigger bank is completed and counted in LOOKUPS, and one that hits is also counted
in HITS. A lookup that loses its bank is dropped and counted in LOOKUP_DROPS, so every lookup
counts in exactly one of LOOKUPS and LOOKUP_DROPS.

A hit reads its descriptor from descriptor bank pointer[2:0]. A hit that loses that bank is
dropped and counted in DESC_DROPS, and the others become bursts. The predictor interface is never
stalled.

Clearing CONTROL.enable stops new lookups only. Lookups already past L1, bursts and tracker entries
go on, and their lines are sent.

Latency
-------

A site on ``pred_*`` in cycle 0 whose lookup hits, with no contention, has its first request on
``l2_req_*`` (``l2_req_valid`` high) in cycle 9 at the latest. The first request carries the first
line of the first used region. No contention means that all of the following hold.

- CONTROL.enable is 1 in cycle 1, and the block is not in the wait for ``l2_idle``.
- The lookup keeps its trigger bank in cycle 1 and the hit keeps its descriptor bank in cycle 4.
  No firmware access takes either bank in those cycles, and no lane ahead of it in priority wants
  it.
- The descriptor has at least one line.
- The burst is taken by T1 in cycle 6, so the burst queue holds no burst ahead of it. Both
  bursts of one cycle are taken.
- In cycle 7 a tracker entry is free and no burst waits in T3, and no live entry has its pointer.
- In cycle 7 the wait key of its first line matches no line in flight, no checked line and no
  line on a check port, and, for the second burst of the cycle, not the first line of the first
  burst when that one is placed (see "Duplicate lines").
- In cycle 8 a tag and a channel are free for it, and at most one more useful eligible entry
  (higher class, or the same class and older) is granted before it.
- From release 1.4, the tags in use in cycle 8, plus one for the more useful entry granted before
  it if there is one, are fewer than TAG_LIMIT (always so at TAG_LIMIT 16 while a tag is free).

Other entries may be live and other tags busy. A burst that misses one of these has its first
line checked on a check port, and its first request is then in cycle 12 at the earliest, and the
wait for the check port has no fixed bound. While entries wait for the port, it serves one of them
in at least every other cycle, the lowest and the highest entry in turn, so the wait of one entry
depends on the others that wait.

Bursts
------

A burst is accepted into a tracker entry, or dropped as stated under "Where requests meet". An
accepted burst gives each of its lines, in order, one L2 request, unless the line is skipped
(see "Duplicate lines") or the entry retires or is replaced first. An entry frees itself once all
its lines are granted or skipped.

A burst whose descriptor has no line uses its place at T1 and is dropped at T2 without a count. It
counts in DUPLICATE_DROPS only when its pointer also matches as a duplicate, which needs the
descriptor to have been rewritten after an earlier burst read it.

An entry retires with lines left 961 to 1,024 cycles after the cycle in which it is written, and is
counted in RETIRED_AGE. The ages tick every 64 cycles at a different phase for each entry, so at
most one entry retires in a cycle, and the exact cycle in the window is free. An entry whose last
line is granted in its retire cycle counts in RETIRED_AGE as well.

Each burst has a usefulness class, the upper two bits (counter[3:2]) of the usefulness counter of
its pointer, read when the burst is at T2. An entry's class follows its counter afterwards. The
cycles are given under "Reports, counters and classes".

Issue
-----

In each cycle the block grants up to two lines, one to each of two distinct entries, the most
useful entries first (higher class, then the older entry). Entries written in one cycle are
ordered by T1 order. A grant needs a free tag and a free channel, and the grants of a cycle never
exceed min(2, free tags, free channels, entries with a checked line to send). An entry whose next
line has passed its check can be granted in consecutive cycles, so scarce credits go to the most
useful entries in order. The first line of each region after the first is checked only once it
is pending, so an entry waits two cycles at each region boundary.

An entry granted before its next line has passed (at its first grant when it was eligible in the
cycle after T2, at the last line of a region, or when its next line was still waiting for a check)
is granted again two cycles after that grant at the earliest. If its new pending line passes its
check, its next line is checked in the same cycle, and the entry can then be granted in every
cycle until its next region boundary. When both grants of one cycle are such grants, only the
more useful entry's next line is checked so, and the other entry waits two cycles once more at its
next grant. Such a check of the next line is made only when the entry has a next line in the same
region, and it takes check port 2 for one cycle: in a cycle after one such check took port 2
while an entry waited for it, the port serves the waiting entry instead (Latency), and the granted
entry waits two cycles once more at its next grant unless its next line was checked before.

Each grant takes the lowest free tag, and the second grant of a cycle the next lowest. The tag
stays busy until L2 returns it on ``l2_credit_return[i]`` with ``l2_credit_tag[4i+3:4i]``. L2
returns only a tag whose request it has accepted; the outcome of a return for a tag whose request
still waits in a channel queue is not specified. Both returns of a cycle may be used, with distinct
tags. After a reset all ``L2_CREDITS`` tags are
free once the wait for ``l2_idle`` ends.

Each channel has a two-deep queue (output register and skid register). A channel is free for a
grant when its queue held at most one request at the start of the cycle. The first grant of a
cycle, which is the more useful of the two, goes to channel 0 if it is free and to channel 1
otherwise, and a second grant goes to the other channel. Requests on one channel leave in grant
order. ``l2_req_valid[i]`` stays high, with ``l2_req_data`` unchanged, until ``l2_req_ready[i]`` is
high, and a request is accepted in a cycle in which both are high. REQUESTS counts accepted
requests.

The tag limit
~~~~~~~~~~~~~

From release 1.4, CONTROL[12:8] (TAG_LIMIT) bounds the tags in use. The tags in use in a cycle
are the tags granted before that cycle, since the wait for ``l2_idle`` last ended, and not yet
free (a tag returned in cycle n is free from cycle n + 2). Let L be TAG_LIMIT, with 17 to 31
taken as 16. A grant in a cycle is made only while the tags in use, that grant included, number at
most L: the first grant of a cycle needs tags in use + 1 <= L, and the second, which counts the
first, tags in use + 2 <= L. With the other
conditions above, the grants of a cycle are therefore min(2, free tags, free channels, entries
with a checked line to send, L - tags in use), and none when L is at most the tags in use. The
pick is unchanged otherwise: one cycle, most useful first, one line each to distinct entries.

- L = 0 stops all grants. Lookups, bursts, the line check and its skips, replacement and
  retirement by age go on, and the entries wait with their lines as with no free tag.
- A write that lowers L below the tags in use takes no tag back and cancels no request: grants
  wait until returns bring the tags in use below L.
- A write that raises L binds at once, as below.
- A return counts only for a busy tag: a return of a free tag sets STATUS[0] and changes neither
  the tags in use nor the room under L.
- STATUS[15:8] still counts the free tags of all 16, whatever L is.
- At L = 16 (the reset value) every behaviour of release 1.3 stands, including the rates, the
  latency bound and the credit rules.

The core keeps TAG_LIMIT in two copies: one that CONTROL[12:8] reads back, and one beside the
count of tags in use, which the grants follow. The same CONTROL write sets both in the same
``clk`` cycle, and the core reset sets both to 16, so a read always returns the L that binds the
grants from the cycle s below on. A CONTROL write that sets TAG_LIMIT switches L once, at a cycle s. The core carries out the write
in one ``clk`` cycle w between the rise of ``reg_req`` and the rise of ``reg_ack``, and s is w + 2:
the grants of cycles up to w + 1 follow the old L, and the grants from w + 2 on follow the new L
exactly, including the count of grants above. ``reg_ack`` rises at least two ``reg_clk`` cycles
(more than eight ``clk`` cycles) after w, so counted from the acknowledge, s lies after the rise of
``reg_req`` and before the first ``clk`` cycle that begins after the rise of ``reg_ack``. A grant's
request is on the port one cycle after the grant when its channel was empty, so with both readies
high a grant of cycle g is the request first seen on the port in cycle g + 1.

Requests held in a channel keep their tags, and these count against L. At L of 2 or less, a
channel whose ready stays low can hold all the room under L, and then no grant is made until
ready rises and returns come back, while the other channel stays empty ("Ready low on one channel"
holds at L = 16).

Two requests a cycle need L2 to return a credit soon enough for the tags under L to come round:
at two grants a cycle with both readies high, a return at most L / 2 - 3 cycles after the accept.
Otherwise the rate falls to about L / (accept-to-return cycles + 3) requests a cycle, for example
8 / 7 = 1.14 at L = 8 with returns four cycles after the accept.

Two requests a cycle can be sustained only when L2 keeps both readies high, at least six entries
have lines to send, and L2 returns each credit within about five cycles of accepting the request.
At two grants a cycle the 16 tags come round every eight cycles. A tag granted in cycle g is
accepted in cycle g + 1 at the earliest, and a return in cycle r frees it for grants from r + 2,
so r + 2 must be at most g + 8, which puts the return at most five cycles after the accept.

L1I notices
-----------

A request accepted on channel i in cycle n gives a notice on ``l1i_req_valid[i]`` and
``l1i_req_data`` in cycle n + 2, high for one cycle, with the request's line and descriptor
pointer. L1I has no ready and must take every notice.

Feedback
--------

Each ``l1i_hit_valid[i]`` high adds one to the usefulness counter of pointer
``l1i_hit_id[10i+9:10i]``, saturating at 15, and counts in HIT_REPORTS. Reports are taken, and the
counters decay, whatever the value of CONTROL.enable.

Every ``DECAY_PERIOD`` cycles every counter halves (c becomes c >> 1). The decay cycles are cycles
16,384 k - 1 (k = 1, 2, ...) counted from cycle 0, and the halved values hold from cycle 16,384 k.
A report on the port in cycle c is applied in cycle c + 1, and a report applied in a decay cycle is
added after the halving. A report in cycle 16,384 k - 3 or earlier is therefore halved, and one in
cycle 16,384 k - 2 or later is not.

Register port
=============

Handshake
---------

The port uses a four-phase handshake on ``reg_clk``.

1. Firmware raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack`` when the access is done. ``reg_rdata`` holds the read data while
   ``reg_ack`` is high (0 for a write).
3. Firmware lowers ``reg_req``.
4. The block lowers ``reg_ack``.

The inputs must stay stable from the rise of ``reg_req`` until ``reg_ack`` rises, and ``reg_req``
must stay high until then. The outcome of an access whose ``reg_req`` falls before ``reg_ack``
rises is not specified. Firmware raises ``reg_req`` again only after it sees ``reg_ack`` low.
The latency is not fixed and is a few ``reg_clk`` cycles. An acknowledge later than 200 ``reg_clk`` cycles after the later of the rise of
``reg_req`` and the end of both resets is an error.

An access to an address that the map does not list reads 0, ignores the write, and is
acknowledged.

Address map
-----------

Addresses are 16-bit word addresses of 64-bit data.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000 to 0x0FFF
     - TRIG
     - RW
     - trigger record. addr[11] is the way and addr[10:0] the hash (addr[2:0] bank, addr[10:3]
       set).
   * - 0x1000 to 0x17FF
     - DESC
     - RW
     - descriptor half. addr[10:1] is the pointer (addr[3:1] bank, addr[10:4] row) and addr[0]
       the half (0 for bits 63:0, 1 for bits 127:64).
   * - 0x2000 to 0x23FF
     - USE
     - RW
     - usefulness counter of pointer addr[9:0] in [3:0], upper bits read 0. A write sets the
       counter to wdata[3:0].
   * - 0x3000
     - CONTROL
     - RW
     - control
   * - 0x3001
     - STATUS
     - RW
     - status
   * - 0x3002 to 0x300D
     - counters
     - R, write clears
     - statistic counters

A DESC write of half 0 is staged and writes no table. A DESC write of half 1 writes both halves of
its pointer in one cycle, the staged half 0 and its own data. The staged half keeps no address, so
firmware writes half 0 and then half 1 of the same descriptor. A DESC read returns the stored half
and never the staged one. The staged half takes no reset and is unknown after power-up, so a half-1
write before any half-0 write leaves bits 63:0 of that descriptor unknown.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Register
     - Bits
     - Access
     - Meaning
   * - CONTROL
     - [0]
     - RW, reset 0
     - enable. Lookups are ignored while it is 0.
   * - CONTROL
     - [12:8]
     - RW, reset 16
     - TAG_LIMIT, from release 1.4: the most tags that prefetch may hold at once (Issue, The tag
       limit). A write changes it only when bit 15 of the write data is 1. 17 to 31 act as 16 and
       read back as written. In release 1.3 these bits read 0 and ignore writes.
   * - CONTROL
     - [15]
     - W, reads 0
     - TAG_LIMIT write enable, from release 1.4. A CONTROL write with this bit at 0 sets enable and
       leaves TAG_LIMIT as it is, so firmware of release 1.3 (a write of 1) keeps the limit of 16.
   * - STATUS
     - [0]
     - RW, write 1 clears
     - sticky credit error, set by a credit returned for a tag that is free
   * - STATUS
     - [1]
     - R
     - 1 while the block waits for ``l2_idle`` after a core reset
   * - STATUS
     - [15:8]
     - R
     - number of free tags

Other bits of CONTROL and STATUS read 0 and ignore writes. From release 1.4 CONTROL reads 0x1001
with the block enabled at the reset limit, where release 1.3 read 1.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Counter
     - Counts
   * - 0x3002
     - LOOKUPS
     - lookups completed (an SRAM compare was made)
   * - 0x3003
     - HITS
     - lookups that hit
   * - 0x3004
     - LOOKUP_DROPS
     - lookups dropped on a bank conflict or a firmware access
   * - 0x3005
     - DESC_DROPS
     - hits dropped on a descriptor bank conflict or a firmware access
   * - 0x3006
     - QUEUE_DROPS
     - bursts dropped because the burst queue was full
   * - 0x3007
     - DUPLICATE_DROPS
     - bursts dropped because their pointer matched a live entry, a burst in T3 or the first
       burst of the same cycle
   * - 0x3008
     - ENTRY_DROPS
     - bursts dropped because no entry was free or replaceable
   * - 0x3009
     - REPLACED
     - entries replaced by a more useful burst before they finished
   * - 0x300A
     - RETIRED_AGE
     - entries retired at ``TRACKER_MAX_AGE``
   * - 0x300B
     - REQUESTS
     - L2 requests accepted (valid and ready)
   * - 0x300C
     - SKIPPED
     - lines skipped at the line check because they were in flight or held by another entry
   * - 0x300D
     - HIT_REPORTS
     - L1I prefetch-hit reports counted

Counters are 32 bits in [31:0], [63:32] read 0, and a counter saturates at 2^32 - 1. A write of
any value clears it.

Where requests meet
===================

Lookups on one trigger bank
---------------------------

Lookups of one cycle that hash to one trigger bank meet at L1, one cycle after the port. The lane
with priority changes every cycle, in a sequence that repeats only after 65,535 cycles, so a site
that conflicts in a fetch group of any short period is not dropped on every iteration. The
sequence comes from a 16-bit linear feedback shift register that holds 0xACE1 in cycle 0 and
steps once a cycle as ``state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]}``.
The priority lane in cycle n is bits [1:0] of the state in cycle n. Among the lanes that want one
bank, the first lane at or after the priority lane (in increasing lane order, modulo 4) is looked
up, and the others are dropped and counted in LOOKUP_DROPS. The lookups on ``pred_*`` in cycle c
are arbitrated with the priority lane of cycle c + 1.

The sequence bounds how long a lane can lose, but not to a few iterations. Over the whole
sequence, for a group that repeats every two or four cycles, the longest run of losses is 16
iterations for lanes 0 and 2 or 1 and 3, 37 for lanes 0 and 1 or 3 and 0, and 39 for lanes 1 and 2
or 2 and 3 and with all four lanes on one bank.

For example, if lanes 0, 1 and 3 on one bank meet in a cycle where lane 3 has priority, lane 3 is
looked up, and lanes 0 and 1 are dropped. Two lanes with the same site in one cycle
always share a bank, so one of them is dropped. Lookups on distinct banks never affect each other.

Hits on one descriptor bank
---------------------------

Hits whose pointers share bits [2:0] meet at D1, four cycles after the port, with the same
rule. Hits of port cycle c are arbitrated with the priority lane of cycle c + 4,
and the losers are dropped and counted in DESC_DROPS. Two hits with one pointer in one cycle meet
here, so the second counts as a descriptor drop and not as a duplicate.

Firmware against lookups
------------------------

A TRIG access, read or write, takes its trigger bank (both ways) for one cycle. A DESC read or a
DESC write of half 1 takes its descriptor bank (both halves) for one cycle. A lookup whose L1
cycle, or a hit whose D1 cycle, meets that cycle in that bank is dropped and counted in
LOOKUP_DROPS or DESC_DROPS. The cycle of a firmware access cannot be seen at the ports, so which
lookup it meets is free. Every lookup still counts once in LOOKUPS or LOOKUP_DROPS. USE, CONTROL,
STATUS and counter accesses and staged half-0 writes take no bank and drop nothing.

A USE read takes one of the two places at T1 for one cycle, so T1 takes at most one burst in that
cycle and the others queue. Which cycle that is cannot be seen at the ports. A USE write takes no
place at T1.

Rewriting a record or a descriptor
----------------------------------

A lookup reads either the old or the new trigger record, because a record is one SRAM word. A
burst reads either the old or the new descriptor whole, because both halves are written in one
cycle. Which one it reads is free when the write and the lookup are close in time. A burst keeps
the descriptor it read, so a rewrite never changes a burst already in the pipeline, the queue or
the tracker.

Hit reports on one counter
--------------------------

Two reports for one pointer in one cycle add two, saturating at 15, and both count in
HIT_REPORTS.

Reports, counters and classes
-----------------------------

A report on ``l1i_hit_*`` in cycle c is applied in cycle c + 1 and is in the counter from cycle
c + 2.

- A burst reads its counter at T2. A burst whose T2 cycle is c + 2 or later reads the new value, and
  one at T2 in cycle c + 1 or earlier reads the old one. For a site in cycle 0 that did not wait in
  the queue, T2 is cycle 7, so its class includes the reports up to cycle 5.
- A burst that finds no free entry chooses its victim at T3 with the class read at T2.
- An entry's copy of the counter takes every update from its T2 cycle on, so the entry's class
  follows the counter without a lag.
- The pick orders every eligible entry of that pointer by the new class from cycle c + 2 on.

A USE read returns the counter at one cycle between the rise of ``reg_req`` and the rise of
``reg_ack``. It includes every report that was on ``l1i_hit_*`` at least two cycles before
``reg_req`` rose. Reports nearer that point may or may not be included.

Firmware writes, decay and reports on one counter
-------------------------------------------------

A USE write sets the counter, and the entries of that pointer follow it. A report or a decay
applied in the cycle of the write is lost for that counter, and the counter takes the written
value. The cycle of the write cannot be seen at the ports, so a report near the write may be added
to the written value or lost, and which one is free.

Bursts at T1 and the burst queue
--------------------------------

Up to four new bursts reach T1 in a cycle, and the burst queue holds up to ``BURST_QUEUE_DEPTH``
older ones. They are put in one order: queued bursts first, oldest first, then the new bursts,
starting at the lane that had D1 priority for them and going up modulo 4. T1 takes the first two
bursts of that order in every cycle, or the first one in the cycle of a USE read. A taken burst is
accepted into an entry, or dropped as a duplicate, as empty or for lack of an entry, and in every
case it uses its place at T1. The bursts not taken stay in the queue, or enter it in that order,
while it has room. A burst that finds the queue holding ``BURST_QUEUE_DEPTH`` bursts after T1 has
taken its bursts is dropped and counted in QUEUE_DROPS, so the youngest bursts of the order are the
ones dropped. When the queue is empty the new bursts reach T1 without delay.

Duplicate bursts
----------------

In D2 (cycle 5 of its site) a burst whose pointer equals that of a live entry is dropped before it
takes a place at T1 or in the burst queue, and is counted in DUPLICATE_DROPS. The entries are taken
as they stand at the start of that cycle, so an entry that frees itself in it still counts.

At T2 a taken burst is dropped and counted in DUPLICATE_DROPS when its pointer equals that of a
live entry, of a burst waiting in T3, or of the first burst taken in the same cycle (when that one
has a line). Bursts with one pointer in consecutive cycles keep the first. The check is on the
pointer alone, so one pointer fired from two sites is a duplicate.

The check uses the entries as they stand at the start of the T2 cycle. An entry that frees itself,
retires or is replaced in that cycle still counts, and its pointer is accepted again from the next
cycle. A burst waiting in T3 counts even if it is then dropped. For example, when the first burst
of a cycle goes on to replace the entry of pointer P at T3, a second burst of pointer P in that
cycle is a duplicate, and no entry of P remains.

A full tracker
--------------

A taken burst that finds no free entry at the start of its T2 cycle waits one cycle in T3. There
it takes an entry that has become free, or else replaces the oldest entry whose class is lower
than its own, and the victim is counted in REPLACED. When no entry has a lower class, the burst is
dropped and counted in ENTRY_DROPS.

- The class of the burst is the one read at T2. The entries compete with their current class.
- When one entry is free at the start of a T2 cycle and both bursts of that cycle are to be
  placed (neither a duplicate nor empty), the first takes it and the second waits in T3.
- Entries written in the previous cycle are not victims.
- The two bursts of one cycle take distinct entries, and the first in T1 order chooses first. When
  both want the same victim, the second takes the next oldest entry of its own lower set, or is
  dropped when there is none.
- T3 uses the entries as they stand at the start of its cycle. An entry that frees itself or
  retires in that cycle can still be the victim, and then counts in REPLACED and not in
  RETIRED_AGE.
- While a burst waits in T3, the bursts at T2 behind it go through T3 as well, even when an entry
  is free, and their first lines are checked on a check port.

The victim's lines that were not yet granted are never sent, and its lines in flight keep their
tags until L2 returns them.

Duplicate lines
---------------

A line is in flight from the cycle of its grant until its tag return on the port has been
registered, which is the end of the cycle after the return. Lines are compared on ASID and line
address together.

Each line an entry is to send (its pending line) and, once that has passed, the line after it
(its next line) are checked before the entry can send them. The check compares the line with the
lines in flight and with the pending and next lines that other checks have passed (the checked
lines). It does not compare with the grants of its cycle, because a line granted in that cycle is
a checked line until the end of the cycle. A line that passes is granted later without a further
compare.

- A line in flight is not granted. The entry skips it.
- One line is never granted twice in one cycle.
- A line that one entry holds as a checked line is not granted by another entry, which waits and
  is checked again after an entry is granted, freed or written. It then skips the line if the
  holder has sent it, or passes if the holder was replaced or retired first. Which of two entries
  is checked first cannot be seen at the ports, so which entry sends the line is free.
- A wait may also follow a line that only shares its wait key (ASID[3:0] and line[19:0]) with a
  checked line, and at T2 a first line that shares it with a line in flight, and then only delays
  the line.
- A skipped line takes no tag and no credit, counts in SKIPPED and is not tried again. A skip in
  the cycle in which its entry is replaced is not counted.
- The lines of one burst follow the same rules, so a line that repeats in a burst is skipped while
  it is in flight.
- A line whose tag returns in cycle n is still in flight for a check in cycle n + 1, and is skipped
  there. The check cycle cannot be seen at the ports, so when a line comes up again close to the
  return of its tag, whether it is skipped or requested is free.

At the ports this means that no request carries the ASID and line of another request whose tag
has not come back. It holds for requests in the same cycle, in consecutive cycles and on either
channel.

Tags at zero and tag returns
----------------------------

With no free tag nothing is granted, and the entries wait with their lines. No line is skipped or
lost for lack of a tag.

A tag returned in cycle n is free for grants from cycle n + 2 on and not before. The grant's
request is on the port one cycle after the grant, so in cycle n + 3 at the earliest.

A return for a tag that is free sets STATUS[0] and changes nothing else. L2 must not return one
tag on both bits of one cycle, and the outcome of such a pair is not specified. Returns during a
core reset and during the wait for ``l2_idle`` are discarded and do not set STATUS[0]. When a new
credit error and a write that clears STATUS[0] fall in the same cycle, either outcome is allowed.

Ready low on one channel
------------------------

While ``l2_req_ready[i]`` is low, channel i holds its request on ``l2_req_valid[i]`` and
``l2_req_data``. The channel takes grants only while it held at most one request at the start of
a cycle, so it fills after two grants. All grants then go to the other channel, one a cycle. The
requests held keep their tags, so no credit is lost, and when ready rises they leave in grant
order, one a cycle. Ready high without valid has no effect.

The lines of one entry are granted in order, but a line held on channel i can be accepted after a
later line of the same entry that was granted to the other channel.

The wait for l2_idle
--------------------

After a core reset the block waits for L2 to drain the requests that the reset forgot. During the
wait the block grants nothing, ``l2_req_valid`` and ``l1i_req_valid`` stay low, credit returns are
discarded and STATUS[1] reads 1. STATUS[15:8] has no defined value during the wait. The wait ends
in the first cycle k, from cycle 0 on, in which ``l2_idle`` is sampled high. Credit returns up to
cycle k are discarded, all tags are then free, and grants start from cycle k + 2, so the first
request is on the port in cycle k + 3 at the earliest. After that ``l2_idle`` is ignored until the
next core reset. Lookups, bursts and hit reports go on during the wait, so bursts can wait in the
tracker.

L2 must drive ``l2_idle`` low from the cycle after it accepts a request from the block until it
has returned that request's credit.

Register accesses and counters
------------------------------

The four-phase handshake allows one access at a time, so register accesses never meet each other.

A counter read returns the count at one cycle between the rise of ``reg_req`` and the rise of
``reg_ack``, and includes every event at least two cycles before ``reg_req`` rose. Counts reach
the statistic counters one to two cycles after their event, and STATUS[15:8] is one cycle late,
which that margin covers. An event is in the cycle that decides it: L1 for LOOKUPS and
LOOKUP_DROPS, L3 for HITS, D1 for DESC_DROPS, D2 or T2 for DUPLICATE_DROPS, T1 for QUEUE_DROPS, T3
for ENTRY_DROPS and REPLACED, the retire cycle for RETIRED_AGE, the accept for REQUESTS, the check
that skips the line for SKIPPED, and the cycle of the report on the port for HIT_REPORTS. An event
near a clearing write may be counted or lost. A write of CONTROL takes effect at one cycle between
the rise of ``reg_req`` and the rise of ``reg_ack``, so lanes whose L1 cycle falls in that interval
may be looked up or ignored.

Resets
======

Each reset is active low and asynchronous at its port, and passes a two-flop synchronizer in its
own domain. It takes effect at the third rising edge of its clock after the port falls, or the
fourth when the first flop goes metastable. Until then the logic behind it runs on.

Core reset alone
----------------

A core reset clears every pipeline stage, the burst queue, every tracker entry, the tag table, the
channel queues and the notice pipeline. It sets every usefulness counter to 0, clears the
statistic counters, CONTROL (enable 0, and from release 1.4 TAG_LIMIT 16) and STATUS, and
restarts the lane priority and decay count.
The trigger and descriptor SRAM contents survive, and so do the staged descriptor half and the
register port's held address and data.

``l2_req_valid`` and ``l1i_req_valid`` are low from the cycle the reset takes effect until the wait
for ``l2_idle`` ends. Requests that L2 accepted before the reset took effect stay with L2, and the
wait covers them. Their notices may be lost.

``reg_ack`` stays low while the register side sees the core in reset. An access whose ``reg_req``
is still high when the core reset ends is carried out, again if it had been carried out before the
reset, and acknowledged. Every write can be repeated with the same result, including a DESC half-1
write, because the staged half keeps its value. A repeated read returns the value after the reset.

Register-port reset alone
-------------------------

A register-port reset clears the ``reg_clk`` front end (``reg_ack`` low and the request flag low).
An access in flight is abandoned. If the core had not started it, it never starts and writes
nothing. If the core had started it, the core finishes it, and its acknowledge is not seen. For a
CONTROL write, enable and TAG_LIMIT then hold the old or the new values, whichever the core
reached; a change binds before ``reg_rst_n`` rises (the minimum reset length covers the core's
few cycles), and a CONTROL read after the reset shows which. An
access whose ``reg_req`` is still high when both sides are out of reset is taken as a new access.
The core side (lookups, bursts, tags, counters and CONTROL, TAG_LIMIT included) is not affected.

Both resets
-----------

Both resets together clear all of the above. The register port accepts requests once both sides
are out of reset.

Minimum length
--------------

Each reset must be held low for at least 32 ns (8 ``reg_clk`` cycles, 36 ``clk`` cycles). The length
lets the reset hold for three cycles of each clock after the two-flop synchronizer, counted from
the first edge that can capture it.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk``
     - ``reg_clk``
   * - first capturing edge after the port falls
     - 1 cycle
     - 1 cycle
   * - two-flop synchronizer
     - 2 cycles
     - 2 cycles
   * - held in reset
     - 3 cycles
     - 3 cycles
   * - total
     - 6 cycles, 5.4 ns
     - 6 cycles, 24 ns

The longer total, 24 ns, is rounded up to 8 ``reg_clk`` cycles, 32 ns. This also covers the crossing
of the core's reset state into ``reg_clk``, which needs 3 ``clk`` cycles, 3 ``reg_clk`` cycles to
cross and 3 ``reg_clk`` cycles held, 26.7 ns in all.

No transfer during reset
------------------------

No port accepts a transfer while the logic behind it is in reset.

- ``pred_*``, ``l1i_hit_*``, ``l2_credit_*``, ``l2_idle`` and ``l2_req_ready`` are ignored while the
  core is in reset.
- ``l2_req_valid`` and ``l1i_req_valid`` are low while the core is in reset, and ``reg_ack`` is
  low while either side is in reset as seen from ``reg_clk``.
- ``reg_req`` is not acted on while either side is in reset. The block waits until both are out of
  reset.

After a reset
-------------

After a core reset, the block is ready from the fourth rising edge of ``clk`` after ``rst_n``
rises, and inputs sampled at that edge and later are taken. Inputs sampled before the third edge
are ignored. An input sampled at the third edge is taken when cycle 0 ends there and ignored when
the synchronizer took one more edge, and which one is free. When ``rst_n`` rises within the setup
or hold window of an edge, that edge counts as the first.

A testbench that releases ``rst_n`` away from the ``clk`` edges knows that cycle 0 ends at the
third edge. A transfer in cycle 0 is then taken normally, and the lane priority and decay count
follow from that cycle. CONTROL.enable is 0 after the reset, so ``pred_valid`` is ignored until
firmware sets it. A hit report in cycle 0 is counted, and ``l2_idle`` is sampled from cycle 0. L2
sends no credit return while it signals idle.

After a register-port reset, ``reg_req`` is acted on from the third rising edge of ``reg_clk``
after ``reg_rst_n`` rises, or the fourth in the same way, once the core is also out of reset as
seen from ``reg_clk``. A request raised earlier is held by the handshake and carried out then,
within the 200-cycle bound.

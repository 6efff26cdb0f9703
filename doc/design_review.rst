==========================
Doeskin-IPF design review
==========================

The plan was reviewed before design work, against the block requirements alone, by working
concrete cases through it and recomputing its budgets. Every row below is a fault that was shown
with a failing case. The fix is the one now in the specification, and the last column names the
run that covers it. Names in backquotes are testbench runs, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Flops in the pin channels between the L1 or D1 logic and the SRAM address pins make each
       table read one cycle late, and an uncontended site gets its first request in cycle 11
       against the bound of 9.
     - The macro's own input register is the stage register. The channels hold only the last
       crossbar mux and hold buffers.
     - ``latency``, and placed timing of the L1 and D1 paths into the SRAM pins
   * - DR-2
     - serious
     - Bursts at T1 in cycles 6 and 7 both find one entry free, because the first is written only
       at the end of T2. The second overwrites the first and its lines are lost uncounted. The
       filter also misses the burst in T2.
     - T2 chooses and writes the entry in one cycle, so the next burst finds it taken, and the
       two bursts of a cycle take distinct entries.
     - ``latency``, ``filter``
   * - DR-3
     - serious
     - A filter window counted in cycles forgets lines that L2 still holds. A loop of 20 cycles
       against a 112-cycle miss sends 32 lines again, and with credits at zero the window ages
       out as well.
     - Duplicate bursts are dropped by pointer. The in-flight rule first became a history of the
       last ``L2_CREDITS`` grants, which SR-1 replaced with the tag table.
     - ``filter``
   * - DR-4
     - serious
     - Sending line and line + 1 of one winner gives 1.0 request a cycle with single-line regions
       and 1.5 with three-line regions, against 2.0.
     - Two entries are picked each cycle from a registered precedence matrix, one line each. A
       lone entry takes one slot, and the rate is measured with many live entries.
     - ``workload``
   * - DR-5
     - serious
     - Fixed lowest-lane priority completes 3.31 lookups a cycle on random sites, and a site that
       conflicts in a repeating fetch group is dropped on every pass.
     - Lane priority changes every cycle at L1 and D1, from a 16-bit LFSR. A 2-bit counter was
       tried first and left a site shadowed in a group of period 2 or 4 dropped on every pass,
       which the ``conflicts`` run showed. The lookup rate is measured on a conflict-free
       workload, and the drop rate of random sites is reported beside it.
     - ``workload``, ``conflicts``
   * - DR-6
     - serious
     - With strict usefulness order and a drop when full, low-class bursts hold 38 of 40 entries
       and 37 to 87% of useful bursts are dropped. Counters that only rise saturate and stop
       ordering anything.
     - A burst replaces the oldest entry of a lower class, entries retire at
       ``TRACKER_MAX_AGE``, and the counters halve every ``DECAY_PERIOD`` cycles.
     - ``usefulness``, ``feedback``
   * - DR-7
     - serious
     - A core reset that clears the credit count stops every request. One that sets it to the L2
       capacity in mid-traffic lets old credits come back on top and oversubscribes L2.
     - Credits are tags. After a core reset the block waits for ``l2_idle`` and discards late
       returns (SR-2). A return for a free tag sets a sticky status bit.
     - ``reset_core``, ``reset_transfer``, ``reset_random``, ``credits``
   * - DR-8
     - serious
     - A core reset just after the core raised its acknowledge clears the read data while the flag
       crosses, and firmware reads 0. A register-port reset during a write clears the held address
       and data while the core uses them, and a record is written at an address never given.
     - The held address and data registers take no reset. Each domain's reset crosses to the
       other and gates ``reg_ack`` and the sequencer. The core copies address and data in its
       first cycle. The minimum reset lengths are stated.
     - ``reset_core``, ``reset_transfer``, ``reset_random``, ``registers``
   * - DR-9
     - serious
     - A flop behind a clock gate whose enable stays low in reset keeps its old value. A valid
       tracker entry then issues after the reset, and a netlist started from random state leaves
       outputs unknown.
     - Every clock gate opens while the reset of its domain is active.
     - ``reset_core``, ``reset_transfer``, ``reset_random`` on the RTL and netlists, and the four-state reset simulation
   * - DR-10
     - serious
     - Port delays cover only some ports in each mode. In shift the functional ports are
       unconstrained. In func ``scan_out`` is an unconstrained endpoint and ``scan_in`` meets an
       unconditioned hold check. Chain 15 belongs to ``reg_clk``, and shift mode times ``clk``
       against ``reg_clk`` on the synchronizers.
     - Every port has a delay against its own clock in both modes, the scan ports get 0.45 ns in
       func (a limit of the specification), and the crossing exceptions stand in both modes.
     - early sign-off check of the placed design, and timing of the routed run in both modes
   * - DR-11
     - minor
     - A pick gated by credits alone loses a line and leaks its credit when ``l2_req_ready`` stays
       low on one channel for two cycles.
     - Each channel takes a grant only while its output and skid registers have room.
     - ``credits``
   * - DR-12
     - minor
     - Two hit reports for one descriptor in one cycle add one and not two.
     - Equal pointers add two, saturating. A read in the update cycle returns the old value.
     - ``feedback``
   * - DR-13
     - minor
     - Descriptor halves written about 45 cycles apart let a hit read a torn descriptor.
     - Half 0 is staged, and both halves are written in one cycle.
     - ``registers``, ``rewrite``
   * - DR-14
     - minor
     - The pick estimate of 18 levels leaves out the age AND and three fanout trees, and at 30 ps
       a level it misses the cycle.
     - Registered precedence matrix, and SLVT on the path.
     - timing of the pick path at SS in the first placed run
   * - DR-15
     - minor
     - The tracker does not fit east of the descriptor banks, where 12 um of the row are left.
     - The tracker and issue stage get a region in the band sized for their registers and the
       logic that feeds only them, from x = 121 um to the east edge.
     - density and congestion of the first placed run
   * - DR-16
     - minor
     - The 2,352 SRAM input pins need two or three hold buffers each at FF, 4,700 to 7,000 cells.
     - No change. The routed layout has about 9,000 hold buffers, but only about 200 lead to SRAM
       pins, because the SRAM clock pins sit near the mean arrival. Most are on scan shift
       paths. The final netlist is 112,496 cells, over the 110,000 of the plan, which stays open.
     - hold buffer count of the routed runs (run records)
   * - SR-1
     - serious
     - The last 16 granted lines are not the lines in flight. A burst that completed stays in the
       history and is skipped when its site fires again, and since skips do not advance the
       history, a loop of 16 lines or fewer is never prefetched again. A line on a long miss is
       pushed out by 16 later grants and requested twice.
     - Each request carries a miss-status tag, which L2 returns with the credit. A tag table holds
       the line of every busy tag, and the filter compares against it.
     - ``credits``
   * - SR-2
     - serious
     - A core reset in mid-traffic gives back all credits while L2 still holds up to 16 requests,
       and the block grants for two more cycles while the reset passes its synchronizer. L2 then
       receives more requests than it has entries.
     - After a core reset the block discards credit returns and grants nothing until ``l2_idle``
       is high, then starts with all tags free.
     - ``reset_core``, ``reset_transfer``, ``reset_random``
   * - SR-3
     - serious
     - Two entries with the same next line both get it, in one cycle as the two most useful
       entries, or in consecutive cycles because the second entry's eligible bit is still set.
       One line costs two tags.
     - A line that one entry holds as its next line is not granted to another, which skips it,
       and one line is never granted twice in a cycle.
     - ``filter``
   * - SR-4
     - serious
     - Four hits in one cycle reach T1, which takes two, and the other two are lost uncounted even
       with an empty tracker. With a fixed order at T1, lanes 2 and 3 of a repeating group never
       prefetch.
     - A burst queue of ``BURST_QUEUE_DEPTH`` entries before T1, bypassed when empty, serves
       queued bursts first and new ones in the rotating D1 lane order. A burst that finds it full
       counts in QUEUE_DROPS.
     - ``workload``, ``filter``
   * - R2-1
     - serious
     - Three hits on distinct banks in one cycle, into an empty tracker. The third is queued and
       its first request is in cycle 10 at best, although the bound of 9 allowed other bursts
       without naming them.
     - The bound lists its conditions. The burst is first in T1 order, the tracker is empty with
       all tags free, there is no wait for ``l2_idle``, and its banks are free of firmware and
       lanes ahead of it.
     - ``latency``
   * - R2-2
     - serious
     - Comparing every pending line in every cycle costs about 110,000 cells at 40 entries and
       29,000 at 16, against about 18,000 left under the 110,000 of sign-off.
     - A pending line is compared once, when it becomes pending, on three check ports.
       ``TRACKER_ENTRIES`` was set from the synthesized count, line check included.
     - ``filter``, ``credits``, and the cell count of the first synthesis
   * - R2-3
     - serious
     - T1 holds the queue select, counter read, class compare, victim choice and busy bit, about
       29 levels or 1.16 ns against 825 ps.
     - T1 only selects the bursts. T2 reads the counters, filters duplicates and allocates, and
       T3 chooses a victim for a burst that found no free entry.
     - ``filter``, and timing of the T1 and T2 paths in the first placed run
   * - R2-4
     - minor
     - Comparing a new pending line with the grants of its cycle puts a 58-bit compare after a
       pick that already takes 720 of 825 ps.
     - The check compares with the registered pending lines of eligible entries, which hold the
       lines granted in that cycle.
     - ``filter``
   * - R2-5
     - minor
     - A tag returned in cycle n still marks its line in flight in cycle n + 1, so the line is
       skipped there, while the interface took it out of flight in cycle n.
     - The line stays in flight until the return is registered, and the tag is free from
       n + 2. A skip close to a return is allowed.
     - ``credits``
   * - R2-6
     - minor
     - A hit report reaches the pick order two to three cycles later, and the interface gave no
       window in port cycles for the class read or the pick.
     - The interface gives the cycles. A report in cycle c reaches the counter, a class read at
       T2 and the pick order from cycle c + 2.
     - ``feedback``
   * - R2-7
     - minor
     - A burst replaces the entry of pointer P while the second burst of its cycle has pointer P,
       and entries free or retire in the cycle of a burst's allocation. No outcome was stated.
     - T2 and T3 decide on the entries as they stand at the start of the cycle. The second burst
       is a duplicate, and an entry freed in the T2 cycle is free at T3.
     - ``filter``
   * - R2-8
     - minor
     - ``rst_n`` rising in an edge's window leaves reset one edge late, while cycle 0 was fixed at
       the third edge. A cycle-0 hit report is then lost and the lane priority shifts.
     - Cycle 0 ends at the third or the fourth edge, and which one is free. The block is ready
       from the fourth edge.
     - ``reset_core``, ``reset_transfer``, ``reset_random``
   * - R2-9
     - minor
     - Two requests a cycle with 16 tags need each credit back within five cycles of the accept,
       and nothing bounded how soon ``l2_idle`` falls after an accept.
     - Both are requirements on L2 in the interface specification and the integration notes.
     - ``workload``, ``reset_core``, ``reset_transfer``, ``reset_random``

The fixes of SR-1 to SR-4, and the single slot of a lone entry in DR-4, are changes against the
plan. They were made after a second reading of the plan, and they are reviewed in the same way as
the first findings. Rows R2-1 to R2-9 come from a review of the specification's changes, and their
fixes follow the RTL as built.

Third review
============

A third reading covered the requirements, the specification and the interface specification as
built. The reviewer confirmed each case in the RTL by reading and ran nothing. The tag table and
the ``l2_idle`` wait held for every case worked. We first added a directed check for each case
and ran it on the design as it stood (the failing figures below), then changed the specification,
the interface, the reference model and the RTL. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TR-1
     - serious
     - A new burst skipped the line check only with the tracker empty and every tag free. A site
       presented while an eight-line burst was still sending, or two sites of one cycle while a
       single line held its tag, had the first request in cycle 12 against the bound of 9.
     - T2 compares the first line of every burst it places with the lines in flight, the checked
       lines, the lines in stage 2 and the other slot, so an entry that matches nothing is
       eligible in the next cycle. Its precedence row is set at T2 from the class read there.
     - ``latency`` (eight trials with live entries and busy tags, both sites of a cycle, and the
       channel order of a pair; written again from the specification: a lone site and a pair
       behind four long bursts that keep both channels and most tags busy)
   * - TR-2
     - serious
     - With every tag held and one returned a cycle, the class-3 entry was eligible only every
       third cycle and took 3 of the first 8 credits, so two class-0 entries took the rest.
     - Each entry keeps its next line and checks it ahead. The check ports 0 and 1 take the line
       after next straight from the grant, so an entry can be granted in every cycle. After a
       grant made before the next line passed, port 2 checks the new next line in the following
       cycle, so the entry is granted in every cycle again after one cycle's wait. Such a check
       takes port 2 only for a next line in the same region, and not in two cycles running while
       another entry waits for the port. The pick is unchanged.
     - ``credits`` (scarce credits, classes per credit against the model; written again from the
       specification: classes 2 and 1 with one return a cycle, all four classes with two returns
       a cycle; consecutive grants: credits grant by grant in usefulness order across a region
       boundary, rates of two and three entries, one-line regions in entries 0 to 7; a class-3
       burst that replaces an entry at T3 while the others take two grants a cycle sends its first
       request by cycle 40 of its site with one-line regions and by cycle 22 with three-line
       regions)
   * - TR-3
     - serious
     - A class-3 burst skipped its first line X because a waiting class-0 entry held X checked.
       That entry was then replaced, and X was requested 0 times, with SKIPPED at 1.
     - A line is skipped only when it is in flight. A match with another entry's checked line or
       a lower port makes the entry wait and be checked again once an entry is granted, freed or
       written.
     - ``filter`` (waiting holder replaced); ``usefulness`` (written again from the
       specification: a holder of a pending and a next line retired at the age limit)
   * - TR-4
     - moderate
     - Four live pointers repeated on every lane filled T1 and the burst queue with duplicates.
       In 16 cycles QUEUE_DROPS reached 28 with 11 entries free, DUPLICATE_DROPS was 36, and the
       new site on lane 2 was lost.
     - D2 compares each burst's pointer with the live entries and drops a match before it takes a
       queue place. The T2 check stays for bursts that met no live entry at D2.
     - ``filter`` (hot loop, QUEUE_DROPS 0 and DUPLICATE_DROPS 63; written again from the
       specification: the rotated hot loop with live entries in 0, 15, 1 and 14)

The failing figures come from the bench built on commit c01e375 with the new checks added, and
the passing figures from the same bench on the changed RTL.

Run 7 laid out the changed RTL (102,361 synthesized cells against 92,345 before) with the flow of
commit bcf19d7 in the frozen outline. Its setup slacks at the slow corner, from the flow's own
timing, are:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed
     - Routed
   * - T2 first-line check (burst queue slot to ``tracker.checked``)
     - -43.3 ps
     - +27.3 ps
   * - grant to check port (entry line to ``tracker.stage2_line``)
     - met
     - +22.4 ps
   * - pick (``tracker.checked`` to the L2 channel register)
     - +46.0 ps
     - above +29.6 ps
   * - worst path of the block
     - -43.3 ps
     - +22.4 ps

The placed violation on the T2 check closes in repair after the clock tree, and sign-off reads
+31.6 ps of setup slack for the block. The mutation check catches 27 of 30 after the next-line
holder case was run with the holder in a high entry.

Area review
===========

To recover area, we proposed forming the first line of each burst at T1, behind the slot select,
and holding it in the slot registers, so that the T2 check starts from a register. A reviewer who
had no part in the change worked cases through the changed specification and then read the RTL
against it, and ran nothing. Every case gave the same port behaviour as before: latency 9 on an
idle block and in the TR-1 cases, both bursts of a cycle, the queue bypass and queued bursts, a
descriptor without lines, ``t1_single``, bursts that go on to T3, duplicates at D2 and T2, core
reset, unused regions and negative offsets.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AR-1
     - moderate
     - The adder is moved, not removed. T1 then runs the slot select, the region pick and a 42-bit
       add in one cycle, about as deep as the T2 check it relieves, and nothing timed T1.
     - The change was not kept. At medium effort synthesis saved 49 um2 with it. At high effort
       it saved nothing (13,643.8 against 13,643.4 um2), and the worst path moved to the burst
       register into the slot register, as the finding predicted.
     - synthesis estimate of both builds (runs/area-recovery.rst)
   * - AR-2
     - serious
     - The T2 compare of the second slot's first line with the first slot's was not gated. A
       first burst without lines, or one dropped as a duplicate, held the second burst's equal
       first line, so the second burst waited for port 2 and sent its first request in cycle 12
       or later against the bound of 9. The fault dates from TR-1.
     - The compare counts only when the first burst is placed.
     - ``latency`` (empty first burst, four lane orders) and ``filter`` (duplicate first, two
       trials), both failing on the tracker before the fix
   * - AR-3
     - minor
     - Cell counts, the unit table and the closing remark of the third review were out of date
       for the change.
     - Restated with the change withdrawn.
     - none (documents)
   * - AR-4
     - minor
     - The specification said the slot register holds the first region's line count, where it
       would hold the lines left after the first line and a has-line bit.
     - Withdrawn with the change.
     - none (documents)

With AR-2 fixed, the mutation check still catches 27 of 30 and 18 of 20 (runs/area-recovery.rst).

The cases written again for TR-1 to TR-4 and the AR-2 cases were written from the
specification, the interface specification and the reference model, without reading the RTL. Each
failed on the RTL that had the fault: the TR cases on commit e4fbbdf, the AR-2 cases on the tracker
of the commit before e1ebaf8 (the testbench's description, "Cases against known faults").

Area review 2
=============

The sixth area attempt (``runs/area-recovery.rst``, "Sixth attempt") proposed to store the second
line of each burst from T2 on, so that the grant mux selects only stored next lines and one
incrementer per grant port forms the line after next, between the grant AND-OR and the stage-2
register. A reviewer who had no part in the design read its description and its RTL against the
requirements, the specification and the interface, and worked TR-1 to TR-4, AR-2, region
boundaries, a wrap at 2^42, a grant in the cycle in which its entry is replaced or retires, two
grants with equal lines after next, credit returns of zero, one and two a cycle and a core reset in
mid-burst through it. Each of these gave the release's behaviour. The review also ran the locked
bench (12 of 12 pass), the lockstep comparison with the release RTL (0 mismatches in 501,186
cycles) and a random comparison of the two trackers alone. A retirement in the cycle of a grant
was reached only with the age limit cut to 256 cycles, and not at the specified 1,024.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AR2-1
     - serious (estimate)
     - The line after next reaches the stage-2 register through the pick, the grant AND-OR and a
       42-bit increment whose carry-in is itself an OR of 16 grant terms. From the placed
       reports of run 16 the increment was estimated at 120 to 180 ps on an endpoint with 21.7
       ps to spare.
     - None, because the estimate did not hold: synthesis met the period with 3.7 ps to spare,
       and the layout ended at +26.6 ps of flow setup against +21.7 ps for the release. A carry
       mask stored in each entry was proposed as the fix. The candidate was not adopted, for
       area.
     - run 20 (synthesis and layout of the candidate)
   * - AR2-2
     - moderate
     - The random comparison of the candidate tracker with the release tracker found
       mismatches in all four seeds (first at cycles 43 to 86) in the builds without its debug
       probes, and none in 900,000 cycles in the build with them. The result changed with the
       build, which pointed to a race in the comparison.
     - None needed in the candidate. The comparison had no race (inputs change 0.1 ns after the
       rising edge, outputs are compared at the falling edge). The probe-free builds had compiled
       candidate K, whose 12-bit check-ahead key holds a port on a false match, and K reproduces
       the four logs line for line. Candidate A3 passed the comparison in 20 runs of 300,000 to
       1,000,000 cycles, 16 of them in a copy that drives every input on the falling edge.
       K was rejected (``usefulness`` fails).
     - the tracker comparison, which is a scratch check and is not kept in the repository
   * - AR2-3
     - minor
     - A comment said the one is added after the stage-2 register, where the RTL adds it before,
       and the register had a second name.
     - None, because the candidate was not adopted.
     - none (code reading)

Tag limit review
================

The tag limit of release 1.4 (specification, "Tag limit"; interface specification, "The tag
limit") was reviewed before its RTL by a reviewer who had no part in the design, from the
requirements, the specification and the interface specification. The reviewer worked eight cases
cycle by cycle: the limit lowered below the tags in use, a limit of 0 raised in mid-traffic, a
CONTROL write in a cycle with two grants and two returns, limit 1 with the usefulness order of
TR-2, a return of a free tag under a limit, a core reset alone and a register-port reset alone
during a CONTROL write, the 9-cycle bound at 16, and limit 2 with one channel's ready low. Each
case behaves as the documents define it. The findings below changed the design (TL-1) and the
documents (the others) before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TL-1
     - serious
     - As first planned, every CONTROL write set TAG_LIMIT. Firmware of release 1.3 writes 1 to
       enable the block, which would set a limit of 0 and stop every grant without a status bit
       to say why.
     - CONTROL[15] is a write enable for TAG_LIMIT. A write with bit 15 at 0 sets enable and
       keeps the limit, so a write of 1 keeps the limit of 16.
     - ``registers`` (a write of 1 keeps 16, read-back of 0x1001); the release 1.3 bench's
       enable writes on the ECO's design
   * - TL-2
     - moderate
     - At a limit of 2 or less, a channel whose ready stays low can hold all the room under the
       limit, and no grant is made while the other channel is empty. "Ready low on one channel"
       said that all grants then go to the other channel.
     - The interface specification says that held requests count against the limit, and that
       the rule of the other channel holds at 16.
     - ``credits`` (limit 2, ``l2_req_ready[0]`` low)
   * - TL-3
     - moderate
     - The latency bound's "no contention" list asked only for a free tag and channel in cycle 8,
       so a bench at a limit below 16 would report false misses.
     - The list now asks for room under the limit in cycle 8.
     - ``latency``
   * - TL-4
     - moderate
     - A register-port reset that abandons a CONTROL write left open when the new limit binds.
     - The limit is then old or new, binds before ``reg_rst_n`` rises, and a read shows which.
     - ``reset_transfer``
   * - TL-5
     - moderate
     - "Grants between the rise of ``reg_req`` and the rise of ``reg_ack`` obey the old or the
       new limit" read grant by grant and had no lower bound.
     - The limit switches once, at cycle w + 2, which lies before the first ``clk`` cycle that
       begins after the rise of ``reg_ack``.
     - ``credits`` (raise from 0 with waiting entries)
   * - TL-6
     - moderate
     - Finding the credit-gate nets by simulation from uniform random register states cannot
       tell the free-tag OR from a constant.
     - The search draws each register group with its own bias per pattern, requires each
       function to be neither near constant nor matched by more than one root, and the ECO's
       netlist is proved equal to the patched RTL.
     - ``make test-eco-gate-search-fails``; ``make equiv-tag-limit``
   * - TL-7
     - minor
     - The timing argument named the wrong worst path of run 22, put the new AND at 15 ps and
       quoted a slack from no record.
     - The specification quotes run 22's worst path and the slacks measured on its database.
       The ECO rebuilds the credit gates in place instead of adding an AND.
     - the ECO's timing record (``runs/eco-tag-limit.rst``)
   * - TL-8
     - minor
     - The estimate of 125 cells left out the count's update and the resets.
     - The estimate is restated; the ECO's measured cells are recorded.
     - ``runs/eco-tag-limit.rst``
   * - TL-9 to TL-11
     - minor
     - Wording: "the limit as read", "the core reset alone", and the grant bound without the
       room under the limit.
     - Reworded.
     - none (documents)
   * - TL-12
     - minor
     - The sustained rate was given for 16 tags only.
     - The interface specification gives the rate under a limit L.
     - ``workload`` (rates printed at limits 8 and 2)
   * - TL-13
     - minor
     - Tags granted before a core reset could be read as in use.
     - Tags in use count from the end of the wait for ``l2_idle``.
     - ``reset_core``

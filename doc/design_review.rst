=============================================================================
Pangolin-LPM design review
=============================================================================


1 Plan review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it (areas and pin counts against the floorplan, timing budgets
across boundaries, clock and power plans and the design's own hazards),
recomputed its budgets, and reported only faults that they could show. The
plan was then fixed. The findings are listed below with the fix and the
testbench run or sign-off check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two result credits a slice waits 4 to 6 cycles for each one, so
       one slice reaches at most 0.33 to 0.4 and two slices 0.67 to 0.8
       lookups per cycle, against 0.5 and 1.
     - high
     - Four result queue entries and four credits per slice. The loop is 6
       cycles at every slice (interface, section 13.2).
     - ``one_slice`` on every slice, ``two_slices`` on slices 0 and 4, each
       asserting its rate
   * - 2
     - At quarter load a credit that returns after the slice's root gate
       has closed is lost, and after two such lookups ``lk_ready`` stays
       low. A configuration write to a sleeping slice is lost and a read
       never answers.
     - high
     - The slice input registers and the credit counter run on the
       ungated clock, and their valid bits, queued results and unreturned
       credits keep the root gate open.
     - ``quarter`` with credit conservation, ``writes`` into a block whose
       slices all sleep
   * - 3
     - A busy context whose gate is closed misses a core reset, finishes
       its old walk afterwards and sends a stale result under a reused
       slot.
     - high
     - The reset is part of every clock gate enable.
     - ``core_reset``. The four-state reset simulation is not covered yet
   * - 4
     - A core reset restores 16 result credits while the action stage still
       holds results, which then overflow it.
     - high
     - ``rst_n`` also resets the action stage, and the result port has a
       defined reset window (interface, section 10.1).
     - ``core_reset``, and the 16-result bound asserted in every run
   * - 5
     - BIST started in mid-traffic lets late TCAM results meet the tag
       SRAM's march and lets walks read banks under test, so good SRAMs
       fail and wrong next hops leave under valid tags.
     - high
     - BIST first drains the block with ``lk_ready`` low, and starts only
       with no slot allocated, the TCAM delay line empty and no table access
       pending.
     - ``bist`` on RTL. The final netlists are not covered yet
   * - 6
     - A /16 with three /18s below it gives one level-0 node four winning
       prefixes, one more than its leaf bucket holds, so one of them
       returns a wrong answer.
     - high
     - The node's spare bit becomes ``split``, which gives the node two
       buckets of at most two entries each.
     - ``tables``
   * - 7
     - A third /16 in one root bucket was silently lost, with a 41% chance
       at 64 /16s in one slice.
     - medium
     - A hash key register, and such a /16 goes to the TCAM. The expected
       spill is derived in the specification, section 5.6.
     - ``tables``
   * - 8
     - A 26-cycle walk leaves no room for bank waits. A cycle model gave
       0.296, 0.445 and 0.471 lookups per cycle at 8, 12 and 13 contexts,
       against 0.308, 0.462 and 0.5.
     - medium
     - A level takes two cycles, so a full walk takes 20 cycles without
       waits and leaves room for waits within 26.
     - ``one_slice``
   * - 9
     - With VDD and VSS bumps alternating, the top's drop is about 3.5% with
       one feed point per bump and 2.9% under the edge SRAM rows, against a
       share of 2.25%.
     - high
     - The share becomes 0.4% in a slice and 2.0% at the top at full load,
       each bump feeds over its pad, and a grid-only IR run checks the first
       floorplan.
     - Grid-only IR run of the top (run record 04). The slice, IR sign-off
       and the maps at 1.25 times full load are not covered yet
   * - 10
     - At quarter load each slice stays awake for most of every 32 cycles,
       so the root gate alone gives an estimated 44% to 58% of full-load
       power, against 40%.
     - medium
     - Every unit has its own gate, each context entry is clocked only when
       written, and only the slice inputs are ungated.
     - ``quarter`` activity on the synthesized netlists, an estimate (run
       record 06). The final netlist is not covered yet
   * - 11
     - About 221 south-edge pins do not fit a 10 um channel, which holds
       about 104 on M5.
     - medium
     - North and south pins stand on M7 over two slices each, which leave
       M7 free.
     - Pins of the placed top (run record 04). A CI check of the top's pin
       sides and layers is not covered yet
   * - 12
     - With every key on one slice, banks 0 and 1 are busy almost every
       cycle and writes queue without bound. A ring reset during a leaf
       frame leaves a partial word staged.
     - medium
     - A table access takes its bank after 16 waiting cycles, and frames
       cross to the core whole.
     - ``writes``, ``ring_reset``
   * - 13
     - A core reset shorter than a ring cycle resets only the core half of
       the crossing, which then replays old table writes.
     - medium
     - Each reset is synchronized into both domains, and the crossing is
       released only when both halves have seen it.
     - ``core_reset`` and ``ring_reset`` with one-cycle pulses
   * - 14
     - A TCAM result one cycle late is paired with the next key, and every
       later lookup gets its neighbour's result.
     - low
     - A result is paired only with the key sent exactly 8 cycles earlier,
       and a mismatch sets a sticky error and the lookup's status.
     - ``errors``


2 Second review
===============

A second review of the plan, also by reviewers with no part in it and with
only the requirements and the plan, found the six cases below. All six held
for the plan, and each is settled in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A walk that has recorded a leaf bucket waits behind withheld result
       credits while software moves the bucket and writes another VRF's /16
       into the freed one. The walk then returns that VRF's next hop with
       hit set. The stall has no bound, so no software delay is safe.
     - high
     - A ``FENCE`` frame, answered once every earlier lookup has left.
       Software completes a fence between unlinking a node or bucket and
       rewriting it.
     - ``ring`` (a ``FENCE`` held by a stalled result port). Bucket reuse
       after a fence is not covered yet
   * - 16
     - A ring reset during the first data word of a leaf write makes the
       next data word a header, which can write a table, and a frame cut
       while being forwarded misleads the next node.
     - high
     - Frames are delimited by idle cycles. After a reset or a bad frame a
       node ignores words until an idle cycle, and a cut frame fails its
       word count.
     - ``ring_reset`` (a reset during a leaf write to this node). A reset
       while a frame is forwarded is not covered yet
   * - 17
     - A one-cycle ``rst_n`` pulse while results leave every cycle lets two
       stale results into the freshly reset action stage, so the credit
       count later reaches 18 and results are lost.
     - medium
     - A result port reset window. The block stops ``rs_valid`` within 4
       edges and ignores credits while in reset, and the action stage
       ignores ``rs_valid`` while ``rst_n`` is low and for 4 cycles after.
     - ``core_reset``
   * - 18
     - A read frame is one ring word, so reads can arrive every 11.25 core
       cycles while a busy bank yields an access about every 17, and a
       read overtakes or overwrites a waiting write.
     - high
     - Every frame spans at least two ring cycles with its idle gap,
       accesses run one at a time in ring order, and the 16-cycle wait
       limit applies to reads too.
     - ``writes``
   * - 19
     - A read response has no room on a ring without back-pressure, so the
       node must drop forwarded frames of another engine or hold the
       response forever.
     - high
     - An 8-word forwarding FIFO, responses inserted only between frames
       with the FIFO empty, and the host leaves 8 idle cycles after a read
       or fence frame.
     - ``ring``
   * - 20
     - Table writes that arrive while BIST runs are either erased by the
       march or make good SRAMs fail, and the write port, model and software
       could each assume a different outcome.
     - medium
     - Table accesses from the BIST request until done are discarded with
       a sticky error, and software waits for done before loading tables.
     - ``errors``


3 Slice gate enable budget
==========================

The split of the period for the slice's two valid inputs (specification,
section 9.1) was reviewed with only the requirements and the changed
specification as input. The review recomputed the gate's setup at SS and FF,
hold at FF with no minimum input delay, port skew and flat timing, and found
them met. The one fault found is listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Section 9.1 implied that ``cfg_valid`` leaves a register beside its
       slice, while the configuration engine drives all eight bits from
       one register. From an engine at one end of the spine the farthest
       pin is about 510 um away, 500 to 560 ps at SS against the top's
       445 ps. From the middle of the spine it is about 265 um and 310 to
       340 ps.
     - low
     - Section 9.1 names the engine's register and its place in the middle
       of the spine.
     - Top setup at SS on the eight ``cfg_valid`` pins against the slice
       views, and flat timing across the slice boundary


4 Clock trees and the intake register
=====================================

The clock tree arrangement of both levels and the intake's data register
(specification, sections 7.2 and 7.4) were reviewed with only the
requirements and the changed specification as input. The review reported
the eight cases below. Three rest on a reading that the specification or
the RTL rules out, and the reason stands in the fix column.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - With the top's registers delayed to the slices' trees, the result
       and TCAM key registers are clocked 430 to 480 ps after the clock
       edge, so 445 ps and 360 ps of output delay leave too little of the
       period.
     - high
     - None. The port budgets count from the top's register mean (section
       9), not from the clock port, so they move with the mean.
     - Sign-off ``slack`` and ``clocks`` (port window) at the top
   * - 23
     - The dispatch and configuration data registers behind the arrival and
       command gates share the free buffer with the seven free registers,
       so the two groups cannot both lie within 44.45 ps of the mean.
     - high
     - The tree builder puts a chain of its own between the free buffer and
       the seven registers to match the gates' trees, and the trim takes
       out what exceeds 10 ps. Section 7.4 now says so.
     - Sign-off ``clocks`` port window at SS, TT and FF on the slice
   * - 24
     - Alignment buffers behind an SRAM gate clock the gate earlier and cut
       the time for its enable, which the grant cycle of section 9 does
       not budget.
     - medium
     - The SRAM gates are sized before the tree, after which no slice SRAM
       needs alignment buffers (record 21). Section 7.4 states that the
       gate's enable is checked against its own clock pin.
     - Sign-off ``slack`` (gating checks) on the slice
   * - 25
     - If the intake's valid register shares the data register's gate, a
       lookup accepted just before ``lk_ready`` falls is seen twice.
     - medium
     - None in the RTL: the valid register's gate opens with ``lk_ready``
       or its own value, so it clears in the next cycle. Section 7.2 now
       says so.
     - Every bench run's comparison with the reference model (no result
       without an accepted lookup)
   * - 26
     - Delaying the top's trees to the slices puts delay buffers ahead of
       every gate, and section 8.6 gives power from before the new trees.
     - medium
     - The tree stage of top run 36 and the power figures of record 21
       count the delay buffers and the power on the new trees.
     - ``make power-final``
   * - 27
     - The specification did not say whether the slice view's clock tree
       path is the register mean or the latest register.
     - low
     - Section 7.4 names the figure that the tree builder reads, the mean
       of the view's rise and fall ``max_clock_tree_path``.
     - Top's clock report and sign-off port window
   * - 28
     - The insertion delay derivation took 110 um to the farthest register,
       while the core's far corners lie about 120 um away in a straight
       line and up to 165 um along a tree.
     - low
     - Section 7.4 derives the distance from the outline and adds the
       latest register's figure.
     - Slice clock report
   * - 29
     - The intake's data gate opens in every idle cycle, and with the top's
       late clock an enable from ``lk_valid`` would have time to spare.
     - low
     - None. The gate opened on ``lk_ready`` before this change too, and
       ``lk_valid`` arrives 400 ps after the register mean, which left the
       gate's enable 47.1 ps short in top run 24.
     - Sign-off ``slack`` at the top


5 Ring crossings, fence coverage and resets
===========================================

The ring crossings' commit count, the fence's coverage and its end at a
ring reset, and the timing statements of the interface that touch them
(specification, section 6, and interface, sections 3.1, 7.4, 7.5, 9, 10
and 12) were reviewed with only the requirements and those documents as
input. The review reported the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A core reset returns the response crossing's commit count to zero
       in one step. If a ring edge takes the new count before the ring
       half sees the hold request, an idle node reads stale words as a
       frame and sends it.
     - high
     - The crossings are emptied in rounds of a request and acknowledge
       handshake. The ring half empties its ends while it sees the request,
       the core half after the acknowledgement, and the request falls only
       after that, so each half is emptied while the other is held
       (specification, section 7.1). A response frame on ``rg_out`` is no
       longer cut by a core reset.
     - The formal proof of the reset handshake (Formal proofs of the ring
       node, the table port and the reset handshake, section 4).
       Assertions in both crossing FIFOs at every edge, those that empty a
       half included, in every bench run (with the earlier handshake
       ``core_reset`` and ``ring_reset`` fail on them)
   * - 31
     - The drain condition of interface section 9 left out the intake
       register, so a lookup accepted at edge w + 1 seemed to meet the
       march.
     - high
     - None in the RTL, whose drain condition includes the intake's
       request. Section 9 now names the term.
     - Bench run ``bist`` (lookups swept across the edges of the
       ``BIST`` write)
   * - 32
     - A second BIST run could take the done bits that the first run left
       in the slices, which clear only at edge d + 6.
     - medium
     - None in the RTL, which stays running for at least 16 edges. Section
       9 now says so.
     - Bench run ``bist`` (two runs)
   * - 33
     - The room rule of interface section 7.4 did not say which error a bad
       header without room sets.
     - medium
     - Section 7.4 says that a bad header sets ``ERROR[2]`` alone whatever
       the room, as the ring node's header check comes first.
     - No bench run was written for it
   * - 34
     - Nothing on the ring shows that a reset abandoned a waiting
       ``FENCE``, so a host waits for its response without bound.
     - medium
     - The host rule of the integration notes, section 6, says that the
       host must be told of both resets by the system's reset control.
     - Bench run ``ring_reset`` (a ring reset while a ``FENCE`` waits).
       No run resets the core while a ``FENCE`` waits


6 Crossing reset handshake
==========================

The handshake that mends row 30 was reviewed with only the requirements,
the specification (sections 6 and 7.1), the interface document (sections 7
and 10) and the integration notes (sections 3 and 6) as input, and the RTL
to check them against. The review worked each case in a small simulation of
the reset controller, both crossing FIFOs and the ring node. Its findings
on the first form of the handshake (a four-phase handshake whose ring
acknowledgement a ring reset cleared, and whose core side a core reset sent
back to a wait) are listed below with the form that followed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - A ring reset during the core's wait, with a response on ``rg_out``,
       released the ring half without emptying it, and the rest of the cut
       response left as a new frame.
     - high
     - The ring half is released only after a round, and not before its own
       reset has ended.
     - Formal proof (``held_while_apart``). The review's simulation of the
       case sends no word after the cut
   * - 36
     - At power-up the ring half was released before any round had emptied
       the crossing pointers, so random counts could send words.
     - high
     - The same release rule. The core's own reset raises the request from
       any state.
     - Bench runs from power-up. Four-state reset simulation on the final
       netlist
   * - 37
     - A core reset after the ring half had emptied its ends and before the
       core half had emptied its own left the counts apart, and earlier
       responses were sent again.
     - high
     - A core reset never drops a request. The request falls only after
       the core ends were emptied, and the ring half takes that fall as the
       end of the round.
     - Formal proof (``held_while_apart``, which the first form fails at step
       301)
   * - 38
     - Rounds repeated after a ring reset left a discard window longer than
       the 9 ring cycles stated.
     - medium
     - A ring reset no longer starts a second round. The windows were
       counted again on the RTL (15 ring cycles after ``rst_n``, 10 after
       ``ring_rst_n``, interface section 10).
     - An Icarus sweep of the reset controller over reset lengths, release
       order and clock phase, with and without late synchronizers. No bench
       run sends a frame at the edge of a window
   * - 39
     - Responses waiting in the response crossing at a core reset could
       still be sent, while the interface document said that they are lost.
     - low
     - Interface section 10.1 and the ``FENCE`` host rule say that such a
       response can still be sent whole.
     - The review's simulation of the case
   * - 40
     - The core half's clear outlasted the ring half's hold by a few cycles.
     - low
     - The core half empties its ends only while its request is still up.
     - Formal proof (``ring_held_for_core_jump``)

A reset controller written to these fixes first left the ring half held for
good when ``rst_n`` was released about 100 ns before ``ring_rst_n``, because a
round that ended during the ring reset did not count. The sweep of row 38
found it, and such a round now counts. The formal proof checks safety only,
so no proof covers the end of every handshake.

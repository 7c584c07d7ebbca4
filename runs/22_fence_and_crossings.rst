====================================================================================
Run record 22: fence coverage, fence at a ring reset and the crossings' commit count
====================================================================================

Three faults of the RTL were mended in one change, which was then laid out
again at both levels by ``make signoff`` (slice run 35, top run 37). The
top's global route also lifts the clock nets' guides before the first
detailed route, at the cause of the slew misses and the ECO route stop of
top run 36 (record 21). All figures rest on the typical-only SRAM views,
and the top's also on a slice Liberty view, so they are estimates.

1 Faults and fixes
==================

**Fence coverage.** A ``FENCE`` must cover every lookup accepted up to the
edge at which the core side takes it (interface, sections 7.5 and 11). The
slot pool counted a slot for the fence when it was neither free nor an
unused candidate. A candidate leaves the free bits one edge after its
search, so a slot taken in that cycle was neither, and the snapshot left
out the lookup accepted at the take edge. That happens in every stream of
lookups. A slot that is the valid candidate now counts exactly when it is
allocated in that cycle (``lpm_slot_pool.sv``, ``g_held``).

**Fence at a ring reset.** The configuration engine's fence wait ignored
the crossing reset, so after a ring reset a fence whose response would be
dropped still held the configuration path for as long as the action stage
held credits, and the frames after the reset filled the request crossing
(``ERROR[4]``). The wait now ends on the crossing reset, as the response
state does, and the interface says that either reset abandons the fence.

**Commit pointer.** Each ring crossing published its word pointer in Gray
code a whole frame at a time, so several bits could change at one write
edge and a synchronizer sample could hold a value that the pointer never
had. The crossings now pass a Gray count of committed frames, which steps
by at most one per write edge, and store a last-word flag with each word;
the reader takes a frame once its count has arrived and ends it at the
flag. The count changes at the same edge as the old pointer did, so no
latency moves. The crossing waiver (``signoff/pangolin_lpm.toml``) and the
SDC comment on the clock-to-clock bound now name the counts.

2 Tests
=======

The bench's ``ring`` run now offers lookups to one slice on consecutive
edges across the edge at which the core side takes a ``FENCE``, with 16
results held, then returns one credit every 100 cycles and checks that
``FENCE_DONE`` reaches ``rg_out`` only after every lookup accepted up to
the take edge has left. The ``ring_reset`` run holds 40 lookups' results,
sends a ``FENCE``, resets the ring for two cycles and sends twelve
two-word ``REG_WRITE`` frames to ``HASH_KEY`` from 7 ring cycles after the
rise. ``HASH_KEY`` must read the twelfth value while the results are still
held, no ``FENCE_DONE`` may follow, and ``ERROR`` must read 0. It then
queues a leaf read response and a register read response together in the
response crossing and checks both whole.

Sign-off's design check allows no bind into the design from the bench, so
the check of the Gray counts stands in the RTL, as the other assertions
do: in each crossing FIFO the commit count and the read pointer may change
by at most one bit at an edge of their own clock, outside the edge after a
reset. Every bench run on the RTL runs them.

Each check was seen to fail on the RTL of commit b3ff1a7, built by the
sign-off's own Verilator command line:

==========================================  =====================================================
Build                                       Result
==========================================  =====================================================
Three old files, ``ring``                   ``BENCH FAIL FENCE_DONE on rg_out while 1 of the
                                            lookups accepted up to edge 8527 are in flight``
Three old files, ``ring_reset``             ``BENCH FAIL no response to REG_READ after a ring
                                            reset, with a FENCE waiting before the reset``, then
                                            ``HASH_KEY`` 7e5e7007 for 7e5e700b and ``ERROR``
                                            0x10
Old slot pool alone, ``ring``               fails, the same ``FENCE_DONE`` line
Old configuration engine, ``ring_reset``    fails, the same three lines
Old FIFO with the new assertions            ``Assertion failed in tb_pangolin_lpm.dut.
                                            u_response_crossing: commit count changed by more
                                            than one bit`` in ``ring`` and ``ring_reset``
Commit 1704d99                              all twelve runs ``BENCH PASS``
==========================================  =====================================================

The ``ring`` run checks the earliest of the two possible take edges. The
bench cannot see whether the core took the ``FENCE`` at the third or the
fourth edge; in RTL simulation it is always the third. No run resets the
core while a ``FENCE`` waits.

3 Documents and review
======================

The interface now closes nine points that a verifier had to guess at:
``lk_ready`` is high whenever none of its conditions holds (3.1), room in
the request crossing is checked at the header (7.4), an executing access
and a waiting ``FENCE`` hold no room (7.5), forwarding and slice inputs
after each reset (10.3, 12.1), the slice's BIST status and table access
edges (12.1, 12.3), the BIST edges d, d + 2568 and d + 2570 (9), and the
``FENCE`` response at c + 3 or L + 3 (7.5). Each figure was read from the
RTL and seen in a simulation of the block or the slice. Two differ from
the figures that were first proposed for them: the BIST release comes at
2,572 edges after the edge that executes the ``BIST`` write, not 2,571,
and the ring reset window of 7 cycles has about one cycle of margin over
the RTL's worst case, so 7 stays.

The crossing change moves the core reset's cut of a response frame on
``rg_out``: the reset returns the commit count to zero in one step, so the
frame is cut when the frames passed since the crossing was last emptied
number a multiple of 32 (interface, section 10.1). A simulation of the
block cut a leaf response after 0 and after 32 earlier frames to 3 of its
5 words, and left it whole after 1 and 2.

A fresh review of these parts, given only the requirements and the
changed specification and interface, reported five cases (design review,
rows 30 to 34). Three were wording that the RTL already met (the intake
term of the BIST drain, the 16-edge floor of the running state, the error
of a bad header without room), one is a host rule (the host must learn of
both resets from the system's reset control), and one is open: a core
reset returns the response crossing's commit count to zero one core cycle
after the hold request leaves for the ring half, and only that order
keeps an idle node from sending stale words as a frame. The constraints
bound each of the two paths only to one core period.

4 Clock guides at the top's global route
========================================

The global router binds only non-leaf clock nets to the clock layers, so
top run 36's leaf clock nets ran mostly on M2 and M3, four clock pins
exceeded 60 ps at TT, and the ECO's clock net step that lifts such nets
stopped in its route (record 21). The top's global route stage
(``global_route.tcl``) now moves every clock net's M2 and M3 guides longer
than one gcell two layers up, with stacks down to the pins, before the
first detailed route, so that the detailed router lays them on M4 and M5
with every other net::

    [INFO FLW-1060] global route: 8301 M2 and M3 guides of 692 clock nets moved to M4 and M5

5 Slice run 35
==============

Slice run 35 is ``make slice-final`` and ``make slice-abstract`` at 12
threads from the checkout at commit b3ff1a7, started before the RTL
changes of this record; the slice's own RTL did not change, and its
synthesized netlist holds no crossing FIFO. Its sign-off run on commit
1704d99, once the bench and the RTL assertions were final, gives the same
figures as slice run 34:

=====================================  ==========  ==========
Figure                                 Run 34      Run 35
=====================================  ==========  ==========
Setup, SS (ps)                         +5.4        +5.4
Hold, FF (ps)                          +6.5        +6.5
Register mean insertion delay (ps)     336.9       336.9
Port register skew (ps)                32.0        32.0
Clock pin slew, TT (ps)                56.9        56.9
Power, workload (mW)                   11.010      11.010
Mutants caught                         96.7%       96.7%
Verdict                                PASS, 28    PASS, 29 [#]_
=====================================  ==========  ==========

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. [#] The ``lock`` check did not apply in slice run 34's clone and ran in
   slice run 35.

6 Top run 37
============

Top run 37 is ``make top-final TOP_THREADS=12`` from the same checkout,
started once slice run 35's views were written, at commit bd7e689 (the RTL
changes and the guide lift in). The RTL assertions of commit 1704d99 were
committed while it routed. The flow's finish stage depends on the RTL by
date, so once the ECO stage had ended, the stock finish target began the
flow again from synthesis; it was stopped in placement, and the finish
stage ran alone (ORFS ``do-finish do-gds``) on the ECO stage's
``5_route.odb``. The layout is therefore that of commit bd7e689's RTL, and
``1_2_yosys.v``, which sign-off reads as the synthesized netlist, is that
of commit 1704d99, whose RTL differs only in assertions. The rest of
``make signoff``'s recipe then ran by hand in its order.

The guides moved at the global route kept every clock pin under the
limit, so the ECO's clock net step had no net to route and the stop of
top run 36 did not recur::

    [INFO FLW-1054] eco clock nets: clknet_1_0__leaf_u_tcam_pair.g_stage\[9\].data_clk left, 5% of its wire on M1 to M3 (M2 2.3, M3 3.4, M4 100.2, M5 6.5 um)
    report_clock_slew: 6212 clock pins, worst 59.2 ps at u_tcam_pair.g_stage[9].tag[5]$_DFF_P_/CLK
    report_clock_slew: 4 pins over 57.0 ps (limit 60.0 ps less 3.0 ps), 0 over the limit, on 2 nets

Hold did not close. The tree stage's hold repair stopped on the intake's
data registers, which since commit 1dfec5d take ``lk_valid`` as the select
of their data. That input arrives 400 ps after the register mean at the
latest and at once at the earliest, so the path from it had 55.7 ps of
setup slack at SS while its hold wanted about 100 ps more delay at FF::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 741 hold buffers.
         final |       0 |     741 |            0 |    +0.3% | -64.160 | -576.113 | u_intake.input_data[49]$_DFFE_PP_/D

The ECO stage's threshold swaps mended setup (-76.9 ps to +8.2 ps at the
stage's own extraction) but not hold (-20.4 to -14.8 ps), and 14 port
registers stayed outside the stage's window. Sign-off then gives::

    SIGNOFF FAIL pangolin_lpm (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    fail hold/func/FF: -0.012281 ns (at least 0), g_port[7].u_port.result_data[28]$_DFF_P_/QN to g_result[7].u_queue.g_entry[2].data[22]$_DFF_P_/SI; 44 of 13027 endpoints miss, by 0.248 ns in all
    fail port_skew/func/SS/clk: 0.047014 ns (at most 0.04445), g_port[7].u_port.disp_data[36]$_DFF_P_/CLK at 0.6453, mean 0.6924; 2 of 212 port registers over
    fail slew/func/SS: 2 pins over; worst place6262/A 0.3311 ns (at most 0.32), place6145/A 0.3208 ns (at most 0.32)
    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net6777 at 412.497 120.936 um

The table compares the top's runs on the new clock trees.

=======================================  ===============  ===============
Figure                                   Top run 36       Top run 37
=======================================  ===============  ===============
Delay buffers at the tree stage          233              258
Register mean at the tree stage (ps)     754.9            789.2
Hold after the tree stage's repair (ps)  +3.3             -64.2
Global route overflow                    77               76
Router markers after 20 passes           176              172
Clock pin slew before the ECO's step     89.4 ps, 4 over  59.2 ps, none
ECO stage end                            stopped          setup +8.2,
                                         (DRT-1231)       hold -14.8
Sign-off setup, SS (ps)                  none             +3.7
Sign-off hold, FF (ps)                   none             -12.3
Port register skew, SS (ps)              none             47.0
Clock pin slew, TT (ps)                  none             59.2
Verdict                                  none             FAIL, 5 checks
=======================================  ===============  ===============

Every other check passed, among them ``drc``, ``lvs``, ``equiv``,
``crossings`` with the new waiver names, ``gatesim`` (24 of 24 on the
synthesized and final netlists), ``mutants`` (100%) and ``ir``. The
project's own checks gave: scan shift, four-state reset, SLVT (0% at the
top) and gating (95.61% of 5,987 flops at the top) pass, ``make ir-maps``
passes (1.840% VDD and 1.101% VSS summed over both levels), and flat
timing fails with the top's hold (-11.6 ps at FF in ``func``, -12.3 ps in
``shift``, -1.8 ps across the slice boundary; setup +3.7 ps at SS).

7 Power
=======

``make power-final`` on the final netlists of slice run 35 and top run 37
gives:

=============  ==========  ==========  ==========  ======  ======  =============
Run            Slices, mW  Top, mW     Block, mW   Share   Limit   Record 21
=============  ==========  ==========  ==========  ======  ======  =============
``workload``   15.523      12.118      27.641      100%    -       27.472 mW
``idle``       1.665       4.755       6.420       23.2%   15%     22.9%
``quarter``    7.131       6.967       14.098      51.0%   40%     50.9%
=============  ==========  ==========  ==========  ======  ======  =============

Both ratios still miss. Record 21's figures were an estimate on the top's
ECO netlist; these are on the final netlists.

8 Open and unchecked
====================

* The top is not signed off: hold at FF and TT, two port registers, two
  data slews and one M3 spacing marker (``signoff/pending``). The cause
  named here for hold is the intake's select path; the other misses
  (scan inputs, the tag SRAM's write data) were not traced one by one.
* ``runs/signoff.csv`` was not renewed for the top, since the top did not
  sign off.
* The core reset's order of hold request and commit count (design review,
  row 30) is open, and no run resets the core while a ``FENCE`` waits.
* The hand-off views were not rebuilt for these runs.

9 CI
====

``.ci/run`` passed on a clean clone of commit a29a030 with an empty HOME,
with nothing else running, in 624 s. It runs ``make check``, the test
command that the README names.

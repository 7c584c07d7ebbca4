=====================================================================
Run record 23: crossing reset handshake and tree stage hold buffers
=====================================================================

A core reset returned the response crossing's Gray count of committed
frames to zero one core cycle after the hold request left for the ring
half, so only the order of two synchronizer paths kept the ring half from
reading the step (design review, row 30). The handshake was rebuilt, tried
against a formal model, a review and simulations in three steps, and laid
out once in its final form (top run 39). The top's tree stage also gained
hold buffers at single load pins. All figures rest on the typical-only SRAM
views, and the top's also on a slice Liberty view, so they are estimates.

1 Handshake
===========

Each half of a crossing FIFO now has a hold, which stops its outputs, apart
from its reset, which empties it (``lpm_frame_fifo.sv``). The controller
(``lpm_reset_ctrl.sv``) empties the crossings in rounds. The core half
raises a hold request, the ring half takes the hold between response frames,
empties its ends while it sees the request and acknowledges, and the core
half then empties its ends for 16 cycles with the request still up. The fall
of the request ends the round, and the ring half releases its hold only
after a round. Specification section 7.1 states the rules. The forms that
came before it failed as follows.

======== ================================================ ===============================================
Commit   Form                                             Found by
======== ================================================ ===============================================
dd10727  Core ends emptied after a level acknowledgement  Formal model: an acknowledgement of an earlier
         that a ring reset cleared                        request was taken after resets interrupted a
                                                          round (``core_held_for_ring_jump``, step 130)
d8a7036  Four-phase, a core reset sends the core half     Review (design review, rows 35 to 40): stale
         back to a wait                                   words left ``rg_out`` in three cases, and the
                                                          counts of the two halves could end up apart
5e6aa4e  Rounds, release only after a round               Window simulation: held for good when
                                                          ``rst_n`` rose about 100 ns before
                                                          ``ring_rst_n``
1bbe381  The same, a round ending in a ring reset counts  Passes the checks below
======== ================================================ ===============================================

Top run 38 was started on d8a7036 and stopped at its global route when the
review's cases were reproduced.

2 Checks
========

The checks below ran on commit 1bbe381 (``rtl/`` as laid out in top run 39).

===================================== ======================================================
Check                                 Result
===================================== ======================================================
Formal proof (``make proofs``)        ``reset_handshake`` PASS (three checks, 54 s). The
                                      control fails (``ring_held_for_core_jump``, step 74).
                                      Every other proof as before, eight tasks in 113 s
``make reset-windows``                Worst window 15 ring cycles after ``rst_n`` and 10
                                      after ``ring_rst_n`` with late synchronizers (limits
                                      15 and 10). Fails on 5e6aa4e
Bench (``--only design,bench``)        16 of 16
FIFO assertions on the handshake of   ``core_reset`` and ``ring_reset`` fail on both
1ba4aaf                               assertions
``core_reset`` response check on      Fails: the leaf response is cut to a header and two
the RTL of 1ba4aaf                    data words
===================================== ======================================================

The proof covers safety only. The end of each handshake rests on the
window simulation and the bench.

3 Tree stage hold buffers
=========================

In top run 37 the tree stage's ``repair_timing`` left 189 endpoints under the
15 ps hold margin (scan inputs 18.5 ps short at FF, the tag SRAM's write
data, slice port data), where a driver's other loads had too little setup
slack for a buffer, and sign-off missed hold by 12.3 ps. Those endpoints now
get BUFx2 buffers in front of one load pin of their worst hold path, the
latest pin whose own setup slack carries them (``hold_load_buffers.tcl``).
In top run 39 the step gave::

    [INFO RSZ-0032] Inserted 445 hold buffers.
         final |       0 |     445 |            0 |    +0.3% | -17.424 | -91.201 | u_intake.input_data[48]$_DFFE_PP_/D
    [INFO FLW-1064] hold loads: 65 endpoints under 15 ps, 93 buffers, 0 endpoints without a pin that carries them
    [INFO FLW-1064] hold loads: 1 endpoints under 15 ps, 3 buffers, 0 endpoints without a pin that carries them

4 Runs
======

The slice's RTL did not change, so the slice was not laid out again. Its
sign-off was run again on the database of slice run 35 with the bench and
RTL of commit 1bbe381 (``signoff run signoff/lpm_slice.toml -j 3``)::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top was laid out again from commit 1bbe381 (``make top-final
TOP_THREADS=12``, top run 39). The table compares its tree stage with that
of top run 37, each at the stage's own estimate.

====================================== ==================== ====================
Figure                                 Top run 37           Top run 39
====================================== ==================== ====================
Register mean at the tree stage (ps)   789.2                788.8
Hold buffers of ``repair_timing``      741                  445
Hold after ``repair_timing`` (ps)      -64.2                -17.4
Buffers at single load pins            none                 96, on 66 endpoints
====================================== ==================== ====================

In both runs the endpoint left under the margin is an intake data register
whose select comes from ``lk_valid``, with the flow's 35 ps input margin.
Top run 39 then routed with 76 overflowing gcells at its global route and
176 router markers after 20 passes (run 37: 76 and 172), and its ECO stage
gave, at its own extraction::

    [INFO FLW-0981] eco: routed setup -29.5 ps, tns -234.7 ps, hold -0.1 ps
    [INFO FLW-0981] eco: after eco setup 5.2 ps, tns 0.0 ps, hold -0.1 ps
    report_clock_slew: 6225 clock pins, worst 51.6 ps at u_tcam_pair.g_stage[7].tag[6]$_DFF_P_/CLK
    [INFO FLW-1024] last swaps: 4 clock swaps, 2 port registers outside the window, worst 61.4 ps
    [INFO FLW-1025] last swaps: port register u_result_path.release_valid$_DFF_P_ at 61.4 ps from the mean
    [INFO FLW-1020] last swaps: after setup 5.2 ps, hold 3.4 ps

Hold at the ECO stage's end is +3.4 ps, against -14.8 ps in top run 37, and
two result port registers stand outside the clock window.

Sign-off of top run 39 (``signoff run signoff/pangolin_lpm.toml -j 8``,
with the slice views of slice run 35) gives::

    SIGNOFF FAIL pangolin_lpm (not signed off): 24 passed; failed: drc, slack, electrical; open: routing, clocks, record
    fail pending/hold/*: nothing fails under the pending row pangolin_lpm:slack:hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row pangolin_lpm:electrical:slew/*: remove the row
    fail port_skew/func/SS/clk: 0.061436 ns (at most 0.04445), u_result_path.release_valid$_DFF_P_/CLK at 0.7606, mean 0.6991
    fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VSS and net6689 at 62.577 140.376 um, ...
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (262.75, 120.94) in pangolin_lpm

Setup and hold now pass at the top, and the slack and electrical checks
failed only on the two pending rows of top run 37, which this commit
removes. The table compares the two top runs at sign-off.

======================================= ============== ==============
Figure                                  Top run 37     Top run 39
======================================= ============== ==============
Setup, SS (ps)                          +3.7           +5.2
Hold, FF (ps)                           -12.3          +3.4
Worst port register from the mean (ps)  47.0           61.4
Data pins over the slew limit           2              0
Worst clock pin slew, TT (ps)           59.2           51.6 (ECO)
Routing rule violations                 1              7
DRC markers judged                      0              2
Power (mW)                              107.91         107.96
Verdict                                 FAIL, 5        FAIL, 6
======================================= ============== ==============

The new routing and DRC misses are spacing and end-of-line rules between
VSS and signal nets on M3 and M4 near the spine's rails, and the clock
window miss is one result port register that the ECO's clock swaps left
61.4 ps late. None was traced further in this session.

The project's own checks on slice run 35 and top run 39 gave: scan shift
(96 chains, 27,288 bits, none wrong), four-state reset, SLVT (0% at the
top), gating (95.40% of 6,000 flops at the top), reset windows, and both
clock reports pass. ``make power-final`` gives 24.0% at idle and 51.6% at
quarter load (limits 15% and 40%). ``make flat-timing`` fails: setup -8.8
ps at SS in ``func`` from slice 1's result port register to
``g_port[1].u_port.result_data`` across the boundary, and hold -2.0 ps at
FF in ``func`` and ``shift`` across the boundary. ``make ir-maps`` passes:
1.963% on VDD and 1.030% on VSS summed over both levels at 1.25 times full
load (top 1.507% and 0.770%, slice 0.456% and 0.260%).

``.ci/run`` passed on a clean clone of commit aafcf78 with an empty HOME in
637 s, with top run 39 running beside it on 12 threads.

5 Open and unchecked
====================

* The top is not signed off on this RTL (top run 39: port window, seven
  routing rule violations, two DRC markers, record), and flat timing
  fails (``signoff/pending``).
* ``ring_round_done`` has no reset, so at power-up the ring half relies on
  the core's request, raised by ``rst_n``, arriving before ``ring_rst_n``
  ends. The four-state reset simulation (both resets held for 200 ns) and
  the bench pass; a shorter power-up ring reset was not simulated.
* The new spacing, end-of-line and DRC misses and the late result port
  register were not traced to their cause.
* The formal proof checks safety only, and no bench run sends a frame at
  the edge of a discard window.
* The bench's ``ring_reset`` run sends its twelve register writes 7 ring
  cycles after the reset, inside the 10-cycle window, and relies on the
  RTL taking them. The bench was not brought in line with the new window.

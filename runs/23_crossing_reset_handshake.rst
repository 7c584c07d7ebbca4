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
Top run 39 was in its detailed route when this record was written, so it
has no sign-off figures here. ``make mutants-top`` and the top's bench and
coverage checks passed on commit 1bbe381 (mutants in 910 s with four jobs,
16 of 16 bench items, coverage 3 of 3).

5 Open and unchecked
====================

* The top is not signed off on this RTL. Top run 39 had not finished its
  detailed route, and the figures of ``signoff/pending`` are still those
  of top run 37 on the RTL of commit bd7e689.
* The flat timing, scan shift, four-state reset, power, SLVT, gating and
  IR checks were not run on top run 39.
* The formal proof checks safety only, and no bench run sends a frame at
  the edge of a discard window.
* The bench's ``ring_reset`` run sends its twelve register writes 7 ring
  cycles after the reset, inside the 10-cycle window, and relies on the
  RTL taking them. The bench was not brought in line with the new window.

=========================================================================
Run record 20: make signoff from a clean clone (slice run 33, top run 35)
=========================================================================

``make signoff`` ran as one command in a clean clone of commit e97ac9b
with an empty build folder, on a machine whose build cache was empty, from
19:33 to about 23:00. It built slice run 33 (8 threads) and top run 35,
ran the slice's sign-off run beside the top's flow and the top's beside
the project's own checks, then flat timing. The thread counts were given
on the command line::

    make signoff SIGNOFF_TOP_THREADS=14 SIGNOFF_SLICE_JOBS=1 JOBS=12

A first start with the defaults (12 top threads, slice sign-off at
``-j 3``, top sign-off at ``-j 8``) was stopped after 9 minutes, in the
slice's tree stage, and its build folder emptied, so that the top's route
could have 14 threads. All figures rest on the typical-only SRAM views,
and the top's also on slice run 33's Liberty views, so they are estimates.

The summary that ``make signoff`` printed:

.. code-block:: text

    PASS  slice-flow
    PASS  top-flow
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults (lpm_slice)
    SIGNOFF PASS pangolin_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults (pangolin_lpm)
    PASS  slice-clock-report
    PASS  top-clock-report
    PASS  scan-sim
    PASS  reset-sim
    PASS  slvt-check
    PASS  gating-check
    FAIL  power-final (2)
    PASS  ir-maps
    PASS  flat-timing

1 Slice run 33
==============

Slice run 33 is the committed slice flow (RTL a50d404's slice, flow of
e97ac9b) at 8 threads. It took 64 minutes to its views and gave the
figures of slice run 32 (record 16) at every stage that was compared::

    [INFO FLW-0981] eco: routed setup -50.7 ps, tns -498.8 ps, hold 3.5 ps
    [INFO FLW-0981] eco: after eco setup 5.5 ps, tns 0.0 ps, hold 3.5 ps
    [INFO FLW-0975] eco hold: 1 buffers on 1 endpoints, 0 router markers (2 before), 0 nets without wires
    [INFO FLW-0969] eco hold: after the buffers setup 5.3 ps, hold 5.8 ps

Its sign-off run (``-j 1``, 68 minutes) ended::

    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` does not apply in a clone outside the project folder; CI checks
it in the repository.

2 Top run 35
============

Top run 35 is the committed top flow (RTL 48dd202, flow of e97ac9b) at 14
threads. From synthesis to the merged GDS it took 1 hour 42 minutes
(20:37 to 22:19), of which the detailed route took 68 minutes. The
router's marker counts after passes 0, 1 and 2 (14,380, 2,002 and 1,466)
and after pass 20 (171) are those of top run 30 (record 17) at 10
threads, and every ECO step gave top run 34's lines (record 19):

=============================  ==========================================
Figure                         Top run 35
=============================  ==========================================
synthesized cells              24,854
tree stage hold buffers        4,214 (2,389 endpoints)
global route overflow          72 gcells
routed setup / hold (ECO)      -23.9 / -4.5 ps
after the swaps                +3.2 / +3.7 ps
pin track step                 57 pins moved, 2 left as routed
clock net step                 1 net routed again, 0 markers on it
worst clock pin at TT          59.3 ps (64.2 ps before the clock net step)
=============================  ==========================================

The clock net step listed three leaf nets within 3 ps of the slew limit
and rerouted the one with most of its wire on M1 to M3
(``clknet_4_2_0_clk_regs``, M3 from 64.1 to 4.5 um); the two TCAM pairing
leaves had 9% and 13% of their wire there and were left. The router's
checker again reported 696 markers of its own on the neighbours.

The top's sign-off run (``-j 12``, 25 minutes, ``drc`` 1,390 s) ended::

    SIGNOFF PASS pangolin_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +3.2 ps at SS and hold +3.7 ps at FF in the functional mode,
the worst clock pin slew 59.3 ps at TT, and ``levels`` and ``record``
pass against slice run 33 and ``runs/signoff.csv``.

3 The project's own checks
==========================

The project's checks on the two final netlists gave:

=================  ======================================================
Check              Result
=================  ======================================================
flat-timing        passes: setup +2.7 ps at SS and hold +2.2 ps at FF
                   across the boundary in ``func``, +239.3 and +2.2 ps in
                   ``shift``
scan-sim           passes
reset-sim          passes
slvt-check         passes
gating-check       passes
power-final        fails: workload 33.129 mW, idle 10.271 mW (31.0%),
                   quarter load 19.384 mW (58.5%) against 15% and 40%
ir-maps            passes: 2.036% of VDD and 1.438% of VSS summed over both
                   levels at 1.25 times full load, against 3% each
slice and top      pass (the reports of commit e97ac9b)
clock reports
=================  ======================================================

The power figures equal top run 34's to the last digit, so the power
ratios stay the only miss of the block against the specification. After
the run, ``make handoff HANDOFF_TOP_RUN=35 HANDOFF_SLICE_RUN=33`` in the
same clone built the hand-off views and read them back::

    manifest: .../build/handoff/manifest.csv, 20 files, commit e97ac9b400c44d97cf61445e45e81f1915d9f67b (clean), 0 failures
    read_back: 6 LEF and 6 Liberty files, 0 failures

4 Clock trees by level
======================

The clock reports of both levels now walk each tree from its clock port
and give, for every level (one cell in series), the buffers, the tree
builder's delay buffers, the clock gates, the sinks reached and the mean
arrival, then the cells ahead of every gate with their power at the loaded
corner, and the hold buffers by the unit that they feed
(``flow/scripts/clock_tree_levels.tcl``, commit eb42ec4). These cells
switch in every cycle, also at idle. The figures below are from the tree
stage databases of slice run 33 and top run 35 (``4_cts.odb``, wires
estimated from placement), read with the reports of commit eb42ec4.

======================================  ===================  ===================
Figure (SS unless named)                Slice run 33         Top run 35, ``clk``
======================================  ===================  ===================
Registers                               3,591                5,008
Levels from the clock port              19                   30
Insertion delay, mean (SS / FF)         430.8 / 246.0 ps     887.7 / 514.6 ps
Tree builder's delay buffers            73                   296
Cells ahead of every gate               51                   605
Their power, SS / FF                    0.312 / 0.534 mW     3.566 / 6.065 mW
Of it delay buffers, SS / FF            0.244 / 0.423 mW     2.019 / 3.458 mW
Hold buffers after the tree stage       1,255                4,214
======================================  ===================  ===================

The slice's root gate ``u_slice_gate`` is at level 3 (123 ps at SS). Below
it, the tree builder's own tree reaches the unit gates at levels 11 and 12
(about 380 ps), and 25 of its delay buffers stand on that gated side. The
registers behind the gates could be reached at 241 ps without them. The
three branches that no gate stops (the 7 ungated registers, and the
arrival and command gates of the input ports) are each padded by a chain
of 11 to 15 BUFx12 to the same latency. At the top, the 8 slice pins stand
at 430 to 440 ps, and the top's own registers are balanced to the pin plus
the slice's internal 447 ps, so 11 parallel chains of 12 delay buffers
between levels 10 and 21 pad them. At the top, 1,836 of the 4,214 hold
buffers feed the result queues ``g_result[*]``, 563 the TCAM pairing and
467 the intake.

Two trials were made on the slice beside the run, at 1 and 2 threads,
judged at the tree stage only:

* Root gate beside the clock pin and clock gates sized by fanout (ICGx4 at
  96 registers or more, ICGx2 at 48 or more, ICGx4 for the root gate; 11
  gates resized), as a new tree stage from slice run 33's placed database.
  The tree came out with the same levels: root gate at
  level 3 at 123.5 ps, unit gates at 382 ps, register mean 429.3 ps, 72
  delay buffers and 1,256 hold buffers. The tree builder builds the root
  net's tree from its own buffers at the sinks' centre wherever the gate
  stands, and pads every branch to the deepest, so neither change reaches
  the latency. Not adopted.
* Delay chains in smaller cells, by a script on a tree stage database and
  read by timing only. On the first trial's tree, each chain of three or
  more delay buffers was rebuilt from the kit's delay cells (HB1xp67 to
  HB4xp67) to its old delay at SS: 52 chain cells became 24 and the delay
  buffers' power fell from 0.511 to 0.250 mW at SS, but the delay cells
  track the corners differently from BUFx12. Register arrivals moved by
  -13.4 to +5.8 ps at SS and by up to -30.2 ps at FF. A shift of that size at
  one corner alone can move port registers out of their window of 5% of
  the period around the register mean; the window was not checked on this
  tree. On slice run 33's tree, BUFx2 in place of each chain BUFx12 took
  the power to 0.266 mW (from 0.513) and moved arrivals by up to -51.1 ps
  at SS and -45.6 ps at FF, nearly the same at both corners, so such a
  chain could be tuned to its old delay by its cell count. Not adopted, since
  it lowers the price of the padding but not the padding.

The padding is the cause of most of the idle power. The top's registers
wait for the slices' 447 ps, and each slice's ungated branches wait for
its own gated tree. It falls only with clock trees designed at both
levels, which are not done.

5 Hold buffer stage trial
=========================

The hold buffer stage with the route method of record 19
(``make top-eco-buffers-trial``, margin 6 ps, guide mode, two router
passes) ran at 12 threads on a copy of top run 35's work folder, from
23:24 to 23:29. It buffered four endpoints and wrote guides for the eight
nets that they change::

    [INFO FLW-0974] eco hold: 4 endpoints under 6 ps
    [INFO FLW-0967] eco hold: 8 nets to route again
    [INFO FLW-1051] eco guides: 30307 nets held with 577612 shapes, 1903 neighbouring nets left in the route with their wires

The detailed route stopped in its first pass on a pin of a neighbouring
net::

    [ERROR DRT-1231] Pin g_result\[1\].u_queue.head_data\[24\]$_DFF_P_/SE does not have access point

The flop is not beside any of the four new buffers, its cell was locked
through the stage's legalization, and its scan enable net (47 pins) was
not changed by the stage. The access points were computed by
``pin_access`` after the edits and before the nets were held. The cause
was not found in this session, and the stage is still not in
``top-final``.

6 CI
====

A clean clone of commit 659edde passed ``.ci/run`` with an empty HOME and
nothing else running in 527 s, and one of commit 22813d4 in 493 s, against
777 s for commit 95059f5 (record 19). The cause of the shorter time was
not measured.

7 Open and unchecked
====================

* The power ratios miss, as in top run 34. No change aimed at them
  is in the design; section 4 gives the two trials and why they were not
  taken.
* The clock trees of both levels are the tree builder's.
* The run used thread counts given on the command line. The top's route
  repeats top run 30's at 10 threads marker for marker up to pass 2 and
  at pass 20; other stages were not compared across thread counts.
* Slice run 33 was compared with slice run 32 only on the lines above.
* The tree stage trials were judged on the tree stage database with
  placement estimates, at one corner a session, and were not routed.
* The hold buffer stage trial stopped on DRT-1231 (section 5).

=====================================================================
Run record 24: late port registers and supply spacing at the top
=====================================================================

Top run 39 (record 23) met setup and hold but failed sign-off on one
result port register outside its clock window and on seven spacing and
end-of-line violations between VSS and signal nets. Both were traced on
top run 39's databases, and the top's flow gained a step for each: the
tree stage moves late port registers up the tree, and the ECO stage routes
again the signal nets that the router's checker finds too close to a
supply net. Top run 40 lays the top out with both; the second failed in
it and is now a trial target outside the flow. The slice's RTL and
flow did not change. All figures rest on the typical-only SRAM views, and
the top's also on a slice Liberty view, so they are estimates.

1 Late port registers
=====================

Read on top run 39's tree-stage database at SS (``4_cts.odb``, placement
parasitics, the register mean of ``clk`` 787.7 ps), the valid register
``u_result_path.release_valid`` was already 60.5 ps late there (848.3 ps),
behind three delay buffers (``delaybuf_112`` to ``_114``) that the tree
builder put ahead of the output valid gate, and the output data register
``rs_data[39]`` 66.3 ps late (854.0 ps), behind a buffer of the tree
stage's own leaf split. The tree stage only delayed early port registers
(``align_port_clocks``), and the ECO's threshold swaps later brought the
valid register from 66.2 to 61.4 ps, against sign-off's 44.45 ps.

``pull_late_port_clocks`` (``port_clocks.tcl``, called in
``cts_repair.tcl`` after ``align_port_clocks``) takes each group of port
registers on one clock net whose mean arrival is later than the register
mean plus 15 ps, and moves the clock input of the cell that drives the
net (a tree buffer or a clock gate) to the input net of the plain buffer
that drives its own input, which takes that buffer out of the group's
path. It repeats while the group is late, up to four buffers, never skips
a clock gate or an inverter, and undoes a move that leaves the group more
than 15 ps early. On top run 39's tree-stage database it gave::

    [INFO FLW-1065] clocks: 1 port registers on leaf_clk_17070 from 854.0 to 803.1 ps, mean 788.2 ps, 1 buffers skipped (clkbuf_2_0_0_u_result_path.output_data_clk)
    [INFO FLW-1065] clocks: 1 port registers on u_result_path.output_valid_clk from 848.3 to 798.2 ps, mean 788.2 ps, 2 buffers skipped (delaybuf_114_clk, delaybuf_113_clk)
    [INFO FLW-1066] clocks: clk, 3 clock inputs moved up the tree for late port registers, 0 port registers still late by more than 15.0 ps

and the same in top run 40's tree stage, whose tree is that of top run 39
(the stages before it did not change).

2 Signal nets against the supply
================================

The seven violations of top run 39 lie between signal wires and the VSS
pads of the grid's M2 to M7 via stacks in the spine (M3 pads 0.52 um
long at the M7 straps' crossings with the M2 rails), at y 118.8 to 140.4
um. The router's own report after its 20 passes held five of them (four
M3 spacing, one M3 end-of-line); the router's checker (``drt::check_drc``)
over the whole final database reports all seven, among 296 markers, and
the other 289 are between signal nets and the slices' obstructions or
between signal nets, which sign-off's routing check did not report.

``eco_supply_spacing.tcl`` was written as the ECO stage's last step; since
top run 40 it is the trial target ``top-eco-supply-trial`` (section 3). It
runs the
checker over the die, routes again the signal nets of every marker
against a supply net (their wires removed, their guides kept), with the
signal nets within two gcells of a marker left in the router's view and
every other net held as fixed shapes, for the router's first passes
(three in top run 40's ECO stage, two in the trial target), and then runs
the checker again. It fails on any marker of the
route on a routed net, a routed net without wires, any marker against a
supply net after the route, any marker shared by a routed net and
another net, or a negative slack after extraction.

Two trials ran on top run 39's ECO database in a scratch folder. The
first chose the neighbours near the routed nets' guides (4,662 nets): the
router's first pass took 24 minutes on 8 threads and its second had done
60% after 16 more, and it was stopped. The second, with the neighbours
near the markers (852 nets), had done 40% of the first pass after 21
minutes on 4 threads, beside top run 40 on 12, and was stopped as well,
since top run 40 would run the step sooner. Neither trial reached the
route's end; the step's result is that of top run 40 below.

3 Top run 40
============

Top run 40 is ``make top-final TOP_THREADS=12`` from commit 1197b63 in
the working checkout. Up to the tree stage's port register steps it
repeats top run 39 (the same placement database and tree). Its tree stage
gave the two moves of section 1, 451 hold buffers from ``repair_timing``
(ending at -17.4 ps on ``u_intake.input_data[48]`` at its estimate, as in
top run 39) and 100 buffers at single load pins. The global route
overflowed in 76 gcells (M6), as in top run 39, and the router ended with
175 markers after its 20 passes. The ECO stage gave, at its own
extraction::

    [INFO FLW-0981] eco: routed setup -28.5 ps, tns -765.8 ps, hold 2.7 ps
    [INFO FLW-0981] eco: after eco setup 5.6 ps, tns 0.0 ps, hold 2.7 ps
    [INFO FLW-1023] last swaps: 1 port registers outside the window, worst 50.6 ps
    [INFO FLW-1024] last swaps: 2 clock swaps, 0 port registers outside the window, worst 0.0 ps
    [INFO FLW-1020] last swaps: after setup 5.6 ps, hold 3.3 ps
    report_clock_slew: 6225 clock pins, worst 51.7 ps at u_tcam_pair.g_stage[8].tag[5]$_DFF_P_/CLK
    [INFO FLW-1070] eco supply spacing: 4 of 320 checker markers between signal and supply nets, on 3 signal nets: net6714, net6719, net6720; setup 5.6 ps, hold 3.3 ps before

The supply spacing step kept 418 neighbouring nets in the route. The
router's first pass took 14.7 minutes on 12 threads and its second about
as long; its third stopped 5 minutes in on a pin without access point of
a neighbouring net that the step did not route::

    [ERROR DRT-1231] Pin g_request\[7\].u_queue.tail\[8\]$_DFF_P_/SE does not have access point

This is the stop that the hold buffer trial on top run 35 and the clock
net step of top run 36 met (records 20 and 22). Since the route repeats
exactly at a fixed thread count, the step was run again alone on the
same database with the route ended after its second pass (commit
287b450). It then failed its own check::

    [INFO FLW-1074] eco supply spacing: 3 nets routed again, 21 router markers on them (1197 in all), 0 without wires
    [ERROR FLW-1075] eco supply spacing: the route left 21 markers and nets without wires:

The 21 markers are the same four M3 spacing markers and one end-of-line
marker to the VSS pads under the M7 strap at x 192.5 um (net6714 and
net6719), and 16 Recheck markers that the shortened route left. The three
nets are scan enable fan-out nets, and the flops that they reach sit
across that strap in the rows beside the M2 rails at y 118.8 and 120.96
um; how close each SE pin lies to a pad was not measured. The step was
therefore taken out of ``top-final`` and kept as a trial target
(``top-eco-supply-trial``, commit 8dcead6), and top run 40 was finished
from the ECO database as the clock net step had written it (the failed
step writes nothing): ``5_4_eco.odb`` copied to ``5_route.odb`` by hand,
as the stage's recipe does, and ``make top-final TOP_THREADS=12`` for the
finish stage. This is the database that ``make top-final`` of commit
8dcead6 makes, at the same thread count, since no input of the stages
before the ECO stage's supply step differs.

4 Sign-off of top run 40
========================

Sign-off of top run 40 (``signoff run signoff/pangolin_lpm.toml -j 12``,
with the slice views of slice run 35) gives::

    SIGNOFF FAIL pangolin_lpm (not signed off): 26 passed; failed: drc, clocks; open: routing, record; not applicable: frozen, antenna, rebuilt, faults
    fail pending/port_skew/*: nothing fails under the pending row pangolin_lpm:clocks:port_skew/*: remove the row
    fail pending/rule/*: nothing fails under the pending row pangolin_lpm:drc:rule/*: remove the row
    fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VSS and net6714 at 192.357 118.824 um, VSS and net6714 at 192.465 118.776 um, VSS and net6719 at 192.645 120.936 um and 1 more
    fail excepted_endpoints: 3922, recorded as 3751 (within 0.02)
    fail power_mw: 107.98, recorded as 111.76 (within 2.24)
    fail synth_cells: 25361, recorded as 24854 (within 497)

The clock window and DRC checks failed only on the pending rows of top run
39, which this commit removes: every port register now stands within its
window, and the DRC deck finds no marker. The fourth routing violation is
VSS and net6720 at (202.617, 121.476) um, at the via stack under the M7
strap at x 202.5 um. The table compares the two top runs at sign-off.

======================================= ============== ==============
Figure                                  Top run 39     Top run 40
======================================= ============== ==============
Setup, SS (ps)                          +5.2           +2.8
Hold, FF (ps)                           +3.4           +3.3
Worst port register from the mean (ps)  61.4           within 44.45
Worst clock pin slew, TT (ps, ECO)      51.6           51.7
Routing rule violations                 7              4
DRC markers judged                      2              0
Power (mW)                              107.96         107.98
Verdict                                 FAIL, 6        FAIL, 4
======================================= ============== ==============

Setup at SS fell from +5.2 to +2.8 ps with the changed clock arrivals of
the moved port registers; the path was not read.

The project's own checks on slice run 35 and top run 40 gave: scan shift
(96 chains of 317 to 389 flops, 27,288 bits compared, none wrong),
four-state reset, SLVT (0% at the top, 32,003 logic cells), gating
(95.40% of 6,000 flops at the top) and the top's clock report (register
mean 741.8 ps at SS, spread 196.6 ps) pass. ``make flat-timing`` fails:
setup -25.5 ps at SS in ``func`` across the boundary, from slice 7's
``rsp_valid`` to ``u_config.slice_word[11]`` (the same path family as top
run 39's -8.8 ps), and hold -0.9 ps at FF in ``func`` and ``shift``, from
slice 1's result port registers to ``g_port[1].u_port.result_data``.
``make power-final`` gives 24.0% at idle and 51.6% at quarter load (limits
15% and 40%; full load 27.700 mW, 15.523 of it in the slices), as in top
run 39. ``make ir-maps`` passes: 1.962% on VDD and 1.031% on VSS summed
over both levels at 1.25 times full load (top 1.506% and 0.771%, slice
0.456% and 0.260%).

5 Open and unchecked
====================

* The top is not signed off: four M3 spacing violations between VSS and
  scan enable fan-out nets at the grid's via stack pads, and the record
  check, which waits for a top that signs off (``signoff/pending``).
* The supply spacing step could not clear those violations: with three
  passes its route stopped on DRT-1231 at a neighbouring net, and with two
  the router left the same markers. How close the SE pins of the flops
  under the M7 straps lie to the pads was not measured, and no placement
  keep-out along the straps was tried.
* An ECO route on the top takes about 15 minutes a pass on 12 threads
  however few nets it routes, since the router's passes cover the whole
  die with every other net held as fixed shapes.
* Flat timing: in top run 39 the worst boundary setup path (slice 7's
  ``rsp_valid`` to ``u_config.slice_word[30]``) had +11.6 ps at the top
  with the slice view and -8.8 ps flat. From the slice's clock pin to the
  output of the top's first buffer after ``rsp_valid`` the view gives
  533.1 ps (475.1 ps of it the view's clock to output arc) and the flat
  netlists 557.4 ps. The cause was not traced.
* The trials of the supply spacing step ran in a scratch folder on top run
  39's ECO database and were stopped before the route's end.

=========================================================================
Run record 21: clock trees without the latest branch's padding
=========================================================================

The power ratios of record 20 miss because the clock trees of both levels
switch in every cycle, padded by the tree builder. This record splits
the power of top run 35 and slice run 33 by group of cells, finds why the
tree builder pads, tries changes at the tree stage of both levels, and
gives the figures of the flow that took the best of them, as ``make
signoff`` from a clean clone of commit 1dfec5d (slice run 34, top run 36),
resumed at the top's ECO stage on commit 2937caa.
All figures rest on the typical-only SRAM views, and the top's also on a
slice Liberty view, so they are estimates.

1 Where the idle power goes
===========================

``make power-breakdown`` on the final netlists of top run 35 and slice
run 33 (the runs of ``make power-final`` in record 20) ranks groups of
cells by name. The groups below switch in every cycle of the ``idle``
run, or in every cycle in which the slice's root gate is open (60.3% of
the ``quarter`` run's cycles and all of the ``workload`` run's). Power is
at the typical corner, the eight slices together (mW).

===============================================  ======  ========  =====  =======
Group                                            Cells   Workload  Idle   Quarter
===============================================  ======  ========  =====  =======
Slice, delay buffers ahead of the root gate      216     1.644     1.644  1.644
Slice, delay buffers ahead of the arrival gate   96      0.750     0.750  0.750
Slice, root gate's tree                          160     2.749     0      1.656
Slice, delay buffers behind the root gate        160     1.590     0      0.957
Slice, context table delay buffers               96      0.979     0      0.590
Slice, SRAM alignment buffers                    248     1.902     0      1.146
Top, delay buffers                               293     2.469     2.469  2.469
Top, leaf buffers of the free clock              48      0.762     0.762  0.762
===============================================  ======  ========  =====  =======

In the slices, 6.87 of the 10.66 mW of clock tree that runs at full load
is padding: delay buffers and the alignment buffers ahead of the SRAM
gates. At the top, the 293 delay buffers draw 2.47 mW in every run, 39%
of the top's idle power.

2 Why the tree builder pads
===========================

The tree builder builds one tree for each clock net (the port's, each
gate's output) and then balances them: it takes the average arrival of
each leaf tree, and puts delay buffers ahead of every branch that arrives
earlier than the latest one. With its insertion delay debug output on
(``set_debug_level CTS "insertion delay" 3``) on slice run 33's placed
database, the latest leaf trees were the six SRAM clock pins, at 473 to
486 ps, against 350 to 421 ps for the register trees: each SRAM gate was
still the ICGx1 from synthesis, which drives a macro clock pin slowly.
The whole slice was padded to the SRAMs, and ``align_macro_clocks`` then
made the gates ICGx4 after the tree, which put the SRAMs 130 ps early, and
added 31 buffers ahead of the gates to delay them again. The three free
branches of the port (7 registers at 135 ps, the command gate at 200 ps,
the arrival gate at 214 ps) got a chain each, of 12, 12 and 15 buffers.

At the top, the latest leaf trees are the slices: their pins arrive at
396 to 420 ps, and the tree builder adds the 447.5 ps of the views'
``max_clock_tree_path``. The top's registers were padded to that, 887.5 ps
at SS, and the tag SRAM (ICGx1, 600 ps) was aligned the same way as the
slice's SRAMs.

3 Slice trials at the tree stage
================================

Each trial ran the tree stage of the slice flow from slice run 33's placed
database, 3 threads, in a work folder of its own. Power is the ``power-final``
method on the tree stage's netlist with wires estimated from placement
(``estimate_parasitics -placement -spef_file``), with top run 35's final
netlist, at the typical corner, eight slices.

The trials changed one thing each, in order:

* ``sram``: the macro alignment buffers between each SRAM gate and its
  macro instead of ahead of the gate (``align_macro_clocks``).
* ``bx4`` and ``bx2``: the tree builder's root buffer, which is also the
  cell of every delay buffer, as BUFx4 or BUFx2 instead of BUFx12
  (``-root_buf``).
* ``sg``: ``sram``, with the SRAM gates made ICGx4 before the tree
  (``size_macro_clock_gates`` in the tree stage's first hook).
* ``sgu``: ``sg``, with the nine free loads of the clock port on one buffer
  ahead of the tree builder, so that the root gate is the port's only
  other load.
* ``sgu4``: ``sgu`` with ``bx4``'s root buffer.

The table below gives the tree builder's delay buffers, the alignment
buffers, the register mean that ``align_macro_clocks`` reads (SS, wires
estimated, before hold repair), the hold buffers of the stage, its setup
and hold slack, and the slices' standard-cell power in the three runs.

=======  ======  =====  =========  ======  ==============  ======  =====  =======
Trial    Delay   Align  Mean (ps)  Hold    Setup / hold    Full    Idle   Quarter
         bufs    bufs              bufs    (ps)            (mW)    (mW)   (mW)
=======  ======  =====  =========  ======  ==============  ======  =====  =======
run 33   73      31     463.7      1,255   +12.8 / +9.4    20.186  3.813  10.867
sram     73      40     463.7      814     +12.8 / +9.0    18.724  3.814  9.839
bx4      71      31     491.3      1,786   +9.0 / +9.4     16.334  1.983  8.068
bx2      117     37     539.2      -       stopped         -       -      -
sg       49      0      398.4      1,335   +18.9 / +9.9    16.828  3.268  8.628
sgu      30      0      357.1      1,241   +18.9 / +9.9    15.239  1.680  7.039
sgu4     38      0      413.7      1,327   +15.2 / +9.9    -       -      -
=======  ======  =====  =========  ======  ==============  ======  =====  =======

``bx2`` was stopped in its repair: with BUFx2 at the root of every tree,
the root gate's enable missed setup by 55.9 ps. ``sgu4``'s power run was
stopped to give the cores to ``make signoff``. The first row is slice run
33's own tree stage, repeated in the same way (same database hash).

Sizing the SRAM gates before the tree took the latest branch away, and
with it 24 delay buffers and all 31 alignment buffers; the register mean
fell by 65 ps. The free loads on one buffer took 19 more delay buffers
away, and the root gate moved from the third level to the first. The
slice clock report on ``sgu``'s tree gives a mean insertion delay of
329.9 ps (430.8 ps on slice run 33's), 15 cells ahead of every gate at
0.097 mW (51 cells, 0.312 mW), and 1,241 hold buffers. Smaller cells in
the tree (``bx4``) cut the idle power as much, but raise the insertion
delay by 28 to 57 ps, which the top must then match, and add about 500
hold buffers, so they were not taken.

``sgu`` put the seven free registers 34.6 ps behind the mean in the
clock report, because the tree builder pads them to its latest branch.
They are port registers, held to 44.45 ps of the mean at sign-off, so the
committed flow takes the delay buffers right ahead of them out while they
are more than 10 ps late (``trim_register_delay``). On ``sgu``'s tree that
took out one buffer and left them 5.7 ps behind the mean.

4 Top trials at the tree stage
==============================

Each top trial ran the tree stage of the top flow from top run 35's placed
database, 2 or 3 threads, with slice views written from a slice trial's
tree stage (``make slice-abstract ABSTRACT_SOURCE=4_cts``). Their
``max_clock_tree_path`` at SS: 432.4 ps from slice run 33's tree stage
(447.5 ps from its routed database), 366.0 ps from ``sg`` and 311.6 ps
from ``sgu``.

* ``tsg``: the committed top flow with ``sg``'s views.
* ``tt``: ``tsg``, with the tag SRAM gates sized before the tree and the
  clock port's loads split before the tree builder onto two BUFx12: one
  for the eight slice pins at the middle of the spine, one for the rest.
* ``tt2``: ``tt`` with BUFx16f for the two buffers.
* ``t1``: the tag SRAM gates sized before the tree, with ``sgu``'s views.
* ``t4``: ``t1`` with BUFx4 as the root buffer.

=======  ======  =========  ==================  ======  ===============
Trial    Delay   Register   Slice pins after    Hold    Setup / hold
         bufs    mean (ps)  the tree (ps)       bufs    (ps)
=======  ======  =========  ==================  ======  ===============
run 35   293     887.5      334.3 to 362.9      4,214   +10.6 / -0.2
tsg      255     799.8      334.6 to 363.1      3,905   -28.5 / +8.6
tt       161     665.6      343.1 to 398.6      4,755   -85.8 / +13.6
tt2      249     776.5      335.9 to 451.1      3,967   -42.1 / +6.2
t1       218     744.4      343.9 to 371.7      3,595   -31.0 / +14.5
t4       220     842.3      371.7 to 448.4      4,847   -40.4 / +1.9
=======  ======  =========  ==================  ======  ===============

The tree builder left both split nets of ``tt`` without a tree, because a
buffer of its own list already drove them (``CTS-0105 ... already has
clock buffer ... Skipping``): the slice pins hung on repair buffers, and
the slices came out 55 to 110 ps behind the top's registers less their
path. With BUFx16f (``tt2``) both nets got trees, but the slice pins
arrived later than before and the tree builder still padded the top's
branches one by one. With its debug output (``tt3``, ``sgu``'s views), the
top's own leaf trees arrived at 268 to 685 ps, the intake's input
register tree latest, and the slices' trunk at 436 ps (748 ps with their
path), so the top's latency follows from its own spine as much as from
the slices. A designed trunk along the spine is the next step; it was not
made. ``t1`` was taken. Its worst setup at the tree stage is a
``scan_out`` port path from a slice (-25.1 ps), which the later repair
stages meet in the committed flow.

On the tree stage netlists, with wires estimated, the block's power moves
as below (``t1`` has the intake of commit e3dbc74).

=====================================  ========  =======  =======  =====  =======
Trees                                  Full      Idle     Quarter  Idle   Quarter
                                       (mW)      (mW)     (mW)     share  share
=====================================  ========  =======  =======  =====  =======
Slice run 33 with top run 35           32.877    10.288   19.312   31.3%  58.7%
``sgu`` with ``t1``                    27.285    7.539    14.860   27.6%  54.5%
=====================================  ========  =======  =======  =====  =======

5 Intake
========

The intake's data register loaded in every cycle with ``lk_ready`` (its
gate enable since record 14), and the bench's ``idle`` run drives random
``lk_data`` with ``lk_valid`` low, so the hash and the D pins of the eight
request queues' tail registers switched at idle. Commit 1dfec5d lets
``lk_valid`` select the data at the register's input; the gate is
unchanged. On the synthesized top (no tree, no wires) with slice run 33's
final netlists, ``make power-estimate`` gives:

=========  ================  ================
Run        Top before (mW)   Top after (mW)
=========  ================  ================
Full       4.552             4.557
Idle       1.096             0.781
Quarter    2.144             1.920
=========  ================  ================

The bench and coverage pass at both levels, and the top's mutant check
passes with the one survivor that CI reported before the change (number
96, in the slice's table port).

6 Slice run 34
==============

``make signoff SLICE_THREADS=12 SIGNOFF_TOP_THREADS=14 SIGNOFF_SLICE_JOBS=1
JOBS=12`` started at 01:22 in a clean clone of commit 1dfec5d with an empty
build folder. Slice run 34 is the committed slice flow at 12 threads; it
reached its views at 02:07 (45 minutes). Its tree stage repeated ``sgu``
with the trim::

    [INFO FLW-1003] clocks: 6 macro clock gates resized to ICGx4_ASAP7_75t
    [INFO FLW-1004] cts: 9 loads of the clock port on ungated_clk
    [INFO CTS-0037] Total number of delay buffers: 30
    [INFO FLW-0993] clocks: 0 buffers between 6 macro clock gates and their macros
    [INFO FLW-1005] clocks: 1 delay buffers taken out ahead of 7 registers, now 5.7 ps behind the mean
    [INFO FLW-0981] eco: routed setup -42.2 ps, tns -212.8 ps, hold 6.5 ps
    [INFO FLW-0981] eco: after eco setup 5.4 ps, tns 0.0 ps, hold 6.5 ps
    [INFO FLW-0974] eco hold: 0 endpoints under 4 ps

Its sign-off run (``-j 1``) passed every check but ``record``::

    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 11.01, recorded as 11.446 (within 0.229)
    SIGNOFF FAIL lpm_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` check holds the main figures to ``runs/signoff.csv``, and
the slice's power fell by 3.8%. ``signoff run signoff/lpm_slice.toml
--only power --record`` renewed the figure, and the whole sign-off run was
repeated with it (``-j 3``, commit 2937caa with the renewed file), which
ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The sign-off figures against slice run 33:

==============================  ==============  ==============
Figure (sign-off)               Slice run 33    Slice run 34
==============================  ==============  ==============
Setup, SS                       +5.3 ps         +5.4 ps
Hold, FF                        +5.8 ps         +6.5 ps
Clock latency, mean, SS         443.2 ps        336.9 ps
Clock skew                      70.5 ps         58.3 ps
Port skew (limit 44.45 ps)      37.8 ps         32.0 ps
Clock pin slew, TT (limit 60)   51.5 ps         56.9 ps
Cell area                       3,279.0 um2     3,256.4 um2
Power (sign-off's own)          11.446 mW       11.010 mW
View clock tree path, SS        447.5 ps        326.8 ps
==============================  ==============  ==============

7 Top run 36
============

The top flow of the same command (14 threads) ran from 02:07. Its tree
stage, with slice run 34's views::

    [INFO FLW-0973] cts: slice clock tree path 326.76120 ps at the slow corner
    [INFO FLW-1003] clocks: 2 macro clock gates resized to ICGx4_ASAP7_75t
    [INFO CTS-0036]  inserted 233 delay buffers
    [INFO FLW-0993] clocks: 4 buffers between 2 macro clock gates and their macros
    [INFO FLW-0996] clocks: 22 buffers ahead of the lpm_slice clock pins

The top's register mean at the tree stage fell from 887.5 to 754.9 ps, and
its delay buffers from 293 to 233. The route ended after its 20 passes
with 176 markers (171 in top run 35). The ECO stage's clock net step then
stopped::

    [INFO FLW-1051] eco guides: 30391 nets held with 617659 shapes, 1587 neighbouring nets left in the route with their wires
    [ERROR DRT-0218] Guide is not connected to design for net u_result_path.output_valid_clk
    ...
    Error: eco_clock_nets.tcl, 113 DRT-0218

The 13 nets named belong to cells that the last threshold swaps had just
given a master that no cell used at the first route, such as
``u_result_path.u_output_valid_gate.u_icg`` (ICGx1 R to L). The step routes
with the access points that the first route stored (``-no_pin_access``),
and a master that had none at that time has none. The two nets that the
step lifted this time lie beside those cells; in top runs 34 and 35 the
lifted net did not. Commit 2937caa runs ``pin_access`` before the nets are
held, as the hold buffer stage does. ``make signoff`` was stopped, the
clone checked out at commit 2937caa (the only change since 1dfec5d), and
``make top-final TOP_THREADS=14`` ran the ECO stage again from
``5_3_fillcell.odb`` and the finish stage; the rest of ``make signoff``'s
recipe then ran by hand in the same order.

The second ECO stage repeated the first up to the clock net step, whose
route got past the point where it had stopped, ran its first two passes
in about 37 minutes, and stopped early in the third on a pin of another
neighbouring net::

    [INFO FLW-1044] eco clock nets: leaf_clk_06903, wire before (um) M2 92.8, M3 2.9, M4 33.6, 25 guides, 47 after lifting
    [INFO FLW-1044] eco clock nets: leaf_clk_26905, wire before (um) M2 98.9, M3 7.7, M4 24.2, M5 0.1, 27 guides, 60 after lifting
    [ERROR DRT-1231] Pin u_result_path.stage2_data\[32\]$_DFF_P_/SE does not have access point

This is the stop that the hold buffer stage's trial met on top run 35
(record 20), now with access points computed just before the route. Its
cause was not found. Before the step, the slew report found four clock
pins over the limit of 60 ps at the typical corner, on three leaf nets::

    report_clock_slew: 6151 clock pins, worst 89.4 ps at u_result_path.rs_data[39]$_SDFF_PP0_/CLK
    report_clock_slew: 5 pins over 57.0 ps (limit 60.0 ps less 3.0 ps), 4 over the limit, on 3 nets

Two of the nets (``leaf_clk_06903``, ``leaf_clk_26905``) run over 90 um of
M2, and the step would have lifted them. The third,
``clknet_1_0__leaf_u_tcam_pair.g_stage[9].data_clk``, has 27% of its wire
on M1 to M3, which the step leaves alone, and its pins stand at 67.1 ps; in
top run 35 the worst pin, on a TCAM pairing leaf, stood at 59.3 ps. The
last threshold swaps also left ``u_result_path.rs_data[39]`` 50.2 ps from
the register mean (its clock comes through ``leaf_clk_26905``) and one
data pin at 334.4 ps against the 320 ps slew limit. So top run 36 has no
final database, and the top has not been through sign-off on the new
flow. The stage's own figures before the stop were setup +6.8 ps and hold
+2.4 ps.

The pictures ``pangolin_lpm_run36_placed.png`` and
``pangolin_lpm_run36_routed.png`` in ``runs/`` show top run 36 placed and
as the ECO stage left it (``5_4_eco.odb``); ``lpm_slice_placed.png`` and
``lpm_slice_routed.png`` now show slice run 34.

8 Power
=======

With slice run 34's final netlists and parasitics and top run 36's
netlist after the ECO stage's threshold swaps, with the parasitics that
the stage extracted before them (so the top's figure is an estimate of
the final one), ``power-ratios`` gives:

=============  ==========  ==========  ==========  ======  ======  =============
Run            Slices, mW  Top, mW     Block, mW   Share   Limit   Record 20
=============  ==========  ==========  ==========  ======  ======  =============
``workload``   15.523      11.950      27.472      100%    -       33.129 mW
``idle``       1.665       4.635       6.300       22.9%   15%     31.0%
``quarter``    7.131       6.847       13.978      50.9%   40%     58.5%
=============  ==========  ==========  ==========  ======  ======  =============

The slices' idle share fell from 18.9% to 10.7% and the top's from 50.8%
to 38.8%; their quarter-load shares are 45.9% and 57.3%. Both ratios still
miss. By the tree stage breakdown of ``t1`` (section 4), what still
switches at idle is mostly the top's clock: 218 delay buffers (1.91 mW),
the 48 leaf buffers of the top's free registers (0.86 mW), and in the
slices the free branch's two chains of BUFx12 (0.80 mW for the eight).

9 Review
========

The change to the clock trees (specification, section 7.4) and the
intake's paragraph in section 7.2 got one review with only the
requirements and the changed specification as input. It reported eight
cases, now rows 22 to 29 of the design review. Three rested on readings
that the specification or the RTL rule out (the port budgets count from
the register mean, the intake's valid register clears itself, and the
intake gate opened on ``lk_ready`` before the change too). The others led
to corrections of section 7.4: the second chain ahead of the slice's free
registers, the figure that the top reads from the slice view, and the
distances of the insertion delay derivation.

10 CI
=====

A clean clone of commit 9267380 passed ``.ci/run`` with an empty HOME and
nothing else running in 547 s.

11 Open and unchecked
=====================

* Top run 36 stopped in its ECO stage (section 7), so the new flow has no
  routed top that passes, and ``make signoff`` of the landing commit is
  expected to stop there too. The last flow that passed at both levels is
  that of commit e97ac9b.
* The top's leaf clock nets: three exceed the slew limit on the new tree,
  and one of them is not one that the clock net step lifts.
* DRT-1231 on a neighbouring net's pin, in both ECO routes that hold the
  other nets: cause not found.
* The project's own checks (``scan-sim``, ``reset-sim``, ``slvt-check``,
  ``gating-check``, ``ir-maps``, ``flat-timing`` and ``make power-final``
  itself) were not run on the new flow, since they need the final top;
  their figures stay those of slice run 33 and top run 35 (record 20).
  The slice clock report ran on slice run 34's final database (mean
  336.9 ps, earliest 285.4 ps, latest 399.6 ps at SS).
* The power ratios still miss (section 8), and their figures rest on top
  run 36's netlist before its clock net step, with parasitics extracted
  before the last swaps.
* The trials ran at 2 or 3 threads and the runs at 12 and 14, so their
  figures repeat only at those counts. The tree stage trials' power was
  read with wires estimated from placement.
* The top trunk trials (``tt``, ``tt2``, ``tt3``) were judged at the tree
  stage only. ``sgu4`` and ``t4`` were not taken; ``sgu4``'s power run was
  stopped.

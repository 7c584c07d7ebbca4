=============================================================================
Run record 18: last threshold swaps, top run 33 and the hand-off views
=============================================================================

This session added a second threshold-swap step to the top's ECO stage,
aimed at the misses that top run 30 left (one setup endpoint, two hold
endpoints, two data slews and nine port registers outside their clock
window), and ran top run 30's routed database through the new ECO and the
finish stage as top run 33. It then ran the whole sign-off, the project's
own checks, the hand-off views, the power ratios, the IR maps and flat
timing on top run 33 with slice run 32. All figures rest on the
typical-only SRAM views and on slice run 32's Liberty views, so they are
estimates.

1 Last swaps
============

The first swap step (``eco_vt_swap.tcl``) leaves clock-tree cells, clock
gates and flops alone, and swaps only to the flavours that the top maps
to (LVT and RVT). On top run 30 that left these misses:

* the setup path ``u_slot_pool.freed_slot[0]`` to ``fence_pending``
  (-1.0 ps) is LVT from end to end;
* the hold path ``u_intake.input_data[9]`` to ``g_request[0].u_queue.tail[9]``
  (-4.5 ps at FF) is one RVT inverter between two flops;
* ``place5225`` and ``place5251``, BUFx3 RVT repeaters of ``cfg_data``
  bits, each drive four slice pins through about 50 fF of wire;
* the early port registers are scan-chain ends in ``g_port[5]`` and
  ``g_port[6]``, whose gated subtrees hang off a leaf that also feeds a
  slice's clock pin, and the late ones sit behind two result gates.

``flow/scripts/eco_last_swaps.tcl`` runs after the first step on the same
extraction. It swaps a driver over the slew limit one flavour faster,
slows the clock buffer in front of a flop under the setup margin, moves
the clock buffers and gates of an early port register one flavour slower
(a late one faster) from the leaf up, and slows the launching flop of a
path under the hold margin. Each swap is kept only if setup and hold
stay above their floors, no port register leaves the window, and the swap
mends its own miss. A port register is one that reaches a die pin through
gates from its output, data or scan input. Its clock arrival is taken
midway between early and late, as the SDC's port budgets take it, and the
step aims 6 ps inside the specification's window of 5% of the period
(44.45 ps). The climb stops below a cell that also clocks a slice, since a
slice's clock moves every register inside it. Only flavours are swapped,
so every wire stays and nothing is routed again.

On a copy of top run 30's ECO database, and again in top run 33, the step
made the same 19 swaps:

================================================================  ======================
Cells                                                             Swap
================================================================  ======================
``place5225``, ``place5251`` (slew)                               BUFx3 RVT to LVT
``clkbuf_4_15_0_u_slot_pool.fence_clk`` (setup)                   BUFx12 LVT to RVT
3 buffers of ``g_port[5].u_port.dispatch_data_clk`` and           BUFx12 LVT to RVT
``delaybuf_235_clk`` above its gate (window)
2 buffers of ``g_port[6].u_port.result_data_clk`` and             BUFx12 LVT to RVT
``delaybuf_99_clk`` above its gate (window)
leaves of ``u_config.cfg_data_clk`` and ``header_clk`` (window)   BUFx12 LVT to RVT
gates of ``g_result[7]`` entry 3 and ``u_result_path`` output     ICGx1 RVT to LVT
valid (window)
``u_intake.input_data[1,6,7,9]`` and one ``g_port[3]`` data       SDFHx1 LVT to RVT
register (hold)
================================================================  ======================

The step's own figures, from the flow's extraction of the routed top:

==================================  ================  ================
Figure                              Before            After
==================================  ================  ================
Setup at SS                         -1.0 ps           +3.2 ps
Hold at FF                          -4.5 ps           +3.7 ps
``place5225/Y``, ``place5251/Y``    330.7, 322.6 ps   268.0, 251.5 ps
Port registers outside 38.45 ps     12, worst 58.2    3, worst 41.7
==================================  ================  ================

The step's port registers are its own trace, not sign-off's list: it
found 12 outside the window where sign-off counted 9 of 212, so sign-off
remains the judge of the window. The step reads only the slow and fast
corners, so a swap's effect on clock slew at TT is seen only at sign-off
(no new pin went over in top run 33). This mends the misses, not their causes. The port window is met by
slowing the subtrees that the tree builder balanced early, not by the
designed clock structure, and the two early registers and one late one
left stand within 5 ps of the window's edge.

2 Top run 33
============

Top run 33 is top run 30's ``5_3_fillcell.odb`` (route at commit 5663e59's
settings, RTL 48dd202) through the ECO stage and the finish stage of
commit f0c8f7b, in a work tree under the build cache, with slice run 32's
views. The ECO and finish stages took 12 minutes (07:52 to 08:04 at 8 threads). The data-path
swap step gave the same 106 swaps as in top run 30, and the pin track step
moved the same 57 pins.

The whole sign-off run of the top (``-j 9``) gave:

The first sign-off run (``-j 9``) passed ``slack``, ``electrical``,
``routing``, ``lvs`` and the port skew of ``clocks``, and failed the first
two only because their pending rows no longer matched a miss. It was
stopped in its ``drc`` check, the rows were removed, and the whole run was
repeated on the same databases with ``--record`` (``-j 9``, 62 minutes, 08:33 to 09:36),
which wrote ``runs/signoff.csv``:

=============  ====================================  ====================================
Check          Top run 30 (record 17)                Top run 33
=============  ====================================  ====================================
slack          setup -1.0 ps at SS (1 endpoint),     setup +3.2 ps at SS, hold +3.7 ps
               hold -4.5 ps at FF (2 endpoints)      at FF, both modes
clocks         port skew 58.2 ps (9 of 212),         port skew met; clock slew 64.2 ps
               clock slew 64.2 ps at TT (1 pin)      at TT (1 pin)
electrical     2 pins, 0.331 and 0.323 ns            met
drc            stopped after 53 of 260 windows       0 markers in 260 windows (3,743 s)
mutants        not run                               30 of 30 caught, control 19 of 20
levels         not run                               fails alone, passes with slice run
                                                     32's sign-off run beside it
goals          not run                               both met
=============  ====================================  ====================================

The last line of the ``--record`` run::

    SIGNOFF FAIL pangolin_lpm (not signed off): 26 passed; failed: levels; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

``levels`` failed with "lpm_slice: no run of its own has judged this GDS",
because the work tree's build folder held no sign-off run of the slice.
With slice run 32's sign-off folder (SIGNOFF PASS, the same slice GDS)
copied beside it, ``signoff run ... --only levels`` passed. ``lock`` is
not applicable in the work tree, which has no locked copy beside it, and
is checked by CI in the repository. The one open item is the slew at the
clock pin of ``u_reset.u_core_sync.stage1``:

.. code-block:: text

    fail slew/func/TT: 64.188 ps (at most 60), u_reset.u_core_sync.stage1$_DFF_P_/CLK; 1 of 5927 pins over

Its leaf buffer ``clkbuf_4_2_0_clk_regs`` (LVT BUFx12, 20.9 ps at its
output at TT) drives ten flops within 30 um and this one, which placement
put 36 um further south, between the ``rst_n`` pin cell and the
synchronizer's second stage. The wire alone takes the edge from 20.9 ps
to 64.2 ps, so no flavour swap mends it. Keeping the synchronizer's two
stages together before the tree, or a leaf of its own, needs a new
placement or route, which this session did not run. The surviving control
mutant is the known one in the table port's command register (README,
known weaknesses).

3 Final-netlist checks
======================

The project's own checks ran on top run 33's final databases and
netlists, with slice run 32's:

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
Scan shift (``make scan-sim``)         slice 10 chains of 359 to 360 flops, 2,579 bits
                                       compared; block 96 chains (93 on ``clk``, 3 on
                                       ``ring_clk``) of 306 to 386 flops, 34,655 flops,
                                       27,073 bits compared; no chain wrong
Four-state reset (``make reset-sim``)  passes at both levels; no unknown bit on ``rs_data``,
                                       ``tc_key`` or ``rg_out_data`` at the window end
SLVT share (``make slvt-check``)       top 0 of 31,683 logic cells
Clock gating (``make gating-check``)   top 96.04% (5,692 of 5,927 flops), both SRAM clock pins
=====================================  =====================================================

The BIST run in the sign-off's gate simulation (``gatesim``) ran on the
final netlist from three random starts and from all ones. Each run lists
the 49 SRAMs six times: with results held, on the idle block, and with
lookups offered 31 to 34 cycles after the BIST write. Every listing of
every start gave the same result:

=============================================  ===========  ==============
SRAM instances                                 Count        Outcome
=============================================  ===========  ==============
``u_slice_N.u_root_sram`` (N = 0 to 7)         8            pass
``u_slice_N.g_node[0..3].u_node_sram``         32           pass
``u_slice_N.u_leaf_sram``                      8            pass
``u_tag_sram``                                 1            pass
=============================================  ===========  ==============

The slice's sign-off run (slice run 32) gave the same 49 passes with the
slice's final netlist. The bench reads ``rg_out_data`` into 2-state
variables, so an unknown fail bit would read as a pass (README, known
weaknesses).

The project's clock report on the final database gives the top's ``clk``
registers 769.5 to 929.2 ps at SS (mean 840.3 ps) and 447.7 to 546.4 ps at
FF (mean 489.8 ps), and the slices' registers +6.9 to +41.2 ps after the
SS mean. ``ring_clk`` reaches its registers at 285.3 to 320.1 ps at SS.

4 Hand-off views
================

``make handoff HANDOFF_TOP_RUN=33`` built every view of both levels from
the final databases into ``build/handoff`` with ``manifest.csv`` (file,
level, kind, corner, mode, run, commit, SHA-256). The read-back in a fresh
OpenROAD session gave::

    read_back: lpm_slice.lef            macro lpm_slice     190 pins (188 signal, 2 supply), 117.234 x 108.000 um
    read_back: pangolin_lpm.lef         macro pangolin_lpm  451 pins (449 signal, 2 supply), 498.258 x 255.690 um
    read_back: pangolin_lpm_slow.lib    cell  pangolin_lpm  451 pins  clk: 190 setup, 189 hold, 184 Reg Clk to Q, ...
    read_back: 6 LEF and 6 Liberty files, 0 failures

The SPEF of each level serves all three corners, because the kit has one
set of extraction rules.

5 Power, IR drop and flat timing
================================

``make power-final`` on the final netlists of top run 33 and slice run 32,
at the typical corner with the final SPEF, SRAMs apart, gave:

============  ==========  ==========  ==========  ======  ======
Run           Slices, mW  Top, mW     Block, mW   Share   Limit
============  ==========  ==========  ==========  ======  ======
``workload``  20.568      12.561      33.129      100%    -
``idle``      3.885       6.386       10.271      31.0%   15%
``quarter``   11.046      8.339       19.385      58.5%   40%
============  ==========  ==========  ==========  ======  ======

Against top run 28 the top's idle power fell from 52.8% to 50.8% of its
full load, and both ratios still miss by about the same margin. No change
of this session was aimed at them.

``make power-breakdown`` splits the same runs by cell class (mW; the
classes add up to the power report's totals):

======  ============  ========  =======  =======
Level   Class         Workload  Idle     Quarter
======  ============  ========  =======  =======
slice   clock tree    12.918    3.040    8.204
slice   clock gates   0.687     0.010    0.331
slice   registers     2.759     0.080    0.763
slice   hold buffers  0.064     0.000    0.019
slice   other logic   3.417     0.000    0.994
slice   leakage       0.723     0.755    0.735
top     clock tree    6.287     4.339    4.902
top     clock gates   0.214     0.082    0.142
top     registers     2.572     0.601    1.185
top     hold buffers  0.383     0.249    0.308
top     other logic   3.076     1.083    1.772
top     leakage       0.029     0.032    0.030
======  ============  ========  =======  =======

At idle the clock trees draw 7.38 of the block's 10.27 mW, as in record
14, so the idle ratio follows the tree builder's delay buffers (R1). The
top's registers and other logic at idle (1.68 mW) follow the intake's data
register, which loads in every cycle with ``lk_ready`` high while the bench
drives random ``lk_data`` (record 14, section 7).

``make ir-maps`` fed the top at 1.25 times the ``workload`` run's power,
with the SRAMs at the specification's estimates, from 23 VDD and 22 VSS
bumps::

    ir_maps: lpm_slice VDD worst drop 2.64 mV, 0.419% of 0.63 V, at clkbuf_4_0_0_slice_clk/VDD (34.8300, 20.2500) um
    ir_maps: lpm_slice VSS worst drop 2.10 mV, 0.333% of 0.63 V, at delaybuf_58_clk/VSS (59.1840, 2.1600) um
    ir_maps: pangolin_lpm VDD worst drop 10.19 mV, 1.617% of 0.63 V, at delaybuf_284_clk/VDD (252.3960, 72.0900) um
    ir_maps: pangolin_lpm VSS worst drop 6.96 mV, 1.105% of 0.63 V, at macro_clkbuf_116741/VSS (468.2340, 140.9400) um

The summed drop is 2.036% on VDD and 1.438% on VSS against 3% each. The
four maps in ``runs/`` are now this run's.

``make flat-timing`` read both final netlists with sign-off's parasitics
(the top's from the first sign-off run of section 2, the slice's from
slice run 32's). It is the first run of the functional mode that leaves
out the SI pins whose SE the timer finds at 0 (record 17): all 34,655
were left out, and none was timed. Every mode and corner passes:

=====  ======  =============  ============  ===============  ================
Mode   Corner  Setup (ps)     Hold (ps)     Across the edge  Inside a slice
=====  ======  =============  ============  ===============  ================
func   SS      +2.7           +9.3          +2.7 / +9.3      +5.3 / +32.0
func   FF      +241.2         +2.2          +309.0 / +2.2    +291.5 / +7.7
shift  SS      +239.3         +9.3          +2259.5 / +9.3   +9116.3 / +23.3
shift  FF      +348.3         +2.2          +4524.4 / +2.2   +9402.5 / +5.8
=====  ======  =============  ============  ===============  ================

The columns across the edge and inside a slice give setup / hold. In top
run 28 the functional setup missed by 58.8 ps on ``scan_in`` paths into
slice SI pins, and hold by 1.5 ps at FF. The hold margin across the edge
at FF (2.2 ps) is thin.


6 CI
====

``.ci/run`` now writes the top's views for the early checks from the
slice's global placement instead of its detailed placement, so
``slice-place`` leaves CI, runs the three corner sessions of
``slice-abstract`` side by side, and runs the two levels' early checks as
targets of their own at ``make -j 6``. The views from ``3_3_place_gp``
have the same LEF and arcs as those from ``3_place`` and differ by at most
+4.7/-3.3 ps at SS, and the synthesized top is the same. Under load the
chain after global placement took 222 s against 647 s. A clean clone of
commit b6f3b29, with an empty HOME and nothing else running, passed
``.ci/run`` in 830 s (13 minutes 50 seconds), against 1,381 s for commit
f34f0f4. The top's mutants (826 s at 7 jobs) are now the longest chain.


7 Not run
=========

Top run 33 was not built by ``make signoff`` from a clean clone. Its route
is top run 30's, made with all 64 detailed-route passes at commit 5663e59's
settings, while the committed flow stops after pass 20, so a rebuild from
the committed files gives another top run. The slice was not rebuilt, and
its figures are slice run 32's. The release run of the sign-off command
(``--release``) and a release section were not made, because the block is
not signed off. The power ratios, the designed clock trees (R1), the
spine placement by data flow (R3) and the clock slew miss had no change
in this session.

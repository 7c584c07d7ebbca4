=====================================================================
Run record 25: M3 spacing at short edges
=====================================================================

The GDS of commit cd5e9f9 breaks the ASAP7 design rule manual's M3
spacing at the top grid's via stack pads (issue 34: gaps under 18 nm at
(192.357, 118.824), (192.465, 118.776) and (192.645, 120.936) um), and
sign-off's DRC does not report them. This record gives the project's own
M3 spacing check, the router rule and placement keep-out that the flow
gained for it, the slice's new ECO step, the top's hold buffer step, and
slice run 36 and top runs 41 to 43, which lay the block out with them. The RTL did not change (slice RTL of
b3ff1a7, top RTL of 1bbe381). All timing figures rest on the
typical-only SRAM views, and the top's also on a slice Liberty view, so
they are estimates.

1 Why sign-off does not see the gaps
====================================

The kit's rule deck (the platform's ``asap7.lydrc``, read) writes its M3
spacing rules as::

    m3.space(18.nm).polygons.not_interacting(m3.edges.with_length(0..36.nm)).output("M3.S.1", ...)
    m3.space(25.nm).polygons.not_interacting(m3.edges.with_length(36.nm..100.mm)).output("M3.S.2", ...)

so a marker of the 18 nm rule is dropped whenever it touches an edge of
36 nm or less (a line end of a one-track wire, the 34 nm end of a grid
pad), and a marker of the 25 nm tip-to-side rule whenever it touches an
edge longer than 36 nm, which every tip-to-side gap does. On the test
layout of section 2 (eight gaps of 14 to 28 nm, every one against the
manual) the deck, run alone in KLayout 0.30.8
(``klayout -b -r asap7.lydrc -rd in_gds=m3_bad.gds``), reports no marker
at all; even two long lines 17 nm apart go unreported, since the error
region touches their ends. Sign-off also reads only some windows of a
large die (issue 34).

The technology file gives the router M3 spacing of 18 nm, and an
end-of-line rule only for edges under 25 nm, at 18 nm and only beside a
parallel edge, where the manual (section 3.12) wants 25 nm from any edge
of 36 nm or less to a longer one (M3.S.2) and 27 or 31 nm between two
such edges (M3.S.3 to M3.S.5).

2 The check
===========

``make m3-spacing`` (``flow/targets/rules.mk``) runs
``flow/scripts/check_m3_spacing.py`` on the final GDS of each level (the
top's holds the slices'). It runs ``m3_spacing.drc`` in KLayout over the
whole layout, flat, in 100 um tiles with 0.1 um borders, on the merged
M3 shapes, and measures:

==========  ====================================================  =======
Rule        Edges                                                 Gap
==========  ====================================================  =======
M3.S.min    any two M3 edges, corners included                    18 nm
M3.S.1      side to side, both edges over 36 nm                   18 nm
M3.S.2      tip to side, one edge of 36 nm or less                25 nm
M3.S.3      tip to tip, both edges of 24 to 36 nm                 27 nm
M3.S.4      tip to tip, both edges under 24 nm                    31 nm
M3.S.5      tip to tip, one under 24 nm, the other 24 to 36 nm    31 nm
==========  ====================================================  =======

It fails on any marker, and also on a missing GDS, tool, report or rule,
an M3 layer without shapes, or a marker line it cannot parse. The corner
rule M3.S.6 (20 nm) is not measured beyond the 18 nm floor of M3.S.min.

``make m3-spacing-selftest``, part of ``make check`` and so of CI, writes
a bad layout with one gap of each kind (``m3_spacing_cases.py``: a line
tip 14 nm below a 0.522 x 0.034 um pad, two long lines 17 nm apart, a
line 19 nm beside a pad's end, 30 nm tips 26 nm apart, 18 nm tips 20 nm
apart, an 18 nm tip 28 nm from a 30 nm one) and the same shapes at the
manual's spacing. The check must fail on the first with exactly these
counts, and pass on the second::

    check_m3_spacing: cases_bad: M3.S.min: 2 markers at (0.109, 0.993); (2.026, 1.000)
    check_m3_spacing: cases_bad: M3.S.1: 1 markers at (2.026, 1.000)
    check_m3_spacing: cases_bad: M3.S.2: 2 markers at (0.109, 0.993); (4.532, 1.017)
    check_m3_spacing: cases_bad: M3.S.3: 1 markers at (6.015, 1.013)
    check_m3_spacing: cases_bad: M3.S.4: 1 markers at (8.009, 1.010)
    check_m3_spacing: cases_bad: M3.S.5: 1 markers at (10.015, 1.014)
    check_m3_spacing: FAIL cases_bad: 8 markers
    check_m3_spacing: PASS cases_clean

3 The router rule
=================

``flow/scripts/m3_short_edges.tcl``, sourced before every detailed route
of both levels (the slice's PRE_DETAIL_ROUTE hook; the top's
``route_top_layer.tcl``), adds to the database's technology an M3
end-of-line rule for edges under 37 nm: 25 nm ahead, 31 nm end to end, no
parallel-edge condition. The kit's own rule stays. The ECO routes read the
routed database, and so the rule.

A trial on the platform's example design ``gcd`` (the stock ORFS flow, 2
threads, in a scratch folder) shows the effect: without the rule the
check found 8 M3.S.2 markers, each where a line passes 19 to 24 nm beside
the 34 nm end of a grid pad (for example at (0.784, 2.700) and (6.184,
1.080) um); with it, none, for 764 um of wire against 758.

4 Cells under the pads
======================

The top's grid joins every M2 rail to each M7 strap that it crosses by a
via stack whose M3 pad (0.522 x 0.034 um, read on a trial grid with the
top's M2 rails, M7 straps and M2 to M7 connection, drawn by pdngen on the
example design ``gcd``) lies wrong-way across 14 M3 tracks. The scan flop
SDFHx1 draws its SE pin on M2 on the track next to the bottom rail (y
0.036 to 0.054 um in the cell, kit LEF), so only a V2 on that track
reaches it directly, and under a pad such a via's M3 lies 14 nm from the
pad. The three nets of top run 40's routing violations were scan enable
fan-out nets (record 24), and so are the two of slice run 36's route
(section 5).

``flow/pangolin_lpm/strap_keepout.tcl`` (the top's POST_PDN hook) lays a
placement blockage over each M7 strap in each row, one site wider on each
side, cut short at endcaps and taps; ``pin_cells.tcl`` cuts a blockage
back where a port cell must stand under its pin. The first version also
covered the endcaps, and detailed placement failed its row check on 276
of them (a scratch trial against the slice's tree-stage views).

The slice cannot keep its cells out from under its M5 straps (0.696 um
every 2.16 um, 32% of its rows). Its ECO stage gained a last step,
``eco_pad_access.tcl``: it runs the router's checker, moves each cell
within 0.5 um of a marker between a signal and a supply net whose M2 pins
lie under the pads (widened by two tracks) by the fewest sites, in its
row or up to two rows away, to a free place clear of them, and routes the
moved cells' nets again; it fails on any marker against the supply after
the route, on more checker markers than before, on an open net or on
negative slack. The checker procedures moved to ``eco_checker.tcl``,
shared with ``eco_supply_spacing.tcl``.

5 Slice run 36
==============

Slice run 36 lays out the slice RTL of b3ff1a7 with the flow of this
record. Its stages up to the tree were ``make slice-final
SLICE_THREADS=8`` in the working checkout, whose slice flow up to the tree
is that of commit cd5e9f9 and of every later commit of this record. Its
detailed route ran in a copy of the working tree whose slice flow is that
of commit 90dd6f0 (``make slice-final SLICE_THREADS=7``, from the tree
stage's database); its ECO and finish stages are ``make slice-final
SLICE_THREADS=3`` of commit 6cc6010 in the working checkout, and its views
``make slice-abstract`` of the same commit. A route of the same database
with the kit's rules alone, run beside it for comparison, was stopped by
the kernel for lack of memory in its 17th pass (15 markers, 13 of them M3
spacing) and is not used.

The route took 31.4 minutes on 7 threads and ran all 60 passes, ending
with four M3 markers, two spacing and two end-of-line, each 14 nm between
VSS and a scan enable fan-out net (``net2804`` at (88.03, 16.22) um,
``net2801`` at (88.17, 16.76) um). ``check_m3_spacing.py`` on the GDS of
that state found the same two places (one M3.S.min and one M3.S.2 marker
each) and nothing else. Both SE pins belong to SDFHx1 flops placed across
an M5 strap. The ECO stage's threshold swaps brought setup from -37.3 to
+6.0 ps at its own extraction (98 cells swapped), no hold buffer was
needed, and the new last step gave::

    [INFO FLW-1088] eco pad access: 4 of 979 checker markers between signal and supply nets; setup 6.0 ps, hold 6.3 ps before
    [INFO FLW-1091] eco pad access: u_scheduler/g_row\[4\].g_pair\[23\].first$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) moved -0.594 um in x and 0.270 um in y; its M2 pins were 0.578 um under the pads
    [INFO FLW-1091] eco pad access: u_scheduler/g_row\[9\].g_pair\[23\].first$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) moved 1.458 um in x and -0.540 um in y; its M2 pins were 0.794 um under the pads
    [INFO FLW-1093] eco pad access: 2 cells moved, 8 nets to route again
    [INFO FLW-1094] eco pad access: after the route, 0 router markers, 974 checker markers (979 before), 0 against a supply net, 0 nets without wires
    [INFO FLW-1096] eco pad access: setup 5.7 ps, hold 6.3 ps after (6.0, 6.3 before)

The other 974 checker markers lie between signal nets and the SRAMs'
obstructions and the like; sign-off's ``routing`` check does not report
them, and they were not compared one by one.

Sign-off of slice run 36 (``signoff run signoff/lpm_slice.toml -j 3``)::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.7 ps at SS and hold +6.3 ps at FF (both modes), port skew
31.6 ps, clock pin slew 57.4 ps at TT, 3,256.4 um2 of cells and 11.01 mW
(sign-off's own figures). ``check_m3_spacing.py`` on its final GDS finds
no marker of any rule (M3 area 1,464.8 um2).

The slice views that the top was built against (section 6) were written
before the pad access step. Those written after it (``make
slice-abstract`` of 6cc6010) have the same LEF, and their Liberty arcs
differ by at most 0.78 ps at SS, 0.43 ps at FF and 0.55 ps at TT; top run
42's ECO and finish stages and both top sign-off runs read the later ones.

6 Top runs 41 and 42
====================

Top run 41 is ``make top-final TOP_THREADS=12`` of commit 90dd6f0 in the
working checkout (RTL of 1bbe381), against the slice views of section 5
written before the slice's pad access step. Its floorplan stage gave::

    [INFO FLW-1086] strap keep-out: 101 M7 straps, 15429 placement blockages in 1100 rows, up to 0.756 um wide, 276 cut short at fixed cells
    [INFO FLW-1087] pin cells: 6 strap keep-out blockages cut back to the span of a port cell

The blockages cover 14.5% of the rows' area (read on its floorplan
database). Its placement left no movable cell under a strap. The tree
stage's hold repair inserted 27 buffers (451 in top run 40) and ended at
+1.3 ps at its estimate against its 15 ps margin (RSZ-0064), with setup
at -4.0 ps there; 29 port registers stayed more than 15 ps late after the
tree stage's port register steps (none in top run 40). Global route ended
without overflow (76 gcells in top run 40). The detailed route took 47.3
minutes on 12 threads and ended with 171 markers after 20 passes: 114 M6
shorts and 57 V6 cut-spacing markers on the edge pin nets, which the ECO
stage's pin track step removes (57 edge pins moved onto their wire's
track). The ECO stage gave::

    [INFO FLW-0981] eco: routed setup -23.6 ps, tns -356.8 ps, hold -5.4 ps
    [INFO FLW-0981] eco: after eco setup 6.8 ps, tns 0.0 ps, hold -5.4 ps
    [INFO FLW-1023] last swaps: 5 port registers outside the window, worst 48.8 ps
    [INFO FLW-1024] last swaps: 4 clock swaps, 2 port registers outside the window, worst 40.9 ps
    [INFO FLW-1020] last swaps: after setup 6.8 ps, hold -5.1 ps
    report_clock_slew: 6226 clock pins, worst 58.7 ps at u_result_path.stage4_data[29]$_DFF_P_/CLK

``make m3-spacing``'s check on its GDS found no M3 marker at either level.
Its sign-off (``-j 8``) was stopped before the DRC check; the checks that
had run failed ``slack`` (hold, as in top run 42 below) and ``lvs``::

    fail wells: 3486 n-wells reach no tap (fill every row): 249.993,73.17 um, 249.993,81.27 um, ...

and found nothing under the pending routing row. Filler placement honours
the keep-out blockages, so the rows were left unfilled under the straps
and their wells broke into pieces without a tap. Commit a1f5335 releases
the blockages before filler placement (``strap_keepout_fill.tcl``).

Top run 42 is top run 41's routed database (``5_2_route.odb``) through the
fill, ECO and finish stages of commit a1f5335 (``make top-final
TOP_THREADS=8``), with the slice views written after the slice's pad
access step. The fill stage released 15,427 blockages; the ECO stage gave
the same figures as top run 41's. ``make m3-spacing`` on its GDS::

    check_m3_spacing: top: M3 area 13136.5 um2
    check_m3_spacing: top: M3.S.min: 0 markers
    ...
    check_m3_spacing: PASS top

Sign-off of top run 42 (``signoff run signoff/pangolin_lpm.toml -j 8``)::

    SIGNOFF FAIL pangolin_lpm (not signed off): 27 passed; failed: routing, slack; open: record; not applicable: frozen, antenna, rebuilt, faults
    fail pending/rules/*: nothing fails under the pending row pangolin_lpm:routing:rules/*: remove the row
    fail hold/func/SS: -0.005123 ns (at least 0), u_slice_3/res_data[32] to g_port[3].u_port.result_data[32]$_DFF_P_/D; 2 of 13054 endpoints miss, by 0.005812 ns in all
    fail hold/func/FF: -0.003026 ns (at least 0), u_tcam_pair.result[8]$_DFF_P_/QN to u_tag_sram.u_macro/wdata_in[24]; 2 of 13054 endpoints miss, by 0.005296 ns in all

The routing check fails only on the pending row of top run 40, which this
record removes: the router's rule check finds no violation. DRC, LVS
(wells included) and clocks pass. The table compares it with top run 40.

======================================= ============== ==============
Figure (sign-off)                       Top run 40     Top run 42
======================================= ============== ==============
Setup, SS (ps)                          +2.8           +5.7
Hold, worst of SS and FF (ps)           +3.3           -5.1
Routing rule violations                 4              0
DRC markers judged                      0              0
Clock pin slew, TT (ps)                 within 60      58.7
Placed cells                            32,003         31,788
Power (mW)                              107.98         108.16
Verdict                                 FAIL, 4        FAIL, 3
======================================= ============== ==============

The hold misses are new. On the slice path the data leaves slice 3's
``res_data[32]`` (its view's clock to output, 366.7 ps at SS) and reaches
the port register over a wire alone, with no cell that a swap could slow;
the capture clock arrives 746.4 ps after the edge against 343.2 ps at the
slice's clock pin. The tag SRAM path starts at a TCAM pair flop. Why the
placement with the keep-out led to these arrivals (27 hold buffers at the
tree stage against 451) was not traced.

7 The project's own checks on top run 42
========================================

On slice run 36 and top run 42: ``make m3-spacing`` passes at both
levels (no marker of any rule; top M3 area 13,136.5 um2, the slices'
included), and scan shift (96 chains of 317 to 389 flops, 27,288 bits
compared, none wrong), four-state reset, reset windows, SLVT (19.42% of
22,284 slice logic cells, 0% of the top's 31,788), gating (slice 99.81%,
top 95.40% of 6,000 flops) and both clock reports pass. The top's
register mean at SS is 717.4 ps with a spread of 185.0 ps.

``make power-final`` gives 23.3% of full load at idle and 51.0% at
quarter load (limits 15% and 40%; full load 27.853 mW, 15.538 of it in
the slices), and ``make ir-maps`` passes: 1.165% on VDD and 2.180% on VSS
summed over both levels at 1.25 times full load (slice 0.455% and 0.260%,
top 0.710% and 1.920%, against 1.506% and 0.771% in top run 40). The
top's worst VSS point lies at a clock delay buffer (``delaybuf_223_clk``)
at the south end of the middle channel between slices 5 and 6; why it
rose from top run 40 was not traced.

``make flat-timing`` fails::

    SS  func   ... setup_wns_ps 5.7 ... hold_wns_ps -23.3 ... boundary_setup_ps 19.5 ... boundary_hold_ps -23.3 ... FAIL (1 loaded nets lack parasitics (limit 0); hold WNS -23.3 ps; hold across the boundary -23.3 ps)
    FF  func   ... hold_wns_ps -8.5 ... boundary_hold_ps -8.5 ... FAIL (1 loaded nets lack parasitics (limit 0); ...)

Setup across the boundary now passes (+19.5 ps at SS, against -25.5 ps in
top run 40). The worst hold path is the one that sign-off finds with the
slice view (slice 3's ``res_data[32]`` register to
``g_port[3].u_port.result_data[32]``), 18 ps worse flat. The net without
parasitics is the output of ``clkbuf_0_u_tcam_pair.result_data_clk``:
the tree stage's ``pull_late_port_clocks`` moved both of that buffer's
loads up the tree, and the buffer was left driving a net with no load and
no wire (read on the final database; found by printing the flat script's
unannotated drivers in a copy of the script).

8 Hold buffers on the routed top
================================

The buffer step (``eco_hold_buffers.tcl`` with ``ECO_GUIDES=1``: buffers
at every endpoint under the margin, only the nets that they change routed
again, every other signal net held as fixed shapes) was a trial target.
It ran twice, each time in a copy of the work folder, on 7 threads, with
a margin of 6 ps:

* On top run 41's ECO database, with three router passes
  (``ECO_DRT_END_ITER=2``): 19 buffers at 17 endpoints, 36 nets to route;
  the third pass stopped on a pin of a net that the step did not route::

      [ERROR DRT-1231] Pin g_result\[1\].u_queue.g_entry\[3\].data\[29\]$_DFF_P_/SI does not have access point

* On top run 42's ECO database, with two passes
  (``ECO_DRT_END_ITER=1``)::

      [INFO FLW-1057] eco hold: 1176 router markers in all, 0 on the routed nets
      [INFO FLW-0975] eco hold: 19 buffers on 17 endpoints, 0 router markers (0 before), 0 nets without wires
      [INFO FLW-0969] eco hold: after the buffers setup 6.8 ps, hold 5.9 ps

  The 1,176 markers lie between the held neighbours, as in record 19;
  sign-off's routing check on the result passes (section 9).

Commit 8708f64 makes the second form the last step of the top's ECO
stage (``TOP_HOLD_MARGIN = 6``, two passes) and drops the trial target.
Top run 43 is top run 42's ECO database through that step (the second
trial above) and the finish stage of the flow (12 threads, in the same
copy), moved into the working checkout's build folder for sign-off;
``make top-final`` of 8708f64 runs the same steps after those of top
run 42, at its own thread count.

9 Top run 43
============

The finish stage of top run 43 ran in the copy of the work folder, and
its GDS had the four mirrored slices at y 0 instead of 108 um: the
stream-out's technology file names the slice's LEF by a path relative to
the work folder, which from the copy does not reach the checkout's
views. A first sign-off run on that GDS failed ``lvs`` (8 cells differ
between the GDS and the database) and was stopped. With the copy's
results moved into the working checkout's build folder, the flow's GDS
step (``do-gds``) streamed it again from the same DEF, with the slices in
place, and ``make m3-spacing`` on that GDS passes at both levels (top M3
area 13,136.6 um2).

Sign-off of top run 43 (``signoff run signoff/pangolin_lpm.toml -j 12``,
without the hold row that this record first added to
``signoff/pending``)::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 336 s
    PASS  routing      6 of 6 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1640 s
    OPEN  record       20 of 23 items passed, 0 s
      fail excepted_endpoints: 3922, recorded as 3751 (within 0.02) [open: ...]
      fail power_mw: 108.16, recorded as 111.76 (within 2.24) [open: ...]
      fail synth_cells: 25361, recorded as 24854 (within 497) [open: ...]
    SIGNOFF OPEN pangolin_lpm (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

with setup +6.8 ps at SS and hold +5.9 ps at FF (+6.6 ps at SS), clock
pin slew 58.7 ps at TT, 31,807 placed cells and 108.16 mW. The record's
three figures moved with the RTL changes since top run 35, the last
signed-off top (records 21 to 23).

Since every other check passes, the record's figures were renewed from
this run's database as the sign-off command's record rule asks
(``signoff run signoff/pangolin_lpm.toml --only power,exceptions,size
--record``): ``runs/signoff.csv`` now holds 3,922 excepted endpoints,
108.158 mW and 25,361 synthesized cells for the top, and the record row
left ``signoff/pending``. That partial run failed only on the pending
record row, which had nothing left under it. The whole sign-off run on
top run 43 with the renewed record and without that row (``-j 12``)::

    PASS  drc          3 of 3 items passed, 1718 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pangolin_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on slice run 36 and top run 43: ``make
m3-spacing``, scan shift, four-state reset, SLVT (0% of the top's 31,807
logic cells), gating (95.40%) and the clock report pass as on top run 42;
``make power-final`` gives 23.3% at idle and 51.0% at quarter load (full
load 27.856 mW), and ``make ir-maps`` 1.165% on VDD and 2.180% on VSS, as
on top run 42. ``make flat-timing`` fails::

    SS  func   ... setup_wns_ps 5.7 ... hold_wns_ps -12.3 ... boundary_setup_ps 19.5 ... boundary_hold_ps -12.3 ... FAIL (1 loaded nets lack parasitics (limit 0); hold WNS -12.3 ps; hold across the boundary -12.3 ps)
    FF  func   ... hold_wns_ps -3.3 ... boundary_hold_ps -3.3 ... FAIL (1 loaded nets lack parasitics (limit 0); hold WNS -3.3 ps; hold across the boundary -3.3 ps)

The worst hold paths run from slice result port registers to the spine's
port registers (slice 3's ``res_data[4]`` to
``g_port[3].u_port.result_data[4]`` at SS, slice 5's ``res_data[32]`` to
``g_port[5].u_port.result_data[32]`` at FF). Sign-off, with the slice's
Liberty view, finds no hold miss on them; the difference between the
view and the flat netlists was not traced.

10 Open and unchecked
=====================

* The project measures M3 only. The kit's deck writes its M1 and M2
  spacing rules in the same way as M3's, and the technology file gives M2
  the same end-of-line rule as M3, so M1 and M2 gaps at short edges are
  neither measured nor given to the router; M2 is a routing layer at both
  levels.
* The check does not measure the corner rule M3.S.6 (20 nm) beyond its
  18 nm floor, and it judges every edge of 36 nm or less as a tip, as the
  manual's wording reads; no case of the manual's figures was compared.
* The slice's pad access step moves cells after routing, with their nets
  routed again. Its placement and the flow's legaliser do not keep SDFHx1
  flops off the pads, so each slice run depends on the step.
* The 974 checker markers of the slice and the 1,176 router markers of
  the top's hold buffer route lie between nets that sign-off's routing
  check does not report; they were not compared marker by marker.
* The hold buffer step's route stops after two passes; with a third it
  stopped on DRT-1231 at a neighbouring net's pin, whose cause was not
  found.
* ``pull_late_port_clocks`` left ``clkbuf_0_u_tcam_pair.result_data_clk``
  without loads in top run 41, and flat timing fails on its net.
* The top's worst VSS drop rose from 0.771% (top run 40) to 1.920% at a
  clock delay buffer in the middle south channel; not traced.
* Top run 41's tree stage inserted 27 hold buffers against 451 in top run
  40, and the routed top then missed hold at two endpoints until the ECO's
  buffer step; the cause of the difference was not traced. Flat timing
  still misses hold across the boundary by up to 12.3 ps.
* Top run 41 was built against the slice views written before the
  slice's pad access step; top runs 42 and 43 share its stages up to the
  route and read the later views from the fill stage on (section 5).
* Top run 43's hold buffer step ran at 7 threads and its finish stage at
  12, in a copy of the work folder; ``make top-final`` of 8708f64 runs
  them at its own thread count, and the route does not repeat exactly at
  another count.

=============================================================================
Pangolin-LPM runs
=============================================================================

.. note::

   Records 10 to 12 name commits of an earlier session that were lost
   when its machine was shut down, and its changes came back as
   uncommitted files. Those commit names (171b6fb, f975cde,
   daad2de, d0cccd8, 5789667, 82935d3, cb1e85a, 70d5645, cf9c5d3, 946b069,
   fd09ae1) do not exist in this repository. The RTL of 171b6fb is that of
   commit a50d404, and the flow's last state in that session is that of
   commit d8f4601. The intermediate flow states named in those records are
   not in the repository.

Every flow run that decided something is listed below, newest last for
each level. Timing is at SS for setup and FF for hold, with the functional
SDC, 27 ps setup and 8 ps hold uncertainty, 5% OCV and 10% on the
typical-only SRAM arcs. Before the clock tree, clocks are ideal. Every
figure rests on the typical-only SRAM views, and the top's figures also on
a slice Liberty view (from the placed slice up to top run 16, from the
routed slice from run 17 on), so all are estimates. A dash means the figure does not exist at that stage.

1 Run table
===========

The table gives the stage reached and the main figures of each run.

=====  =====  ========  ============  ========  ========  =========  ========  =====  ===========  ======
Level  Run    RTL       Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
=====  =====  ========  ============  ========  ========  =========  ========  =====  ===========  ======
slice  7      16:31     placed        +68.2     0         -7.2       -         -      12,294 core  02
slice  10     b880e87   placed        +7.7      0         -7.0       -         -      12,294 core  02
slice  13     b880e87   placed        -9.4      -9.4      -10.4      -         -      12,294 core  02
slice  14     b880e87   placed        +17.7     0         -5.2       -         -      12,294 core  02
slice  16     b880e87   clock tree    -24.8     -59.2     -27.0      -         -      12,294 core  03
slice  17     b880e87   clock tree    -16.9     -24.3     +8.7       -         -      12,294 core  03
slice  18     b880e87   global route  -         -         -          stopped   -      12,294 core  03
slice  19     b880e87   clock tree    -3.1      -3.1      +9.7       -         -      12,294 core  03
slice  21     b880e87   global route  +0.2      0         +10.2      0         -      12,294 core  03
slice  22     b880e87   routed        -45.9     -446.1    +3.3       0         4      12,294 core  03
top    5      b880e87   placed        -75.1     -371.4    -          -         -      127,398 die  04
top    6      b880e87   placed        -148.5    -274.3    -          -         -      127,398 die  04
top    7      b880e87   placed        +3.7      0         -          -         -      127,398 die  04
top    10     b880e87   placed        +11.6     0         +12.2      -         -      127,398 die  04
top    13     b880e87   placed        -109.0    -10,670   -          -         -      127,398 die  04
top    14     b880e87   placed        -84.0     -1,672    -81.9      -         -      127,398 die  04
top    14     b880e87   clock tree    -274.5    -72,534   +12.6      -         -      127,398 die  04
top    15     1f3ae93   placed        -381.2    -113,384  -          -         -      127,398 die  04
top    15     1f3ae93   clock tree    -463.9    -         -62.8      -         -      127,398 die  04
top    16     1f3ae93   placed        +7.8      0         +10.1      -         -      127,398 die  04
slice  23     f631e98   global route  -22.4     -22.9     -          0         -      12,294 core  07
slice  24     f631e98   global route  +14.6     0         -          0         -      12,294 core  07
slice  25     f631e98   global route  -19.5     -84.0     -          0         -      12,294 core  07
slice  26     f631e98   routed, ECO   +5.7      0         +2.7       0         1      12,294 core  07
top    17     f631e98   clock tree    -479.7    -         +10.0      -         -      127,400 die  08
top    19     f631e98   clock tree    -31.1     -         +9.8       24,396    -      127,400 die  08
top    20     a91f270   placed        +4.6      0         -          -         -      127,400 die  09
top    20     a91f270   clock tree    -69.4     -412.0    +9.3       -         -      127,400 die  09
top    20     a91f270   global route  -189.4    -6,534.3  -10.0      750       -      127,400 die  09
top    20     a91f270   routed        -         -         -          750       2,294  127,400 die  09
top    21     171b6fb   placed        +3.6      0         -          -         -      127,400 die  10
top    21     171b6fb   clock tree    -82.4     -219.6    +9.2       -         -      127,400 die  10
top    21     171b6fb   global route  -105.7    -7,930.8  -13.7      71        -      127,400 die  10
slice  27     171b6fb   routed, ECO   +5.2      0         -4.3       0         0      12,294 core  11
top    22     171b6fb   clock tree    -92.4     -190.1    +9.3       -         -      127,400 die  11
top    22     171b6fb   global route  -80.6     -4,934.4  -7.4       71        -      127,400 die  11
top    22     171b6fb   routed, ECO   -53.7     -1,447    -21.3      71        101    127,400 die  11
slice  28     171b6fb   routed, ECO   +6.7      0         +2.5       0         0      12,294 core  12
top    23     171b6fb   clock tree    -95.8     -183.5    +9.2       -         -      127,400 die  12
top    23     171b6fb   global route  -100.3    -8,282.5  -22.0      71        -      127,400 die  12
top    23     171b6fb   routed, ECO   -20.6     -20.6     -29.1      71        122    127,400 die  12
slice  29     a50d404   routed, ECO   +6.7      0         +2.5       0         0      12,294 core  13
top    24     a50d404   clock tree    -93.2     -135.6    +9.2       -         -      127,400 die  13
top    24     a50d404   global route  -105.8    -5,172.0  -17.0      71        -      127,400 die  13
top    24     a50d404   routed, ECO   -47.1     -47.1     -23.8      71        104    127,400 die  13
top    25     a50d404   placed        +3.8      0         -          -         -      127,400 die  14
top    25     3deea45   clock tree    -21.7     -66.6     stopped    -         -      127,400 die  14
top    25f    3deea45   placed        +0.2      0         -          -         -      127,400 die  14
top    25f    3deea45   clock tree    -79.3     -695.3    stopped    -         -      127,400 die  14
slice  30     a50d404   routed, ECO   +5.3      0         +5.8       0         0      12,294 core  14
top    26     3deea45   global route  -42.4     -2,361.2  -13.3      71        -      127,400 die  14
top    27     9d84b1e   clock tree    +0.4      0         +9.9       -         -      127,400 die  14
top    27     9d84b1e   routed, ECO   -3.7      -10.5     -5.2       71        789    127,400 die  14
slice  31     9d84b1e   routed, ECO   +5.3      0         +5.8       0         0      12,294 core  15
top    28     9d84b1e   clock tree    -         -         -          -         -      127,400 die  15
top    28     9d84b1e   routed, ECO   -17.2     -50.4     +6.2       72        150    127,400 die  15
slice  32     9d84b1e   routed, ECO   +5.3      0         +5.8       0         0      12,294 core  16
top    29     48dd202   clock tree    +10.6     0         -0.2       -         -      127,400 die  16
top    29     48dd202   global route  -52.8     -5,284.1  -12.6      72        -      127,400 die  16
top    30     48dd202   routed, ECO   -1.0      -1.0      -4.5       72        156    127,400 die  17
top    33     48dd202   routed, ECO   +3.2      0         +3.7       72        156    127,400 die  18
top    34     48dd202   routed, ECO   +3.2      0         +3.7       72        156    127,400 die  19
slice  33     48dd202   routed, ECO   +5.3      0         +5.8       0         0      12,294 core  20
top    35     48dd202   routed, ECO   +3.2      0         +3.7       72        171    127,400 die  20
slice  34     1dfec5d   routed, ECO   +5.4      0         +6.5       0         0      12,294 core  21
top    36     1dfec5d   clock tree    +10.3     0         +3.3       -         -      127,400 die  21
top    36     2937caa   ECO stopped   +6.8      0         +2.4       77        176    127,400 die  21
slice  35     b3ff1a7   routed, ECO   +5.4      0         +6.5       0         0      12,294 core  22
top    37     bd7e689   routed, ECO   +3.7      0         -12.3      76        172    127,400 die  22
top    38     d8a7036   global route  -         -         -          stopped   -      127,400 die  23
top    39     1bbe381   clock tree    -         -         -17.4      -         -      127,400 die  23
top    39     1bbe381   routed, ECO   +5.2      0         +3.4       76        176    127,400 die  23
top    40     1bbe381   clock tree    -         -         -17.4      -         -      127,400 die  24
top    40     1bbe381   routed, ECO   +2.8      0         +3.3       76        175    127,400 die  24
slice  36     b3ff1a7   routed, ECO   +5.7      0         +6.3       0         4      12,294 core  25
top    41     1bbe381   clock tree    -4.0      -6.7      +1.3       -         -      127,400 die  25
top    41     1bbe381   routed, ECO   +6.8      0         -5.1       0         171    127,400 die  25
top    42     1bbe381   routed, ECO   +5.7      0         -5.1       0         171    127,400 die  25
top    43     1bbe381   routed, ECO   +6.8      0         +5.9       0         171    127,400 die  25
=====  =====  ========  ============  ========  ========  =========  ========  =====  ===========  ======

Slice run 7 used the slice RTL as it stood at 16:31, shortly before commit c159663, at 16 contexts. Slice runs before run 7 stopped in bring-up (record 02, section 1). Top
runs 1 to 4 used a stand-in slice view or the flow's own pin positions and
are not listed. Top runs 13 to 15 place the spine with fences by data flow
(record 04, section 5), and their WNS, like run 16's, is with ``scan_en``
held at 0. Run 16 is the committed flow, without fences. Slice run 18
stopped at global route with overflow that did not converge (record 03).
Slice runs 24 and 25 were stopped in detailed routing (record 07). Top run 30 continues top run 29 from its global route (record 17); its DRC column gives the router's markers, all of which its ECO stage removes. Top run 33 is top run 30's routed database through the ECO and finish stages of commit f0c8f7b (record 18), and its figures are sign-off's. Top run 34 is top run 33's ECO database through the clock net step of commit 3033746 and the finish stage (record 19), and its figures are sign-off's. Slice run 33 and top run 35 are ``make signoff`` from a clean clone of commit e97ac9b (record 20); top run 35's DRC column gives the router's markers after its 20 passes, which its ECO stage removes, and its figures are sign-off's. Slice run 35 and top run 37 are ``make signoff``'s steps run by hand in the working checkout, the slice from the RTL of commit b3ff1a7 and the top from that of bd7e689, the top's finish stage run alone on the ECO database (record 22); their figures are sign-off's, and top run 37's DRC column gives the router's markers after its 20 passes. Top run 38 was stopped at its global route when the review of its reset handshake was reproduced, top run 39's tree-stage hold figure is the repair's own at its estimate, with the flow's 35 ps input margin, and its routed figures are sign-off's, with the router's markers after 20 passes in its DRC column (record 23). Top run 40 is ``make top-final TOP_THREADS=12`` from commit 1197b63 (RTL of 1bbe381), its ECO stage ended without the supply spacing step that failed in it, as in commit 8dcead6, and its finish stage run by hand; its tree-stage hold figure is the repair's own estimate, its routed figures are sign-off's, and its DRC column gives the router's markers after 20 passes (record 24). Slice run 36 is the route, ECO and finish stages of record 25 on the tree-stage database of the working checkout; its figures are sign-off's, and its DRC column gives the router's markers after its 60 passes, which its ECO stage's pad access step removes. Top run 41 is ``make top-final TOP_THREADS=12`` of commit 90dd6f0; its tree-stage figures are the repair's own estimates, and its routed figures the ECO stage's own, since its sign-off was stopped before the DRC check. Top run 42 is top run 41's routed database through the fill, ECO and finish stages of commit a1f5335; its figures are sign-off's, and its DRC column and top run 41's give the router's markers after 20 passes, which the ECO stage's pin track step removes. Top run 43 is top run 42's ECO database through the hold buffer step of commit 8708f64 and the finish stage; its figures are sign-off's, and its DRC column gives top run 41's router markers (record 25). Slice
run 26 gives setup after the ECO from its own extraction and hold from
sign-off at FF; the router left one marker and sign-off's ``routing``
check is given in record 07. Top run 18 was stopped during the tree's
hold repair, and top run 19's global route ended with the overflow shown
(record 08). Top run 20's detailed route was capped at three passes for
time, and its DRC column gives the router's own count (record 09). The
RTL column names the commit whose RTL the run used. The later changes to
the RTL are in assertions only, but they reach the netlists through the
mapper: a synthesis of commit 36c7a47 gives top run 20's netlist, and a
slice netlist that differs from slice run 26's in the input queue with the
same cell count; commit 171b6fb gives the top 310 more cells (record 10). Top run 21's
results after its detailed route were lost with its machine (record 10).
Slice runs 27 and 28 and top runs 22 and 23 give setup and hold from
their whole sign-off runs, at SS and FF, and the top runs' DRC column the
router's own count. Slice run 29 and top run 24 were built by ``make signoff`` in a
clean clone of commit ab9357c, whose RTL is that of commit a50d404 (the
RTL of 171b6fb); their setup and hold come from their whole sign-off runs
(record 13). Slice run 30 and top run 27 ran from the working checkout
(record 14); their setup and hold come from their whole sign-off runs, and
top run 27's DRC column is the router's own count, 769 of them from its
five-track pins. Trials 25 and 25f and run 26 stopped at the stage shown.
Slice run 31 and top run 28 were built by ``make signoff`` in a clean clone
of commit 49c86ed (flow of 45b79ac, RTL of 9d84b1e, record 15); their setup
and hold come from their whole sign-off runs, and top run 28's DRC column is
the router's own count. Top run 28's tree-stage slacks were not read from
its logs, so that row gives only the stage.
Slice run 32 repeats slice run 31 in a work tree (record 16), with the
same figures from its whole sign-off run. Top run 29 uses the result pick
of commit 48dd202 and the tree stage of commit 51e36b4; its slacks are the
flow's own estimates, and it was stopped at global route (record 16).

2 Records
=========

* 01: walk contexts from the first synthesis
* 02: slice floorplan and placement
* 03: slice clock tree
* 04: top floorplan, placement and grid-only IR
* 05: mutants
* 06: power ratios on the synthesized netlist
* 07: slice clock tree, route, ECO and first whole sign-off
* 08: top clock tree and first global route
* 09: top global route over the slices, first detailed route, slice
  assertion enable
* 10: first whole top sign-off (on run 20), straight pin guides, the grid's
  V6 via arrays, top run 21
* 11: both levels rebuilt from a clean build folder (slice run 27, top run
  22)
* 12: slice run 28 and top run 23 with the new ECO stages
* 13: ``make signoff`` from a clean clone (slice run 29, top run 24), the
  north pin nets, the top ECO with buffers tried
* 14: the slice's gate enables (slice run 30, signed off), wide edge pins
  and the slews at the top (trials 25 and 25f, runs 26 and 27), a new
  detailed route on the routed top, bench gaps and the ring node fix, scan
  enable timing, power by cell class
* 15: ``make signoff`` from a clean clone of 49c86ed (slice run 31 signed
  off, top run 28 open)
* 16: the result pick compared ahead, port register clocks and heavy
  clock leaves in the top's tree stage (top run 29 to global route, slice
  run 32 signed off), and the edge pin nets routed alone
* 17: the edge pin track ECO (top run 30, which passes ``routing`` and
  ``lvs``), scan data in flat timing, the formal proofs in the tree
* 18: the last threshold swaps on clock buffers, gates and launching flops
  (top run 33), final-netlist checks, hand-off views, power, IR and flat
  timing on top run 33, CI at ``make -j 6``
* 19: leaf clock nets routed again on M4 and M5 by an ECO step (top run
  34), ECO routes that touch only the nets changed
* 20: ``make signoff`` from a clean clone of e97ac9b (slice run 33 and
  top run 35 sign off, the power ratios miss), the clock trees of both
  levels by level, and two tree stage trials on the slice
* 21: the idle power by group of cells, the tree builder's padding to
  its latest branch, tree stage trials at both levels, SRAM gates sized
  before the tree and one free branch in the slice, the intake's data held
  without a lookup, and ``make signoff`` of commit 1dfec5d (slice run 34,
  top run 36)
* 22: the fence's coverage of the lookup at its take edge, the fence's
  end at a ring reset and the crossings' Gray count of committed frames,
  their tests and documents, clock guides lifted at the top's global
  route, and slice run 35 (signs off) and top run 37 (fails on hold, two
  port registers, two slews and one spacing marker)
* 23: the crossing reset handshake in rounds, its formal proof and window
  simulation, and hold buffers at single load pins in the top's tree stage
* 24: late port registers moved up the top's tree, the supply spacing
  ECO trial, and top run 40 (fails on four M3 spacing violations at the
  grid's via stack pads and on the record)
* 25: M3 spacing at short edges: the project's own M3 check over the
  whole GDS, the router's short-edge rule, the top's strap keep-out and
  the slice's pad access step, and the top's hold buffer step; slice run
  36 (signs off) and top runs 41 to 43 (top run 43 signs off once its
  figures renew the record)
* excerpts: the worst paths of slice run 22 and top run 16, and the
  start, end and slack lines of the worst paths of slice run 30 and top
  runs 27, 30 and 33, and the sign-off lines of top runs 30, 33, 34 and
  35 and slice runs 33 and 34, and the ECO lines where top run 36
  stopped, as reported

3 Pictures
==========

The pictures are drawn by ``flow/scripts/layout_picture.py`` from the
databases named in their titles (``make pictures``).

* ``lpm_slice_placed.png`` and ``lpm_slice_routed.png``: slice run 34
  (slice run 35 gives the same sign-off figures),
  SRAMs, cells by unit, the lane fences and the spine-edge pins
* ``pangolin_lpm_placed.png`` and ``pangolin_lpm_routed.png``: top run 35
  with slice run 33, slices, tag SRAM, spine cells by unit, and the north
  and south M7 pin nets
* ``pangolin_lpm_run36_placed.png`` and ``pangolin_lpm_run36_routed.png``:
  top run 36 with slice run 34, placed, and routed as its ECO stage left
  it before the clock net step that stopped (``5_4_eco.odb``, record 21),
  drawn by the same script in the run's clone
* ``pangolin_lpm_run43_placed.png`` and ``pangolin_lpm_run43_routed.png``:
  top run 43 with slice run 36, placed (top run 41's ``3_place.odb``, which
  top runs 42 and 43 share, the strap keep-out's columns visible in the
  spine) and routed (``6_final.odb``, record 25)
* ``pangolin_lpm_run40_routed.png``: top run 40 with slice run 35, routed
  (``6_final.odb``, record 24), drawn by ``flow/scripts/layout_picture.py``
* ``pangolin_lpm_run39_placed.png`` and ``pangolin_lpm_run39_routed.png``:
  top run 39 with slice run 35, placed with its clock tree (``4_cts.odb``)
  and routed (``6_final.odb``)
* ``pangolin_lpm_run37_placed.png`` and ``pangolin_lpm_run37_routed.png``:
  top run 37 with slice run 35, placed with its clock tree (``4_cts.odb``)
  and routed (``6_final.odb``, record 22)
* ``ir_lpm_slice_VDD.png``, ``ir_lpm_slice_VSS.png``,
  ``ir_pangolin_lpm_VDD.png`` and ``ir_pangolin_lpm_VSS.png``: static drop
  at 1.25 times full load on slice run 36 and top run 42 (record 25), drawn by
  ``flow/ir/draw_map.py`` (``make ir-maps``), colour scale in mV, worst
  point marked

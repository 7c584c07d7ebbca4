=============================================================================
Run record 08: top clock tree and first global route
=============================================================================

These runs use the spine RTL pipelined for its gate enables (commit
f631e98 and its assertion changes), placed without fences, with 8 threads
from the clock tree on. Slice views come from the routed slice of record 07,
so the figures rest on typical-only SRAM views and a slice Liberty view, and
are estimates.

1 Spine RTL
===========

Record 04 had found three single-cycle paths across the spine that missed
by up to 464 ps once the units were fenced, and gates clocked 150 to 220 ps
ahead of their registers. The RTL now gives each unit a local copy of the
core reset register (kept apart in synthesis), registers the slot release at
the west end of the spine, picks the oldest result from registered pairwise
age bits, and moves the registers whose gate enable came from across the
spine onto the ungated clock. With fences and ideal clocks the worst
placed slack went from -397.6 to -263.4 ps and the gate enables under 200 ps
of slack from 165 to 29 (scratch runs on the same floorplan). The committed
flow still places without fences.

2 Scan enable in the flow
=========================

The flow leaves ``scan_en`` free, so that the scan-mux paths are timed and
get hold repair. Its input delay counted from the mean register arrival
(874 ps at SS after the tree), and run 17 missed by 480 ps from ``scan_en``
to the slices' scan enables, whose view asks 501 ps of setup. Counted from
the clock edge instead (run 18), every scan enable missed hold by the
tree's latency and the repair strung hold buffers onto the net::

    1620 |     313 |       0 |            0 |    +0.0% | -591.378 | -145922.219 | u_reset.crossing_hold$_SDFFE_PP1P_/SE

In the flow's own SDC the arrival of ``scan_en`` is now not timed at all.
Sign-off holds it at 0 in the functional mode and at 1 in shift, so no
timed cycle sees it switch.

3 Clock tree
============

Run 17 clocked the slices' clock pins about 120 ps earlier than the top's
register mean less the slices' own tree, and needed 3,258 hold buffers. The
hook now brings each slice clock pin to the register mean less the view's
``max_clock_tree_path`` (475.2 ps) with tree buffers, and aligns the tag
SRAM clock gates like the slice's SRAMs. Run 19::

    [INFO FLW-0995] clocks: u_slice_0/clk from 351.9 to 444.4 ps, target 433.8 ps (mean 919.0 less 475.2)
    [INFO FLW-0993] clocks: 12 buffers ahead of 2 macro clock gates
    [INFO RSZ-0032] Inserted 1459 hold buffers.
    worst slack max -31.1
    worst slack min 9.8

Run 19 also delayed the clock gates enabled from input ports by three tree
buffers each. The search for such gates walked through the slices, whose
inputs include top ports, and took 21 gates of the slice port registers as
port-fed as well. The search now stops at macros; run 19 keeps the extra
buffers.

4 Placement
===========

Run 19's first detailed placement stopped on one ring-node output flop
(``DPL-0036``): global placement had left the ring node's output flops over
slice 5, drawn by their pins on the south edge, and the nearest free rows
lie up to 100 um away. The legalizer may now move a cell 400 rows.

5 Global route
==============

Global route of run 19 ended its 30 rounds with overflow on 24,396 gcells,
all over the slices, where the top has only M7 and the slices' M6 band::

    Total          4593019        665463           14.49%             8 /  7 / 24396
    [ERROR GRT-0116] Global routing finished with congestion.

The overflowing nets are the pin nets of the north and south edges
(``tc_key``, ``rg_out_data``, ``scan_out``), which stand on M7 over slices
1, 2, 5 and 6. Global route now hands its congested result to the
detailed router instead of stopping. With that setting, the stage's own
repair then ran for over an hour (``repair_design`` alone took 641 s,
followed by an incremental route over the congested gcells) and was
stopped without a result. The top therefore has no detailed route, GDS or
whole sign-off run yet. The cause of the overflow, and whether the pins
need to move to the spine ends or their nets need routes planned through
the M6 band, is open.

6 Not run
=========

Detailed routing, the ECO stage, the GDS and the final report of the top;
the whole sign-off run of the top; flat timing; the block-level scan shift
and reset simulations, power ratios and IR maps on final databases; and
``make top-band-report``, which reports the top's wiring in the slices'
M6 band, since it needs a routed top.

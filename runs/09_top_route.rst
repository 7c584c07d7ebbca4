=============================================================================
Run record 09: top global route over the slices, first detailed route
=============================================================================

Top run 20 uses the RTL of commit a91f270, whose netlists are those of
commit f631e98 (the changes after it are in assertions only), the slice
views of slice run 26, and 8 threads from placement on. Its figures rest on
the typical-only SRAM views and the slice Liberty views, so they are
estimates.

1 Cause of the overflow
=======================

Run 19 ended global route with 24,396 overflowing gcells over the slices.
Two causes were found in trials on run 19's and run 20's databases, each
with the global router alone.

First, the global router blocks the top layer of its range over a macro
wherever the layer below it is obstructed. With M7 as the top layer, each
slice's M6 obstruction closed M7 over two thirds of the slice, so the pins
over the slices had no layer down to the spine. One pin net alone
(``tc_key[19]``) routed 221 um through the channel and overflowed. With M8
added to the global router's range at zero capacity, M7 over the slices
came back (1,435,639 to 2,115,347 tracks across all gcells) and the same
net ran straight down M7.

Second, the cells of those pins (port buffers and scan port buffers) and
some ring flops were placed in channel rows beyond the slices' M6 band,
or half a gcell beside their pin, so each net jogged along the die edge
over a slice, where no horizontal layer is free. Three changes follow:

* the floorplan drops the channel rows beyond the band (530 rows);
* ``flow/pangolin_lpm/pin_cells.tcl`` fixes each pin's cell in the nearest
  spine row that reaches under the pin, with the cell's own pin in the
  pin's column, before legalisation (326 cells);
* the pin nets are kept from repair, which would put repeaters over the
  slices.

The global router then routed the 352 pin nets alone with no overflow.

The table gives the global route of each trial and of the run.

=========================================  ================  =========
Database and settings                      Nets routed       Overflow
=========================================  ================  =========
run 19 tree, M2 to M7                      all               24,396
run 19 tree, M2 to M7                      pin nets          20,210
run 20 placed, M2 to M7                    pin nets          20,729
run 20 placed, M8 at zero capacity         pin nets          1,026
run 20 placed, cells column-true, fixed    pin nets          0
run 20 placed, cells column-true, fixed    all               777
run 20 tree (the run)                      all               750
=========================================  ================  =========

With the whole design, about 150 pin nets are still sent along the die
edge and through the slices' M6 at about 35 um from the edge, although
their own M7 columns carry no other net. The cause is not known. The run
hands that overflow to the detailed router, which sees the real M7
tracks.

2 Clock tree
============

The register mean insertion at SS is 962.6 ps. The hook brought the eight
slice clock pins to 476.9 ps (the mean less the view's 475.8 ps) with 35
buffers and repaired hold with 3,124 buffers::

    [INFO RSZ-0032] Inserted 3124 hold buffers.
    worst slack max -69.4
    worst slack min 9.3

The worst setup endpoints are the clock-gate enable of the intake's input
register, which ``lk_valid`` drives from its port (-70.0 ps), and the
registered age compares of the result pick (-43.3 ps).

3 Global route repair
=====================

The repair after global route first stopped on a pin cell's instance
``dont_touch``, which also forbids a buffer ahead of the cell's input
(``RSZ-3006``). The hook before global route now takes that flag off the
fixed pin cells. The repair then ran, but the incremental global route of
the repaired nets had not ended after 40 minutes and was stopped. The
stage now repairs nothing (``SKIP_INCREMENTAL_REPAIR``). Setup is left to
the ECO on the routed database.

4 Detailed route
================

The first detailed route laid 410 um of signal wire on M8, among the
power straps, because the database kept the global router's range. A hook
before the detailed route (``route_top_layer.tcl``) sets the range back to
M2 to M7. The next route kept to M7 and converged slowly::

    [INFO DRT-0199]   Number of violations = 15076.
    [INFO DRT-0199]   Number of violations = 3014.
    [INFO DRT-0199]   Number of violations = 2294.

After the second pass, 683 of the 3,014 markers were shorts on M6, where
the pin nets that global route sent through the slices meet the slices'
own M6 wiring. A full route would not have ended within the session, so
it was stopped in its fourth pass. A second route, capped at three passes
(``DETAILED_ROUTE_ARGS`` with ``-droute_end_iter 2``, 12 threads), gave
the same counts and left a routed database for the next run to continue
from. Its last pass, by layer::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0     90     84      0     60      0     62      0    613      1     14
    eolKeepOut           0    336     39      0     47      0     51      0     24      0      6

Of the 2,294 markers, the pin nets of the north and south edges are named
in most (``scan_in`` 483, ``rg_in_data`` 253, ``scan_out`` 208,
``tc_key`` 110), and the supply nets in 518. The edge overflow of global
route is therefore the first thing to cure.

5 Slice
=======

The slice's assertions now wait for eight consecutive reset cycles behind
a 32-bit code (``rtl/common/lpm_check_enable.sv``), because a random start
held the spine's reset copy high in the first cycle and armed them. A
whole sign-off run on slice run 26's database then passed 25 checks,
``gatesim`` among them (24 of 24 runs), and left ``routing`` (the
router's one M3 marker) and ``clocks`` (port skew) open.

A scripted reroute of the nets in the router's markers was tried on a
copy of slice run 26 (``global_route -start_incremental``, the wires
destroyed, ``-end_incremental``, ``detailed_route``). Rerouting
``net2781`` alone left 14 markers on it, and adding the 51 nets whose
guides pass near the marker left 82. The script is not part of the flow.

6 GDS and sign-off
==================

The finish stage wrote a GDS from the capped route without the ECO stage
(``runs/pangolin_lpm_routed.png``). On it, ``make slvt-check`` read 0% SLVT
of 29,459 logic cells and ``make gating-check`` 96.04% of flops behind
gates (5,692 of 5,927). ``make top-band-report`` read the top's M6 in the
slices' bands: 37.0 and 36.3 um over slices 1 and 2, 523.5 and 301.8 um
over slices 5 and 6, and under 360 um over the others.

A sign-off run on that GDS was stopped before ``drc`` and ``mutants``
ended, so it is not a whole run and wrote no row to ``runs/signoff.csv``.
Of the checks that ended, these failed (``signoff/pending`` gives each):

==========  ===============================================================
Check       Figure
==========  ===============================================================
slack       setup -150.0 ps at SS (137 endpoints), hold -19.7 ps at FF
clocks      port skew 83.2 ps at SS, clock slew 86.5 ps at TT
routing     rule markers on M2 to M7, most on the edge pin nets
lvs         50 shorts
electrical  50 pins over the slew limit at SS, worst 0.911 ns
crossings   three ring-to-core crossings without an entry
gatesim     the slice leaf SRAM wrapper's assertion on the synthesized netlist
==========  ===============================================================

The worst slew (``input162/A``, 0.911 ns against 0.32 ns) and the worst
setup path (from ``scan_in[58]``) are both on pin nets that global route
sent along the die edge, read from the final database: their cells stand
under ``rg_in_data[24]`` and ``scan_in[58]``, and the nets are kept from
repair, so the detour lengthens them unbuffered.

Placement, structure, equivalence, grid, parasitics, corners, macros,
power, rtl and ir passed, and their pending rows were removed.

7 Not run
=========

The top's ECO; the top's whole sign-off run; flat timing; the block-level
scan shift and reset simulations, power ratios and IR maps on final
databases.

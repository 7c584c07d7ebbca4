=============================================================================
Run record 15: make signoff from a clean clone (slice run 31, top run 28)
=============================================================================

The build folder and the working copies of the previous session were lost
with its machine, among them the unfinished slice run 31 and top run 28 of
commit 45b79ac. ``make signoff`` then ran as one command in a clean clone
of commit 49c86ed with an empty build folder and an empty HOME (about 10:00
to 14:15 on 2026-12-22): slice run 31 (8 threads), the slice's sign-off run
(``-j 3``) beside top run 28 (12 threads), then the top's sign-off run
(``-j 8``) beside the project's own checks, and flat timing. Both levels use
the RTL of commit 9d84b1e and the flow of commit 45b79ac. All figures rest
on the typical-only SRAM views, and the top's also on slice run 31's Liberty
views, so they are estimates.

The step statuses that ``make signoff`` wrote (its summary lines)::

    PASS  slice-flow
    PASS  top-flow
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pangolin_lpm (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  slice-clock-report, top-clock-report, scan-sim, reset-sim, slvt-check, gating-check, ir-maps
    FAIL  power-final (2)
    FAIL  flat-timing (2)

``lock`` is not applicable in a clone outside the project folder, since the
sign-off command finds no locked limits beside it to compare. The top's
``record`` check failed because ``runs/signoff.csv`` held top run 27's
figures (hold -25.4 ps, cell area 4,452.1 um2); the top's whole run was
repeated on the same databases with ``--record`` (``-j 8``), which wrote
the figures below to ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN pangolin_lpm (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

1 Slice run 31
==============

The grid hook removed the M4-M5 vias whose M4 enclosure is taller than the
M4 width on node bank 1's supply pins, and every SRAM supply bar kept a via::

    [INFO FLW-0960] pdn: 55 M4-M5 vias with a tall M4 enclosure removed, 16392 kept
    [INFO FLW-0963] pdn: each of 769 SRAM supply bars keeps an M4-M5 via
    [INFO FLW-0975] eco hold: 1 buffers on 1 endpoints, 0 router markers (2 before), 0 nets without wires
    [INFO FLW-0969] eco hold: after the buffers setup 5.3 ps, hold 5.8 ps

The slice's sign-off run passed all 28 applicable checks, ``record``
included (the figures equal slice run 30's within its tolerances).

2 Top run 28
============

=============================  ==================  ==================
Figure                         Top run 27          Top run 28
=============================  ==================  ==================
Tree: hold endpoints, buffers  1,782, 2,938        2,654, 2,887
Global route: overflow         71                  72 (M6)
Pin guides straight, left      -                   330, 11
Router markers at the end      789                 150
Routed setup (own extraction)  -28.5 ps            -70.3 ps
After the ECO (own)            -3.7 ps             -17.2 ps, hold +6.2 ps
=============================  ==================  ==================

The pin cells now sit with their tallest M1 bar at most 0.027 um from the
pin's track (``FLW-0938``), and the M4.W.3 and M7.AUX.3 markers of top run
27 are gone from the sign-off ``drc`` check. The north and south pin nets
still do not route clean: the router stopped at 150 markers, and sign-off
reads 93 M6 shorts and 57 V6 cut-spacing markers on ``tc_key`` and
``scan_out`` nets at the slice edges, and 3 LVS shorts. The cause found in
the previous session (the cell's bar one track off the pin) is fixed and
the shorts stay, so it was not the whole cause.

=============================  ====================  ====================
Sign-off figure                Top run 27            Top run 28
=============================  ====================  ====================
Setup at SS                    -3.7 ps (3)           -17.2 ps (7 endpoints, g_result[3] count to the pick's age bits)
Hold (all modes and corners)   -25.4 ps (shift, TT)  +6.2 ps, met
Port skew at SS                50.4 ps, 1 over       61.5 ps, 148 of 212 over (u_intake.input_data early at 754.9 ps, mean 816.4 ps)
Clock slew at TT               65.9 ps, 13 pins      76.8 ps, 8 pins (u_result_path.stage4_data[28])
Slew pins over at SS           13                    3 (input buffers input232 and input233, 0.383 ns)
DRC rules over                 M4.W.3 98, M7.AUX.3   M6.S.1 2, V6.S.1-2-3 6
LVS shorts                     2                     3
Checks passed                  23                    22 (record failed on the old figures)
=============================  ====================  ====================

3 Project checks
================

- Scan shift: slice passes; block 96 chains of 306 to 386 flops,
  27,073 bits compared, none wrong.
- Four-state reset: passes at both levels.
- SLVT: slice passes; top 0 of 30,758 logic cells.
- Gating: slice 99.81%, top 96.04% (5,692 of 5,927).
- IR at 1.25 times full load: VDD 1.735%, VSS 1.536% summed, pass.
- Power: idle 31.5% (slices 18.9%, top 52.8%), quarter 58.9% (slices
  53.7%, top 67.7%), both missed.
- Flat timing: setup -58.8 ps at SS func (TNS -235.0 ps) and hold -1.5 ps
  at FF. The five worst boundary setup paths at SS in the functional mode
  all start at ``scan_in`` ports and end on slice scan flops' SI pins
  through hold buffers (``u_slice_0/hold3435`` 228.7 ps); the flat timing
  script times the scan inputs in the functional mode, where ``scan_en`` is
  held low. Whether those paths should be timed in that mode was not
  decided; the configuration bus path of top run 27 does not appear among
  the five reported paths.

4 A change tried and not landed
===============================

A copy of the configuration engine's data register for each slice column,
each behind its own clock gate enabled by its column's two valid bits (so
that a copy is placed at its column and loads only for its slices), passed
the top's bench, coverage and mutant checks in a separate work tree (``-j
4``; +96 flops, +3 gates). It was not run through the flow and was not
committed.

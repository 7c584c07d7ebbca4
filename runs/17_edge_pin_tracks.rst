=============================================================================
Run record 17: edge pin tracks, scan data in flat timing and formal proofs
=============================================================================

This session found why the north and south pin nets jog over the slices,
added an ECO stage that moves each jogged pin onto its wire's track, and
continued top run 29 from its global route as top run 30. It also changed
the functional mode of the flat timing script, put the formal proofs of
run record 14 into the tree, and split the mutant runs of CI. All figures
rest on the typical-only SRAM views, and the top's on slice run 32's
Liberty views, so they are estimates.

1 Edge pin jogs
===============

Run record 16 found that the 341 north and south M7 pin nets, routed alone
on top run 29's global route, give the same 57 V6 cut-spacing markers and
114 M6 shorts as top run 28's sign-off. The trial was repeated with every
other cell and net of the top removed, which gives the same markers and
takes about 20 minutes for pin access and the first pass instead of 35,
and its routed nets were read from the DEF. A typical jogged net (``tc_key[4]``, pin on the track at
x = 144.208 um) is routed as::

    NEW M7 ( 144144 146448 ) ( * 253648 )      long wire, one track west
    NEW M6 ( 144144 253648 ) ( 144208 * )      jog over slice 1
    NEW M6 ( 144144 253648 ) VIA67
    NEW M6 ( 144208 253648 ) VIA67
    NEW M7 ( 144208 253648 ) ( * 254756 0 )    onto the pin

The jog lies on the slice's M6 supply pin along its outer edge (y = 253.610
to 254.154 um), inside the slice's M6 obstruction, hence the two shorts and
the cut-spacing marker of each net. The long wire runs on the M7 track that
the via stack at the pin cell reaches, and that track follows the router's
access point on the cell's M1 pin, not the pin cell's tallest M1 bar that
``pin_cells.tcl`` puts on the pin's track. Across the north nets the access
point lies 27 to 243 nm into the cell, by cell pin and by the parity of the
cell's site, and the stack then reaches M7 on the track nearest to it:

=====================================  ======  ======================
Long M7 wire against the pin's track   Nets    Router markers
=====================================  ======  ======================
Same track                             19      none
One track west or east                 57      3 each (all 57 nets)
Three or six tracks west               2       none (jog in the spine)
=====================================  ======  ======================

The 57 nets are 55 north TCAM nets and ``scan_out[18]`` and
``scan_out[28]`` on the south edge. The five-track-wide pins of top run 27
would have taken these wires, but they formed non-rectangular M7 shapes with
them. The record 15 change, the pin cell's bar on the pin's track, does
not set the access point, so it did not remove the offset.

``flow/pangolin_lpm/eco_pin_tracks.tcl`` is a new step of the top's ECO
stage, after the V6 via respacing. For each edge pin whose wire joins it
by an M6 piece over a slice, from a wire exactly one track away, it moves
the pin one track onto that wire, removes the M6 piece, its two V6 cuts
and the M7 pieces between the jog and the pin, and runs the long wire on
to where those pieces reached into the pin. It moves no pin onto another
pin's track or closer to a strap than the layer's spacing, and it changes
no wire between the jog and the spine. The decoder of the Tcl interface
does not return a patch's offsets, so those are read from the wire's own
data. On the trial database, the router's checker (``drt::check_drc``)
over the north and south edge bands gave:

==========================  ========  =========
Edge band                   Before    After
==========================  ========  =========
North (y from 250 um)       169       0
South (y below 6 um)        5         0
==========================  ========  =========

57 pins moved, among them ``scan_out[18]``, which now stands one track from
``scan_in[18]`` instead of two. ``clk`` and ``ring_clk``, whose wires
hold codes that the step does not rewrite (junctions or terminals), were
left as routed, and neither has a marker. The pins keep their layer and size, and each stays on an M7 track,
so the hand-off LEF, written from the final database, gives the moved
positions. The floorplan still spreads the pins as before, and the cause,
the stack's track at the cell, is not removed in placement.

2 Scan data in flat timing
==========================

Flat timing of top run 28 missed setup by 58.8 ps in the functional mode
on paths from ``scan_in`` ports to slice scan flops' SI pins. The
functional SDC holds ``scan_en`` at 0 and the tester holds the scan ports
still in that mode, but the script timed the SI pins. It now leaves out
each SI pin whose own flop's SE pin the timer finds at a constant 0
(``sta::pin_sim_logic_value`` after the case analysis), and times every
other SI pin. On slice run 32's netlist at SS, with only a clock and the
case analysis, 3,591 of 3,591 SI pins were left out with ``scan_en`` at 0,
and none with ``scan_en`` at 1. The shift mode is unchanged. The script has
not yet run on a flat top with this change (section 5).

3 Formal proofs
===============

Run record 14 reported three SymbiYosys results whose files were not kept.
They are now in ``formal/`` and run by ``make proofs`` (outside CI), each
with a control, a changed copy of the RTL on which the same proof must
fail. From a clean build folder, with two jobs, the six tasks took 98 s:

==========================  ========  ===========================================
Task                        Expects   Result
==========================  ========  ===========================================
``ring_node``               PASS      PASS, FIFO never overflows, at most 6 words
``ring_node_cut``           FAIL      FAIL, ``never_overflows`` at step 9
``response_valid``          PASS      PASS, gate enable compared
``response_valid_control``  FAIL      FAIL, ``engine_bits_match``
``command_valid``           PASS      PASS, gate enable left out
``command_valid_control``   FAIL      FAIL, ``slice_inputs_match``
==========================  ========  ===========================================

The ``command_valid`` mutant raises the slice's gate enable ``active`` for
one more cycle after each slice reset. With the enable compared, its miter
fails at step 21, and whether that extra clock edge changes another unit
of slice 0 is not proved. ``formal/README.rst`` gives the models and what
they leave out.

4 CI
====

In the CI run of commit 5663e59 the mutants of the top (923 s) ran after
the slice's (312 s), which made up the whole 20 minutes 42 seconds. The
two levels' mutants now run side by side (``make -j 4 check JOBS=3
MUTANT_TOP_JOBS=7 MUTANT_SLICE_JOBS=4``). A clean clone of commit d0456ea
passed ``.ci/run`` with an empty HOME, but at the lowest priority beside
top run 30's detailed route, in 2,011 s. The job counts were then moved
(bench 2, slice mutants 3, slice flow 4 threads, top mutants 7), since the
slice's global placement had taken 521 s instead of 248 s. A clean clone
of commit ffed53e passed in 1,345 s beside top run 30's sign-off run, and
one of commit f34f0f4 passed in 1,381 s with nothing else running. That is
over the 20-minute aim and longer than commit 5663e59's 1,242 s: the top's
mutants took 891 s at 7 jobs, against 923 s at 5, so the split gained
nothing, and the slice flow at 4 threads with the early checks after it
takes about as long.

5 Top run 30
============

Top run 30 continues top run 29 from its global route (``5_1_grt.odb``
of commit 51e36b4's flow and RTL 48dd202, which no later commit changes
up to that stage) in a work tree under the build cache, with the detailed
route at 10 threads. It ran all 64 passes in 4 h 25 min:

==========  ================  ===========
Passes      Markers after     Time (min)
==========  ================  ===========
0           14,380            62
1           2,002             73
2           1,466             32
3           238               19
4 to 7      185 to 178        21
8 to 20     174 to 171        about 18
21 to 64    171 to 156        about 50
==========  ================  ===========

The router's reports after passes 10, 15 and 20 hold the edge pin
markers and 3, 2 and 0 others. At the end all 156 markers (57 V6, 99 M6)
are edge pin jogs over the slices, and in the whole route they stand up to
15.5 um inside the die edge (most north ones at y = 249.3 um), not within
2 um as in the trial. The pin track step's first version looked only 3 um
inside the edge, so it was changed to take a jog anywhere over a slice,
and then to take a jog inside the pin's own shape too (``tc_key[12]``,
whose wire runs past the pin's lower end, jogs at y = 255.376 um and comes
back). On the ECO database the router's checker read 4 markers around
``tc_key[12]`` and 2 around ``scan_out[18]`` before, and none after. The
top's flow now ends the detailed route after pass 20
(``DETAILED_ROUTE_END_ITERATION``), since the passes after it only worked
on the markers that the ECO step removes.

5.1 ECO and sign-off
--------------------

The ECO stage's own extraction gave setup -23.9 ps and hold -4.5 ps on
the routed top, and -1.0 ps of setup after 106 threshold-voltage swaps.
The pin track step then moved 57 pins::

    [INFO FLW-1015] pin tracks: 57 edge pins moved onto their wire's track, 2 left as routed

The whole sign-off run of the top (``-j 8``, slice run 32's views and
files) gave, against top run 28's:

=============  ====================================  ====================================
Check          Top run 28 (record 15)                Top run 30
=============  ====================================  ====================================
routing        150 router markers, 36 shorts         passes
lvs            3 shorts                              passes
drc            8 markers near (191.15, 197.98) um    not finished: no marker in 53 of
                                                     260 windows
slack          setup -17.2 ps (7 endpoints), hold    setup -1.0 ps (1 endpoint), hold
               +6.2 ps                               -4.5 ps at FF (2 endpoints)
clocks         port skew 61.5 ps (148 of 212),       port skew 58.2 ps (9 of 212), clock
               clock slew 76.8 ps (8 pins)           slew 64.2 ps at TT (1 pin)
electrical     3 pins, worst 0.383 ns                2 pins, 0.331 and 0.323 ns
=============  ====================================  ====================================

``routing`` and ``lvs`` fail only because their pending rows no longer
match a miss, and those rows are removed. The worst setup path runs in the
slot pool (``freed_slot[0]`` to ``fence_pending``), no longer through the
result pick, whose change of record 16 removed the -17.2 ps path. The
hold misses run from the intake's ``input_data[9]`` into request queue 0.
The project's clock report on the final database (extracted) gives the
top's ``clk`` registers 769.5 to 929.2 ps at SS (mean 839.7 ps, against
887.7 ps at the tree stage), the slices' registers +7.4 to +41.7 ps after
that mean, and ``ring_clk`` 285.3 to 320.1 ps. The scan shift through all
96 chains, the four-state reset simulation and the SLVT and gating shares
pass on the final netlists (``make scan-sim reset-sim slvt-check
gating-check``).

6 Not run
=========

The sign-off run's ``drc`` check had read 53 of its 260 windows, with no
marker, when it was stopped at the end of the session, and the checks
after it (``goals``, ``levels``, ``record``, ``mutants`` and ``faults``)
did not report. The power ratios, the IR maps of the project's own script
and flat timing were not run on top run 30, so the flat timing change of
section 2 has not run on a flat top. The last misses of top run 30 (one setup endpoint, two hold endpoints, one
clock pin's slew, two data pins' slews and the port skew) were not
repaired in this session.

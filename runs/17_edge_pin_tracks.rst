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
by an M6 piece within 3 um of the die edge, from a wire exactly one track
away, it moves the pin one track onto that wire, removes the M6 piece, its
two V6 cuts and the short M7 piece, and runs the long wire on to where the
short piece reached into the pin. It moves no pin onto another pin's track
or closer to a strap than the layer's spacing, and it changes no wire
outside the edge band. The decoder of the Tcl interface does not return a
patch's offsets, so those are read from the wire's own data. On the trial
database, the router's checker (``drt::check_drc``) over the north and
south edge bands gave:

==========================  ========  =========
Edge band                   Before    After
==========================  ========  =========
North (y from 250 um)       169       0
South (y below 6 um)        5         0
==========================  ========  =========

57 pins moved, among them ``scan_out[18]``, which now stands one track from
``scan_in[18]`` instead of two. Eight nets with other wire pieces in the
band (``clk``, ``ring_clk`` and six scan nets with no marker) were left as
routed. The pins keep their layer and size, and each stays on an M7 track,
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
top run 30's detailed route, in 2,011 s, which says nothing about its time
on a free machine.

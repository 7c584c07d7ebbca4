=============================================================================
Pangolin-LPM integration notes
=============================================================================

Pangolin-LPM is delivered as one hard block, ``pangolin_lpm``, that holds
eight instances of the hardened slice ``lpm_slice`` and the tag SRAM. The
chip connects a parser on the west edge, an action stage on the east edge, a
TCAM on the north edge and the register ring, clocks, resets and scan on the
south edge. These notes give what the chip must provide at those edges. The
ports and their behaviour are specified in the interface document, and the
design in the specification.

The block is not signed off (section 10). Every timing figure below rests on
the typical-only views of the SRAM macros, and the top's figures also on
the slice's Liberty view, so all are estimates. Slice run 33 and top run 35
are the latest measured runs: ``make signoff`` from a clean clone of commit
e97ac9b (run record 20), which gives the figures of top run 34 (run record
19) and slice run 32. Figures below that name an earlier run were not
measured again; where the latest runs give no figure, the figure
of an earlier run is given with that run named.


1 Pins
======

The top's pins stand on all four edges of the 498.258 x 255.690 um die. The
lookup and result pins sit at the two ends of the spine, between the slice
rows. The TCAM pins run over slices 1 and 2 and the south pins over slices 5
and 6, on M7, which the slices leave free. The pins in top run 24's routed
database are listed below. The floorplan script that places them is
unchanged since, apart from comments. Positions are pin centres along the
edge, measured from the die's lower left corner.

====== ===== ===== ==================================================== ====================== ========
Edge   Layer Pins  Ports                                                Span (um)              Closest
====== ===== ===== ==================================================== ====================== ========
West   M4    66    ``lk_valid``, ``lk_data``, ``lk_ready``              y = 108.300 to 147.372 0.576 um
East   M4    42    ``rs_valid``, ``rs_data``, ``rs_credit``             y = 108.492 to 147.228 0.912 um
North  M7    78    ``tc_key_valid``, ``tc_key``, ``tc_result_valid``,   x = 128.592 to 369.680 1.600 um
                   ``tc_result``
South  M7    263   ``rg_*`` (66), ``clk``, ``ring_clk``, ``rst_n``,     x = 128.272 to 370.768 0.128 um
                   ``ring_rst_n``, ``scan_en``, ``scan_in`` and
                   ``scan_out`` (96 each)
====== ===== ===== ==================================================== ====================== ========

Every pin is one track wide and 1 um long, on its layer's track grid (48 nm
pitch on M4 from y = 0.012 um, 64 nm on M7 from x = 0.016 um), and the
floorplan puts no two pins of an edge closer than two tracks. Its script
(``flow/pangolin_lpm/floorplan.tcl``) spreads each edge's pins evenly in
name order and moves an M7 pin to the next track at least 0.5 um clear of
the block's M7 supply straps. On the south edge the ring pins come first
from the west, then the first 31 scan pairs (in, out), then ``rst_n``
(x = 246.352 um), ``scan_en``, ``clk`` (x = 248.400 um), ``ring_clk`` and
``ring_rst_n`` over the channel between slices 5 and 6, then the remaining
scan pairs. The cell on each north and south pin's net stands in the spine
straight under its pin (``pin_cells.tcl``), placed by its tallest M1 bar,
which top run 28 puts at most 0.027 um off the pin's track. The router's
stack from the cell can still reach M7 one track beside the pin. Where it
does, the ECO stage moves the pin one track onto the wire
(``eco_pin_tracks.tcl``), so a pin can stand one track from its spread
position and one track from its neighbour (57 pins in the trial on top run
29's route, run record 17). The hand-off LEF gives the final positions.

Each slice has its 188 pins on M5 along its spine edge, from x = 0.780 to
99.180 um of its 117.234 um width, at least two tracks (96 nm) apart (slice
run 29). They are placed by the flow's pin placer within that edge
(``flow/lpm_slice/pins.tcl``). The south row is mirrored about the x axis,
so every slice's pins face the spine. The slice leaves M6 free over the
third of its height next to the spine for the top's dispatch and result
buses, and blocks every other layer up to M6 in its abstract.


2 Clocks and port budgets
=========================

2.1 Clocks
----------

The chip provides two clocks, as listed below. Both must run while either
reset is asserted and while it is released, because every flop that has a
reset uses it synchronously.

============ ====================== ================================================
Clock        Period                 Use
============ ====================== ================================================
``clk``      889 ps in ``func``,    Core: lookups, configuration engine, BIST,
             10 ns in ``shift``     chains 0 to 92
``ring_clk`` 10 ns in both modes    Ring node and ring halves of the two crossings,
                                    chains 93 to 95. Asynchronous to ``clk``
============ ====================== ================================================

Both clocks are constrained with 27 ps setup and 8 ps hold uncertainty and
5% on-chip variation. The only crossings between them are inside the block
(specification, section 3).

2.2 Clock latency and skew
--------------------------

The block's clock trees are built inside it, so the chip sees each clock pin
with the insertion delay listed below. The top's figures are from the clock
report on top run 33's final database with its extracted parasitics, and
the slice's from the report on slice run 30, whose tree slice run 32 keeps
(its views give the same tree paths). The spread is the latest less the
earliest register.

====================================== ========================= =========================
Figure                                 SS                        FF
====================================== ========================= =========================
Top ``clk`` registers (5,008)          769.5 to 929.2 ps,        447.7 to 546.4 ps,
                                       mean 840.3, spread 159.7  mean 489.8, spread 98.7
Top ``ring_clk`` registers (919)       285.3 to 320.1 ps,        160.9 to 183.0 ps,
                                       mean 312.3, spread 34.9   mean 177.5, spread 22.1
Tag SRAM read clock pin                818.2 ps                  472.5 ps
Slice ``clk`` pins inside the top      373.6 to 407.9 ps         219.8 to 241.1 ps
Slice registers from the slice's pin   365.9 to 497.7 ps,        216.2 to 292.9 ps,
(3,591)                                mean 430.8, spread 131.7  mean 254.2
====================================== ========================= =========================

The slice's Liberty view carries its tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on its ``clk`` pin, listed below for the views
written from slice run 34 (rise and fall, ps), with slice run 30's in
parentheses. The view's timing arcs already include the slice's tree.

======== ============================== ==============================
Corner   min (rise / fall)              max (rise / fall)
======== ============================== ==============================
SS       250.0 / 265.6 (358.1 / 389.0)  326.8 / 342.5 (447.5 / 499.6)
TT       185.7 / 193.0 (265.3 / 279.0)  241.5 / 249.9 (330.1 / 346.5)
FF       148.5 / 151.8 (212.4 / 218.1)  192.4 / 197.9 (262.8 / 270.2)
======== ============================== ==============================

At its tree stage the top buffers each slice clock pin until the pin's
arrival plus the view's SS rise path (447.5 ps) is no earlier than 10 ps
before the top's register mean. With the mean of the view's rise and fall
paths (473.5 ps), the top's clock report puts the slices' registers 6.9 to
41.2 ps after the top's register mean at SS and 3.5 ps before to 17.9 ps
after it at FF (top run 33). Sign-off holds the registers behind each port
to within 5% of the period (44.45 ps) of the mean. Slice runs 30 to 32 meet
it, and so does top run 33, after its ECO stage slowed or sped up the clock
buffers and gates of 12 port registers that the tree left outside (run
record 18).

2.3 Port budgets
----------------

Every port of the top is budgeted as an external delay counted from the
mean clock arrival at the block's registers, not from the ``clk`` pin. The
chip's registers on these ports must therefore be clocked at that mean,
which sign-off puts at 789.8 ps after the ``clk`` pin at SS and 461.3 ps at
FF in top run 33, and at 291.2 ps (SS) and 166.1 ps (FF) after the
``ring_clk`` pin. The budgets are listed below. Inputs are
modelled as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as loaded with
10 fF. The time left inside is the period less the budget and the 27 ps
setup uncertainty.

========== ============================================= ================== =================
Edge       Ports                                         Budget (``func``)  Left inside
========== ============================================= ================== =================
West       ``lk_valid``, ``lk_data``, ``lk_ready``       400 ps             462 ps
East       ``rs_valid``, ``rs_data``, ``rs_credit``      445 ps             417 ps
North      ``tc_key_valid``, ``tc_key``,                 360 ps             502 ps
           ``tc_result_valid``, ``tc_result``
South      ``rg_in_valid``, ``rg_in_data``,              5 ns               about 5 ns
           ``rg_out_valid``, ``rg_out_data``
South      ``scan_in``, ``scan_out``                     200 ps             662 ps
========== ============================================= ================== =================

The return signal of each handshake (``lk_ready``, ``rs_credit``) is held to
its port's budget. Every input goes straight to a register and every output
comes straight from one, so the time inside covers only the wire to the
register. The exception is ``lk_valid``, which also enables the clock gate
of the lookup input register, and that path is the top's worst setup
endpoint (section 10). In ``shift`` the scan ports get 3 ns at a 10 ns
period and the functional ports keep their budgets. The resets are bounded
to 445 ps from their pins to the first synchronizer stage, with no hold
requirement.

The constraint files of both levels take the mean arrival from
``at_mean_arrival``, a procedure of the installed sign-off command that
they source. A chip flow without it must replace that reference by the
register means above.

The slice's ports, seen by the top, are budgeted in the same way, as listed
below. Each valid bit (``disp_valid``, ``cfg_valid``) enables the clock gate
of its own data registers in the cycle in which it arrives, so it gets half
the period at the top and half inside the slice (specification, section
9.1).

============================================ ========================= ===================
Slice ports                                  Budget at the top         Inside the slice
============================================ ========================= ===================
``disp_valid``, ``cfg_valid``                50% (445 ps in the SDC)   50%
Every other input and every output           65% (578 ps)              35% (311 ps)
============================================ ========================= ===================

The 50% budget for the two valid bits replaces the two tree buffers that
delayed those gates in slice run 29. Slice runs 30 and 31 are built with it
and sign off.


3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are asynchronous and active low, and each is synchronized by two flops into
its own domain and into the other. No flop has an asynchronous reset. The
rules below apply to the chip.

* Each reset must stay low for longer than one period of its own clock
  (889 ps for ``rst_n``, 10 ns for ``ring_rst_n``), so that its first
  synchronizer stage samples it low at least once. The block stretches the
  core reset to 16 cycles after ``rst_n`` is seen high, so that the ring
  domain sees a short pulse too.
* The two resets can be asserted and released in either order, alone or
  together. Neither needs the other, and the SRAM contents are kept through
  both.
* ``rst_n`` must also reset the action stage (section 4).

Edge F is the first ``clk`` edge at which ``rst_n`` is sampled low and edge
h the first at which it is sampled high again. The core reset's effect at
the ports is listed below (interface, section 10.1).

=================== =============================================================================
Edges               At the ports
=================== =============================================================================
F to F + 3          ``rs_valid``, ``lk_ready`` and ``tc_key_valid`` may still be sampled high
F + 4 to h + 19     ``rs_valid``, ``lk_ready`` and ``tc_key_valid`` are sampled low
F to h + 18         ``rs_credit`` and ``tc_result_valid`` have no effect
h + 19              First edge at which ``rs_credit`` is counted
h + 20              ``lk_ready`` is sampled high, unless another condition holds it low
=================== =============================================================================

The parser can present a lookup from the first cycle after ``rst_n`` rises,
and it is accepted at edge h + 20. Lookups accepted from F to F + 3 may be
lost, and every other lookup in flight is lost. A core reset returns
``HASH_KEY`` to 0 and the BIST state to idle, and keeps the tables.

On the ring, a frame for this node whose header is sampled less than 15 ring
cycles after ``rst_n`` rises, or less than 10 ring cycles after
``ring_rst_n`` rises, may be discarded without error. Every later frame is
taken. A ring reset cuts a frame being forwarded or a response being sent,
and the node ignores the ring until it has sampled ``rg_in_valid`` low once.
A core reset lets a response frame already on ``rg_out`` finish (interface,
section 10.1). The host's rules after either reset are in section 6.


4 Action stage and result port
==============================

The action stage holds 16 results. The block starts with 16 credits after a
core reset and never has more than 16 results outstanding. The action stage
must keep the rules below.

* It returns one credit, as one cycle of ``rs_credit`` high, for each result
  that it has taken and freed. A credit may be returned in the same cycle as
  a result is presented, and both take effect.
* It is reset by the same ``rst_n`` as the block, and restarts with 16 free
  entries.
* It ignores ``rs_valid`` while ``rst_n`` is low and for 4 cycles after
  ``rst_n`` rises, which covers the results that the block may still present
  at edges F to F + 3.
* It returns no credit for a result received before or during a core reset.
* For one result per cycle, the credit for a result must be sampled by the
  block no more than 10 edges after the action stage sampled the result
  (interface, section 13.3). A slower return only lowers the rate.

A stalled action stage holds a ``FENCE`` and a BIST drain until it returns
credits, since both wait for the lookups in flight to leave.


5 TCAM
======

The key of a lookup accepted at edge a is sampled by the TCAM at edge a + 2
(``tc_key_valid`` high for one cycle). The TCAM must return its result a
fixed 8 cycles later, so for a key sampled at edge e the block samples
``tc_result_valid`` and ``tc_result`` at edge e + 8. The TCAM returns
exactly one result for each key and none without a key. The block pairs
results by this timing alone, through a nine-stage delay line that carries
each key's slot and tag, so the pairing has no other state. A result at any
other time is reported as an error and affects at most the two lookups whose
keys lie next to it (interface, section 4).

The TCAM holds every prefix shorter than /16, every override, and every /16
that spills from the root table together with the longer prefixes below it
(specification, section 5.6). Its capacity must allow for the spill at the
planned load.


6 Ring host
===========

The ring carries 32-bit words at 100 MHz. A frame is a run of consecutive
cycles with ``rg_in_valid`` high, and its first word is the header. The node
forwards other nodes' frames two ring cycles later and inserts its own
responses between frames. The host on the register ring must keep the rules
below. The block's behaviour when they are broken is given in the interface
document, sections 7 and 11.

===================================================== ================================================
Rule                                                  Reason
===================================================== ================================================
Leave at least one idle cycle between frames          The idle cycle marks the start of every frame
Leave at least 8 idle cycles after every              Room for the addressed node to insert its
``TABLE_READ``, ``REG_READ`` or ``FENCE`` frame,      response and for its forwarding FIFO to drain
whatever node it addresses
After a ``FENCE``, send nothing more to that node     The fence may wait without bound, and later
until its response has returned or a core or ring     frames would fill the request crossing. Either
reset has ended the wait                              reset abandons a waiting fence without a
                                                      response, and nothing on the ring shows it, so
                                                      the host must be told of both resets by the
                                                      system's reset control. A response committed
                                                      just before a core reset can still arrive
                                                      after it
Set each hop count to the number of nodes between     The hop count is the only address of a node
the host and the addressed node
Start no frame for this node within 15 ring cycles    Frames in those windows may be discarded
after ``rst_n`` rises or 10 after ``ring_rst_n``
rises
Discard a response frame with fewer words than its    A ring reset cuts a response frame being sent
header requires                                       on ``rg_out`` short (section 3)
After requesting BIST, read the ``BIST`` register     Table accesses before done are discarded with
until it shows done before loading tables             ``ERROR[3]``
Write a new node or bucket before the word that       A walk sees each word either old or new
points to it
Complete a ``FENCE`` between unlinking a node or      A walk in flight may still hold a pointer to it
bucket and rewriting it
Re-send table writes not confirmed by a later         A reset may abandon an access in progress
``FENCE`` response after either reset
===================================================== ================================================

Accesses to one node run one at a time in ring order, so a read returns
every earlier write to its word, and a ``FENCE`` response also confirms
every earlier access to that node. A ``FENCE`` completes when every lookup
accepted up to the edge at which the core side takes it has left the result
port, so it waits as long as the action stage withholds credits. The
shortest spacing of each kind of frame to one node is given in the
specification, section 6.

The hash key in ``HASH_KEY`` is chosen by software. A random 32-bit key,
kept secret from the traffic sources, keeps a chosen set of /16s from
crowding into a few root buckets. The root words depend on the key, so the
key may only change while lookups are held off, and every root word must
then be rewritten for the new key. After a core reset, lookups must be held
off until software has written the key back. A core reset during BIST leaves
the tables partly overwritten, so BIST must then be run again before the
tables are reloaded.


7 Scan
======

Scan is full scan, with 96 chains between ``scan_in`` and ``scan_out``, each
in one clock domain and at most 400 flops long. The chains of the final
netlists of top run 24 and slice run 29 are listed below. ``make scan-sim``
on top run 33 and slice run 32 found 96 chains of 306 to 386 flops and
shifted 27,073 bits through them with none wrong.

============ ============ ============ =========================================
Chains       Domain       Flops each   Place
============ ============ ============ =========================================
0 to 79      ``clk``      359 to 360   Ten in each slice, 10s to 10s + 9 in slice s
80 to 92     ``clk``      385 to 386   Top core domain, 5,008 flops
93 to 95     ``ring_clk`` 306 to 307   Top ring domain, 919 flops
============ ============ ============ =========================================

The tester shifts both domains at 100 MHz through the ``clk`` and
``ring_clk`` pins with ``scan_en`` high. ``scan_en`` drives the scan enable
of every flop and the test enable of every clock gate, so it opens every
gate while high, and it must be low in functional mode.

The tester drives ``scan_en`` on the south edge beside ``clk``, high to
shift and low to capture. In ``shift`` it is budgeted like the other scan
inputs, so it may change at any time from a shift edge to 3 ns after it,
counted from the mean register arrival of ``clk`` (section 2.3). The top
buffers ``scan_en`` as one chain of 27 buffers along the spine, which feeds
the top's 5,927 flops and 214 clock gates on the way and ends at the eight
slice pins. In top run 24 the chain took 3.98 ns at SS from the port to the
last slice on it (``u_slice_0``), and in slice run 29 the slice's tree took
at most 0.50 ns to its 3,591 flops and 121 clock gates. A change therefore
reached every scan enable and clock gate test enable about 7.5 ns after the
shift edge, 2.14 ns ahead of the next edge at the pin of ``u_slice_0`` at
SS. That was the worst setup slack of the shift mode in the sign-off timing
checks run on top run 24 with these constraints. No dead cycle is needed.
After any shift edge the tester may change ``scan_en``, and the next edge
may already capture or shift, so one shift cycle (10 ns) between the change
and the next edge is enough. A capture pulse closer than 10 ns to the last
shift edge is not covered by this check. The slice budgets ``scan_en`` on
its own, with 7.5 ns outside (the tester's 3 ns and the top's 3.98 ns) and
2.5 ns for its own tree.

The change must not come before the shift edge, because the hold check
counts it from the mean register arrival with no margin. The port's input
buffer drives the core reset synchronizer and the reset stretch counter
directly, and those six registers missed hold on ``scan_en`` by up to
22.4 ps at TT in top run 24. The top's tree stage now repairs hold on
``scan_en`` with the other core inputs, and top run 28 meets hold in both
modes at every corner (worst +6.2 ps). Inside the slice, the worst scan
enable or test enable meets hold by 7.5 ps at FF (slice run 29).

The ring domain's 949 scan enables and test enables are bounded to one
shift period for setup (2.97 ns of slack at SS in top run 24), and their
hold is not timed. In top run 24 their registers were clocked about 540 ps
ahead of the core mean at SS (352.8 ps after the ``ring_clk`` pin), so a
change at the core mean reaches them after their edge, provided that the
tester aligns the ``clk`` and ``ring_clk`` edges at the pins.


8 Power
=======

Supply comes from bumps on a 50 um array over the whole block, VDD and VSS
alternating, each feeding the M9 area of its 25 um pad. The grid of each level is listed below.

======= ==================================================================================
Level   Grid
======= ==================================================================================
Top     M1 and M2 rails under the spine and channel rows, M7 straps 0.544 um wide with a
        VDD and VSS pair every 10 um, M8 and M9 straps 1.6 um wide every 6 um. Pins on M9.
        The slices connect from their M6 straps to the top's M7, and the tag SRAM through
        M5 and M6 straps over it
Slice   M1 and M2 rails, M5 straps 0.696 um wide every 4.32 um, M6 straps 0.544 um wide
        every 8.64 um outside the band along the spine edge. Pins on M6
======= ==================================================================================

The top's M2 rails meet each M7 strap in a via stack whose M3 pad
(0.522 x 0.034 um) lies wrong-way across 14 M3 tracks. No standard cell
stands under a strap in the top's rows, apart from a port cell that must
stand under its pin: through placement and the tree stage each row has a
placement blockage over each strap, one site wider on each side
(``strap_keepout.tcl``), 14.5% of the rows' area on top run 41's
floorplan (run record 25), and the blockages are
released before filler placement, so that fillers close every row's well
under the straps (``strap_keepout_fill.tcl``). At both levels the router works with an added M3 end-of-line rule,
25 nm ahead of an edge under 37 nm and 31 nm between two such edges
(``m3_short_edges.tcl``), for the short-edge spacing of the ASAP7 design
rule manual (section 3.12), which the kit's technology file gives only for
line ends under 25 nm and at 18 nm. The kit's DRC deck drops M3 spacing
markers at edges of 36 nm or less, so ``make m3-spacing`` measures the
manual's M3 spacing rules by edge length over each level's whole GDS.

The drops of the two levels add, so the specification's 3% at 1.25 times
full-load power is shared out between them (specification, section 8.5):
0.5% (3.2 mV) to the slice and 2.5% (15.8 mV) to the top, at SS, 0.63 V,
with the SRAMs at the specification's estimates. The drop that ``make
ir-maps`` measures against these shares, and the standard-cell power of
``make power-final``, are given for the latest layout in section 8.6 of
the specification.


9 Hand-off views
================

The views below are handed over for both levels. ``make handoff``
(``flow/handoff/``) collects them from the final databases of the newest
run of each level in the run table, or of the runs named to it, and writes
a manifest that lists every file with its run, commit and checksum. It then
reads every LEF and Liberty file back in OpenROAD, one session a level, and
fails on a missing or unreadable view. GDS, netlist and SPEF are
checksummed only. The slice's abstract and Liberty views are those that the
top is built against (``make slice-abstract``), and the hand-off refuses
them when they are older than the slice's final database.

================== ==================================================================================
View               How it is made
================== ==================================================================================
GDS                Final stage of each level's flow. The top's GDS holds the slices' layouts
Abstract LEF       ``write_abstract_lef`` on the final database, with every used layer blocked. The
                   slice's M6 band along its spine edge is left open, and its supply pins are cut
                   into 5 um pieces for the top's drop analysis
Liberty, SS/TT/FF  ``write_timing_model`` on the final database with its SPEF, one corner a session,
                   without the input driving cell and with ``scan_en`` left free, so that the arcs
                   of both modes are in the view. The 5% OCV is taken out, since the user derates
                   every arc, and the SRAM arcs keep the rest of their 10%
Netlist            Final Verilog netlist, with the scan chains stitched
SPEF               Parasitics extracted from the final database
SDC                ``constraints/*.sdc``, one file a mode (``func`` and ``shift``) at each level,
                   with the files that they source from ``constraints/``
================== ==================================================================================

``make handoff`` was last run on slice run 32 and top run 33 (run record
18). It built the 20 views of its manifest, and the read-back of the 6 LEF
and 6 Liberty files found no failure.

The hand-off also carries the results that the specification asks for: the
three power figures (``make power-final``), the IR maps at 1.25 times
full-load power (``make ir-maps``), the BIST runs of the sign-off
``gatesim`` check on both final netlists, and the scan shift and four-state
reset simulations (``make scan-sim reset-sim``). On top run 33 and slice
run 32 the BIST runs, the scan shift and the reset simulation pass, and the
``bist`` run lists each of the 49 SRAMs by instance with its fail bit. The
SRAM macros are the ASAP7 kit's ``fakeram_256x64``, ``fakeram7_256x32``,
``fakeram_256x128`` and ``fakeregfile_128x64``, whose timing views exist at
the typical corner only.


10 Open items
=============

The block is not signed off. The slice passes the sign-off command on
slice run 36, and the top of the current RTL on top run 43 (run record
25), but flat timing and the power ratios miss. The items below are open.
Their figures, each with the run that gave it, stand in the target table
of the Pangolin-LPM README, and the
open sign-off items and the targets that sign-off does not measure stand
in ``signoff/pending`` with theirs.

========================== ==============================================================================
Item                       What is open
========================== ==============================================================================
Flat timing                Hold at SS and FF across the slice boundary, read on both final netlists
                           together, and one tree buffer's net without parasitics (``make
                           flat-timing``)
Idle power                 Standard-cell power at idle against 15% of full load (``make
                           power-final``, section 8.6 of the specification)
Quarter-load power         Standard-cell power at quarter load against 40% of full load (the same
                           runs)
Clock structure            The trees are the tree builder's with delay buffers, and port registers
                           are brought into their window after the tree by the flow (tree buffers
                           ahead of early ones, late ones moved up the tree, threshold swaps of
                           clock buffers and gates in the ECO stage), not by the tree's structure
``scan_en`` hold           The ring domain's scan enables have no hold check (section 7)
BIST fail bits             The bench holds ``rg_out_data`` in 2-state variables, so in gate simulation
                           an unknown bit on the ring output, a BIST fail bit included, reads as 0
========================== ==============================================================================

The top's synthesized cell count, in the same target table, is about twice
the requirement's estimate of 12,000. The specification derives the planned
top size from the synthesis of top run 24 (section 8.2).

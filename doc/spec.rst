=============================================================================
Pangolin-LPM specification
=============================================================================


1 Design
========

Pangolin-LPM is the longest-prefix-match engine of a network search
processor. A chip carries four engines, each holding a quarter of the
forwarding tables. The block is implemented in ASAP7 at 1.125 GHz (889 ps)
and closed at the SS corner (0.63 V, 100 C). It comes to about 216,000
placed instances (section 9) and 49 SRAMs.

The block is built as eight identical hardened slices (``lpm_slice``) in two
rows of four, with the top logic (``pangolin_lpm``) in a spine between the
rows. A lookup is a 48-bit key (16-bit VRF and 32-bit IPv4 destination) with
a 16-bit tag. It enters on the west edge, where a keyed hash of the VRF and
the upper 16 address bits selects one slice and one root bucket. At the same
time the key goes to a neighbouring TCAM on the north edge, which holds the
prefixes shorter than /16 and the overrides. The slice walks a stride-3
tree-bitmap trie for prefixes of /16 to /32. Its result is merged with the
TCAM result and leaves on the east edge. Tables are written and read over a
register ring on the south edge. The block accepts one lookup per cycle.

Ports, registers, table formats and the order of competing requests are
specified in the interface document. The obligations of
the surrounding chip are given in the integration notes.


2 Names
=======

The names below are fixed, since the locked limits, the sign-off
configurations and the testbench use them.

=============================== ======================================================================
Item                            Name
=============================== ======================================================================
Top module and configuration    ``pangolin_lpm`` (signoff/pangolin_lpm.toml, designs/pangolin_lpm.json)
Slice module and configuration  ``lpm_slice`` (signoff/lpm_slice.toml, designs/lpm_slice.json)
Slice instances                 ``u_slice_0`` to ``u_slice_3`` north row and ``u_slice_4`` to
                                ``u_slice_7`` south row, each numbered west to east
Tag SRAM instance               ``u_tag_sram``
Clocks                          ``clk`` (core), ``ring_clk`` (ring)
Resets                          ``rst_n`` (core domain), ``ring_rst_n`` (ring domain), active low
Modes                           ``func`` (BIST runs here), ``shift``
Port prefixes                   ``lk_`` lookup, ``rs_`` result, ``tc_`` TCAM, ``rg_`` ring, ``scan_`` test
Slice parameter                 ``CONTEXTS``, walk contexts per slice, 8 to 24, set to 24 (run record 01)
Shared package                  ``lpm_pkg`` (rtl/lpm_pkg.sv): widths, opcodes, addresses
Reference model                 ``lpm_model_pkg`` (tb/lpm_model_pkg.sv)
Throughput figure               ``FIGURE lookups_per_kcycle N``, reported as ``bench_lookups_per_kcycle``
=============================== ======================================================================


3 Clocks and modes
==================

The block has two clocks and two modes, as listed below.

========= ============== ============== ===========================================
Mode      ``clk``        ``ring_clk``   Use
========= ============== ============== ===========================================
func      889 ps         10 ns          Lookups, ring accesses and BIST
shift     10 ns          10 ns          Scan shift, ``scan_en`` high
========= ============== ============== ===========================================

The two clocks are asynchronous in ``func``. Both are constrained with 27 ps
of setup and 8 ps of hold uncertainty and with 5% on-chip variation. The only
crossings are in the ring node: the two frame FIFOs between the ring and the
core, the reset synchronizers and their handshake, and the ring error events,
which cross as toggles. The external delay budgets of the top ports are
given in the integration notes, section 2.


4 Lookup path
=============

The stages below follow the registers of the RTL. Edge 0 is the edge that
accepts the lookup, and each row names the register loaded at that edge. The
walk shown is at full trie depth with no bank waits.

======== ===================== ======================================================
Edge     Place                 Register loaded
======== ===================== ======================================================
0        spine, west           Lookup input register
1        spine, west           Slot allocated, request written to the slice's
                               two-entry request queue, TCAM key register
2        spine, at the slice   Dispatch register (one cycle of wire from the west)
2        north edge            TCAM samples the key
3        slice                 Input register
4        slice                 Input queue entry
5        slice                 Context allocated
6 to 7   slice                 Root grant, read with residue check
8 to 19  slice                 Six levels, two cycles each (grant, read with decode)
10       north edge            TCAM result sampled
11       spine                 Tag SRAM write and slot flag
20 to 22 slice                 Leaf grant, read with entry compare, longest-match pick
23       slice                 Result register
24       spine, at the slice   Result register next to the slice
25       spine, east           Result queue entry (one cycle of wire to the east)
26       spine, east           Oldest-first pick among the eight queue heads
27       spine, east           Tag SRAM read
28       spine, east           Tag SRAM word registered
29       spine, east           ``rs_valid`` and ``rs_data`` (merge)
30       east edge             Action stage samples the result
======== ===================== ======================================================

The key is sent 1 edge after acceptance and its TCAM result is sampled 8
edges after the TCAM sampled the key. The tag travels to the tag SRAM write
through a nine-stage delay line, so the SRAM takes at most one
write per cycle. The tag SRAM word holds the tag in bits [15:0], the TCAM
result in [43:16] and a missing-result bit in [44]. A slice result waits in
its spine result queue until the flag of its slot is set, which at full depth
has happened long before it arrives. The tag SRAM word is registered before
the merge, which costs one cycle, because the macro's clock-to-output time
leaves too little of the period for the length compare and the next-hop
selects. The oldest-first pick compares the eight queue heads in pairs a
cycle ahead, on the stamps that the heads will hold after the edge, and
registers the results, so the pick itself is a few gates from registers. A
slot is freed in the cycle after its result is on the port, because the
release crosses the spine to the slot pool through a register at the west
end.

The slots are allocated from two halves of 64, which successive lookups take
in turn, because a search for the lowest free slot among all 128 in one cycle
missed the period in trial synthesis at SS. Each half has a cycle of its own to
find its next free slot while the other half is used. Admission stops when
one half is full (interface document, section 3.1).


5 Slice
=======

5.1 Units
---------

The slice contains the units below. The context table, the scheduler and the
decode lanes set its size and its critical paths.

========================= ===================== ===============================================================
Unit                      Module                Function
========================= ===================== ===============================================================
Input queue               ``lpm_input_queue``   Input register and four-entry queue of lookup requests
Walk context table        ``lpm_context_table`` ``CONTEXTS`` entries of slot, residue, key bits, level, node
                                                pointer, best leaf pointer and state
Bank-conflict scheduler   ``lpm_scheduler``     Grants each SRAM to its oldest requesting walk every cycle,
                                                from an age matrix of CONTEXTS(CONTEXTS-1)/2 bits
Root stage                ``lpm_root_stage``    Compares the residue with both ways of the root bucket
Node-decode lanes (4)     ``lpm_decode_lane``   One beside each node bank. Decodes the read data into the
                                                child base, child rank and match bits in the read cycle
Bucket match engine       ``lpm_leaf_match``    Compares the three entries of a leaf bucket in parallel and
                                                picks the longest match
Result port               ``lpm_result_port``   Result register and the four result credits
Table write port          ``lpm_table_port``    Stages a configuration access and makes it in one SRAM cycle
SRAM selects              ``lpm_memory_mux``    Chooses BIST, table port or walk for each SRAM
March BIST                ``lpm_bist``          One March C- controller for each SRAM
========================= ===================== ===============================================================

5.2 SRAMs
---------

Each slice holds six SRAMs, and the top holds the tag SRAM, so the block
holds 49. They are listed below with their macros from the ASAP7 kit.

====================== ======================== ========= ===============================================
SRAM                   Macro                    Words     Content
====================== ======================== ========= ===============================================
Root hash table        ``fakeram_256x64``       256 x 64  Two ways of {valid, residue, level-0 pointer}
Node banks 0 to 3      ``fakeram7_256x32``      256 x 32  Tree-bitmap nodes, level L in bank L mod 4
Leaf buckets           ``fakeram_256x128``      256 x 128 Three prefix entries with next hops
Tag SRAM (top)         ``fakeregfile_128x64``   128 x 64  Tag and TCAM result of each lookup slot
====================== ======================== ========= ===============================================

5.3 Trie
--------

The root bucket resolves the /16, so the trie holds prefixes of /16 to /32.
Level L (0 to 5) consumes address bits dst[15-3L] down to dst[13-3L] and is
stored in node bank L mod 4, so banks 0 and 1 each hold two levels. A node's
children stand together in the next level's bank. A walk remembers the
deepest node whose internal bitmap matches and finally reads that node's
leaf bucket. Because a stride-3 node can hold four internal prefixes that
each win for some key, a node may use two leaf buckets, selected by the
key's first bit in the node (the ``split`` bit). The exact formats are given
in the interface document, section 6.

5.4 Walk timing
---------------

A level takes two cycles. In the grant cycle the scheduler picks the oldest
requesting context for each SRAM and drives its address to the SRAM pins. In
the read cycle the decode lane turns the read data into the node's child
base and the 3-bit child rank (the number of set external bits below the
key's value), which the context registers, and the registered step raises
the next request. Each context adds its child base and rank in its next
grant cycle, in parallel with the scheduler's pick, to form the child's
address. The add was moved out of the read cycle because the path from the
SRAM read data through the count and the add missed the period in trial
synthesis at SS. The steps
of a full-depth walk without bank waits are listed below.

=================================== ======= ===========
Step                                Cycles  Edges
=================================== ======= ===========
Input register to input queue       1       3 to 4
Queue to context                    1       4 to 5
Root grant and read with check      2       5 to 7
Six levels of grant and read        12      7 to 19
Leaf grant, read and compare        2       19 to 21
Longest-match pick into the context 1       21 to 22
Result register                     1       22 to 23
Total, input to result register     20      3 to 23
=================================== ======= ===========

A context is held from the edge that allocates it to the edge that loads the
result register, 18 cycles, and can be allocated again at the next edge. One
context therefore serves a walk every 19 cycles without waits. The slice is
specified to sustain ``CONTEXTS``/26 lookups per cycle at full depth, which
leaves 7 cycles per walk for bank waits. Every full-depth walk reads banks 0
and 1 twice, so a slice can never exceed 1/2 lookup per cycle, and full block
rate needs keys spread over at least two slices. The rates that follow are
listed below.

========== ======================================
CONTEXTS   Full-depth rate of one slice (per cycle)
========== ======================================
8          0.308
12         0.462
13 to 24   0.5
========== ======================================

5.5 Table accesses in the slice
-------------------------------

A table access from the configuration bus is staged whole in the table write
port and made in one SRAM cycle, so a word is written completely or not at
all. The access takes its SRAM in the first cycle in which no walk requests
it. After 16 waiting cycles it holds the SRAM in the next cycle, and the walk
that would have been granted waits one cycle. Reads obey the same rule. The
spine sends the next access only after the slice has completed the previous
one, so accesses never queue in the slice.

5.6 Root spill
--------------

A /16 that finds both ways of its root bucket taken is written to the TCAM,
with every longer prefix below it. The expected number of such /16s for a
given load follows from the hash. Let n /16s be hashed uniformly into the
B = 8 x 256 = 2048 buckets. The number K of /16s in one bucket is binomial
with parameters n and 1/B, and a bucket sends max(K - 2, 0) of them to the
TCAM, whatever the order in which they were written. Since
max(K - 2, 0) = K - 2 + 2[K = 0] + [K = 1], the expected number of spilled
/16s is

.. math::

   E[S] = B \, E[\max(K-2, 0)] = n - 2B + B \left( 2 P_0 + P_1 \right),
   \quad P_0 = \left(1 - \tfrac{1}{B}\right)^{n},
   \quad P_1 = \tfrac{n}{B} \left(1 - \tfrac{1}{B}\right)^{n-1}

The expected spill and the chance that at least one /16 spills are listed
below for the whole block.

======= ================ =============== ==============================
n       Expected spill   Share of n      Chance of at least one spill
======= ================ =============== ==============================
64      0.010            0.015%          1.0%
128     0.079            0.062%          7.5%
512     4.7              0.92%           99.0%
1024    33.4             3.3%            above 99.9%
2048    212              10.4%           above 99.9%
======= ================ =============== ==============================

The design review (Pangolin-LPM design review, finding 7) quoted a 41% chance of a spill with 64 /16s in one slice and
97% with 128. Those figures assume that all n /16s fall into one slice's 256
buckets, and treat the bucket counts as independent binomials, which gives
1 - (1 - P(K >= 3))^256 = 41.3% and 97.4%. The exact figures for 256 buckets
are 42.4% and 98.3%, so the review's figures are consistent with the formula
and slightly low. The formula with B = 256 gives an expected 0.57 and 4.1
spilled /16s for those two loads.


6 Ring, configuration bus and BIST
==================================

The ring node (``lpm_ring_node``) runs on ``ring_clk``. It takes the frames
addressed to it, forwards the others with a fixed delay, and inserts its
responses between frames through an 8-word forwarding FIFO. Taken frames
cross to the core through a 16-word FIFO (``u_request_crossing``) that
publishes a frame only after its last word, and responses cross back the
same way (``u_response_crossing``). Each crossing (``lpm_frame_fifo``)
passes a Gray-coded count of committed frames to the reading clock through
a two-flop synchronizer, and the count steps by at most one at each write
clock edge. It returns to zero only when its half is emptied, which happens
only while the reading half is held (section 7.1). Every word is stored with a flag that marks the last word of its
frame. The reader takes a frame once its count has arrived and ends it at
the flag. The reader's word pointer returns to the writer in Gray code
through a synchronizer of its own, and the writer counts its room from it.
The configuration engine (``lpm_config_engine``) executes one access at a
time in ring order. It holds the registers, and drives the configuration
bus, which is broadcast along the spine with a separate valid bit for each
slice.

The time that the configuration engine spends on each access, from taking
its header to being free for the next, is listed below as counted from the
RTL's states. The port timing that follows from it is given in the interface
document, section 7.5. The last column is the shortest spacing at which the
host can send such frames to one node, in core cycles (one ring cycle is
11.25 core cycles).

=================== ================= =============== ==============================
Access              Without waiting   With 16 waits   Shortest frame spacing
=================== ================= =============== ==============================
Node write          10                26              33.75 (2 words and 1 idle)
Root write          12                28              45 (3 words and 1 idle)
Leaf write          16                32              67.5 (5 words and 1 idle)
Node read           12                28              101.25 (1 word and 8 idle)
Root read           14                30              101.25
Leaf read           18                34              101.25
Register write      3                                 33.75
Register read       4                                 101.25
``FENCE``           4 or more                         101.25
=================== ================= =============== ==============================

A frame's words leave the request crossing as the configuration engine
takes them, so an access holds no room while it executes, and neither does
a ``FENCE`` that waits. Every access except ``FENCE`` finishes before the
next frame can arrive, so the crossing holds at most one frame. A ``FENCE``
waits for the lookups accepted up to the edge that takes it, so the host
sends nothing more to the node until its response has returned or a reset
has abandoned the fence (integration notes, section 6).

Every SRAM has its own March C- controller with 10 operations per word. A
run takes 2,560 cycles (2.3 us) for the 256-word SRAMs, which all run at
once, after the block has drained its lookups. The sequence is given in the
interface document, section 9.


7 Clocks, resets, clock gating and scan
=======================================

7.1 Resets
----------

``rst_n`` and ``ring_rst_n`` are each synchronized by two flops into their
own domain and into the other. No flop has an asynchronous reset, because no
ASAP7 scan flop has one, and every flop with a reset uses it synchronously.
The core reset is registered once more after its synchronizer and stretched
to at least 16 cycles after ``rst_n`` rises, so that a pulse of one cycle is
seen by the ring domain. Every unit of the spine loads its own copy of that
register from the same term, on the ungated clock, so each clock gate enable
takes the reset from a register beside it. The copies carry a keep attribute,
because synthesis would otherwise merge them into one register that drives
the whole spine. The slices receive the core reset from the spine
and register it again.

The crossing FIFOs are emptied after either reset in rounds of a request
and acknowledge handshake. In a round the core half raises a hold request.
The ring half takes the hold between response frames, empties its ends
while it sees the request, and acknowledges. The core half then empties its
ends for 16 cycles with the request still up, drops the request, and stays
held until the acknowledgement falls. The ring half drops the
acknowledgement when it sees the request fall, and takes that fall as the
end of a round in which both halves were emptied. Its hold is released only
after such a round, and not before its own reset has ended. The request
falls only after the core ends were emptied, so each half is emptied only
while the other half is held, both halves are emptied in the same round,
and no Gray count that crosses returns to zero while its reader can take
it. Rounds repeat while either reset lasts. The core's own reset raises the
request from any state, and the acknowledgement is then taken only once it
has been seen low or has stayed high for 64 cycles, so an acknowledgement
of an earlier request is never taken for a new one. A formal proof covers
every order of edges at the two clocks' ratio and every resolution of the
synchronizers (Formal proofs of the ring node, the table port and the reset
handshake, section 4). What each reset alone does at the ports is given in the
interface document, section 10.

7.2 Clock gating
----------------

Each slice gates its whole clock at the root (``u_slice_gate``). The input
registers of the dispatch, configuration and result credit ports, the reset
register and the result credit counter run on the ungated clock, so nothing
that reaches a sleeping slice is lost. The root enable is the OR of the
reset, the input queue activity, busy contexts, the result register, the
table port and BIST. Behind the root gate every unit has its own gate, each
context entry group is clocked only when written, and each data register is
clocked only when its valid is loaded. The reset is part of every gate's
enable, so every flop sees the reset. The top gates its registers the same
way, except where an enable would come from across the spine or from a port
input late in the cycle. Those registers run on the ungated clock: the reset
copies, the dispatch valid and credit counter of each request queue, the
slot pool's release register, the result age stamp, the pairwise age bits of
the pick, the result port credit input, the TCAM result valid, the BIST
sequence and the error register.

The intake's lookup data register is an exception of another kind. Its
gate opens in every cycle with ``lk_ready``, because an enable from
``lk_valid`` would reach the gate too late in the cycle. ``lk_valid``
selects the data at the register's input instead, so that the register,
the hash and the request queues' inputs hold while no lookup arrives. The
request valid register beside it is clocked while ``lk_ready`` or its own
value is high, so it clears in the cycle after an accepted lookup even
when ``lk_ready`` falls.

Every SRAM enable is asserted only in a cycle in which the SRAM reads or
writes. The SRAM wrapper gates the macro clock with the same enable and
asserts that the enable equals the OR of read and write. The tag SRAM's
write and read clocks are gated separately by their own enables.

At least 95% of flops must be behind clock gates. By the RTL's count the
ungated flops in a slice are the reset register, the three input valid
registers and the three-bit credit counter, 7 of 3,591. After the clock
tree of top run 19, 235 of the top's 5,927 flops are ungated (96.04%
behind gates), most of them in the synchronizers, the crossing pointers
and the registers listed above.

7.3 Scan
--------

Scan is full scan, inserted by the project's own scripts. Every DFFHQN flop
is swapped for an SDFH scan flop, and the chains are stitched by placement.
Chains hold at most 400 flops and one clock domain each, and no chain ends on
the first stage of a synchronizer. ``scan_en`` drives the test enable of
every clock gate. Each slice has ten chains between its own ``scan_in``
and ``scan_out`` ports, which the top connects straight to top ports.

The chain count follows from the flop counts listed below. The slice figure
is that of the slice at ``CONTEXTS`` = 24 (run records 01 and 02), and the
top figures are counted on the RTL with yosys before synthesis.

================================ ============ ==============
Part                             Flops        Chains
================================ ============ ==============
Slice                            3,591        10
Top, core domain                 about 5,010  13
Top, ring domain                 about 920    3
================================ ============ ==============

Ten chains in a slice hold at most 360 flops each, which leaves room for the
flops that repair and scan insertion may add. The ring domain is large
because the request crossing stores its 16 words on ``ring_clk`` and the
forwarding FIFO adds 8 more. The block therefore has 96 chains, numbered as
given in the interface document, section 2. The counts are checked again at
each scan insertion.

7.4 Clock trees
---------------

The flow's tree builder builds one tree for each clock net, the port's and
each gate's output, and then balances them. It takes the average arrival
of every leaf tree and puts delay buffers ahead of each branch that arrives
before the latest one. Every delay buffer ahead of a gate switches in every
cycle in which that gate's own clock runs, so the trees are arranged
before the builder runs, and no branch may be late by construction.

In the slice, the clock port drives two loads: the root gate and one
buffer for the nine loads on the free clock (the reset register, the three
input valid registers, the three-bit credit counter, the arrival gate and
the command gate). Behind the root gate, the builder's tree reaches the
unit gates and the SRAM gates, and each unit gate drives a tree of its own.
Each SRAM gate gets the drive for its macro's clock pin (ICGx4) before the
tree is built. Buffers that align an SRAM's clock to the registers stand
between its gate and the macro, so they switch only in the SRAM's access
cycles, and the gate's enable is checked against the gate's own clock
pin at sign-off. The free branch gets one chain of delay buffers ahead of
its buffer. Behind the buffer, the arrival and command gates drive the
dispatch and configuration data registers through their own trees, and
the tree builder puts a second chain ahead of the seven free registers to
match those trees. The seven are port registers, so the delay buffers
right ahead of them are taken out while they are more than 10 ps behind
the registers' mean.

The slice's target insertion delay follows from its outline. The core is
116.2 by 105.8 um, and its far corners stand about 120 um from the clock
pin on the spine edge in a straight line and up to about 165 um along a
tree. A register's clock passes the root gate, three or four levels of
the root gate's tree, its unit gate and one or two leaf levels, seven to
nine cells of 30 to 40 ps each at SS with their wire, after about 60 ps
from the pin to the root gate. The mean insertion delay should therefore
stay at or under 350 ps at SS, with the latest register at about 420 ps
and the port registers within 5% of the period (44.45 ps) of the mean.
Before this arrangement the mean was 431 ps at the tree stage of slice
run 33, and 330 ps after it (run record 21).

At the top, the slices' registers stand behind their own trees, so the
slice branches are the latest by nature. The tree builder takes each
slice's clock pin arrival plus the slice view's clock tree path (the mean
of its rise and fall ``max_clock_tree_path``) as that branch's arrival,
and delays the top's trees to it, so every picosecond of the slice's
insertion delay reaches the top's registers. The top's port budgets count
from its registers' mean arrival (section 9), so they move with it. The tag SRAM's two gates get ICGx4 before the tree, as in the
slice. A trunk of its own for the eight slice clock pins was tried and not
taken (run record 21).


8 Floorplan and power
=====================

8.1 Placement
-------------

The block is placed as shown below. The south row is the same hard macro
mirrored about the x axis, so every slice has its ports on the edge that
faces the spine.

::

             north edge: tc_* on M7 over slices 1 and 2
    +---------+--+---------+--+---------+--+---------+
    | slice 0 |  | slice 1 |  | slice 2 |  | slice 3 |
    +---------+--+---------+--+---------+--+---------+
    lk_* | intake, hash | queues | result queues, tag SRAM, merge | rs_*
    +---------+--+---------+--+---------+--+---------+
    | slice 4 |  | slice 5 |  | slice 6 |  | slice 7 |
    +---------+--+---------+--+---------+--+---------+
             south edge: rg_*, clocks, resets, scan on M7 over slices 5 and 6

Inside a slice the SRAMs stand along the edge away from the spine. They are
placed in mirrored pairs so that their pins (west edge, M4) face a shared
logic channel, and each decode lane sits against its bank's pins, because a
walk step runs from SRAM read data to the context's child base and rank
registers in one cycle. The
context table and scheduler are in the middle and the port registers at the
spine edge. Every slice port is registered inside the slice, and the spine
registers each bus next to the slice that it serves. The dispatch and result
buses to the far slices run on M6 over the near slices, in the third of each
slice's M6 tracks that the slice leaves free along its spine edge.

8.2 Sizes
---------

The main sizes are derived below. The SRAM figures are the kit's abstract
views, and the cell area is an estimate until the first synthesis.

============================ ======================================================= ================
Size                         Derivation                                              Value
============================ ======================================================= ================
Slice SRAM area              16.72 x 42.0 (root) + 4 x 8.36 x 42.0 (nodes)           3,511 um2
                             + 16.72 x 84.0 (leaf)
Slice cell area              24,000 instances at about 0.1125 um2 each, estimate     2,700 um2
Slice outline at 53%         (3,511 + 2,700) / 0.53                                  11,720 um2,
                                                                                     about 110 x 106 um
SRAM row in a slice          16.72 + 4 x 8.36 + 16.72                                66.9 um of 110 um
Channels between slices      Plain channels, limit of the requirements               10 um at most
Spine height                 Tag SRAM 33.6 um and 3 um of rows above and below        about 40 um
Block                        4 x 110 + 3 x 10 wide, 2 x 106 + 40 high                about 470 x 252 um
Reserved M6 band             One third of a 106 um slice edge, at 64 nm pitch         about 550 tracks
Widest bus over one slice    Dispatch to three slices, 3 x (52 + 2) wires            162 wires
Top cells                    Synthesis of top run 24, by unit below. The             23,894 cells
                             requirement's estimate was 12,000
============================ ======================================================= ================

The Pangolin-LPM block implementation specification (Function) estimates
12,000 instances at the top, a figure from before the spine was designed.
The top holds 5,927 flops (section 7.3), half that estimate by themselves,
and about three logic cells for each flop. Most of them are the storage that one lookup per cycle over eight slices needs: the
result queues with their age stamps and slot flag checks, the request queues
and the registers next to every slice, the 128 lookup slots, the two 16-word
ring crossings, the ring node and the configuration engine. The planned top
size is therefore 24,000 cells. After the tree stage's hold buffers the top
holds 29,850 logic cells (top run 24).

The top's cells are listed below by unit, as counted on the synthesized
netlist of top run 24. Flops and clock gates keep their instance names. A
cell without a name is counted in the unit whose registers it feeds, or
failing that in the unit whose registers feed it. The cells that feed and
are fed by several units are listed apart.

============================ ========================= ======= ====== ======= =======
Unit                         Instance                  Flops   Gates  Other   Total
============================ ========================= ======= ====== ======= =======
Reset control                ``u_reset``               20      0      45      65
Intake and hash              ``u_intake``              139     4      507     650
Slot pool                    ``u_slot_pool``           297     8      1,979   2,284
Request queues (8)           ``g_request[*]``          888     24     1,502   2,414
Slice port registers (8)     ``g_port[*]``             728     40     1,270   2,038
TCAM pairing                 ``u_tcam_pair``           248     20     295     563
Result queues (8)            ``g_result[*]``           1,448   48     5,091   6,587
Result path and merge        ``u_result_path``         373     10     1,936   2,319
Tag SRAM and its wrapper     ``u_tag_sram``            0       2      89      91
BIST sequence                ``u_bist``                27      1      193     221
Ring node                    ``u_ring_node``           357     14     1,901   2,272
Request crossing             ``u_request_crossing``    556     16     268     840
Response crossing            ``u_response_crossing``   556     16     217     789
Configuration engine         ``u_config``              290     11     2,190   2,491
Between units                                          0       0      262     262
Slices                       ``u_slice_*``             0       0      8       8
Total                                                  5,927   214    17,753  23,894
============================ ========================= ======= ====== ======= =======

The Gates column counts clock gates, and the Other column the logic cells
and the nine macros (the tag SRAM and the eight slices). Without those macros the top has 23,885 standard cells,
and 22,136 without buffers and ties, the figure that sign-off's size check
counts.

8.3 Outline at RTL freeze
-------------------------

The outlines below were set from the synthesized slice at 24 contexts and
53% utilization, and are frozen with the RTL. The die of the top follows
from the slice, the 9.774 um channels and the 39.690 um spine.

========= ========================= ================== ====================
Level     Die (um)                  Die area (um2)     Core (um)
========= ========================= ================== ====================
Slice     117.234 x 108.000         12,661.3           116.154 x 105.840
Top       498.258 x 255.690         127,399.6          the die
========= ========================= ================== ====================

8.4 Pins
--------

The pin counts are checked against the edges below. Pins are placed on every
second track.

===================== ======= ======================================== ================
Edge                  Pins    Layer and length                         Pin places
===================== ======= ======================================== ================
Slice, spine edge     188     M5 (48 nm pitch) along 110 um            about 1,140
Top, west (spine end) 66      M4 (48 nm pitch) along 40 um             about 410
Top, east (spine end) 42      M4 (48 nm pitch) along 40 um             about 410
Top, north            78      M7 (64 nm pitch) over 2 slices, 230 um   about 1,790
Top, south            263     M7 (64 nm pitch) over 2 slices, 230 um   about 1,790
===================== ======= ======================================== ================

The slice pins are 23 of clock, reset and scan, 54 of dispatch, 37 of result,
34 of configuration, 33 of read data and 7 of BIST status. The south edge
carries 66 ring pins, two clocks, two resets, ``scan_en`` and the 96 chains
in and out. A 10 um channel
would hold only 104 pins on M5, which is why the north and south pins stand on
M7 over two slices, which leave M7 free.

8.5 Power grid and IR drop
--------------------------

Slices route M1 to M6 and the top routes M1 to M7, while M8 and M9 carry
power. The slice grid uses M1 rails and M5 and M6 straps outside the reserved
band, and the top grid adds M7, M8 and M9. Bumps stand on a 50 um array with
VDD and VSS alternating, so each rail has one bump per 5,000 um2, about 24
per rail over the block. Sign-off feeds each rail on M9 over the area of each
of its bump pads (25 um).

Static drop scales with current, so the limit of 3% at 1.25 times full-load
power is 2.4% at full load. The two levels add, and the budget is shared as
listed below.

=============== ============== ============ ===========================
Level           Share          At 0.63 V    At 1.25 times full load
=============== ============== ============ ===========================
Slice           0.4%           2.5 mV       0.5%, 3.2 mV
Top             2.0%           12.6 mV      2.5%, 15.8 mV
Total           2.4%           15.1 mV      3.0%, 18.9 mV
=============== ============== ============ ===========================

The SRAMs dominate the load. The Pangolin-LPM block implementation
specification (Floorplan and power) counts each SRAM at a read every cycle,
1.0 mW for a 256x32, 1.5 mW for a 256x64 or 128x64 and 2.5 mW for a
256x128. A slice then draws 8.0 mW in SRAMs and the block 65.5 mW. These are
estimates, not measured. The SRAM rows along the north and south edges of
the block are the worst case for the top's share, so a grid-only IR run with
these estimates checks the first floorplan before the mesh is fixed. The
kit's SRAM views carry their own clock-pin energy, so the flow uses a
run-time copy of each view without its power groups, and a committed script
shows that its timing is unchanged.

8.6 Measured power and drop
---------------------------

The power figures below are standard-cell power at the typical corner,
SRAMs apart, from the testbench's ``workload``, ``idle`` and ``quarter``
runs on the final netlists of slice run 36 and top run 43 with their
extracted parasitics (``make power-final``, run record 25). The parasitics
annotate 98.7% of the slices' drivers (178,496 of 180,832) and 96.4% of
the top's (30,950 of 32,101), and the simulation of the same netlists
annotates the activity of 797,559 pins and leaves 451. The slice figure is
the eight slices together.

=============== ============ ============ ============ ============ ============
Run             Slices, mW   Top, mW      Block, mW    Share        Limit
=============== ============ ============ ============ ============ ============
Full load       15.538       12.318       27.856       100%         -
Idle            1.666        4.830        6.496        23.3%        15%
Quarter load    7.137        7.074        14.211       51.0%        40%
=============== ============ ============ ============ ============ ============

With the SRAM estimates above and the standard cells at 1.25 times full
load, the static drop on the final databases of slice run 36 and top run
43 (``make ir-maps``, run record 25) is as listed below. The maps, with
their colour scale in mV and the worst point marked, are in ``runs/``
(``ir_lpm_slice_VDD.png`` and the like). The top's worst VSS point lies at
the south end of the middle channel between slices 5 and 6, at a clock
delay buffer (``delaybuf_223_clk``).

=============== ============ ============ ============ ============
Rail            Slice        Top          Sum          Limit
=============== ============ ============ ============ ============
VDD             0.455%       0.710%       1.165%       3.0%
VSS             0.260%       1.920%       2.180%       3.0%
=============== ============ ============ ============ ============

The slice stays within its share of 0.5% at 1.25 times full load on both
rails, and the top within its 2.5%.


9 Budgets
=========

The budgets below are derived from the Pangolin-LPM block implementation
specification (Targets, Clocks, modes and interfaces). Figures marked as
estimates rest on the kit's typical-only SRAM views or on counts before
synthesis.

====================== ============================================================================
Budget                 Value
====================== ============================================================================
Instances              Slice 24,000 planned, 20,482 synthesized (slice run 29). Top 24,000
                       planned from the 23,894 cells synthesized in top run 24, against 12,000
                       in the requirement's estimate (section 8.2). Block 8 x 24,000 + 24,000 =
                       216,000. The locked limits hold 48,000 and 24,000 cells, which the
                       sign-off size check takes as the planned size and allows 1.5 times on
                       the synthesized netlist, buffers and ties aside
Flops                  Slice 3,591 and top about 5,930 (section 7.3), about 34,700 in the block
Clock gating           At least 95% of flops behind gates
Period                 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV
SRAM timing            Clock to output 218 ps and setup 50 ps in the typical view, derated by
                       10% to 240 ps and 55 ps (estimate)
Walk step              889 - 27 - 240 = 622 ps from the SRAM clock to the context's child base
                       and rank registers, less their setup and clock skew (estimate)
Grant cycle            889 - 27 - 55 = 807 ps from the context registers through the child
                       address add to the SRAM pins, less clock to output (estimate)
Slice ports            35% of the period (311 ps) inside the slice and 65% (578 ps) for the wire
                       at the top, applied as 578 ps external delay on every slice port except
                       the two below
Slice gate enables     50% (445 ps) for the top and 50% inside the slice on ``disp_valid`` and
                       ``cfg_valid``, which enable the clock gates of their input registers
                       (section 9.1)
Latency                30 cycles from acceptance to the action stage sampling the result,
                       without contention at full depth, against 36 required
Throughput             1,000 lookups per 1,000 cycles in the workload run, one slice at
                       min(CONTEXTS/26, 1/2), two slices at 1 lookup per cycle
Power                  Idle at most 15% and quarter load at most 40% of full-load power, standard
                       cells only, first estimated on the synthesized netlist
SLVT                   At most 25% of instances at each level
IR drop                0.4% in a slice and 2.0% at the top at full load (section 8.5)
====================== ============================================================================


9.1 Gate enables at the slice ports
-----------------------------------

The dispatch and configuration data registers are clocked only in a cycle
with their valid bit, so ``disp_valid`` and ``cfg_valid`` reach the enable
pins of the gates ``u_input_queue/u_arrival_gate`` and
``u_table_port/u_command_gate`` in the cycle in which they arrive. A gate
must see its enable before its own clock edge, and the tree places a gate
ahead of the registers that it drives. In slice run 23 the tree clocked
the two gates about 130 ps ahead of the register mean, and at the 65% budget
the configuration gate's enable missed by 22 ps at global route. The two
tree buffers inserted ahead of each gate since then moved their 84 registers
62 ps behind the mean in slice run 29, beyond the port skew limit of 5% of
the period (44 ps).

The two valid bits therefore get 50% of the period (445 ps, rounded from
444.5) at the top and 50% inside the slice. That leaves the gate path, from
the pin through the reset OR to the gate's enable, 889 - 445 - 130 - 27 =
287 ps less the gate's setup, and no gate is clocked later than the tree
places it. At the top, ``disp_valid`` leaves the dispatch register beside
its slice, about 150 to 190 ps from the pin at SS. ``cfg_valid`` leaves the
configuration engine's valid register, one bit for each slice, which the top
places in the middle of the spine, about 265 um and 310 to 340 ps of
repeated wire from the farthest slice pin. The top's timing reads the
slice's views, in which the two pins carry their real setup.

10 Verification
===============

The reference model (``lpm_model_pkg``) follows the table formats, walk and
merge of the interface document. It builds table images from route lists and
checks itself against a brute-force longest-prefix match. The top-level
testbench is self-checking against the model and is written by someone other
than the RTL's author. It models the TCAM with its fixed latency, the action
stage with 16 entries reset by ``rst_n``, and a ring host that keeps the host
rules. Every run checks every result against the model, allowing either value
of any word written while the lookup was in flight, and asserts that no more
than 16 results are outstanding. The runs are listed below.

============== ========================================================================================
Run            What it checks
============== ========================================================================================
``workload``   One lookup per cycle, keys spread evenly over the slices, every walk at full depth.
               Prints ``FIGURE lookups_per_kcycle`` over its measured window and gives the activity
               for full-load power
``idle``       Tables loaded and no lookups for 3,000 cycles with ``lk_ready`` high. Gives the
               activity for idle power, then wakes every slice and prints
               ``FIGURE latency_cycles``, the latency without contention, against 36
``quarter``    One lookup every four cycles over all slices. Gives the activity for quarter-load
               power, then checks that exactly 16 results leave while no credit is returned
``one_slice``  Every key on slice 0, the farthest from the merge, at full depth. Asserts at least
               min(CONTEXTS/26, 1/2) lookups per cycle. Then, on every slice and for two root
               buckets, exactly 16 + 4 + ``CONTEXTS`` + 4 + 2 lookups taken with no credit returned,
               their results in acceptance order, and the rate over a shorter window
``two_slices`` Keys split over slices 0 and 4 at full depth. Asserts 0.95 lookup per cycle
``writes``     Table writes and reads beside lookups with every key on slice 0. A node read on the
               saturated bank returns 1 to 3 ring cycles later than on the idle slice. Tables
               rewritten under traffic, each load followed at once by a read of its last word,
               consecutive reads, and tables loaded into a block whose slices are all asleep and
               read back
``bist``       BIST requested in mid-traffic with results held. Lookups accepted before it complete
               correctly, all 49 SRAMs pass, the state sequence and fail registers read as
               specified, and every root word reads back invalid
``core_reset`` ``rst_n`` alone in mid-traffic: one cycle, 100 cycles with every queue full, and one
               cycle with every queue full. A register read in the first cycle after it may be
               dropped, and one about 50 ring cycles after it must be answered. No result without a
               matching accepted lookup, the reset window of the ports, tables kept, and credits
               conserved afterwards. A one-cycle reset after the header of a leaf read response
               has left, with that response received whole, and no frame on ``rg_out`` that no
               request asked for
``ring_reset`` ``ring_rst_n`` alone in mid-traffic for one ring cycle: during the fourth word of a
               leaf write while the host keeps sending, and before a leaf write and a register read
               in the first ring cycle after it, either of which may be dropped. Lookups are
               unaffected, the cut write changes nothing, a write lands whole or not at all, and a
               read 13 ring cycles after the reset is answered. A ring reset while a ``FENCE``
               waits for held results, followed by twelve register writes from 7 ring cycles after
               it, all executed with no response to the fence. A leaf read response and a register
               read response queued together in the response crossing, both whole
``errors``     TCAM result late, missing and extra, a walk past level 5, frames addressed to other
               nodes, bad frames of every kind in section 7.4 of the interface document, and table
               accesses during BIST discarded with ``ERROR[3]``
``tables``     The split node (a /16 with three /18s below it), three /16s in one root bucket with
               the third served by the TCAM, every merge rule, a new hash key that moves lookups to
               their new slices and buckets, and on every slice a trie with nodes of eight children
               in which every internal bit is the only match of some key
``ring``       Register reset values, reads of every memory, forwarding and hop counts of every kind
               of frame, a response inserted between forwarded frames, and a ``FENCE`` answered
               after every earlier lookup, also while the result port is stalled. Lookups to one
               slice on consecutive edges up to the edge that takes a ``FENCE``, with results
               returned one at a time, the response after the last of them
============== ========================================================================================

All twelve runs pass on the RTL. In every run on the RTL, assertions in
the crossing FIFOs check at every edge, the edges at which a half is emptied
included, that each Gray count that leaves its clock domain holds or takes
its next value unless the half that reads it is held. ``make reset-windows``
simulates the reset controller alone over reset lengths, release orders and
clock phases, with its own synchronizers and with every synchronizer a
cycle late, and fails when a crossing stays blocked or a discard window
exceeds that of the interface document, section 10. No run resets the core while a
``FENCE`` waits.

Besides the testbench, the project's own scripts run a scan shift
simulation through every chain of the final netlists (``make scan-sim``) and
a short four-state simulation (Icarus) in which no control output may be
unknown after reset (``make reset-sim``). Sign-off runs every testbench run on the synthesized and final netlists, so
BIST passes on every SRAM of the final netlist, and measures coverage and
mutants (run record 05).

=============================================================================
Pangolin-LPM interface
=============================================================================

This document specifies what is seen at the ports of ``pangolin_lpm`` and of
each ``lpm_slice`` partition, at the registers and in the table formats. The
design, its timing and its floorplan are described in the specification. What the surrounding chip must provide (action stage, TCAM and
ring host) is set out in the integration notes.


1 Conventions
=============

Every port except ``rg_*`` is synchronous to ``clk``. The ring ports are
synchronous to ``ring_clk``. Every input is registered at the first rising
edge after it is presented, and every output is driven from a register.
``scan_en`` is the exception: it is static in each mode and drives the scan
enables and clock gate test enables directly.

Timing is counted in rising edges of the port's clock. A value *sampled at
edge n* is the value present on the port in the cycle that ends with edge n.
A lookup is *accepted* at the edge at which ``lk_valid`` and ``lk_ready`` are
both sampled high. A result *leaves* at the edge at which ``rs_valid`` is
sampled high.

Fields are numbered from bit 0, the least significant. Spare and reserved
bits must be written as zero and read as zero.


2 Top ports
===========

The top-level ports are listed below by edge of the block. External delay
budgets are given in the integration notes.

===== =================== === ==== ======== ==================================================
Edge  Port                Dir Bits Clock    Function
===== =================== === ==== ======== ==================================================
West  ``lk_valid``        in  1    clk      Lookup valid
West  ``lk_data``         in  64   clk      Lookup key and tag (section 3.1)
West  ``lk_ready``        out 1    clk      Lookup can be accepted
East  ``rs_valid``        out 1    clk      Result valid
East  ``rs_data``         out 40   clk      Result (section 3.2)
East  ``rs_credit``       in  1    clk      Returns one result credit at each edge it is high
North ``tc_key_valid``    out 1    clk      TCAM key valid
North ``tc_key``          out 48   clk      TCAM key {vrf[15:0], dst[31:0]}
North ``tc_result_valid`` in  1    clk      TCAM result valid
North ``tc_result``       in  28   clk      TCAM result (section 4)
South ``rg_in_valid``     in  1    ring_clk Ring word valid
South ``rg_in_data``      in  32   ring_clk Ring word
South ``rg_out_valid``    out 1    ring_clk Ring word valid
South ``rg_out_data``     out 32   ring_clk Ring word
South ``clk``             in  1             Core clock, 889 ps
South ``ring_clk``        in  1             Ring clock, 10 ns, asynchronous to ``clk``
South ``rst_n``           in  1             Core reset, active low, asynchronous (section 10)
South ``ring_rst_n``      in  1             Ring reset, active low, asynchronous (section 10)
South ``scan_en``         in  1             Scan shift enable, low in functional mode
South ``scan_in``         in  96            Scan chain inputs
South ``scan_out``        out 96            Scan chain outputs
===== =================== === ==== ======== ==================================================

Chains 10s to 10s+9 of ``scan_in`` and ``scan_out`` run through slice s,
chains 80 to 92 through the top's core domain and chains 93 to 95 through
its ring domain. Every chain holds flops of one clock
domain only.


3 Lookups and results
=====================

3.1 Lookup port
---------------

The lookup word carries the fields below.

=========== ======== ================================================
Bits        Field    Use
=========== ======== ================================================
[63:48]     tag      Returned unchanged with the result
[47:32]     vrf      Routing table
[31:0]      dst      IPv4 destination address
=========== ======== ================================================

``lk_ready`` is a registered output. While it is low nothing is accepted, and
the sender may change or withdraw ``lk_data``. It is low while any of these
holds:

* the core reset is in effect (section 10.1),
* BIST is draining or running (section 9),
* a half of the slot pool would be overfilled by the lookups already past
  the port and the one it admits (section 13.4),
* a slice request queue could overflow if those lookups and the one it
  admits all went to that slice.

Otherwise it is high. The conditions are evaluated in the cycle before
``lk_ready`` is sampled, and a lookup that may be accepted at the edge that
loads ``lk_ready`` counts as past the port (section 13.4).

The 128 lookup slots form two halves of 64, and successive lookups take
their slots from the two halves in turn, each the lowest free slot of its
half (slot[6] is the half). Admission therefore stops when one
half is full, which can happen with fewer than 128 lookups in flight when
the lookups of one half complete later than those of the other.

The block does not interpret the tag. Two lookups in flight with the same tag
are both answered, in either order.

3.2 Result port
---------------

The result word carries the fields below.

=========== ============ =========================================================
Bits        Field        Meaning
=========== ============ =========================================================
[39]        status[1]    The trie walk ran past its last level (section 6.5)
[38]        status[0]    No TCAM result was sampled 8 edges after this key
[37]        source       1: the TCAM result was chosen. 0: the trie result, or a miss
[36]        hit          1: a route was found
[35:16]     next_hop     Next hop of the chosen result, 0 on a miss
[15:0]      tag          Tag of the lookup
=========== ============ =========================================================

The block holds 16 result credits after a core reset. Each result consumes
one, and every rising edge at which ``rs_credit`` is sampled high returns
one, so ``rs_credit`` held high on n consecutive edges returns n credits.
The block never presents ``rs_valid`` without a credit, so no more than 16
results are ever outstanding at the action stage.

Results leave in the order in which they complete and are identified by
their tags. As a property of the design, and not a guarantee of the port,
walks in one slice that take the same steps return in the order in which
they were accepted. The slice grants every SRAM and sends every result to
its oldest walk, and the spine keeps one first-in first-out queue for each
slice.

When no credit is returned and every lookup goes to one slice, the block
accepts exactly 16 + 4 + ``CONTEXTS`` + 4 + 2 = 50 lookups and then holds
``lk_ready`` low. They are held in the places listed below.

=============================== ========= ==========================================
Place                           Lookups   Limit
=============================== ========= ==========================================
Action stage                    16        Result port credits
Spine result queue of the slice 4         Result credits of the slice
Walk contexts                   24        ``CONTEXTS``, each holding a finished walk
Slice input queue               4         Dispatch credits of the slice
Spine request queue             2         Its depth, checked by ``lk_ready``
=============================== ========= ==========================================

3.3 Merge and status
--------------------

Each result combines the slice's trie result with the TCAM result paired to
the lookup (section 4). A missing TCAM result counts as a TCAM miss. The
first matching rule in the table below gives the result.

==== ====================================================== ======== ====== ===================
Rule Condition                                              source   hit    next_hop
==== ====================================================== ======== ====== ===================
1    TCAM hit with override set                             1        1      TCAM next hop
2    TCAM hit and trie hit, TCAM length > trie length       1        1      TCAM next hop
3    TCAM hit and trie hit, TCAM length <= trie length      0        1      trie next hop
4    Trie hit only                                          0        1      trie next hop
5    TCAM hit only                                          1        1      TCAM next hop
6    Neither                                                0        0      0
==== ====================================================== ======== ====== ===================

The override bit of a TCAM result is ignored when its hit bit is clear. Both
status bits are reported whatever the merge chooses, and each also sets its
sticky bit in the ``ERROR`` register (section 8).


4 TCAM port
===========

One key is sent on ``tc_key`` for every accepted lookup, with
``tc_key_valid`` high for one cycle. The key of a lookup accepted at edge a
is sampled by the TCAM at edge a + 2. Lookups accepted in the first edges of
a core reset may send no key (section 10.1). The TCAM result word carries
the fields below.

=========== ============ ===============================================
Bits        Field        Meaning
=========== ============ ===============================================
[27]        override     The entry overrides any trie result
[26]        hit          An entry matched
[25:20]     length       Prefix length of the entry, 0 to 32
[19:0]      next_hop     Next hop of the entry
=========== ============ ===============================================

Results carry no tag, so they are paired by time alone. The block samples
``tc_result_valid`` and ``tc_result`` exactly 8 rising edges after the edge
at which the TCAM sampled the key, so a result sampled at edge e + 8 belongs
to the key sampled at edge e. The outcomes are listed below.

=================================================== =========================================================
Case                                                Outcome
=================================================== =========================================================
Result sampled 8 edges after its key                Paired with that lookup
No result 8 edges after a key                       Lookup gets status[0]. ``ERROR[0]`` is set
Result with no key 8 edges earlier                  Result dropped. ``ERROR[1]`` is set
Result one edge late, no key in the following cycle Both of the two rows above
Result one edge late, a key in the following cycle  The earlier lookup gets status[0] and ``ERROR[0]`` is
                                                    set. The result is taken as that of the later key,
                                                    without error
=================================================== =========================================================

A late or early result therefore affects at most the two lookups whose keys
lie next to it in time, and every later pairing is unaffected.


5 Keyed hash
============

The hash maps the 32 bits {vrf, dst[31:16]} of a lookup to a slice, a root
bucket and a residue. It is computed as follows, where ``<<`` and ``>>`` are
logical shifts on 32 bits and ``hash_key`` is the ``HASH_KEY`` register::

   x0 = {vrf[15:0], dst[31:16]} ^ hash_key
   x1 = x0 ^ (x0 << 16)
   x2 = x1 ^ (x1 >> 11)
   x3 = x2 ^ (x2 << 7)

The fields are taken from ``x3`` as shown below.

=========== ============ ===================================
Bits of x3  Field        Use
=========== ============ ===================================
[2:0]       slice        Slice that walks the lookup
[10:3]      bucket       Root bucket address in that slice
[31:11]     residue      Compared with the root ways
=========== ============ ===================================

Every step can be inverted, so slice, bucket and residue together identify
{vrf, dst[31:16]} exactly. The examples below can be used to check an
implementation.

========== ============ ============ ============ ======= ======== =========
vrf        dst          hash_key     x3           slice   bucket   residue
========== ============ ============ ============ ======= ======== =========
0x0001     0x0A014000   0x00000000   0x0AA44A00   0       0x40     0x015489
0x0001     0x0A014000   0x9E3779B9   0x2472F976   6       0x2E     0x048E5F
0x0000     0x00000000   0x00000001   0x008110A1   1       0x14     0x001022
0x1234     0xC0A80101   0x5A5A5A5A   0x91E279E1   1       0x3C     0x123C4F
========== ============ ============ ============ ======= ======== =========


6 Table formats
===============

Each slice holds a root hash table, four node banks and a leaf bucket
memory. The trie covers prefixes of length 16 to 32. Shorter prefixes and
overrides are held in the TCAM.

6.1 Table address
-----------------

A table access over the ring names its word with the 24-bit address below.

=========== ============ ==============================================================
Bits        Field        Values
=========== ============ ==============================================================
[23:20]     reserved     0
[19:17]     slice        0 to 7
[16:14]     memory       0 root, 1 to 4 node banks 0 to 3, 5 leaf. 6 and 7 are invalid
[13:8]      reserved     0
[7:0]       word         0 to 255
=========== ============ ==============================================================

A root word is carried as two ring data words, a node word as one and a leaf
word as four. Data word 0 carries bits [31:0] of the SRAM word, data word 1
bits [63:32], and so on.

6.2 Root bucket
---------------

A root word (64 bits) holds two ways. Way 0 is bits [31:0] and way 1 is bits
[63:32]. Each way has the layout below.

=========== ============ ==================================================
Bits        Field        Meaning
=========== ============ ==================================================
[31]        valid        The way holds a /16
[30:10]     residue      Residue of that /16 under the current hash key
[9:2]       pointer      Address of its level-0 node in node bank 0
[1:0]       spare        0
=========== ============ ==================================================

A lookup matches a way when the way is valid and its residue equals the
lookup's residue. If both ways match, way 0 is used. If neither matches, the
trie misses and no node is read.

6.3 Node
--------

A node word (32 bits) has the layout below. Trie level L (0 to 5) is stored
in node bank L mod 4.

=========== ================ ===================================================
Bits        Field            Meaning
=========== ================ ===================================================
[31:25]     internal[6:0]    Prefixes that end inside this node
[24:17]     external[7:0]    Children present, one bit for each 3-bit value
[16:9]      child base       Address of the first child in bank (L+1) mod 4
[8:1]       leaf base        Address of this node's leaf bucket
[0]         split            The node uses two leaf buckets
=========== ================ ===================================================

6.4 Leaf bucket
---------------

A leaf word (128 bits) holds three entries. Entry e (0 to 2) occupies bits
[42e+41:42e], and bits [127:126] are spare. Each entry has the layout below.

=========== ================ ==========================================================
Bits        Field            Meaning
=========== ================ ==========================================================
[41]        valid            The entry holds a prefix
[40:36]     length           Prefix length beyond /16, 0 to 16. 17 to 31 are reserved
[35:20]     prefix           dst[15:0] of the prefix, zero below its length
[19:0]      next hop         Next hop of the prefix
=========== ================ ==========================================================

An entry matches when it is valid and dst[15:0] agrees with its prefix on the
leading ``length`` bits. The longest matching entry gives the trie result,
with length 16 + ``length``. Of two matching entries of equal length the
lower-numbered one wins. A bucket with no matching entry gives a trie miss.

6.5 Walk
--------

Level L consumes the three key bits v = dst[15-3L : 13-3L]. Bits below dst[0]
read as zero, so level 5 uses v = {dst[0], 0, 0}. A prefix that ends j bits
into a level-L node (j = 0, 1 or 2) has total length 16 + 3L + j. It is
recorded in internal bit (2^j - 1) + p, where p is the value of its j bits in
the node. Bit 0 is the prefix of length 0 in the node, bits 1 and 2 those of
length 1, and bits 3 to 6 those of length 2. A key selects internal bits 0,
1 + v[2] and 3 + v[2:1]. At level 5 bits 3 to 6 are ignored.

The walk proceeds as follows:

#. The root word at the lookup's bucket is read. Without a matching way the
   trie misses.
#. The level-0 node is read at the way's pointer. At every level the node
   *matches* when an internal bit selected by v is set. A matching node
   records its leaf pointer, leaf base + (split ? v[2] : 0), added modulo 256.
#. When external bit v is set, the child at child base + (number of set
   external bits below bit v), added modulo 256, is read at the next level.
   Otherwise the walk stops.
#. At level 5 a set external bit v is a depth error. The walk stops there and
   the lookup gets status[1]. The level-5 node's own internal match still
   counts.
#. When the walk stops, the leaf bucket of the deepest matching node is read
   and matched (section 6.4). If no node matched, the trie misses without a
   leaf read.

With ``split`` clear the node's winning prefixes share one bucket of three
entries. A stride-3 node can hold four internal prefixes that each win for
some key (a /16 with three /18s below it). Such a node is written with
``split`` set. Its bucket for v[2] = 0 is at leaf base and for v[2] = 1 at
leaf base + 1, and each needs at most two entries.

6.6 Placement rules for software
--------------------------------

Software builds the tables under these rules. Every /16 that holds trie
prefixes takes a free way of its bucket, way 0 first. A /16 that finds both
ways taken is written to the TCAM with every longer prefix below it, since
the trie misses for it. The children of a node stand at consecutive
addresses of the next level's bank in the order of their external bits.


7 Register ring
===============

7.1 Frames
----------

The ring carries 32-bit words. A frame is a run of consecutive cycles with
``rg_in_valid`` high, and frames are separated by at least one idle cycle.
The first word of a frame is its header, laid out as shown below.

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[31:28]     opcode       Bit 31 clear: request. Bit 31 set: response
[27:24]     hop count    Nodes still to pass before the addressed one
[23:0]      address      Table address (6.1) or register address (8)
=========== ============ ===================================================

The frames are listed below. The data words follow the header directly.

====== ================ ======================= ==================================================
Opcode Frame            Data words              Response
====== ================ ======================= ==================================================
0x1    ``TABLE_WRITE``  2 root, 1 node, 4 leaf  None
0x2    ``TABLE_READ``   0                       0xA header, then the word as in the write
0x3    ``REG_WRITE``    1                       None
0x4    ``REG_READ``     0                       0xC header, then 1 word
0x5    ``FENCE``        0                       0xD header, when the fence completes (7.5)
====== ================ ======================= ==================================================

The 0xA and 0xC response headers repeat the request's address and carry hop
count 0. The 0xD header has address 0 and hop count 0. The address of a
``FENCE`` is ignored. Opcode 0x6 (``BIST_START``) is used on the slice
configuration bus only and is an unknown opcode on the ring.

7.2 Taking and forwarding
-------------------------

A request whose hop count is zero is taken by this node, and is removed from
the ring. Every other frame is forwarded, a request with its hop count
reduced by one and a response unchanged. After a ring reset the node ignores
words until it has sampled ``rg_in_valid`` low once, so a frame is only ever
recognised from its first word.

While the forwarding FIFO is empty, a word sampled on ``rg_in`` at ring edge r
is driven on ``rg_out`` from edge r + 2. Forwarded frames keep their order and
their words, and frames on ``rg_out`` are always separated by at least one
idle cycle.

7.3 Response insertion
----------------------

The node sends its own responses into the forwarded stream through an 8-word
forwarding FIFO. A response frame starts only when that FIFO is empty and
``rg_out_valid`` was low in the previous cycle, so it never splits a frame.
Forwarded words that arrive while the response is being sent wait in the
FIFO and follow it after an idle cycle. The FIFO never overflows. A proof
on the ring node with every other input free (``make proofs``, SymbiYosys
with ``abc pdr``) finds at most 6 of its 8 words filled, so
``ERROR[4]`` comes from the request crossing alone.

7.4 Bad frames and overflow
---------------------------

A taken frame is discarded, without a response, in the cases below.

=================================================================== ===================
Case                                                                Error bit
=================================================================== ===================
Unknown request opcode (0x0, 0x6, 0x7)                              ``ERROR[2]``
Table address with memory 6 or 7, or a reserved bit set             ``ERROR[2]``
Register address above 0x04, or any of bits [23:8] set              ``ERROR[2]``
More or fewer data words than the opcode and memory require         ``ERROR[2]``
Too little room in the 16-word request crossing for the whole frame ``ERROR[4]``
Table access between a ``BIST`` write and state done (section 9)    ``ERROR[3]``
Frame arrives while either reset holds the crossing (section 10)    none
=================================================================== ===================

Room is checked at the header, for the number of words that the header
requires. A frame with a good header and too little room sets ``ERROR[4]``
alone. A frame that has the room and runs longer than its header requires
sets ``ERROR[2]`` alone, and a bad header sets ``ERROR[2]`` alone whatever
the room.

7.5 Execution
-------------

A taken frame crosses to the core domain whole, through a 16-word FIFO that
publishes a frame only after its last word. Its words leave the FIFO as the
configuration engine takes them, so an access being executed holds no room,
and neither does a ``FENCE`` that waits. The core side executes accesses
one at a time, in ring order. A table access is complete when the slice has
written the word or returned the read data, and the next access starts only
after that.

An access proceeds as follows, where r is the ``ring_clk`` edge that samples
the last word of its frame and w is the number of cycles, 0 to 16, that it
waits for its SRAM (section 11):

#. The frame is committed to the request crossing at ring edge r + 2.
#. The configuration engine takes the header at core edge c, the third
   ``clk`` edge after ring edge r + 2, or the fourth when a synchronizer
   resolves a cycle late. Under the host rules of the integration notes the
   engine is idle by then.
#. The access writes or reads its SRAM or register, and a response is
   committed to the response crossing, at the core edges listed below.
#. The response header is driven on ``rg_out`` from the third ring edge
   after the commit, or the fourth, once the forwarding FIFO is empty and
   ``rg_out_valid`` was low in the previous cycle (section 7.3). The data
   words follow on consecutive edges.

The core edges of each access are listed below.

=================== =================== =========================
Access              Word written/read   Response committed
=================== =================== =========================
Node write          c + 7 + w           none
Root write          c + 9 + w           none
Leaf write          c + 13 + w          none
Node read           c + 5 + w           c + 11 + w
Root read           c + 5 + w           c + 13 + w
Leaf read           c + 5 + w           c + 17 + w
Register write      c + 2               none
Register read                           c + 3
``FENCE``                               c + 3, or L + 3 if later
=================== =================== =========================

For a ``FENCE``, L is the edge at which the last covered result leaves
(see below). A response is committed at the edge listed when the response
crossing has room for it, and otherwise later, once it has room.

A node read on an idle slice therefore has its response header driven from
ring edge r + 6, and from r + 7 when it waits the full 16 cycles, with every
synchronizer on time. The full wait delays any read response by 1 or 2 ring
cycles, and a synchronizer that resolves late by one more.

A walk that reads the word of a table write before the edge that writes it
sees the old word, and one that reads it later sees the new word (section
11). A write
of n data words is certain to be in its SRAM once any later response from
this node has arrived, because accesses complete in ring order. Without such
a response it is certain 2n + 25 core cycles after ring edge r + 2, which is
before ring edge r + 5 for every table write. A lookup accepted after that
sees the new word.

A ``FENCE`` completes when every lookup accepted at or before the edge at
which the core side takes it has left the result port. Lookups accepted
later are not waited for. Because the frame must first cross to the core,
every lookup accepted before the ring edge that samples the last word of the
``FENCE`` frame is covered. Since accesses run in ring order, a ``FENCE``
response also shows that every earlier access to this node has completed.
The fence waits as long as the action stage withholds result credits.


8 Registers
===========

The registers are reached with ``REG_WRITE`` and ``REG_READ`` at the
addresses below. They are in the core domain, reset by the core reset alone.

======= ================= ====== =========== ===========================================
Address Name              Access Reset       Contents
======= ================= ====== =========== ===========================================
0x00    ``HASH_KEY``      RW     0x00000000  Key of the lookup hash (section 5)
0x01    ``BIST``          RW     0x00000000  Write: request BIST. Read: BIST state
0x02    ``BIST_FAIL_LO``  RO     0x00000000  Fail bits of SRAMs 0 to 31
0x03    ``BIST_FAIL_HI``  RO     0x00000000  Fail bits of SRAMs 32 to 48 in [16:0]
0x04    ``ERROR``         RW1C   0x00000000  Sticky error bits
======= ================= ====== =========== ===========================================

A write to ``HASH_KEY`` applies to every lookup accepted at or after the edge
that loads the register, and a lookup accepted earlier keeps the old key to
the end of its walk. The root words hold residues under one key (section
6.2), so a lookup hashed under any other key gets an undefined trie result,
possibly the route of another /16. The key is therefore changed only while
no lookup is presented or in flight, and every root word is then rewritten.
The block has no interlock for this. Any write to ``BIST`` requests BIST, whatever its
data, and is ignored while BIST is draining or running. Writes to
``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` are ignored. Bits not listed read as
zero.

The ``BIST`` register reads back the state in bits [1:0].

===== ============ ===================================================================
Value State        Meaning
===== ============ ===================================================================
0     idle         No BIST since the last core reset
1     draining     Requested. ``lk_ready`` is low and lookups in flight are finishing
2     running      Every march controller is running
3     done         Every controller has finished. Fail bits are final
===== ============ ===================================================================

The ``ERROR`` bits are set by the events below and cleared by writing 1. An
event in the same cycle as the clearing write leaves its bit set. A read
returns the bits set before the edge that executes it, and an event at that
edge shows in the next read.

===== ===================================================================
Bit   Event
===== ===================================================================
0     A key had no TCAM result 8 edges later
1     A TCAM result had no key 8 edges earlier
2     A bad frame was taken (section 7.4)
3     A table access arrived while BIST was draining or running
4     The request crossing had no room for a frame
5     A walk ran past its last level
===== ===================================================================


9 BIST
======

BIST starts with any write to the ``BIST`` register and then proceeds as
follows:

#. The state becomes draining at the edge w that executes the write.
   ``lk_ready`` is sampled low from edge w + 2, and every lookup accepted up
   to edge w + 1 completes normally.
#. When ``lk_ready`` is low, the intake holds no accepted lookup, no slot
   is allocated, the TCAM delay line is empty and no table access is in
   progress, the condition is registered
   at edge d. Edge d is w + 2, or the second edge after the last result of
   those lookups leaves if that is later. The other terms never hold it
   back, because a key leaves the delay line before its result can leave
   and table accesses are discarded from edge w. At edge d + 1 the state
   becomes running and the tag SRAM's controller starts. The slices sample
   the ``BIST_START`` header at edge d + 2 (section 12.1). Every controller
   runs in functional mode at full clock rate.
#. Each controller runs March C- over its SRAM: up(w0), up(r0,w1),
   up(r1,w0), down(r0,w1), down(r1,w0), up(r0), on all-zero and all-one
   words. That is 2,560 cycles for a 256-word SRAM and 1,280 for the tag
   SRAM.
#. When every controller has finished the state becomes done, at edge
   d + 2568, and ``lk_ready`` is sampled high from edge d + 2570 unless a
   condition of section 3.1 holds. The state stays running for at least 16
   edges, so the done bits that an earlier run left in the slices, which
   clear by edge d + 6 (section 12.1), are never taken.

The march leaves every word zero. Every root way is then invalid, so every
lookup misses in the trie until the tables are loaded again. Table accesses
from the ``BIST`` write until the state is done are discarded with
``ERROR[3]``. Register accesses and ``FENCE`` are executed as usual. A
``BIST`` write in state done starts a new run. A core reset returns the state
to idle and clears the fail bits.

Each SRAM has one fail bit, numbered as shown below. Bits 0 to 31 are in
``BIST_FAIL_LO`` and bits 32 to 48 in ``BIST_FAIL_HI``.

========== ==================== ===========================================
Bit        SRAM                 Instance
========== ==================== ===========================================
6s         Root, slice s        ``u_slice_s.u_root_sram``
6s + 1 + b Node bank b, slice s ``u_slice_s.g_node[b].u_node_sram``
6s + 5     Leaf, slice s        ``u_slice_s.u_leaf_sram``
48         Tag SRAM             ``u_tag_sram``
========== ==================== ===========================================


10 Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronized into its own domain and into the other. No flop has an
asynchronous reset. The SRAM contents are kept through either reset. Each
reset must stay low for longer than one period of its own clock (integration
notes, section 3), and the outcomes below assume it.

10.1 Core reset alone
---------------------

A core reset ends every lookup in flight without a result and returns every
credit and every register to its reset value. The action stage is reset by
the same ``rst_n`` (integration notes, section 3). Edge F is the first
``clk`` edge at which ``rst_n`` is sampled low, and edge h the first at which
it is sampled high again (h = F + 1 for a pulse of one cycle). The internal
reset is stretched for 16 cycles after its synchronizer sees ``rst_n``
high, so every register is reset at each edge up to h + 18. The port
behaviour is listed below.

==================== ==========================================================================
Edges                Behaviour
==================== ==========================================================================
F to F + 3           ``rs_valid``, ``lk_ready`` and ``tc_key_valid`` may still be sampled
                     high. Lookups accepted here may be lost, and one that returns carries
                     its correct result. Results presented here are ignored by the action
                     stage
F to h + 18          ``rs_credit`` and ``tc_result_valid`` have no effect
F + 4 to h + 19      ``rs_valid``, ``lk_ready`` and ``tc_key_valid`` are sampled low, since
                     their registers are loaded low from edge F + 3
h + 19               First edge at which ``rs_credit`` is counted
h + 20               ``lk_ready`` is sampled high, unless a condition of section 3.1 holds
==================== ==========================================================================

Every other lookup whose result has not left before edge F is ended without
a result. A TCAM result due for a key sampled before the reset arrives by
edge F + 11 and is ignored, because the block stays in reset until at least
edge F + 19.

On the ring side, the request and response crossings are emptied and held
until both domains have seen the reset. A frame addressed to this node whose
header is sampled after ``rst_n`` falls and less than 15 ring cycles after
it rises may be discarded without error, and every later frame is taken. The
15 ring cycles are the worst case counted from the RTL's handshake, with a
pulse of one cycle, a five-word response on ``rg_out`` when the ring half
sees the hold request and every synchronizer resolving a cycle late. A
longer reset gives a shorter window.

Frames still in the request crossing are lost, and an access that the core
side has begun (a ``FENCE`` included) is abandoned without a response. A
table write so abandoned may or may not have been written. A response still
in the response crossing is sent whole if the ring half starts it before it
takes the hold, and is otherwise lost. A response frame whose header has left on
``rg_out`` is sent whole, because the ring half takes the hold only between
response frames and each half of a crossing is emptied only while the other
half is held. No frame leaves ``rg_out`` that the core did not commit.
Forwarding of frames to other nodes continues throughout.

10.2 Ring reset alone
---------------------

A ring reset leaves lookups, registers and tables untouched. Ring edge 0 is
the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled low. The ring
node is in reset from edge 3, where ``rg_out_valid`` is loaded low, so a
frame being forwarded, or a response being sent, is cut short. Frames
arriving during the reset are lost. A bad frame or overflow that the node
detects from edge 0 on may set no ``ERROR`` bit, because the core side
ignores the ring's error events while the crossings are held. After it the node ignores words
until it samples an idle cycle, so the rest of a frame that was cut is never
taken as a header.

The crossings are emptied as in section 10.1. A frame addressed to this node
whose header is sampled less than 10 ring cycles after ``ring_rst_n`` rises
may be discarded without error, and every later frame is taken. The 10 ring
cycles are the RTL's worst case, with every synchronizer resolving a cycle
late. An access whose words have all been read from the request crossing
is completed, but its response is dropped. A ``FENCE`` that waits for its
lookups is abandoned without a response, so frames taken after the window
execute with the timing of section 7.5. An access that is still reading
its data words when the core side sees the reset (at most 4 core cycles
after it takes the header) is abandoned and writes nothing. A frame still in
the request crossing is lost.

10.3 Both resets and the first accesses
---------------------------------------

The two resets may be asserted and released in any order and may overlap.
Each then has its own effect as in sections 10.1 and 10.2, and when both
are asserted together the block restarts as after power-up, with the SRAM
contents kept. On the ring side the node is in reset, so a response frame
on ``rg_out`` is cut short as well. A frame addressed to this node is
certain to be taken only when its header is sampled at least 15 ring cycles
after ``rst_n`` rises and at least 10 ring cycles after ``ring_rst_n``
rises.

The first accesses after each reset are listed below.

======================== ===================================== =====================================
Access                   After the core reset                  After the ring reset
======================== ===================================== =====================================
Lookup presented in the  Accepted at edge h + 20 at the        Accepted as usual
first cycle after it     earliest, when ``lk_ready`` is
                         sampled high
Credit on ``rs_credit``  Counted from edge h + 19              Counted as usual
TCAM result              Ignored up to edge h + 18             Paired as usual
Frame for this node      May be discarded when its header is   May be discarded when its header is
                         sampled less than 15 ring cycles      sampled less than 10 ring cycles
                         after ``rst_n`` rises                 after ``ring_rst_n`` rises
Frame for another node   Forwarded as usual                    Forwarded when its first word is
                                                               sampled at least 7 ring cycles after
                                                               ``ring_rst_n`` rises
======================== ===================================== =====================================


11 Shared resources and order
=============================

The table below gives the outcome wherever two requests can meet on one
address or resource.

============================================ ==========================================================================
Requests                                     Outcome
============================================ ==========================================================================
Table write and walk on one SRAM word        The word (both ways of a root word, all three entries of a leaf word) is
                                             replaced whole in one cycle, so the walk reads either the old or the new
                                             word, whichever its read cycle follows. Neither side stalls beyond the
                                             arbitration below. Separate words of one walk may fall on either side of
                                             separate writes
Software changing a trie                     A node or bucket must be written before the word that points to it. After
                                             unlinking a node or bucket, software must complete a ``FENCE`` before
                                             rewriting the freed word, because a walk may still hold a pointer to it
Table access and walks on one SRAM           The access takes the SRAM in the first cycle in which no walk requests it.
                                             After 16 waiting cycles it takes the SRAM in the next cycle, ahead of the
                                             walks, which request again in the following cycle
Table read of a word under a write           Accesses run one at a time in ring order, so a read returns every earlier
                                             write to its word. A read returns the word as it is in its read cycle
Tag SRAM write and read                      One write (TCAM pairing) and one read (merge) per cycle. A slot is read
                                             at least 2 cycles after it is written, because its result waits for the
                                             slot's flag, which is set with the write. A slot is freed in the cycle
                                             after its result leaves and is written again at least 10 cycles after it
                                             is reallocated
Lookups to one slice                         The spine sends a request only with a dispatch credit (4 per slice), so
                                             the slice input queue never overflows
Finished walks in one slice                  The slice sends a result only with a result credit (4 per slice), oldest
                                             walk first
Results of several slices                    One result is picked per cycle among the queue heads whose slot flag is
                                             set, the earliest arrival at the spine first, and of two that arrived in
                                             the same cycle the lower-numbered slice. The order at the result port is
                                             free and results are matched by tag
Result port                                  No result without a credit, so at most 16 are outstanding
Credit returned in the cycle of a spend      Both take effect at the same edge, so the count is unchanged. This holds
                                             for ``rs_credit`` beside ``rs_valid`` and for the dispatch and result
                                             credits of every slice. A returned credit can be spent from the second
                                             edge after the edge that samples it (section 13)
BIST request and lookups                     Lookups accepted before ``lk_ready`` falls complete before the march
                                             starts (section 9). None is accepted until the state is done. The drain
                                             lasts as long as the action stage withholds result credits
BIST and the tag SRAM                        The march starts only when the TCAM delay line is empty and no slot is
                                             allocated, so no pairing write or merge read meets it
Core reset during BIST                       Every march stops, the state returns to idle and the fail bits clear. The
                                             SRAMs hold a part of the march's pattern, so BIST must be run again
Ring reset during BIST                       BIST carries on. The ``BIST`` register reads as usual afterwards
BIST and table accesses                      Discarded with ``ERROR[3]``, a read without a response, from the ``BIST``
                                             write until the state is done. An access taken before the ``BIST`` write
                                             has completed before it, because accesses run one at a time
BIST and register accesses or ``FENCE``      Executed as usual. A ``FENCE`` while draining waits for the same lookups
                                             as the drain, and one while running completes at once
BIST and frames for other nodes              Forwarded as usual
BIST and TCAM results                        A result while running has no key, so it is dropped with ``ERROR[1]`` and
                                             never reaches the tag SRAM
``BIST`` write while draining or running     Ignored
``HASH_KEY`` write and lookups               A lookup accepted at or after the edge that loads the register uses the
                                             new key, and an earlier one the old key. Relative to the ring frame the
                                             order is free. A lookup hashed under a key other than that of the root
                                             words gets an undefined trie result (section 8)
Other register writes and lookups            No effect on lookups. Writes to ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` are
                                             ignored
Error event and ``ERROR`` clear              The event wins
Error event and ``ERROR`` read               The read shows events set before the edge that executes it. An event at
                                             that edge shows in the next read
``FENCE`` and results in flight              The fence covers every lookup accepted at or before the edge at which the
                                             core side takes it (section 7.5). Its response is committed only after the
                                             last covered result has left the port. Results of later lookups may leave
                                             before or after the response
``FENCE`` and a reset                        Either reset, core or ring, abandons the fence, and no response is sent
Core reset and traffic in flight             Lookups and results in flight are ended, TCAM results and credits are
                                             ignored, the crossings are emptied and an access begun is abandoned
                                             (section 10.1)
Ring reset and traffic in flight             Lookups, registers and tables are untouched. Frames and responses in the
                                             crossings are lost, an access whose words have all been read completes
                                             without a response, and a waiting ``FENCE`` is abandoned (section 10.2)
Core reset and ring reset                    Free order and overlap. Each has its own effect, and frames for this node
                                             are taken once both windows have passed (section 10.3)
Response insertion and forwarded frames      As in section 7.3. A response never splits a forwarded frame
Responses and a full response crossing       The core side waits for room for the whole response frame, and the next
                                             access waits with it
Frames and a full request crossing           The frame is discarded with ``ERROR[4]``
============================================ ==========================================================================


12 Slice ports
==============

12.1 Port list
--------------

Each ``lpm_slice`` partition has the ports below. All are synchronous to
``clk``. Every input except ``clk`` and ``scan_en`` is registered inside the
slice before use, and every output comes from a register. The valid bits,
``res_credit`` and ``rst_n`` are registered on the ungated clock.
``disp_data`` and ``cfg_data`` are registered behind clock gates that their
valid bits (``disp_valid``, ``cfg_valid``) enable in the cycle in which they
arrive, so a sleeping slice loses nothing. The slice registers ``rst_n`` and
holds its input registers in reset at the first edge at which ``rst_n`` is
sampled high, so inputs are taken from the second such edge.

================== === ===== =====================================================================
Port               Dir Bits  Function
================== === ===== =====================================================================
``clk``            in  1     Core clock
``rst_n``          in  1     Core reset from the spine, already synchronized, active low
``scan_en``        in  1     Scan shift enable
``scan_in``        in  10    Scan chain inputs
``scan_out``       out 10    Scan chain outputs
``disp_valid``     in  1     Lookup request valid
``disp_data``      in  52    Lookup request (section 12.2)
``disp_credit``    out 1     One pulse for each input queue entry freed
``res_valid``      out 1     Result valid
``res_data``       out 35    Result (section 12.2)
``res_credit``     in  1     One pulse for each spine result queue entry freed
``cfg_valid``      in  1     Configuration bus valid, one for each slice
``cfg_data``       in  32    Configuration bus word, shared by all slices
``cfg_done``       out 1     One pulse when a table write has been written
``rsp_valid``      out 1     Table read data valid
``rsp_data``       out 32    Table read data word
``bist_done``      out 1     Every march controller of the slice has finished
``bist_fail``      out 6     Fail bit of each SRAM, indexed by memory number
================== === ===== =====================================================================

The slice starts with 4 result credits and the spine with 4 dispatch credits
for each slice. ``bist_done`` and ``bist_fail`` are static status bits, held
until the next ``BIST_START`` or reset. Counted from the edge that samples
the ``BIST_START`` header, both are sampled low at the fourth edge, and
``bist_done`` is sampled high from edge 2,565.

12.2 Request and result words
-----------------------------

The request word ``disp_data`` carries the fields below.

=========== ============= ======================================================
Bits        Field         Meaning
=========== ============= ======================================================
[51:45]     slot          Lookup slot at the top
[44:24]     residue       Hash residue
[23:16]     bucket        Root bucket
[15:0]      dst[15:0]     Key bits below the /16
=========== ============= ======================================================

The result word ``res_data`` carries the fields below.

=========== ============= ======================================================
Bits        Field         Meaning
=========== ============= ======================================================
[34:28]     slot          Lookup slot, as dispatched
[27]        depth_error   The walk ran past its last level
[26]        hit           The trie found a prefix
[25:20]     length        Total prefix length, 16 to 32, or 0 on a miss
[19:0]      next_hop      Next hop, or 0 on a miss
=========== ============= ======================================================

12.3 Configuration bus
----------------------

The spine sends one access at a time to one slice, as a burst of consecutive
``cfg_valid`` cycles: a header in the ring header format (hop count and slice
bits ignored), then the data words of a write. The slice answers a
``TABLE_WRITE`` (0x1) with one ``cfg_done`` pulse in the cycle after its SRAM
write, and a ``TABLE_READ`` (0x2) with 1, 2 or 4 ``rsp_valid`` cycles
carrying data word 0 first. ``cfg_done`` is sampled high 3 edges after the
edge that samples the last data word of a write. The first ``rsp_valid`` is
sampled 5 edges after the edge that samples the header of a read, and the
other words follow on consecutive edges. Both are later by the cycles that
the access waits for its SRAM, up to 16 (specification, section 5.5).
``BIST_START`` (0x6) is a header sent to all slices in the same cycle, and
starts every march controller of the slice.


13 Credit loops
===============

Each credit loop below is given in cycles from the register that spends a
credit, around the loop, to the first edge at which the returned credit can
be spent again. Registers are named by their instance path in the RTL, with
s for the slice number. No loop contains a register that depends on the
slice's distance, so each holds for every slice.

13.1 Dispatch credits
---------------------

The spine spends a dispatch credit when it loads the dispatch register next
to the slice. The loop is listed below.

==== ================================================== =====================================
Edge Register                                           Step
==== ================================================== =====================================
T    ``g_request[s].u_queue.credits``,                  Credit spent, request sent
     ``g_port[s].u_port.disp_valid``
T+1  ``u_slice_s.u_input_queue.arrival_valid``          Slice input register
T+2  ``u_slice_s.u_input_queue.count``                  Entry written in the input queue
T+3  ``u_slice_s.u_input_queue.credit``                 Entry given to a context, credit sent
T+4  ``g_port[s].u_port.credit_return``                 Spine register next to the slice
T+5  ``g_request[s].u_queue.credits``,                  Credit counted
     ``g_request[s].u_queue.dispatch_valid``
T+6  ``g_port[s].u_port.disp_valid``                    Returned credit spent
==== ================================================== =====================================

The loop is 6 cycles when a context is free, so 4 credits carry up to 4/6 of
a request per cycle into a slice, above the slice's limit of 1/2.

13.2 Result credits
-------------------

The slice spends a result credit when it loads its result register. The loop
is listed below.

==== ================================================== =====================================
Edge Register                                           Step
==== ================================================== =====================================
R    ``u_slice_s.u_result_port.credits``,               Credit spent, result sent
     ``u_slice_s.u_result_port.res_valid``
R+1  ``g_port[s].u_port.result_valid``                  Spine register next to the slice
R+2  ``g_result[s].u_queue.count``                      Entry written in the result queue
R+3  ``g_result[s].u_queue.res_credit``                 Entry picked, credit sent
R+4  ``u_slice_s.u_result_port.credit_return``          Slice input register
R+5  ``u_slice_s.u_result_port.credits``                Credit counted
R+6  ``u_slice_s.u_result_port.res_valid``              Returned credit spent
==== ================================================== =====================================

The loop is 6 cycles when the entry is picked at once, so 4 credits carry up
to 4/6 of a result per cycle from a slice, above its limit of 1/2.

13.3 Result port credits
------------------------

The block spends a result port credit when it picks a result. The loop is
listed below, where a is the number of edges from the action stage sampling
a result to the block sampling the credit that the action stage returns for
it.

======= ============================================= =====================================
Edge    Register                                      Step
======= ============================================= =====================================
P       ``u_result_path.credits``,                    Credit spent, result picked
        ``u_result_path.stage2_valid``
P+1     ``u_result_path.stage3_valid``                Tag SRAM read
P+2     ``u_result_path.stage4_valid``                Tag SRAM word registered
P+3     ``u_result_path.rs_valid``                    Result on the port
P+4     action stage                                  Result sampled
P+4+a   ``u_result_path.credit_in``                   Credit sampled
P+5+a   ``u_result_path.credits``,                    Credit counted
        ``u_result_path.credits_left``
P+6+a   ``u_result_path.stage2_valid``                Returned credit spent
======= ============================================= =====================================

The loop is 6 + a cycles. With 16 credits the port sustains one result per
cycle while a is at most 10.

13.4 Lookup ready
-----------------

``u_intake.lk_ready`` is loaded one edge before the parser samples it, from
``u_slot_pool.room`` and ``g_request[s].u_queue.safe``. By then up to two
lookups may be past the port that the counts do not show yet (one in
``u_intake.input_data`` and one being accepted), so each condition of section
3.1 allows for three lookups. The slot room is counted for each half
(``u_slot_pool.g_half[h].count``), with each of the three lookups assigned
to the half whose turn it will be.

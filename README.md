# Pangolin-LPM

Pangolin-LPM is the hash-trie longest-prefix-match engine of a network
search processor, in ASAP7 at 1.125 GHz (889 ps, SS 0.63 V 100 C). A lookup
(16-bit VRF, 32-bit IPv4 destination, 16-bit tag) enters on the west edge,
is hashed to one of eight slices and one root bucket, walks a stride-3
tree-bitmap trie in that slice, and leaves on the east edge merged with the
result of a neighbouring TCAM. Tables are loaded over a register ring. The
block is built as eight hardened slice partitions (`lpm_slice`, 24 walk
contexts and six SRAMs each) in two rows, with the top logic (`pangolin_lpm`)
and the tag SRAM in a spine between them: 49 SRAMs in all.

![Routed block, top run 35 with slice run 33, the last signed-off top: slices, tag SRAM, spine cells by unit and the M7 pin nets](runs/pangolin_lpm_routed.png)

The block is **not** signed off. On the current RTL (commit 1bbe381) the
slice signs off on the database of slice run 36. The top, top run 43
(flow of commit 8708f64), meets setup, hold, its clock window, routing,
DRC and LVS, and neither level's GDS has an M3 spacing fault at any edge
length (`make m3-spacing`); with its record figures renewed from it, the
top's sign-off run ends SIGNOFF PASS. Flat timing and the power ratios,
which `make signoff` also judges, miss (target table below,
`signoff/pending`, record 25). The last commit whose `make signoff` passed
at both levels is e97ac9b (slice run 33 and top run 35, run record 20).
`make signoff` was not run end to end for slice run 36 and top run 43:
its steps were run by hand, some in copies of the work folder (record
25). The hand-off views build and read back for runs 33 and 35 (`make
handoff`, record 20) and were not rebuilt. CI runs the early checks from
the slice's global placement (`.ci/run`, `make -j 6 check`).

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Slice run 36 and top run 43
are those of record 25 (slice RTL of commit b3ff1a7, unchanged since; top
RTL of commit 1bbe381; flow of commit 8708f64). Figures that rest on
typical-only SRAM views or on a slice Liberty view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1,000 lookups per 1,000 cycles | 1,001 | bench `test=workload`, sign-off `goals` of top run 43 (RTL 1bbe381) |
| Lookup latency without contention | 36 cycles | 30 | bench `test=idle`, RTL |
| One slice at full depth | CONTEXTS/26, at most 1/2 | 0.501 | bench `test=one_slice`, RTL |
| Setup and hold, slice, both modes, SS and FF with OCV | met | met: setup +5.7 ps at SS, hold +6.3 ps at FF; port registers within 31.6 ps of the mean; SIGNOFF PASS, 29 checks | slice run 36, record 25 |
| Setup and hold, top | met | met: setup +6.8 ps at SS, hold +5.9 ps at FF; every port register within its window; SIGNOFF PASS, 30 checks | top run 43, record 25 |
| Clock pin slew, top, typical corner | 60 ps | 58.7 ps (sign-off `clocks`, passes) | top run 43, record 25 |
| Flat timing across the hierarchy | met | **missed**: hold -12.3 ps at SS and -3.3 ps at FF in `func` and `shift` (slice result port registers to the spine's port registers), and one tree buffer's output net without parasitics; setup met (+5.7 ps, +19.5 ps across the boundary) | `make flat-timing` on top run 43 and slice run 36, record 25 |
| SLVT share | 25% of instances a level | slice 19.42% of 22,284 logic cells; top 0% of 31,807 (LVT and RVT only) | `make slvt-check` on slice run 36 and top run 43 |
| Flops behind clock gates | 95% | slice 99.81% (3,584 of 3,591); top 95.40% (5,724 of 6,000) | `make gating-check` on slice run 36 and top run 43 |
| No SRAM enabled without a read or write | every cycle | wrapper assertions (enable equals read or write, macro clock only in access cycles) hold in all 12 bench runs | bench, RTL |
| Idle standard-cell power | 15% of full load | 23.3%, missed (each level's power: specification, section 8.6) | `make power-final` on slice run 36 and top run 43, record 25 |
| Quarter-load standard-cell power | 40% of full load | 51.0%, missed | the same netlists, record 25 |
| Static IR drop at 1.25 times full load | 3% per rail | 1.165% VDD, 2.180% VSS summed over both levels (each level: specification, section 8.6; maps in `runs/`) | `make ir-maps` on top run 43 and slice run 36, record 25 |
| BIST on every SRAM, final netlist | passes | sign-off `gatesim`: every run, `bist` among them, passes on the synthesized and final netlists (24 of 24 at each level) | slice run 36 and top run 43, sign-off, record 25 |
| Scan shift through every chain, final netlist | passes | slice: 10 chains of 359 to 360 flops; block: 96 chains of 317 to 389 flops, 27,288 bits compared, none wrong | `make scan-sim` on slice run 36 and top run 43 |
| No control output unknown after reset (Icarus) | passes | passes at both levels | `make reset-sim`, slice run 36 and top run 43 |
| Outline at RTL freeze | slice 12,662 um2, top 127,400 um2 | 12,661.3 um2 and 127,399.6 um2 (sign-off `goals`) | slice run 36, top run 43 |
| M3 spacing by edge length (ASAP7 design rule manual, section 3.12), whole GDS | the manual's spacing | no marker of any M3 spacing rule in either level's GDS (the top's holds the slices') | `make m3-spacing` on slice run 36 and top run 43, record 25 |
| Slice size | about 24,000 placed instances | 20,482 synthesized cells; 22,284 logic cells placed | slice run 36 |
| Top size | about 12,000 instances (24,000 planned, specification section 8.2) | 25,361 synthesized cells (RTL 1bbe381); 31,807 cells placed and routed | top run 43, sign-off `size` and its `placed_cells` figure |

The bench runs twelve tests on the RTL. In the CI run of commit 224bbd8,
the bench, coverage and mutant checks passed at both levels; the whole
sign-off runs of slice run 30 and top run 27 give coverage of the top and
the slice and their mutant catches in record 14.

## RTL freeze

The RTL is frozen from commit 925163f on, with the outlines of the
specification (section 8.3): slice 117.234 x 108.000 um (12,661.3 um2),
top 498.258 x 255.690 um (127,399.6 um2). Later RTL changes need a reason
from a report, a review or a failing test, and CI runs coverage. Seven
changes since. Two are in assertions: commit a91f270 arms the assertions
after eight reset cycles (record 09), and commit a50d404 makes the SRAM
and register-file wrappers' assertions wait for the controller's reset,
because a random start in the sign-off's `gatesim` raised read and write
together before it (record 10). Two functional changes followed in record
14: commit 3deea45 opens the intake's data gate on `lk_ready` instead of
`lk_valid`, because that enable missed setup by 47.1 ps in top run 24, and
commit 9d84b1e resets the ring node's input valid register high, because
the `ring_reset` run found the tail of a cut frame forwarded as a new
frame. Commit 1dfec5d lets `lk_valid` select the intake's data at the
register's input, because the power breakdown of record 21 found the hash
and the request queues' inputs switching at idle with random `lk_data`.
Commit 7c1c314 mends three faults found at the top's ports and in review
of the crossings (record 22): the slot pool's fence snapshot, the
configuration engine's fence wait at a ring reset, and the crossing
FIFOs' commit pointer, which now crosses as a Gray count of frames.
Commit 1704d99 adds the crossings' Gray step assertions.

## Known weaknesses

* The clock trees are still built by the tree builder, which pads every
  branch to its latest one with BUFx12 delay buffers that switch in every
  cycle. Record 21 took the slowest branches away in the slice (SRAM gates
  sized before the tree, one buffer for the free loads): its mean
  insertion delay fell from 443 to 337 ps and its delay buffers from 73 to
  30. The top still pads its registers to the slices' pins plus their
  tree path (233 delay buffers, register mean 755 ps at the tree stage of
  top run 36), and its own leaf trees reach the ends of the spine at 268
  to 685 ps. A trunk of the top's own for the slice pins was tried at the
  tree stage and not taken (record 21).
* The spine is placed without fences. Fenced by data flow (trial 25f), it
  met setup with ideal clocks, but after the tree the result queues' ready
  bits missed by 79.3 ps and hold repair ran out of buffers. Five paths
  within 8 ps at placement (the flag-set bus, the tag SRAM write data, a
  slice's result-valid gate enable, the configuration engine's slice word
  and the result age stamp) would need pipelining first (record 14).
* The north and south pin nets route clean only after a post-route patch.
  The router runs 57 of the 341 edge pin nets one M7 track beside their
  pin, on the track that the pin cell's via stack reaches, and joins the
  pin by an M6 jog over a slice. The ECO step `eco_pin_tracks.tcl` moves
  each such pin one track onto its wire and removes the jog (record 17).
  The cause, the stack's track at the pin cell, is not removed in
  placement.
* The last misses of the top are mended by threshold swaps on clock
  buffers, clock gates and launching flops in the ECO stage
  (`eco_last_swaps.tcl`, record 18), and late port register groups are
  moved up the tree at the tree stage (`pull_late_port_clocks`, record
  24), not at their cause in the tree builder.
* The global router binds only non-leaf clock nets to the clock layers
  (M4 and up). The top's global route stage therefore moves every clock
  net's long M2 and M3 guides two layers up before the detailed route
  (record 22), which the slice's flow does not do. The ECO's clock net
  step stays for nets that still end low; it lifted none in top run 43.
* The kit's DRC deck drops every M3 spacing marker that touches an edge of
  36 nm or less, so sign-off's `drc` check does not see gaps at line ends
  or at the grid's pad ends, and it reads only some windows of the die.
  `make m3-spacing` measures the manual's M3 spacing rules by edge length
  over the whole GDS of both levels. The deck's M1 and M2 spacing rules
  have the same pattern, and the technology file gives M2 the same
  end-of-line rule as M3; the project measures neither layer and adds no
  M2 rule to the router.
* The router meets the manual's M3 short-edge spacing only through an
  added end-of-line rule (`m3_short_edges.tcl`), and the grid's via stack
  pads still block the first M2 track beside each rail under a strap. The
  top keeps every cell out from under its M7 straps (`strap_keepout.tcl`,
  14.5% of its rows' area on top run 41's floorplan) through placement
  and the tree stage; the ECO stage's hold buffers, placed after the
  blockages are released for the fillers, may stand under a strap. The
  hold buffer step mends the hold misses that the new placement left
  (top run 42), not their cause, which was not traced. The slice's M5
  straps (0.696 um every 2.16
  um) cover 32% of its rows, so its ECO stage instead moves each cell
  whose M2 pins under a pad left the router a marker against the supply
  (`eco_pad_access.tcl`).
* `pin_guides.tcl` (straight guides for the edge pin nets) and M8 in the
  global router's range are workarounds whose cause was not found.
* An ECO route on the routed top now routes only the nets that it changed
  (`eco_guides.tcl`, record 19), with the other nets held as fixed shapes
  and its neighbours' own wires put back. The router's checker reports
  696 markers of its own on the neighbours of the one rerouted net, which
  sign-off's `routing` check does not report; they were not compared
  marker by marker. The ECO stage's hold buffer step routes so, for the
  router's first two passes only: with a third, its trials on top runs 35
  and 41 stopped on a pin without access point (DRT-1231) of a
  neighbouring net that the step did not change, and the cause was not
  found (records 20 and 25).
* The power ratios miss their limits (target table above). At idle the
  top's clock tree draws most of the power,
  in delay buffers that pad the top's registers to the slices and in the
  leaf buffers of its free registers. Smaller tree cells cut the slices'
  idle power by half at the tree stage but added insertion delay and hold
  buffers, and were not taken (record 21).
* Hold on the ring domain's scan enables is not timed in the shift mode
  (the core domain's is, and is met in top run 28).
* The reset handshake's formal proof checks safety only. That every
  handshake ends is shown by `make reset-windows` over a set of reset
  lengths, release orders and clock phases, not proved. No bench run
  sends a frame at the edge of a discard window, and the `ring_reset` run
  sends register writes 7 ring cycles after a ring reset, inside the
  10-cycle window of the interface document, relying on the RTL to take
  them (record 23).
* The ring half's round flag (`ring_round_done` in `lpm_reset_ctrl.sv`)
  has no reset. At power-up the ring half is released correctly only
  because the core's hold request, raised by `rst_n`, reaches the ring
  before `ring_rst_n` ends; a power-up with `ring_rst_n` released within
  about three ring cycles of the start was not simulated (record 23).
* No bench run resets the core while a `FENCE` waits. The `ring` run
  checks the fence against the earlier of its two possible take edges,
  since the bench cannot see which one the core used.
* The crossing FIFOs' Gray checks are RTL assertions, because sign-off's
  design check allows no bind from the bench. They run in every bench run
  on the RTL and in none on the netlists.
* The bench keeps `rg_out_data` in 2-state variables, so in gate
  simulation an unknown bit on the ring output reads as 0, a BIST fail bit
  included.
* The ring node's rollback for a full forwarding FIFO is dead logic:
  `make proofs` shows that the FIFO never fills (`formal/README.rst`).
* The table port's command register reset mutant is proved unobservable
  only with the slice's gate enable `active` left out of the comparison;
  the mutant raises that enable for one more cycle after each slice reset,
  and whether that clock edge changes another unit of slice 0 is not
  proved (`formal/README.rst`, section 3).
* RTL changes in assertions alone change the synthesized netlists through
  the mapper (record 10).
* The integration notes still give some figures from top run 24 and slice
  run 29, each named with its run.
* Flat timing missed by 47.9 ps at SS from the configuration engine's data
  register to the far slices' command registers in top run 27. In top run
  28 that path was not among the five worst reported (all `scan_in` paths
  in the functional mode), so its slack there is not known. Registering the
  configuration bus beside each slice column (design review, row 21) was
  tried in a separate work tree (record 15, section 4) and is not in the
  design.
* The intake's data gate opens in every ready cycle (record 14). Since
  commit 1dfec5d `lk_valid` selects the register's data, so the hash and
  the request queues' inputs hold at idle, but the gate and the 64 flops'
  clock pins still switch in every idle cycle (record 21).
* Top run 29's tree stage inserted 4,214 hold buffers, against 2,887 in
  top run 28, after its new port register alignment; the cause was not
  measured (record 16).
* The port register alignment and the leaf split of record 16 patch the
  top's clock tree after it is built. The top's tree is not designed from
  the data flow.
* Since commit 1dfec5d `lk_valid` selects the intake's 64 data bits at
  their registers. With 400 ps of input delay and none at the minimum, the
  path from `lk_valid` leaves little room between setup at SS and hold at
  FF. The tree stage's hold repair of top run 41 ends at +1.3 ps on
  `u_intake.input_data[48]` at its estimate, short of its 15 ps margin
  (RSZ-0064, record 25).
* ECO routes on the routed top stopped on DRT-1231 at a pin of a
  neighbouring net, in the hold buffer stage's trial on top run 35 and in
  the clock net step of top run 36, in the supply spacing step of top run
  40 (record 24), and in the hold buffer trial on top run 41 (record 25).
  The cause was not found, so the hold buffer step stops after two passes
  and the top's flow has no supply spacing step after routing.
* `pull_late_port_clocks` can leave a tree buffer without loads: in top
  run 41 it moved both loads of `clkbuf_0_u_tcam_pair.result_data_clk` up
  the tree, and the buffer's output net has no wire, so flat timing fails
  on one net without parasitics (record 25).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lpm_pkg.sv`, `common/` (SRAM, clock-gate and synchronizer wrappers, March C- controller, frame FIFO), `slice/`, `top/` |
| `models/` | Simulation models of the four SRAM macros |
| `tb/`, `tests/cases/` | Reference model, self-checking testbench and its table cases |
| `constraints/` | SDC of both levels, functional and scan-shift modes |
| `flow/` | ORFS configurations and Tcl hooks (`lpm_slice/`, `pangolin_lpm/`, shared `scripts/`), and the project's own checks: `sim/` (scan shift, four-state reset), `flat/` (flat timing), `targets/` (SLVT, gating), `power/` (power ratios), `ir/` (IR maps at 1.25 times full load) |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, design descriptions, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, layout pictures |

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level; only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3 with docutils.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command, run by `.ci/run`: lock, design and bench at both levels, mutants, the slice flow through global placement with its constraint, macro, supply, floorplan and scan checks, the early constraint checks of both levels, and the M3 spacing check on its bad and clean test layouts (`make m3-spacing-selftest`) |
| `make slice-place`, `make top-place` | Each level through detailed placement |
| `make top-ir-grid` | Grid-only static IR of the placed top with the SRAM estimates |
| `make power-estimate` | Idle and quarter-load power against full load on the synthesized netlists |
| `make slice-final`, `make top-final` | Each level to GDS, with the ECO stage on the routed database |
| `make slice-abstract` | The slice's LEF and one Liberty view a corner, for the top |
| `make scan-sim reset-sim flat-timing slvt-check gating-check power-final ir-maps m3-spacing` | The project's own checks on the final databases, netlists and GDS |
| `make proofs` | Formal proofs (SymbiYosys, `abc pdr`) that the ring node's forwarding FIFO never overflows and that the two surviving table port mutants change no output, each with a control that must fail; about two minutes, outside CI |
| `make signoff` | Both levels from the checkout to GDS, the sign-off command at each level and the project's own checks; hours, outside CI |
| `make power-breakdown` | Standard-cell power of each final-netlist run by cell class |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels with a manifest, read back in OpenROAD |
| `make pictures` | The layout pictures in `runs/` from the runs of record |

Open sign-off items stand in `signoff/pending`, each with its figure and
reason. The testbench has no pending file; its known gaps are listed
under Known weaknesses.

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

![Routed block, top run 35 with slice run 33: slices, tag SRAM, spine cells by unit and the M7 pin nets](runs/pangolin_lpm_routed.png)

The block is **not** signed off. The last commit whose `make signoff`
passed at both levels is e97ac9b (slice run 33 and top run 35, run record
20: **SIGNOFF PASS** at both levels, flat timing, scan shift, four-state
reset, SLVT, gating and IR checks passed; the power ratios missed, idle
31.0% and quarter load 58.5% of full load against 15% and 40%). Since
then the clock trees were rearranged to cut the tree builder's padding,
and the intake's data holds while no lookup arrives (run record 21).
`make signoff` on a clean clone of the new flow (commit 1dfec5d, resumed
at the top's ECO stage on commit 2937caa) built slice run 34, which passes
sign-off with a mean clock insertion delay of 337 ps instead of 443 ps.
Top run 36 stopped in its ECO stage: the clock net step's route stopped on
a pin without access point (DRT-1231) of a neighbouring flop, and before
that step 4 leaf clock pins exceed the 60 ps slew limit at TT (89.4 ps
worst), so the top has no final database on the new flow. On slice run
34 with top run 36 as it stood before that step, the power ratios are
22.9% idle and 50.9% quarter load, still missed. Those misses stand in
`signoff/pending`. The hand-off views of both levels build and
read back for runs 33 and 35 (`make handoff`, record 20). CI runs the
early checks from the slice's global placement (`.ci/run`, `make -j 6
check`); a clean clone of commit 9267380 passed it with an empty HOME, with
nothing else running, in 547 s (record 21).

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Slice run 33 and top run 35
are `make signoff` from a clean clone of commit e97ac9b (RTL of commit
48dd202, record 20), the last runs that passed at both levels. Slice run 34
is `make signoff` from a clean clone of commit 1dfec5d (record 21), whose
top run 36 has no final database. Figures that rest on typical-only SRAM
views or on a slice Liberty view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1,000 lookups per 1,000 cycles | 1,001 | bench `test=workload`, sign-off `goals` of top run 35 (RTL 48dd202) |
| Lookup latency without contention | 36 cycles | 30 | bench `test=idle`, RTL |
| One slice at full depth | CONTEXTS/26, at most 1/2 | 0.501 | bench `test=one_slice`, RTL |
| Setup and hold, slice, both modes, SS and FF with OCV | met | met: setup +5.4 ps at SS, hold +6.5 ps at FF; port registers within 32.0 ps of the mean; SIGNOFF PASS, 28 checks (the run repeated once its power figure was renewed in `runs/signoff.csv`) | slice run 34, `make signoff` of commit 1dfec5d, record 21 |
| Setup and hold, top | met | met: setup +3.2 ps at SS, hold +3.7 ps at FF, both modes; port registers within 44.45 ps of the mean at every corner; SIGNOFF PASS, 29 checks. On the new flow, top run 36 stopped in its ECO stage (+6.8 ps setup and +2.4 ps hold by the stage's own extraction before the stop) | top run 35, `make signoff` of commit e97ac9b, record 20; top run 36, record 21 |
| Clock pin slew, top, typical corner | 60 ps | 59.3 ps worst (a TCAM pairing leaf); the reset synchronizer's pin 51.4 ps, 64.2 ps before the ECO's clock net step. Top run 36: 89.4 ps before its clock net step, which stopped, so missed on the new flow | top run 35, sign-off `clocks` and `report_clock_slew.tcl`, records 19 and 20; top run 36, record 21 |
| Flat timing across the hierarchy | met | met: setup +2.7 ps at SS and hold +2.2 ps at FF in `func`, +239.3 ps and +2.2 ps in `shift`; +5.3 ps setup inside the slices | `make flat-timing` on top run 35 and slice run 33, record 20 |
| SLVT share | 25% of instances a level | slice 20.21% of 22,401 logic cells; top 0% of 31,683 (LVT and RVT only) | `make slvt-check` on slice run 33 and top run 35 |
| Flops behind clock gates | 95% | slice 99.81% (3,584 of 3,591); top 96.04% (5,692 of 5,927) | `make gating-check` on slice run 33 and top run 35 |
| No SRAM enabled without a read or write | every cycle | wrapper assertions (enable equals read or write, macro clock only in access cycles) hold in all 12 bench runs | bench, RTL |
| Idle standard-cell power | 15% of full load | 22.9%, missed (slices 10.7%, top 38.8%); 31.0% on the last signed-off runs | `power-ratios` on slice run 34's final netlists and top run 36's after its ECO swaps (an estimate, record 21); `make power-final` on top run 35 and slice run 33, record 20 |
| Quarter-load standard-cell power | 40% of full load | 50.9%, missed (slices 45.9%, top 57.3%); 58.5% on the last signed-off runs | the same netlists, records 21 and 20 |
| Static IR drop at 1.25 times full load | 3% per rail | 2.036% VDD, 1.438% VSS summed over both levels; the slice's part 0.419% and 0.333% | `make ir-maps` on top run 35 and slice run 33, record 20 |
| BIST on every SRAM, final netlist | passes | sign-off `gatesim`: every run, `bist` among them, passes on the synthesized and final netlists (24 of 24 at each level); each `bist` run lists the 49 SRAMs by instance six times, all pass (`BIST summary: 49 SRAMs, 0 failed`, six times in the `bist.ones` run of top run 35) | slice run 33 and top run 35, sign-off, record 20 |
| Scan shift through every chain, final netlist | passes | slice: 10 chains of 359 to 360 flops; block: 96 chains of 306 to 386 flops, 27,073 bits compared, none wrong | `make scan-sim` on slice run 33 and top run 35 |
| No control output unknown after reset (Icarus) | passes | passes at both levels | `make reset-sim`, the same runs |
| Outline at RTL freeze | slice 12,662 um2, top 127,400 um2 | 12,661.3 um2 and 127,399.6 um2 (sign-off `goals`) | slice run 33, top run 35 |
| Slice size | about 24,000 placed instances | 20,482 synthesized cells; 22,401 logic cells placed | slice run 33 |
| Top size | about 12,000 instances (24,000 planned, specification section 8.2) | 24,854 synthesized cells (RTL 48dd202); 31,683 logic cells placed and routed | top run 35, sign-off `size` and `make slvt-check` |

The bench runs twelve tests on the RTL. In the CI run of commit 224bbd8,
the bench, coverage and mutant checks passed at both levels; the whole
sign-off runs of slice run 30 and top run 27 give coverage of the top and
the slice and their mutant catches in record 14.

## RTL freeze

The RTL is frozen from commit 925163f on, with the outlines of the
specification (section 8.3): slice 117.234 x 108.000 um (12,661.3 um2),
top 498.258 x 255.690 um (127,399.6 um2). Later RTL changes need a reason
from a report, a review or a failing test, and CI runs coverage. Five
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
  (`eco_last_swaps.tcl`, record 18), not at their cause. Three port
  registers stay within 5 ps of the edge of their clock window.
* The global router binds only non-leaf clock nets to the clock layers
  (M4 and up), so the leaf clock nets run mostly on M2 and M3 (10.5 of
  14.8 mm in top run 33). The ECO step `eco_clock_nets.tcl` lifts only a
  leaf net that drives a pin within 3 ps of the slew limit at TT (one net
  in top run 34); the first route still lays them low (record 19).
* `pin_guides.tcl` (straight guides for the edge pin nets) and M8 in the
  global router's range are workarounds whose cause was not found.
* An ECO route on the routed top now routes only the nets that it changed
  (`eco_guides.tcl`, record 19), with the other nets held as fixed shapes
  and its neighbours' own wires put back. The router's checker reports
  696 markers of its own on the neighbours of the one rerouted net, which
  sign-off's `routing` check does not report; they were not compared
  marker by marker. The hold buffer stage has this method as an option
  (`make top-eco-buffers-trial`). Its trial on top run 35 stopped in the
  route on a pin without access point (DRT-1231) of a neighbouring net
  that the stage did not change, and the cause was not found (record 20),
  so the top's flow still has no buffer stage in `top-final`.
* The power ratios miss their limits: idle 22.9% and quarter load 50.9% on
  slice run 34 and top run 36 before its clock net step (record 21), 31.0%
  and 58.5% on the last signed-off runs. At idle the top's clock tree
  draws most of the power, in delay buffers that pad the top's registers
  to the slices and in the leaf buffers of its free registers. Smaller
  tree cells cut the slices' idle power by half at the tree stage but
  added insertion delay and hold buffers, and were not taken.
* Hold on the ring domain's scan enables is not timed in the shift mode
  (the core domain's is, and is met in top run 28).
* A core reset while a response frame is on `rg_out` can cut the frame
  short, because the core end of the response crossing is reset at once
  and the ring side stops sending when the crossing's data flag drops at
  the pointer wrap. A simulation of the crossing FIFO alone sent 2 of 5
  words; the whole block was not simulated for it, and the bench has no
  test of it. The interface (section 10.1) tells the host to discard a
  response frame shorter than its header requires.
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
* The ECO stage's clock net step stopped on DRT-0218 in top run 36: the
  last threshold swaps had given cells masters without stored access
  points. Commit 2937caa computes access points before the step's route.
  Run again, the step then stopped in its third pass on DRT-1231 at the
  scan enable pin of a neighbouring flop, as the hold buffer stage's trial
  did on top run 35; the cause was not found (record 21).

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
| `make check` | The test command, run by `.ci/run`: lock, design and bench at both levels, mutants, the slice flow through global placement with its constraint, macro, supply, floorplan and scan checks, and the early constraint checks of both levels |
| `make slice-place`, `make top-place` | Each level through detailed placement |
| `make top-ir-grid` | Grid-only static IR of the placed top with the SRAM estimates |
| `make power-estimate` | Idle and quarter-load power against full load on the synthesized netlists |
| `make slice-final`, `make top-final` | Each level to GDS, with the ECO stage on the routed database |
| `make slice-abstract` | The slice's LEF and one Liberty view a corner, for the top |
| `make scan-sim reset-sim flat-timing slvt-check gating-check power-final ir-maps` | The project's own checks on the final databases and netlists |
| `make proofs` | Formal proofs (SymbiYosys, `abc pdr`) that the ring node's forwarding FIFO never overflows and that the two surviving table port mutants change no output, each with a control that must fail; about two minutes, outside CI |
| `make signoff` | Both levels from the checkout to GDS, the sign-off command at each level and the project's own checks; hours, outside CI |
| `make power-breakdown` | Standard-cell power of each final-netlist run by cell class |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels with a manifest, read back in OpenROAD |
| `make pictures` | The layout pictures in `runs/` from the runs of record |

Open sign-off items stand in `signoff/pending`, each with its figure and
reason. The testbench has no pending file; its known gaps are listed
under Known weaknesses.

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

![Routed slice (run 26), M1 to M6 of its GDS](runs/lpm_slice_routed.png)

The design is **not signed off**. The RTL is frozen (see below). The slice
has reached GDS through the clock tree, routing and the ECO stage, and its
latest whole sign-off run (on slice run 26) passes 25 checks and leaves
`routing` and `clocks` open (run records 07 and 09). The top's global route
now reaches the detailed router: the north and south pin nets route over
the slices on M7, and the overflow fell from 24,396 gcells (top run 19) to
750 along the die edge (top run 20, run record 09). Run 20's detailed
route was capped at three passes for time and left 2,294 markers, and its
GDS was written without the ECO stage. A sign-off run on that GDS was
stopped before `drc` and `mutants` ended, so the top has no whole sign-off
run yet. Its checks that ended are in `signoff/pending` (slack, clocks,
routing, lvs, electrical, crossings and gatesim open). Flat timing, the
block-level scan and reset simulations, the power ratios and the IR maps
on final databases have not been run. The table gives each target of the
specification against the latest measured figure, with the run that gave
it. Figures that rest on typical-only SRAM views or on a slice Liberty
view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1,000 lookups per 1,000 cycles | 1,001 | bench `test=workload`, RTL |
| Lookup latency without contention | 36 cycles | 30 | bench `test=idle`, RTL |
| One slice at full depth | CONTEXTS/26, at most 1/2 | 0.501 | bench `test=one_slice`, RTL |
| Setup and hold, slice, both modes, SS and FF with OCV | met | met: setup +5.7 ps at SS, hold +2.7 ps at FF (sign-off `slack`, 36 of 36) | slice run 26, sign-off |
| Setup and hold, top | met | sign-off on run 20's GDS (capped route, no ECO): setup -150.0 ps at SS (137 endpoints), hold -19.7 ps at FF; after the tree -69.4 ps and +9.3 ps | top run 20, record 09 |
| SLVT share | 25% of instances a level | slice 19.43% of logic cells (18.00% with taps and fillers); top 0% of 29,459 logic cells (LVT and RVT only) | `make slvt-check` on slice run 26 and on top run 20's unfinished GDS database |
| Flops behind clock gates | 95% | slice 99.81% (3,584 of 3,591); top 96.04% (5,692 of 5,927) | `make gating-check` on slice run 26 and top run 20 |
| No SRAM enabled without a read or write | every cycle | wrapper assertions (enable equals read or write, macro clock only in access cycles) hold in all 12 bench runs | bench, RTL |
| Idle standard-cell power | 15% of full load | 15.1%, missed, on stand-ins (routed slice run 22, placed top) | `make power-final` |
| Quarter-load standard-cell power | 40% of full load | 47.8%, missed, on the same stand-ins | `make power-final` |
| Static IR drop at 1.25 times full load | 3% per rail | 1.07% VDD, 1.05% VSS summed over both levels on stand-ins; the slice's own part 0.59% against its share of 0.5% | `make ir-maps` on slice run 22 and the placed top |
| BIST on every SRAM, final netlist | passes | sign-off `gatesim`: every run, `bist` among them, passes on the synthesized and the final slice netlist from three random starts and all ones (24 of 24); the top has no final netlist | slice run 26, sign-off of commit 348b371 |
| Scan shift through every chain, final netlist | passes | slice: 10 chains of 359 to 360 flops pass; block: not run on final netlists | `make scan-sim` parts, slice run 26 |
| No control output unknown after reset (Icarus) | passes | slice: 11 control bits known from the first edge after reset | `make reset-sim` parts, slice run 26 |
| Slice size | about 24,000 placed instances | 20,483 synthesized cells; 22,571 logic cells routed | slice run 26 |
| Top size | about 12,000 instances (ceiling 24,000) | 23,585 synthesized cells; 27,942 placed cells with taps (run 20, before the tree's 3,124 hold buffers) | top run 20 |

The bench runs twelve tests on the RTL in about 16 s of simulation. A
clean checkout of commit c170200 passed `make check` with an empty HOME
(bench and coverage at both levels, mutants, the slice flow through global
placement and the early checks, 37 minutes at 4 jobs). In that run, coverage is
98.6% of lines and 97.0% of branches at the top and 99.4% and 98.9% at the
slice, and the mutant checks catch 29 of 30 and 19 of 20 at the top and 29
of 30 and 20 of 20 at the slice.

## RTL freeze

The RTL is frozen from commit 925163f on, with the outlines of the
specification (section 8.3): slice 117.234 x 108.000 um (12,661.3 um2),
top 498.258 x 255.690 um (127,399.6 um2). Later RTL changes need a reason
from a report, a review or a failing test, and CI runs coverage.

## Known weaknesses

* With the whole design, the top's global route still sends about 150 pin
  nets of the north and south edges along the die edge and through the
  slices' obstructed M6, although their own M7 columns are free; alone,
  the same nets route straight down M7. The cause is not known, and the
  detailed router has to resolve it (record 09).
* The global router blocks M7 over each slice's M6 obstruction when M7
  ends its layer range, so the top's global route runs to M8 at zero
  capacity and the detailed route is held back to M7 by a hook.
* The top's detailed route converges slowly: 15,076 violations after the
  first pass, 3,014 after the second and 2,294 after the third, most of
  them on those pin nets, 613 of them M6 shorts where the nets cross the
  slices (record 09).
* The dispatch and configuration input registers of the slice are gated
  by their port's valid bit, and their gates are clocked two buffers later
  to meet the enable path. Those registers then stand 70 ps from the
  register mean, against the 44 ps that sign-off allows at a port. The
  top's intake has the same structure, and its gate enable from `lk_valid`
  is the top's worst setup endpoint (-70.0 ps after the tree).
* The slice SRAM wrappers' `one_access_per_cycle` assertion waits for no
  reset, and the top's gate-level runs on the synthesized netlist fail on
  it from every start (signoff/pending, `pangolin_lpm:gatesim`).
* Three ring-to-core crossings (`ring_crossing_reset`, `bad_frame_toggle`
  and `overrun_toggle` into their synchronizers) have no crossing entry at
  the top.
* The power ratios are over their limits on the routed stand-ins. Half of
  full-load standard-cell power is in the clock trees.
* A scripted reroute of the slice's last router marker was tried and left
  14 markers, so the slice keeps that marker and the script is not part of
  the flow (record 09).
* The bench does not overflow the ring's forwarding FIFO, reset the ring
  while a frame is being forwarded, or reuse a bucket after a FENCE with
  the result port stalled.
* Three mutants survive, each reasoned (not proved) to be unobservable at
  the ports (run record 05).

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
| `make signoff` | Both levels from the checkout to GDS, the sign-off command at each level and the project's own checks; hours, outside CI |

Open items stand in `signoff/pending` and `tb/pending`, each with its
figure and reason.

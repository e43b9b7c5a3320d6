# Hosur-WBF

Hosur-WBF is the vector and FP register writeback and bypass fabric of a big
core. It takes four results per cycle (two FMA pipes, the permute unit and
the load return), keeps 256 registers of 256 bits in four 64-bit lane slices
of duplicated 1R1W SRAM banks, and delivers eight 256-bit operands per
cycle, forwarding results that have not reached the register file yet. It
runs on one clock at 937.5 MHz in ASAP7 and is built as three levels: the
lane slice `wbf_slice`, hardened once and placed four times, the writeback
control `wbf_ctrl`, and the top `wbf` with its L-shaped outline.

![Routed top, revision A](doc/images/wbf_routed_rev_a.png)

The picture is the routed revision A top after its ECO stage, drawn by
`make pictures` from `build/eco/views/wbf/wbf.def`: the four slices and
the control under the north channel, the band below them, and the foot at
the southwest beside the load-store unit's notch. Revision B, whose notch
reaches 14 um further north, is drawn the same way in
[doc/images/wbf_routed_rev_b.png](doc/images/wbf_routed_rev_b.png), and
the partitions in [doc/images/wbf_slice_routed.png](doc/images/wbf_slice_routed.png)
and [doc/images/wbf_ctrl_routed.png](doc/images/wbf_ctrl_routed.png).

## Release 1.0

Release 1.0 is signed off. `make signoff`, run in a fresh clone of commit
fc2ee35 with an empty build folder, rebuilt every level and both
revisions and gave SIGNOFF PASS under the release bars
(`signoff run --release`) for `wbf_slice`, `wbf_ctrl`, `wbf` (revision A)
and `wbf-b` (revision B), and the project's own checks passed on both
revisions (run record [Release 1.0](runs/release-1.0.rst)). Revision B's
run inside it was stopped 138 s in by a command meant for another run, so
it was run again by the same command in the same clone and build folder,
and `make signoff` itself ended with a failure status for that reason.
The commits after fc2ee35 change documents and records only.

The hand-off package is in [release/](release/README.rst): the LEF
abstract, the Liberty models for the slow, typical and fast corners and
the SDC of each mode, for both partitions and both revisions of the top,
with manifests that give every file's size, SHA-256 and commit. The GDS,
netlists and SPEF are listed in the same manifests and rebuilt by
`make handoff` and `make handoff-b` into `build/release/`, because the
project commits none of them. [doc/release_notes.rst](doc/release_notes.rst)
lists what changed since the first complete sign-off (d89f24b), and
[doc/integration.rst](doc/integration.rst) with its
[pin table](doc/pin_table.rst) tells the SoC team how to place and connect
the block.

## Targets and results

Figures come from those release runs and from the project's own checks on
the same layouts, as named in each row. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup
and the fast corner for hold, with extracted parasitics, 5% OCV and the
SRAM's typical-only view derated by 10%. Figures that rest on that view
(the SRAM's paths, power and IR drop) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps), uncertainty 32 ps setup, 8 ps hold | met at every level, see the rows below | sign-off `slack`, `sdc` |
| `wbf_slice` | setup and hold in `func` and `shift` | SIGNOFF PASS, 28 checks; setup +7.4 ps, hold +11.0 ps, 77.0 mW | release run of `wbf_slice` |
| `wbf_ctrl` | as above | SIGNOFF PASS, 27 checks; setup +22.0 ps, hold +9.2 ps, 9.8 mW | release run of `wbf_ctrl` |
| `wbf`, revision A | as above | SIGNOFF PASS, 30 checks; setup +26.8 ps, hold +14.7 ps, 324.9 mW for the fabric, DRC clean and LVS clean as far as metal to cell pins, die-area goal met (120,027 um2) | release run of `wbf` |
| `wbf`, revision B | as above | SIGNOFF PASS, 31 checks, with `frozen` against revision A; setup +9.7 ps, hold +14.1 ps, 324.2 mW | release run of `wbf_b` |
| Flat timing | the fabric as the SoC sees it | met in both modes at both corners in both revisions; function mode: A setup +37.2 ps, hold +15.8 ps (slow) and +9.4 ps (fast); B setup +17.9 ps, hold +21.1 ps (slow) and +1.5 ps (fast) | `make flat-timing` |
| Timing views | stand in for the routed top | the top's views, timed flat through the partitions, within 1.53 ps (A) and 1.3 ps (B) of flat timing at every port, both corners | `make model-compare` |
| Port budgets | results and load 430 ps in, issue 570 ps in, operands 480 ps out | held by the constraints of every level | sign-off `sdc` |
| Throughput | 4 results and 8 operands per cycle | 4,000 results and 8,000 operands per kcycle | bench run `workload` |
| Latency | result to dependent operand at most 5, read to operand at most 6 | 4 and 4 cycles in the workload; both bounds held on every operand of every run for groups with at most six reads of one bank. Late by design: a seventh or eighth read of one bank at 7 cycles from the read, a partial-cover wait at 6 or more from the result, and a group behind a wait by the length of that wait | bench runs `workload`, `directed,bank_latency` and every run's `bounds:` line |
| SLVT share | at most 28% of cells | slice 5.4%, control 12.5%, top 4.5% (B 4.7%), fabric 6.6% | `make targets-check` |
| Utilization | slice 46%, control 58% | routed 46.4% and 56.6% (within 2 points) | `make targets-check` |
| Top channels | at most 12 um | 11.86 to 11.91 um between the partitions, 11.79 um north, 11.70 um band | `make targets-check` |
| Clock plan | port registers of every level within 15 ps of the plan: slices 0, control +25 ps, top +15 ps | A: control +22.8 and +20.0 ps, top +20.3 and +21.4 ps (slow, fast); B: control +34.1 and +26.3 ps, top +15.8 and +16.0 ps; each slice within 9.6 ps of the slices' mean | `make targets-check` |
| Layers | partitions M1-M6, top M1-M7 | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% partition | slice 0.66%, control 0.32%, top 0.96% on VDD and 0.96% on VSS in both revisions | sign-off `ir` |
| Outline | L, notch about a quarter of the box, strip about 4%; box at most 122,000 um2 | 418.99 x 286.47 um box (120,027 um2), notch 297.22 x 101.02 um (25.0%); revision B cedes 297.22 x 14 um (4,161 um2, 4.6% of revision A) | floorplan report, `make revision-compare` |
| Revisions | identical partition GDS, unmoved outer pins | both partitions' GDS identical in both tops and in their own files; 3,053 outer pins unmoved; 226 notch pins moved 14 um and 72 moved 6.9 um, in order | `make revision-compare`, sign-off `frozen` of `wbf_b` |
| Areas | | outline 90,002 um2 (A) and 85,841 um2 (B); slice 80.73 x 147.96 um (11,945 um2); control 38.61 x 147.96 um (5,713 um2) | floorplan report, sign-off `placement` |
| Cells | about 112,000 placed | 127,721 placed in revision A: 4 x 23,675 in the slices (and 32 SRAMs), 22,533 in the control and 10,488 in the top; revision B's top places 8,026; see Planned size | sign-off `placement` |
| Scan | full scan, twelve chains | twelve chains shift in simulation in both revisions | `make scan-check` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines and branches; top 26 of 30 and 20 of 20, and the four survivors change no output (verification guide) | sign-off `coverage`, `mutants` |

### Planned size

The requirements plan 20,000 cells for a slice, 21,000 for the control and
11,000 for the top with spine registers, about 112,000 placed in all. The
control sits in the row beside its slices, so the top needs no spine
registers: its 10,488 placed cells (revision A) are port buffers, the
repeaters of its long wires, the clock tree and hold buffers, and its own
17 registers. The slice places 23,675 cells and the control 22,533, 18%
and 7% over their estimates, mostly in clock-tree, repair and hold
buffers (1,769 and 1,037 hold buffers, see the run record Hold buffers by
cause). The fabric totals 127,721 placed cells, 14% over the
requirements' 112,000. The locked `cells` limits are ceilings at twice
the estimates and are met.

## Status

Closed in this release:

- Every level and both revisions signed off under the release bars from
  a clean checkout, with the slice's record renewed and the tops'
  figures recorded after the ECO change.
- Flat timing in both modes at both corners in both revisions. The top's
  ECO now repairs setup with cells before it sizes the control's clock
  leaf and pads the top's own registers to 55 ps of hold behind a setup
  guard (run record Top ECO: setup repair first).
- The clock plan in both revisions. Revision B keeps a `BUFx6f` leaf
  for the control, which sits +34.1 ps after the slices.
- The top's timing views are written from the whole fabric timed flat and
  agree with flat timing within 2 ps at every port. Revision B's issue
  pins got port buffers for it (run record Timing views of the top, timed
  flat).
- The hand-off package with its manifests and generator, the revision
  comparison, the integration notes with a generated pin table, and the
  release notes.
- DR-18, the control's utilization, the reset bypass and the records and
  limits (closure work before this release, listed in the release
  notes).

Open (see [signoff/pending](signoff/pending)):

- Hold buffers: the slice's SRAM inputs (385) and the control's scan hops
  (407) keep their classes. Both fixes are known (the SRAMs' clock feed
  from one level up, and re-stitching the chains by clock leaf) and not
  made, because each reopens both signed-off partitions and every level
  above them.
- Revision B's flat hold at the fast corner is +1.5 ps, at a pipe result
  tag into the control. It passes, with little margin.
- ASAP7 has no LVS deck, so the sign-off traces metal to cell pins
  without extracting devices, and the DRC deck runs on a sample of each
  top's windows. Every figure that rests on the SRAM's typical-only view
  is an estimate.

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
together with OpenROAD-flow-scripts and the ASAP7 platform under
`$FLOW_HOME`, Python 3 with pytest, and `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants and coverage at every level, the bank_latency run, the reference model's tests, the reset check, synthesis, placement of `wbf_slice` with its gate, equivalence of the placed netlist, early sign-off of every level, and the self-tests of the floorplan check, the pin table, the package check and the view comparison |
| `make synth`, `make equiv` | Synthesis of every level and its equivalence with the RTL |
| `make place-LEVEL`, `make views-LEVEL` | Layout of one level through placement, or to GDS and its hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of every level and revision A of the top, packed into `build/release/` |
| `make handoff-b` | The same for revision B of the top, after revision A |
| `make release`, `make release-check` | Write the committed part of the package into `release/`, and check every package against its manifest, views and constraints |
| `make revision-compare` | The comparison of both revisions: partition GDS, outer pins, notch pins |
| `make model-compare` | The top's timing views against flat timing of the routed fabric |
| `make pin-table`, `make pictures` | The generated pin table and the routed pictures |
| `make signoff` | Every level and both revisions from a clean checkout to GDS, then the sign-off command with the release bars and the project's own checks |
| `make model` | The reference model and both Murphi models (outside CI) |

`build/` holds every output. Only the package's abstracts, timing models,
constraints and manifests in `release/` are committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: levels, pipeline, sources, calendars, credits, configuration, clocking, reset and test |
| [doc/interface.rst](doc/interface.rst) | Everything seen at the ports, with the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | What the core and the SoC must do around the fabric, with the outline, clock, power and test figures |
| [doc/pin_table.rst](doc/pin_table.rst) | The top's pins by interface and edge in both revisions (generated) |
| [doc/release_notes.rst](doc/release_notes.rst) | What changed since the first complete sign-off |
| [doc/constraints.rst](doc/constraints.rst) | Port and partition budgets, derived |
| [doc/floorplan.rst](doc/floorplan.rst) | Floorplans, pin plan, grid and clock trees, derived |
| [doc/models.rst](doc/models.rst) | The Murphi models, what they check and what they leave out |
| [doc/verification.rst](doc/verification.rst) | The project's own checks and their latest figures |
| [doc/design_review.rst](doc/design_review.rst) | The design review's findings and what covers each |
| [release/README.rst](release/README.rst) | The hand-off package and its manifests |
| [runs/README.rst](runs/README.rst) | The table of runs and a record of each run that decided something |

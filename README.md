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

## Release 1.2

Release 1.2 mends a fault of the slice's clock gate, which lost the write
and read of a slice enabled for a single presentation cycle, times
`scan_en` in function mode at its budget at every level, gives both
tops' abstracts their L-shaped outline with the notch and M8 and M9
free, and puts the checks at `scan_in` and `scan_en` into the top's
timing models. [doc/release_notes.rst](doc/release_notes.rst) says what
changed and what the SoC team must do, and the figures below name the
runs that made them.

The layouts of this release are built from commit 0c84453 (the RTL, the
flow, the constraints and the settings) from an empty build folder, and
every level was run once whole with the release bars there (run record
[Release 1.2](runs/release-1.2.rst)). `make signoff` from a clean
checkout was not run for this release. Release 1.1 builds from 4fec719
and release 1.0 from fc2ee35, each signed off as its run record says.

The hand-off package is in [release/](release/README.rst): the LEF
abstract, the Liberty models for the slow, typical and fast corners and
the SDC of each mode, for both partitions and both revisions of the top,
with manifests that give every file's size, SHA-256 and commit. The
package's SDC stands alone: the reference register's clock arrival at
each corner is stated in it as figures. The GDS, netlists and SPEF are
listed in the same manifests and rebuilt by `make handoff` and
`make handoff-b` into `build/release/`, because the project commits none
of them. [doc/integration.rst](doc/integration.rst) with its
[pin table](doc/pin_table.rst) tells the SoC team how to place and
connect the block.

## Targets and results

Figures come from the release runs of release 1.2 in the working build
and from the project's own checks on the same layouts, as named in each
row. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup
and the fast corner for hold, with extracted parasitics, 5% OCV and the
SRAM's typical-only view derated by 10%. Figures that rest on that view
(the SRAM's paths, power and IR drop) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps), uncertainty 32 ps setup, 8 ps hold | met at every level, see the rows below | sign-off `slack`, `sdc` |
| `wbf_slice` | setup and hold in `func` and `shift` | SIGNOFF PASS, 29 checks; setup +16.9 ps, hold +8.0 ps, 76.6 mW | release run of `wbf_slice` |
| `wbf_ctrl` | as above | SIGNOFF PASS, 28 checks; setup +14.0 ps, hold +10.1 ps, 9.5 mW | release run of `wbf_ctrl` |
| `wbf`, revision A | as above | SIGNOFF PASS, 31 checks; setup +11.1 ps, hold +14.3 ps, 322.0 mW for the fabric, DRC clean and LVS clean as far as metal to cell pins, die-area goal met (120,058 um2) | release run of `wbf` |
| `wbf`, revision B | as above | SIGNOFF PASS, 32 checks, with `frozen` against revision A; setup +17.4 ps, hold +17.7 ps, 322.8 mW | release run of `wbf_b` |
| `scan_en` in function mode | 400 ps at the top, 600 ps at the partitions | timed at every level in `func` and met: at the top its worst path, into `u_slice3`, has +11.1 ps in revision A and +22.7 ps in B | sign-off `slack` |
| Flat timing | the fabric as the SoC sees it | met in both modes at both corners in both revisions; function mode: A setup +15.0 ps, hold +23.5 ps (slow) and +10.2 ps (fast); B setup +15.0 ps, hold +25.8 ps (slow) and +3.0 ps (fast) | `make flat-timing` |
| Timing views | stand in for the routed top | at the worst port of each function interface within 1 ps optimistic of flat timing, or pessimistic; optimistic on hold by up to 4.74 ps (A) and 3.89 ps (B), over the 2 ps tolerance, at issue, pipe-result, load and operand pins that are not the worst of their interface, and by up to 3.19 ps at `scan_in` (open) | `make model-compare` |
| Abstracts | the top's L with the notch free | both tops' LEF obstruct only their L on M1 to M7 and the cuts between; the notch, revision B's strip and M8 and M9 are free | the package check (`make release-check`), its self-test in CI |
| Port budgets | results and load 430 ps in, issue 570 ps in, operands 480 ps out | held by the constraints of every level | sign-off `sdc` |
| Throughput | 4 results and 8 operands per cycle | 4,000 results and 8,000 operands per kcycle | bench run `workload` |
| Latency | result to dependent operand at most 5, read to operand at most 6 | 4 and 4 cycles in the workload; both bounds held on every operand of every run for groups with at most six reads of one bank. Late by design: a seventh or eighth read of one bank at 7 cycles from the read, a partial-cover wait at 6 or more from the result, and a group behind a wait by the length of that wait | bench runs `workload`, `directed,bank_latency` and every run's `bounds:` line |
| SLVT share | at most 28% of cells | slice 6.2%, control 6.4%, top 2.9% (B 3.7%), fabric 6.0% (B 6.1%) | `make targets-check` |
| Utilization | slice 46%, control 58% | routed 45.3% and 56.1% (within 2 points) | `make targets-check` |
| Top channels | at most 12 um | 11.86 to 11.91 um between the partitions, 11.79 um north, 11.70 um band | `make targets-check` |
| Clock plan | port registers of every level within 15 ps of the plan: slices 0, control +25 ps, top +15 ps | A: control +18.8 and +20.7 ps (slow, fast), top +15.6 and +19.2 ps, slices within 6.9 ps; B: control +41.2 and +24.9 ps, top +11.0 and +9.8 ps, slices within 14.1 ps; B's control is 1.2 ps late at the slow corner (open) | `make targets-check` |
| Layers | partitions M1-M6, top M1-M7 | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% partition | slice 0.66%, control 0.30%, top 0.99% (A) and 0.99% (B) (worse rail) | sign-off `ir` |
| Outline | L, notch about a quarter of the box, strip about 4%; box at most 122,000 um2 | 419.09 x 286.47 um box (120,058 um2), notch 297.32 x 101.02 um (25.0%); revision B cedes 297.32 x 14 um (4,162.5 um2, 4.6% of revision A) | floorplan report, `make revision-compare` |
| Revisions | identical partition GDS, unmoved outer pins | both partitions' GDS identical in both tops and in their own files; 3,053 outer pins unmoved; 226 notch pins moved 14 um and 72 moved 6.9 um, in order | `make revision-compare`, sign-off `frozen` of `wbf_b` |
| Areas | | outline 90,022 um2 (A) and 85,860 um2 (B); slice 80.73 x 147.96 um (11,945 um2); control 38.72 x 147.96 um (5,729 um2) | floorplan report, sign-off `placement` |
| Cells | about 112,000 placed | 118,276 placed in revision A: 4 x 22,216 in the slices (and 32 SRAMs), 22,407 in the control and 7,005 in the top; revision B's top places 6,781; see Planned size | sign-off `placement`, `make targets-check` |
| Hold buffers | at most 2% of a partition's cells (release target) | slice 365 (1.6%), control 652 (2.9%, open), top A 330 and B 219; release 1.0: 1,769, 1,037, 4,053 and 1,574 | `make hold-report-LEVEL` |
| Scan | full scan, twelve chains | twelve chains, stitched by clock leaf, shift in simulation in both revisions | `make scan-check` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines and branches; top 26 of 30 and 20 of 20, and the four survivors change no output (verification guide) | sign-off `coverage`, `mutants` |

### Planned size

The requirements plan 20,000 cells for a slice, 21,000 for the control and
11,000 for the top with spine registers, about 112,000 placed in all. The
control sits in the row beside its slices, so the top needs no spine
registers: its 7,005 placed cells (revision A) are port buffers, the
repeaters of its long wires, the clock tree and hold buffers, and its own
17 registers. The slice places 22,216 cells and the control 22,407, 11%
and 7% over their estimates, mostly in clock-tree, repair and hold
buffers (365 and 652 hold buffers, see the run records Hold buffers
fixed at their causes and Hold buffer recovery). The fabric totals
118,276 placed cells, 6% over the requirements' 112,000. The locked
`cells` limits are ceilings at twice the estimates and are met.

## Status

Closed in this release:

- A slice enabled for one presentation cycle keeps that cycle's write and
  read: the slice's clock gate now holds the clock while any stage of the
  configuration delay line enables it (bench run `enable_pulse`, which
  fails on release 1.1's RTL at byte 24 and passes now).
- `scan_en` is timed in function mode at every level at its budget, with
  no case analysis on it, and met in sign-off and in flat timing; the
  constraints guide and the integration notes give its timing.
- Both tops' abstracts follow the L on M1 to M7 and leave the notch,
  revision B's strip and M8 and M9 free; the package check compares every
  abstract with its die and failed on release 1.1's.
- The top's timing models carry setup and hold at `scan_in` and
  `scan_en`, and the model comparison covers `scan_in`.
- The clock plan in revision A: the control +18.8 ps and the top's own
  registers +15.6 ps after the slices at the slow corner.
- The top's ECO times its port budgets from the reference register that
  sign-off takes, behind the clock plan's stages, and sizes the repeaters
  of the result tags and the issue channel in both revisions (run record
  Top ECO on the release 1.2 partitions).

Open (see [signoff/pending](signoff/pending)):

- The control's hold buffers stay at 2.9% of its cells, over the 2%
  target. The slice's change took them to 1.5%, but its cells then
  filled 55.5% of its core, under the specification's utilization band,
  and a control narrowed to its new area did not close (run record Hold
  buffer recovery).
- The clock plan in revision B: the control's registers are +41.2 ps
  after the slices at the slow corner, 1.2 ps past the plan's window.
- The timing views read hold up to 4.7 ps optimistic at some pins, over
  the 2 ps tolerance, and up to 3.2 ps at `scan_in`.
- `make signoff` from a clean checkout of this release was not run; the
  release's layouts were rebuilt from an empty build folder in the
  working checkout.
- Flat timing in shift mode loses the rising clock through clock gates
  whose `SE` is held at 1, so the gated registers are timed on the
  falling edge there. The sign-off command times them.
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

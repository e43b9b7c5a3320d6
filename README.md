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
the flow's picture script (`flow/scripts/picture.tcl`) from
`build/eco/views/wbf/wbf.def` and scaled to 640 pixels: the four slices and
the control under the north channel, the band below them, and the foot at
the southwest beside the load-store unit's notch. Revision B, whose notch
reaches 14 um further north, is drawn the same way in
[doc/images/wbf_routed_rev_b.png](doc/images/wbf_routed_rev_b.png).

## Targets and results

Figures come from the RTL, constraints and flow of commit 0489fc1 (the
later commits change records, documents and the own checks only), from the
whole sign-off runs of this session, the project's own checks and the
testbench runs named in each row. Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner for hold, with extracted
parasitics, 5% OCV and the SRAM's typical-only view derated by 10%;
figures that rest on that view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps), uncertainty 32 ps setup, 8 ps hold | met at every level, see the rows below | sign-off `slack`, `sdc` |
| `wbf_slice` timing | setup and hold in `func` and `shift` | setup +7.4 ps, hold +11.0 ps; 27 checks passed, `record` failed on the four figures that the bank order moved, which a recording run of those checks then renewed (see Status) | sign-off run of `wbf_slice` |
| `wbf_ctrl` timing | as above | setup +22.0 ps, hold +9.2 ps; SIGNOFF PASS (26 checks) | sign-off run of `wbf_ctrl` |
| `wbf` timing, revision A | as above | setup +26.8 ps, hold +14.3 ps, IR drop 0.96%, 324.9 mW, DRC and LVS clean, die-area goal met (120,030 um2); 28 checks passed and `levels` failed, only because the slice's whole run failed its `record`; see Status | sign-off run of `wbf` |
| `wbf` timing, revision B | as above | no whole run of this layout yet; the own checks pass but flat hold and the clock plan (see Status) | sign-off run of `wbf_b` |
| Flat timing | the fabric as the SoC sees it | setup met in both modes and corners, both revisions (worst +34.4 ps); hold met in `shift`, missed in `func` by 7.5 ps (A, slow, `cfg_priority[1]`) and 1.9 ps (B, fast, `u_ctrl` `input_valid[1]`) | `make flat-timing` |
| Port budgets | results and load 430 ps in, issue 570 ps in, operands 480 ps out | held by the constraints of every level | sign-off `sdc` |
| Throughput | 4 results and 8 operands per cycle | 4,000 results and 8,000 operands per kcycle | bench run `workload` |
| Latency | result to dependent operand at most 5, read to operand at most 6 | 4 and 4 cycles in the workload; both bounds held on every operand of every run for groups with at most six reads of one bank. Late by design: a seventh or eighth read of one bank at 7 cycles from the read, a partial-cover wait at 6 or more from the result, and a group behind a wait by the length of that wait | bench runs `workload`, `directed,bank_latency` and every run's `bounds:` line |
| SLVT share | at most 28% of cells | slice 5.4%, control 12.5%, top 4.0%, fabric 6.5% | `make targets-check` |
| Utilization | slice 46%, control 58% | routed 46.4% and 56.6% (within 2 points) | `make targets-check` |
| Top channels | at most 12 um | 11.86 to 11.91 um between the partitions, 11.79 um north, 11.70 um band | `make targets-check` |
| Clock plan | port registers of every level within 15 ps of the plan: slices 0, control +25 ps, top +15 ps | revision A: control +22.8 and +20.0 ps, top +20.3 and +21.4 ps (slow, fast), slices within 9.6 ps of their mean; revision B: control +54.3 ps at the slow corner, off the plan | `make targets-check` |
| Layers | partitions M1-M6, top M1-M7 | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% partition | slice 0.66% at 77.0 mW; control 0.32% at 9.8 mW; top 0.96% on VDD and 0.95% on VSS (revision A) | sign-off `ir` |
| Outline | L, notch about a quarter of the box, strip about 4%; box at most 122,000 um2 | 418.99 x 286.47 um box (120,027 um2), notch 297.22 x 101.02 um (25.0%); revision B cedes 297.22 x 14 um (4,161 um2, 4.6% of revision A) | floorplan report, `make revision-compare` |
| Revisions | identical partition GDS, unmoved outer pins | both partitions' GDS identical in both tops and in their own files; 3,053 outer pins unmoved; 226 notch pins moved 14 um and 72 moved 6.9 um, in order | `make revision-compare`, sign-off `frozen` of `wbf_b` |
| Areas | | outline 90,002 um2 (A) and 85,841 um2 (B); slice 80.73 x 147.96 um (11,945 um2); control 38.61 x 147.96 um (5,713 um2) | floorplan report, sign-off `placement` |
| Cells | about 112,000 placed | 127,645 placed: 4 x 23,675 in the slices (and 32 SRAMs), 22,533 in the control and 10,380 in the top (revision A); see Planned size | sign-off `placement`, `make targets-check` |
| Scan | full scan, twelve chains | twelve chains shift in simulation in both revisions | `make scan-check` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines and branches; top 26 of 30 and 20 of 20, and the four survivors change no output (verification guide) | bench with coverage and mutants |

### Planned size

The requirements plan 20,000 cells for a slice, 21,000 for the control and
11,000 for the top with spine registers, about 112,000 placed in all. The
control sits in the row beside its slices, so the top needs no spine
registers: its 10,380 placed cells (revision A) are 3,249 port buffers,
the repeaters of its long wires, the clock tree and hold buffers, and its
own 17 registers. The slice places 23,675 cells and the control 22,533,
18% and 7% over their estimates, mostly in clock-tree, repair and hold
buffers (1,769 and 1,037 hold buffers; see the hold buffer record). The
fabric totals 127,645 placed cells, 14% over the requirements' 112,000.
The locked `cells` limits are ceilings at twice the estimates and are met.

## Status

The RTL freeze was lifted for the closure's items. The control and the
slices serve early reads first (DR-18), and the top's reset bypass is an
AND-OR cell of its own, so the crossing entry that argued a redundant
term is gone.

Closed:

- DR-18: every operand of a group accepted in its result's cycle comes
  within 5 cycles, for any number of reads of a bank, checked on every
  operand of every bench run; the specification, interface page, model,
  both Murphi models and the review table (third review, DR-21 to DR-29)
  follow the change.
- The control's routed utilization (56.6%, sized for its routed area);
  the targets check now allows 2 points either side.
- The issue channel meets at the top without a delay stage on the
  control's clock in revision A, and the flat fabric meets setup at both
  corners and hold in shift mode in both revisions.
- The reset bypass, the revision comparison, the scan shift and the SLVT
  share, utilization and channel checks.
- `wbf_ctrl`: SIGNOFF PASS in a whole run.

Open (see [signoff/pending](signoff/pending)):

- `wbf` revision A's whole run at 0489fc1 passed 28 checks and failed
  `levels`, because the slice's whole run had failed its `record`; a
  whole run of the slice, then of revision A, is owed. Revision B's
  whole run of this layout was not run. Neither revision is signed off
  in this commit.
- Flat hold: 7.5 ps at the slow corner in revision A (the top's
  `cfg_priority[1]`) and 1.9 ps at the fast corner in revision B (a
  result input of the control). The ECO's pad on the top's own registers
  did not cover the new grid's layout, and the control's inputs get no
  pad.
- `wbf_slice`: its whole run passed 27 checks and failed `record` on the
  four figures that the design change moved (cells, areas, wire length).
  A recording run of the checks behind them renewed them, but the slice
  has not had a whole run since, so it is not signed off in this session.
- Revision B's control sits 54.3 ps after the slices at the slow corner,
  against the plan's 25 +/- 15 ps, because the ECO took a slower leaf for
  the issue channel there.
- Hold buffers: the slice's SRAM inputs (385) and the control's scan hops
  (407) keep their classes; both fixes are known and not made.
- ASAP7 has no LVS deck, so the sign-off traces metal to cell pins
  without extracting devices, and every figure that rests on the SRAM's
  typical-only view (its timing, power and IR drop) is an estimate.

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
together with OpenROAD-flow-scripts and the ASAP7 platform under
`$FLOW_HOME`, Python 3 with pytest, and `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants and coverage at every level, the bank_latency run, the reference model's tests, the reset check, synthesis, placement of `wbf_slice` with its gate, equivalence of the placed netlist, early sign-off of every level and the floorplan check's self-test |
| `make synth`, `make equiv` | Synthesis of every level and its equivalence with the RTL |
| `make place-LEVEL`, `make views-LEVEL` | Layout of one level through placement, or to GDS and its hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of every level, revision A of the top |
| `make handoff-b` | The same for revision B of the top, after revision A |
| `make revision-compare` | The comparison of both revisions: partition GDS, outer pins, notch pins |
| `make signoff` | Every level and both revisions from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make model` | The reference model and both Murphi models (outside CI) |

`build/` holds every output. Nothing in it is committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: levels, pipeline, sources, calendars, credits, configuration, clocking, reset and test |
| [doc/interface.rst](doc/interface.rst) | Everything seen at the ports, with the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | What the core and the SoC must do around the fabric |
| [doc/constraints.rst](doc/constraints.rst) | Port and partition budgets, derived |
| [doc/floorplan.rst](doc/floorplan.rst) | Floorplans, pin plan, grid and clock trees, derived |
| [doc/models.rst](doc/models.rst) | The Murphi models, what they check and what they leave out |
| [doc/verification.rst](doc/verification.rst) | The project's own checks and their latest figures |
| [doc/design_review.rst](doc/design_review.rst) | The design review's findings and what covers each |
| [runs/README.rst](runs/README.rst) | The table of runs and a record of each run that decided something |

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

Figures come from the RTL of commit d1a86be and the layout flow of commit
c864695: the partitions' layouts are unchanged since the flow of commit
5fc5462, and both tops were laid out again. They are taken from the whole
sign-off runs of this session, the project's own checks and the testbench
run named in each row. Timing is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner for hold, with extracted parasitics, 5% OCV and
the SRAM's typical-only view derated by 10%; figures that rest on that view
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps), uncertainty 32 ps setup, 8 ps hold | met at every level, see the rows below | sign-off `slack`, `sdc` |
| `wbf_slice` timing | setup and hold in `func` and `shift` | setup +9.5 ps, hold +3.1 ps; SIGNOFF PASS | sign-off run of `wbf_slice` |
| `wbf_ctrl` timing | as above | setup +11.8 ps, hold +9.4 ps; SIGNOFF PASS | sign-off run of `wbf_ctrl` |
| `wbf` timing, revision A | as above | setup +15.4 ps, hold +12.9 ps; DRC and LVS clean; SIGNOFF PASS | sign-off run of `wbf` |
| `wbf` timing, revision B | as above | setup +6.5 ps, hold +15.2 ps; DRC and LVS clean; netlist frozen against revision A; SIGNOFF PASS | sign-off run of `wbf_b` |
| Port budgets | results and load 430 ps in, issue 570 ps in, operands 480 ps out | held by the constraints of every level | sign-off `sdc` |
| Throughput | 4 results and 8 operands per cycle | 4,000 results and 8,000 operands per kcycle | bench run `workload` |
| Latency | result to dependent operand at most 5, read to operand at most 6 | 4 and 4 cycles in the workload; both bounds held on every operand of every run for groups with at most six reads of one bank; late by design: a seventh or eighth read of one bank at 7 cycles from the read, a partial-cover wait at 6 or more from the result, and a group behind a wait by the length of that wait | bench runs `workload`, `directed,bank_latency` and every run's `bounds:` line |
| SLVT share | at most 28% of cells | slice 3.3%, control 6.6%, top 5.4%, fabric 4.1% | `make targets-check` |
| Utilization | slice 46%, control 58% | sized at 46.0% and 58.0% of synthesized area; routed 47.1% and 66.1% (pending) | floorplan report, `make targets-check` |
| Top channels | at most 12 um | drawn at 11.88 um; measured 11.86 to 11.96 um between the placed partitions | floorplan report, `make targets-check` |
| Layers | partitions M1-M6, top M1-M7 | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% partition, 2.5 mW per SRAM | slice 0.66% at 76.9 mW; control 0.27% at 9.8 mW; top 1.09% on each rail at 324.1 mW (revision A) and 323.7 mW (revision B) | sign-off `ir` |
| Outline | L, notch about a quarter of the box, strip about 4% | 404.68 x 287.82 um box, notch 285.71 x 102.10 um (25.0%); revision B cedes 285.71 x 14 um (4,000 um2, 4.6% of revision A) | floorplan report, `make revision-compare` |
| Revisions | identical partition GDS, unmoved outer pins | both partitions' GDS identical in both tops and in their own files; 3,053 outer pins unmoved; 298 notch pins moved with their edges, in order | `make revision-compare`, sign-off `frozen` of `wbf_b` |
| Areas | | die 87,302 um2 (revision A) and 83,302 um2 (revision B); slice 78.57 x 147.96 um (11,625 um2); control 32.94 x 147.96 um (4,874 um2) | floorplan report, sign-off `placement` |
| Cells | slice 20,000, control 21,000, top 11,000 (estimates) | synthesized 17,284, 17,936 and 49; placed and routed 23,090 (and 8 SRAMs), 22,482, and 9,382 and 8,453 at the top (revisions A and B, with 3,249 port buffers and the ECO's hold buffers) | synthesis, sign-off `placement` |
| Scan | full scan, twelve chains | twelve chains shift in simulation: 1,462 flops each in a slice, 1,320 and 1,319 in the control, 8 and 7 in the top | `make scan-check` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines and branches; top 27 of 30 and 20 of 20 | bench with coverage and mutants |

## Status

The RTL changed once after its freeze: the top holds the fabric in reset
nine edges longer, so that the first credit pulse reaches producers whose
own reset is released later (design review DR-17). The partitions' RTL is
unchanged.

Closed:

- The specification, the interface page, the integration notes and the
  design review table, with the five cases of the second review: re-enable
  timing (DR-16), late producer reset (DR-17, fixed), disable drain
  (DR-19) and the load pins (DR-20) hold by a directed run or a timing
  figure.
- The reference model and its committed cases, and both Murphi models
  (1.44 million and 597,000 states, no error).
- The RTL of every level at full size, and a testbench of twelve runs that
  pass in both simulators, with coverage and mutants met at every level.
- Synthesis and its equivalence with the RTL at every level, layouts of
  every level to GDS with no router DRC, and the hand-off views of both
  revisions (`make handoff`, `make handoff-b`).
- `wbf_slice` and `wbf_ctrl`: SIGNOFF PASS in whole runs of this session.
- `wbf` revision A: SIGNOFF PASS in a whole run (29 checks), with port
  buffers beside every data pin and an M7 grid aligned to the slices
  (IR drop 1.09%).
- `wbf` revision B: SIGNOFF PASS in a whole run (30 checks, its frozen
  check against revision A included).
- The revision comparison: partition GDS identical, outer pins unmoved
  (`make revision-compare`).
- The own checks' scan shift of all twelve chains in both revisions, and
  the SLVT share, channel widths and slice utilization.

Open:

- The other rows of [signoff/pending](signoff/pending): the locked `cells`
  figures, which are twice the requirements' estimates; flat hold (10.2 ps
  at the slow corner in revision A and 28.9 ps in revision B, on issue and
  result inputs, where the flat and hierarchical runs count the port
  delays from different registers); the control's routed utilization
  (66.1%); and the clock balance between levels (82.4 and 112.4 ps), which
  the top's ECO widens on purpose.
- ASAP7 has no LVS deck, so the sign-off traces metal to cell pins
  without extracting devices, and every figure that rests on the SRAM's
  typical-only view (its timing, power and IR drop) is an estimate.

Every level and both revisions give SIGNOFF PASS in whole runs. The
project's own flat-timing and target checks still fail on the pending
rows above, so the design as a whole is not signed off until those are
closed.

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

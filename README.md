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
the southwest beside the load-store unit's notch.

## Targets and results

Figures come from the RTL frozen at commit 2313594 and the layout flow at
commit 5fc5462, from the whole sign-off runs, the project's own checks and
the testbench named in each row. Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, with extracted parasitics,
5% OCV and the SRAM's typical-only view derated by 10%; figures that rest
on that view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps), uncertainty 32 ps setup, 8 ps hold | met at every level, see the rows below | sign-off `slack`, `sdc` |
| `wbf_slice` timing | setup and hold in `func` and `shift` | setup +9.5 ps, hold +3.1 ps; SIGNOFF PASS | sign-off run of `wbf_slice` |
| `wbf_ctrl` timing | as above | setup +11.8 ps, hold +9.4 ps; SIGNOFF PASS | sign-off run of `wbf_ctrl` |
| `wbf` timing (revision A) | as above | setup +1.6 ps, hold +16.1 ps; DRC and LVS clean; open on port buffers (pending) | sign-off run of `wbf` |
| Port budgets | results and load 430 ps in, issue 570 ps in, operands 480 ps out | held by the constraints of every level | sign-off `sdc` |
| Throughput | 4 results and 8 operands per cycle | 4,000 results and 8,000 operands per kcycle | bench run `workload` |
| Latency | result to dependent operand at most 5, read to operand at most 6 | 4 and 4 cycles | bench run `workload` |
| SLVT share | at most 28% of cells | slice 3.3%, control 6.6%, top 5.8%, fabric 4.1% | `make targets-check` |
| Utilization | slice 46%, control 58% | sized at 46.0% and 58.0% of synthesized area; routed 47.1% and 66.1% (pending) | floorplan report, `make targets-check` |
| Top channels | at most 12 um | drawn at 11.88 um; measured 11.86 to 11.96 um between the placed partitions | floorplan report, `make targets-check` |
| Layers | partitions M1-M6, top M1-M7 | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% partition, 2.5 mW per SRAM | slice 0.66% (4.6 mV) at 76.9 mW; control 0.27% at 9.8 mW; top 2.33% on VDD and 2.11% on VSS at 321.7 mW (pending) | sign-off `ir` |
| Outline | L, notch about a quarter of the box, strip about 4% | 404.68 x 287.82 um box, notch 285.71 x 102.10 um (25.0%), strip 4.6% of revision A | floorplan report |
| Areas | | die (revision A) 87,302 um2; slice 78.57 x 147.96 um (11,625 um2); control 32.94 x 147.96 um (4,874 um2) | floorplan report, sign-off `placement` |
| Cells | slice 20,000, control 21,000, top 11,000 (estimates) | synthesized 17,284, 17,936 and 32; placed and routed 23,090 (and 8 SRAMs), 22,482 and 5,766 | synthesis, sign-off `placement` |
| Scan | full scan, twelve chains | twelve chains shift in simulation: 1,462 flops each in a slice, 1,320 and 1,319 in the control, 4 and 3 in the top | `make scan-check` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99% branches; top 28 of 30 and 20 of 20 | bench with coverage and mutants |

## Status

The RTL is frozen at commit 2313594, and no change to it was needed after
that. A later RTL change needs a reason from a report, a review finding or
a failing test.

Closed:

- The specification, the interface page, the integration notes and the
  design review table, in which every finding names a passing bench run,
  model run or layout run.
- The reference model and its committed cases, and both Murphi models
  (1.44 million and 597,000 states, no error).
- The RTL of every level at full size, and a testbench of eleven runs that
  pass in both simulators, with coverage and mutants met at every level.
- Synthesis and its equivalence with the RTL at every level, layouts of
  every level to GDS with no router DRC, and the hand-off views
  (`make handoff`).
- `wbf_slice` and `wbf_ctrl`: SIGNOFF PASS in whole runs at the layout flow of commit 5fc5462.

Open:

- `wbf` (revision A after its ECO): its whole run passes 25 checks, among
  them setup (+1.6 ps), hold (+16.1 ps), DRC, LVS, gate simulation,
  equivalence and levels, but fails the port buffer check (1,872 ports
  meet partition pins directly) and the top grid's static IR drop (2.33%
  on VDD against its 1.5% share, because the M7 straps over the slices
  are too sparse). Power, IR drop and levels were run again with `--only`
  once the control's report existed.
- The rows of [signoff/pending](signoff/pending): the locked `cells`
  figures, which are twice the requirements' estimates; flat hold at the
  fast corner (2.2 ps on seven slice input registers); the control's
  routed utilization (66.1%); and the clock balance between levels, which
  the top's ECO widens on purpose.
- Revision B is placed and globally routed (no overflow, congestion in
  the run records) but not yet routed to GDS, and the comparison of
  partition GDS and outer pins between the revisions is not made.
- ASAP7 has no LVS deck, so the sign-off traces metal to cell pins
  without extracting devices, and every figure that rests on the SRAM's
  typical-only view (its timing, power and IR drop) is an estimate.

The design is not signed off until every level gives SIGNOFF PASS and the
own checks pass.

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
together with OpenROAD-flow-scripts and the ASAP7 platform under
`$FLOW_HOME`, Python 3 with pytest, and `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants and coverage at every level, the reference model's tests, the reset check, synthesis, placement of `wbf_slice` with its gate, equivalence of the placed netlist, early sign-off of every level and the floorplan check's self-test |
| `make synth`, `make equiv` | Synthesis of every level and its equivalence with the RTL |
| `make place-LEVEL`, `make views-LEVEL` | Layout of one level through placement, or to GDS and its hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of every level |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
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

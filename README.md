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

The picture is the routed revision A top (`make routed-picture-wbf`, scaled
to 640 pixels): the four slices and the control under the north channel,
the band below them, and the foot at the southwest beside the load-store
unit's notch.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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

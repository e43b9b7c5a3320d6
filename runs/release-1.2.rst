Release 1.2: sign-off
=====================

The release 1.2 layouts are built from commit 0c84453 (the RTL, the
flow, the constraints and the settings) from an empty build folder:
``make synth``, the partitions' layouts and views, revision A's top with
its ECO and views, then revision B's, and the packs of all four into the
hand-off package (``scripts/pack_release.py`` at 0c84453, copied into
``release/``). The partitions, and both tops before the ECO, reproduced
the layouts of the session before this one to the byte (their SPEF
equal). The top's ECO changed in this session (record Top ECO on the
release 1.2 partitions), and both tops' ECO stages were run again.

Every level was then run once whole with the release bars
(``signoff run --release``), the partitions side by side with four cores
each and the tops side by side with six. The partitions' first runs
stopped at ``rebuilt`` because the package was not yet packed, and were
run again whole once it was. Before the tops' runs the cell areas that
the new ECO moved were recorded by runs of ``placement`` alone with
``--record``. ``make signoff`` from a clean checkout was not run for this
release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop, worse rail
     - Placed cells
     - Run time (s)
   * - ``wbf_slice``
     - SIGNOFF PASS
     - 29
     - +16.9
     - +8.0
     - 76.6
     - 0.66%
     - 22,216
     - 3,121
   * - ``wbf_ctrl``
     - SIGNOFF PASS
     - 28
     - +14.0
     - +10.1
     - 9.5
     - 0.30%
     - 22,407
     - 3,096
   * - ``wbf``, revision A
     - SIGNOFF PASS
     - 31
     - +11.1
     - +14.3
     - 322.0
     - 0.99%
     - 7,005
     - 3,701
   * - ``wbf``, revision B (``wbf-b``)
     - SIGNOFF PASS
     - 32 (with ``frozen`` against revision A)
     - +17.4
     - +17.7
     - 322.8
     - 0.99%
     - 6,781
     - 3,660

Setup is the worst at the slow corner and hold the worst at the fast
corner, over both modes. Each top's power is the whole fabric's at the
workload, its four slices and the control included; the fabric places
118,276 cells in revision A and 118,052 in revision B. In function mode
every level now times ``scan_en`` at its budget; at the top its worst
path, into ``u_slice3``, has +11.1 ps in revision A and +22.7 ps in revision B.

The slack probes that decided the top's ECO, each ``signoff run --only
slack`` on one layout, are in the record Top ECO on the release 1.2
partitions.

Sign-off excerpts
-----------------

The figures and verdict lines of each release run's log
(``build/signoff-runs/LEVEL-full.log``):

.. code-block:: text

   figures: bench_results_per_kcycle=4000 bench_operands_per_kcycle=8000
     bench_read_to_operand_cycles=4 bench_result_to_operand_cycles=4
     synth_cells=18630 die_area_um2=11945 core_area_um2=11456
     cell_area_um2=3272.3 wire_length_um=2.6935e+05 power_mw=76.575
     period_ns=1.0667 setup_slack_ns=0.016926 hold_slack_ns=0.008043
     timed_endpoints=19388 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS wbf_slice: 29 passed; not applicable: frozen, antenna,
     levels, goals, faults

   figures: bench_results_per_kcycle=4000 bench_operands_per_kcycle=8000
     bench_read_to_operand_cycles=4 bench_result_to_operand_cycles=4
     synth_cells=18747 die_area_um2=5728.7 core_area_um2=5330.2
     cell_area_um2=2950.9 wire_length_um=1.7555e+05 power_mw=9.5234
     period_ns=1.0667 setup_slack_ns=0.013957 hold_slack_ns=0.01009
     timed_endpoints=16118 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS wbf_ctrl: 28 passed; not applicable: frozen, macros,
     antenna, levels, goals, faults

   figures: bench_results_per_kcycle=4000 bench_operands_per_kcycle=8000
     bench_read_to_operand_cycles=4 bench_result_to_operand_cycles=4
     synth_cells=49 die_area_um2=1.2006e+05 core_area_um2=1.1854e+05
     cell_area_um2=570.84 wire_length_um=2.6828e+05 power_mw=322
     period_ns=1.0667 setup_slack_ns=0.011124 hold_slack_ns=0.014265
     timed_endpoints=9974 exceptions=8 excepted_endpoints=40
     max_delays_ns=1.0667
   SIGNOFF PASS wbf: 31 passed; not applicable: frozen, antenna, faults

   figures: bench_results_per_kcycle=4000 bench_operands_per_kcycle=8000
     bench_read_to_operand_cycles=4 bench_result_to_operand_cycles=4
     synth_cells=49 die_area_um2=1.2006e+05 core_area_um2=1.1854e+05
     cell_area_um2=638.04 wire_length_um=2.5155e+05 power_mw=322.81
     period_ns=1.0667 setup_slack_ns=0.01744 hold_slack_ns=0.01765
     timed_endpoints=9974 exceptions=8 excepted_endpoints=40
     max_delays_ns=1.0667
   SIGNOFF PASS wbf-b: 32 passed; not applicable: antenna, faults

The project's own checks
------------------------

On the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``make flat-timing``, function mode
     - setup +15.0 ps (slow), hold +23.5 ps (slow) and +10.2 ps (fast)
     - setup +15.0 ps (slow), hold +25.8 ps (slow) and +3.0 ps (fast)
   * - ``make flat-timing``, shift mode
     - setup +700.8 ps, hold +28.7 and +10.5 ps
     - setup +610.3 ps, hold +28.7 and +10.5 ps
   * - ``make scan-check``
     - PASS, 12 chains shift their patterns
     - PASS, 12 chains shift their patterns
   * - ``make reset-check``
     - PASS
     - (one fabric netlist, revision A)
   * - ``make revision-compare``
     - PASS: partition GDS identical in both tops, 3,053 outer pins
       unmoved
     -
   * - ``make targets-check``
     - PASS: the control +18.8 ps (slow) and +20.7 ps (fast) after the
       slices, the top's registers +15.6 and +19.2 ps
     - FAIL on the clock plan only: the control at +41.2 ps (slow),
       against +25 within 15; the top's registers +11.0 ps
   * - ``make model-compare``
     - FAIL: hold up to 4.74 ps optimistic at issue pins and 3.19 ps at
       ``scan_in``, 28 faults over both corners
     - FAIL: hold up to 3.89 ps optimistic at pipe-result, load and
       operand pins and 2.46 ps at ``scan_in``, 27 faults
   * - ``make hold-report-wbf``
     - 330 hold buffers (230 of the repair, all on paths from the
       partitions' outputs, and 100 ECO pads)
     - 219 (150 of the repair, at the slices' inputs, and 69 pads)
   * - ``make flat-timing-fault``
     - PASS: the control at a 900 ps period fails by 156.7 ps
     -

``targets-check`` also gave: SLVT share slice 6.2%, control 6.4%, top
2.9% (revision B 3.7%), fabric 6.0%; utilization slice 45.3% and control
56.1%; channels between the partitions 11.86 to 11.91 um, north
11.79 um, band 11.70 um. The partitions' hold buffers are 365 in the
slice (1.6% of its placed cells) and 652 in the control (2.9%), by
``make hold-report-LEVEL``. Revision A's 230 repair buffers on paths
from the partitions' outputs bind neither corner at the flow's 10 ps
margin; the ECO's recovery, which holds every path other than those into
the top's own registers to the repair margin plus 14.5 ps, the time by
which the top's own registers stand after the slices', kept them.

What is open
------------

The pending list keeps the control's hold buffers over the 2% target,
the clock plan at revision B's control, and the timing views' hold
optimism at pins far from each interface's worst and at ``scan_in``.

``make release-check`` was run in part: its check of every package
against its manifest, views and die (``pack_release.py check``) passed on
all 60 files, and its timing of each package's SDC against the flow's
(``check-sdc``, about an hour) was not run for this release. ``make
signoff`` from a clean checkout was not run either; the layouts were
rebuilt from an empty build folder in the working checkout.

Layout checks
=============

Hosur-WBF is signed off by the sign-off command at each of its three
levels. A few of the specification's targets lie outside that command, and
the project checks them with scripts of its own: the scan chains are
shifted in simulation, the hierarchy is timed flat, and utilization,
channel widths, the SLVT share and the clock balance are measured on the
routed databases. The four-state reset check on the RTL belongs to the same
family.

Running the checks
------------------

You run each check from the root of the repository. Each has a twin that
feeds it a bad input and passes only when the check fails on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Twin
   * - ``reset-check``
     - No control output of the top is unknown after reset (four states)
     - ``reset-check-fault``, a credit counter without reset
   * - ``scan-check``
     - Every chain of every routed level shifts a pattern
     - ``scan-check-fault``, one scan input re-tied
   * - ``flat-timing``
     - Setup and hold per mode and corner across the hierarchy
     - ``flat-timing-fault``, the control at a 900 ps period
   * - ``targets-check``
     - SLVT share, utilization, channels, insertion delay and skew
     - ``targets-check-fault``, the cases in ``tests/cases/checks/``

The layout checks first copy each level's ``6_final.v``, ``6_final.def``,
``6_final.spef`` and the stitch messages of its global placement into
``build/checks/layouts/``, because the router may rewrite ``build/flow/``
while a check reads it. Set ``CHECKS_COPY=0`` to keep the last copies while
a level is being routed again. The top joins the checks as soon as its
routed files exist, and until then the checks cover the partitions alone.
``FLAT_JOBS`` (3) sets how many timing sessions run side by side, and
``SCAN_SIM_THREADS`` (2) the simulator's threads.

Every check prints its progress, ends with a PASS or FAIL line and exits
non-zero on a failure. A check that cannot run, for a missing file or a
crashed tool, fails.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` takes each chain's length from the stitch
messages and walks the chain in the netlist, through buffers, inverters and
partition ports, to count its inversions. Every scan flop inverts, because
``SDFH`` has only ``QN``. The script writes a wrapper of the level and the
expected lengths and polarities. ``scripts/cell_models.py`` writes a model
of every combinational cell from the function in the kit's Liberty, and
maps the flops and clock gates onto the models in ``tests/scan/``. These
update with nonblocking assignments so that the zero-delay clock tree
cannot race the data. The SRAM runs on the project's model.

The testbench (``tests/scan/wbf_scan_tb.sv``) holds ``scan_en`` and
``test_mode`` at 1, leaves every other input unknown and shifts at 100 MHz.
It shifts zeros for the longest chain and 8 cycles more, then a one and a
pseudo-random pattern. A chain passes when its output is known after the
flush, follows the pattern after exactly the stitched length, with the
polarity of its inversions, and reproduces every later bit.

The latest run was on the routed partitions of 2026-12-19 23:57 and the top
of 2026-12-20 00:01 (revision A).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Stitched lengths
     - Result
   * - ``wbf_slice``
     - 0, 1
     - 1,462 and 1,462
     - FAIL, ``scan_out`` unknown after the flush
   * - ``wbf_ctrl``
     - 0, 1
     - 1,320 and 1,319
     - FAIL, ``scan_out`` unknown after the flush
   * - ``wbf``
     - 0 to 11
     - the partitions' ten, then 4 and 3 of its own
     - FAIL on chains 0 to 9, chains 10 and 11 pass

The chains break at the inferred clock gates, whose test enable is tied
low: 400 of the slice's 401 gates and all 240 of the control's. In shift
their enables come from scanned logic, so the flops behind them get an
unknown clock. Only the slice's root gate and the top's gate take
``scan_en``. Synthesis or the scan swap must connect the test enable of
every inferred gate to ``scan_en``.

On a copy whose gates take ``scan_en`` (``--gate-test-enable``), all twelve
chains of the top shift with their stitched lengths. Chains 5 and 11 are
inverted and the others are not.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Pattern bits reproduced
   * - 0 to 3, 6 to 9
     - 1,462
     - 104
   * - 4
     - 1,320
     - 246
   * - 5
     - 1,319
     - 247
   * - 10, 11
     - 4, 3
     - 1,562, 1,563

``scan-check-fault`` runs the slice copy with its gates on ``scan_en``,
which passes, and then the same copy with the scan input of
``u_queue_perm.entry_data[145]`` re-tied to its predecessor's. That chain
then measures 1,461 flops with the wrong polarity, and the check fails as
it must.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each level,
mode and corner. It reads the corner's libraries (SS or FF of RVT, LVT and
SLVT, and the SRAM's typical view), the routed netlists of the level and
the levels below, sets ``::clock_tree_built``, reads the mode's
constraints from ``constraints/``, propagates the clocks and reads each
level's SPEF at its instances (``read_spef -path``). The kit has one RC
set, so the same SPEF serves both corners. The constraints are read before
the parasitics, so the budget's reference register is chosen without
wires, but its arrival is timed with them. The function sessions also
write the clock arrival at every flop. Each partition is also timed alone,
which gives the hierarchical figures to compare. ``scripts/flat_report.py``
prints the table and fails on a negative slack or a missing session.

.. list-table:: Worst slack (ps), latest run
   :header-rows: 1

   * - Level
     - Setup func slow
     - Setup func fast
     - Hold func slow
     - Hold func fast
     - Setup shift slow
     - Hold shift fast
   * - ``wbf`` flat
     - 12.9
     - 202.2
     - -2.4 (1)
     - -11.4 (5)
     - 820.1
     - 9.5
   * - ``wbf_slice`` alone
     - 3.9
     - 140.2
     - 7.6
     - 4.4
     - 9,436.6
     - 150.5
   * - ``wbf_ctrl`` alone
     - 12.8
     - 144.5
     - 19.6
     - 9.5
     - 3,627.2
     - 9.5

Failing endpoints are in parentheses. The flat run fails on hold. The worst
endpoint is the top's ``reset_pipe`` at its scan input (``scan_in[10]``),
whose clock arrives 62 ps after the mean that the budgets count from.
Timed flat, that mean covers all 14,376 registers of the fabric rather than
the top's own. Four slice port registers follow within a picosecond
(``u_slice3/u_fma1.port_data[9]`` at -0.62 ps), which the slice meets alone
with 4.4 ps. The worst setup path runs from ``iss_src_tag[8]`` into
``u_ctrl``, 0.1 ps from the control's own figure.

``flat-timing-fault`` times the control against
``tests/cases/checks/ctrl_short_period.sdc``, which cuts the period to
900 ps. It reports -153.8 ps on 2,542 endpoints, and the check fails as it
must.

Targets
-------

``scripts/check_targets.py`` measures the targets below on the copies of
the routed files and on the clock arrivals of the timing sessions.

* SLVT share: cells of each level's netlist whose master ends in ``_SL``,
  and of the whole fabric with the slice counted four times.
* Utilization: the area of every component except fill and decap cells
  (taps and SRAMs included) over the core of the rows in the final DEF.
  The bound is the target plus the floorplan check's allowance of 6 points
  for repair, taken from ``scripts/check_floorplan.py``.
* Channels: the gaps between the partition outlines in the top's DEF, the
  north channel, the end margins and the band under the row. In revision A
  the band ends at the strip that revision B cedes. Widths are measured to
  5 nm.
* Clock: insertion delay and skew at every flop and at the port registers
  (flops reached from a data input or reaching a data output) of each
  level, at both corners. The sign-off command judges a level alone, so
  these figures are reported only. Across the hierarchy the port registers
  of every level are timed flat, and the levels' mean arrivals must lie
  within 30 ps of each other, the skew bound of the clock tree. The
  specification gives no skew figure of its own.

.. list-table:: Latest run
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - SLVT, slice, control, top, fabric
     - 28%
     - 3.5%, 3.6%, 4.4%, 3.6% (4,310 of 120,883)
     - pass
   * - Utilization, slice
     - 46% (bound 52%)
     - 47.3%
     - pass
   * - Utilization, control
     - 58% (bound 64%)
     - 66.2%
     - FAIL
   * - Side channels
     - 12 um
     - 12.01, 12.01, 12.07, 12.05 um
     - FAIL
   * - North channel, band
     - 12 um
     - 11.87, 12.13 um
     - FAIL on the band
   * - Level means at port registers, slow
     - 30 ps apart
     - 35.3 ps (``u_slice2`` 525.3 to top 560.7 ps)
     - FAIL
   * - Level means at port registers, fast
     - 30 ps apart
     - 23.6 ps (``u_slice1`` 292.7 to ``u_ctrl`` 316.3 ps)
     - pass

The channels miss by 10 to 130 nm, because the partitions were placed on
the placement grid away from the floorplan's positions (``u_slice0`` at
5.040, 128.256 um against 5.000, 128.130 um). The clock insertion delay at
the flops, timed flat at the slow corner, runs from 515.9 to 575.0 ps (mean
536.5 ps), against 329.1 to 376.4 ps in the slice alone and 234.6 to
255.4 ps in the control alone.

``targets-check-fault`` runs the four cases listed in
``tests/cases/checks/cases.txt``: a control netlist with 30% SLVT cells, a
crowded control DEF, a top DEF with a 14 um channel and clock arrivals with
the slices 40 ps behind the control. Each fails on its target.

Not checked
-----------

The scan simulation shifts only, with no capture cycle, and uses zero
delays. The timing sessions write clock arrivals in the function mode only.
Revision B of the top has not been routed, so its channels and flat timing
are unmeasured. In each partition the tie net at one clock gate's test
enable (``clockgate$_224`` in the slice, ``clockgate$_173`` in the control)
carries another name in the SPEF and stays without parasitics.

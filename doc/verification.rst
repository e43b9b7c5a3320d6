Verification
============

Testbench
---------

The self-checking testbench (``tb/wbf_tb.sv``) drives the top's ports as
the interface page describes them and checks every operand, credit and
``iss_ready`` against its own model of the page. The sign-off command runs
it on the RTL and on the netlists of every level, with these twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - A bank-spread stream at full rate; prints the throughput and latency
       figures and gives the activity for power
   * - ``random``
     - Random results, masks and groups with configuration packets
   * - ``conflicts``
     - Groups of three to eight reads of one bank, with every operand's
       latency
   * - ``partial``
     - Partial-cover waits, byte writes read in the same cycle
   * - ``credits``
     - Credit timing and producers that hold or spend at once
   * - ``disable``
     - Slice disables, re-enables and zero lanes
   * - ``reset``
     - Resets in mid-traffic, in function and test mode, and an access in
       the first cycle allowed after each
   * - ``turnaround``
     - Producers that spend each credit in the cycle after its pulse
   * - ``case``
     - The committed cases of ``tests/cases/`` against the reference model
   * - ``storm``
     - Merges and calendar priority under dense traffic (two seeds)
   * - ``directed,bank_latency``
     - A stopped slice re-enabled with results and groups in every cycle
       around the setting change, a slice enabled for one presentation
       cycle with a whole result and a two-port group in it
       (``enable_pulse``), producers whose credit counters leave
       reset at edges 5 and 11 (3 and 9 in test mode), a slice read
       while its disable drains twelve writes of one bank, then the bank
       order: the DR-18 group, five to eight reads of one bank with the
       early read at every port, early and plain duplicates, masks over
       one, two and four slices, and four partial-cover cases, each with
       the exact cycle of every operand

The bench assigns every group's passes in bank order from the results of
its own cycle and checks two bounds on every operand of every run: 5
cycles from a result to an operand of a group accepted in the same cycle
that reads its register, and 6 from the read. It allows what the interface
page lists as late by design (a read in pass 3 at 7 cycles, a pass that
may wait for a byte write, a group behind a waiting one) and nothing else.
Every run ends with a ``bounds:`` line that counts the operands checked
against each bound. Operands whose bank the calendar may hold are checked
against their lower bound only, about 2,100 in ``random`` and 2,900 in
``storm``.

Each directed part fails when one of its expectations is broken on
purpose: ``+inject=reenable``, ``late_producer``, ``disable_drain`` and
``disable_lanes`` for the mode changes, and ``bank_order``,
``bank_latency``, ``pin_count``, ``wait_ready``, ``dependent_bound``,
``read_bound``, ``pass3``, ``partial_wait``, ``waiting_predecessor`` and
``early_data`` for the bank order and the bounds. ``make
bench-known-misses`` runs ``bank_latency`` alone and fails unless it
passes; the design has no known miss left. ``enable_pulse`` was run on
the RTL before the clock gate's fix and failed there at byte 24 of both
ports, as it must.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off mutation check on the top draws 30 mutants over all modules
and 20 more in control logic, and runs the twelve runs on each. At commit
6044074 five survived. One was a gap in the testbench and is now caught.
The other four cannot change any output of the top, so no test at the
ports can catch them, and they remain survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 12
     - ``u_ctrl.reset`` stuck at 0 where it loads the zero code into
       ``sel_code``
     - Changes no output
   * - 14
     - ``test_mode`` stuck at 0 at the inverter of the synchronizer's
       bypass
     - Changes no output
   * - 15
     - ``u_slice1.enable_reg`` stuck at 1
     - Changes no output, fails the clock gate check
   * - 17
     - ``scan_en`` inverted at the test pin of ``u_slice3``'s clock gate
     - Changes no output, fails the clock gate check
   * - 102
     - In ``u_slice1``'s bank order, the term for port 1 behind early
       ports 5 and 7 stuck at 0
     - Caught by ``directed,bank_latency``

Mutant 12 loads the select codes under reset from the control's state. The
control's reset register and the slice's take the reset pipeline at the
same edge. ``rd_valid`` clears at the first reset edge, so from the second
one no port is served and the mutant loads code 31, as the reset does. The
slice's select registers load the zero code and ignore the bus while its
reset is set, which lasts at least nine edges. The first code that the
slice takes after reset is therefore 31 in both versions.

Mutant 14 changes the bypass only in test mode, where it gives ``rst_n``
OR the synchronizer's second stage instead of ``rst_n``. The two differ
only while ``rst_n`` is low and the second stage is high, but the
asynchronous clear holds that stage low for as long as ``rst_n`` is low.
The synchronizer's flops are on no scan chain, so scan shift cannot set
that state either. In simulation the clear acts at the first fall of
``rst_n``, or at the first clock edge when ``rst_n`` starts low, before
the reset has reached any output. The testbench starts with ``rst_n`` high
and lowers it.

Mutants 15 and 17 hold a slice's clock gate open. Mutant 17 does so in
function mode, and in shift mode it leaves the gate to its enable, as in
function mode without the mutant. The RTL ties its scan outputs low, so a
shift clock that stops cannot show there. The control
closes a slice's gate only when every setting from the new one to the last
in force disables the slice and the slice has had no work for two cycles.
Its operand registers then hold zero, the zero selects that still reach it
would load zero again, and its other registers are read only through
selects and write slots that a disabled slice does not get. A slice whose
clock keeps running gives the same outputs. With either gate forced open,
the ``disable`` run fails in the clock gate check alone, and in none of
its data, lane or credit checks.

The ``disable`` run ends by disabling slices 1 and 3 in cycle n, sending
results and groups from n + 4, and enabling the slices again in cycle m,
the first cycle from n + 30 with ``iss_ready``. When the testbench is
compiled with ``WBF_TB_PROBES`` defined, it samples every slice's gated
clock in the high phase of each edge. Slices 0 and 2 must pulse at every
edge. Slices 1 and 3 must pulse up to the edge ending n + 7 and from the
edge ending m + 4, and at no edge between, as the terms of the gate enable
in the specification (Slice clock gate) give. ``+inject=gate_on`` holds
``u_slice1.enable_reg`` at 1 and ``+inject=gate_clock`` forces
``u_slice3``'s gated clock to follow ``clk``. Each makes the check fail,
in the simulator and in Verilator. Without the define the run prints that
the check is off, and either injection fails the run.

The clock gate check cannot be part of the sign-off runs. The sign-off
command refuses a testbench that reaches inside the design, and its
mutation check places a flattened netlist under the same testbench, where
the slice hierarchy no longer exists. You run it on the RTL, with
``+test=disable`` and the define.

Mutant 102 corrupts copy B's read address in slice 1. When port 1 is a
plain read of a bank whose two early registers are named first on ports 5
and 7, the slice takes port 1 into pass 0 on copy B, and the address
becomes the OR of both rows. ``bank_latency`` now runs two sweeps, with
every operand's cycle and all 256 bits of its data checked:

* a plain read behind two early registers of its bank, for every plain
  port and every pair of early ports (168 cases, two banks a group, 91
  groups);
* three early registers of one bank on every three ports, with a fourth on
  the next port when there is one and plain reads of the next bank on the
  others (56 groups).

The early results have element masks that leave half of every slice, or
all of it, to the register file. The second early register sits at an even
row and the read behind it at an odd one, so a wrong copy B address shows
in the lanes. ``+inject=copy_b`` expects copy B at the ORed row and fails.

With these cases the mutation check catches 26 of the 30 mutants over all
modules and all 20 in control logic, and one more of each draw is proved
equivalent. Mutant 102 fails ``directed,bank_latency`` in the group with
port 1 behind ports 5 and 7, at byte 8 of port 7. Mutants 12, 14, 15 and
17 survive, for the reasons above.

Layout checks
-------------

Hosur-WBF is signed off by the sign-off command at each of its three
levels. A few of the specification's targets lie outside that command, and
the project checks them with scripts of its own: the scan chains are
shifted in simulation, the hierarchy is timed flat, and utilization,
channel widths, the SLVT share and the clock balance are measured on the
routed databases. The four-state reset check on the RTL belongs to the same
family.

Running the checks
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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

The latest runs were on the release's layouts, rebuilt from an empty
build folder: the partitions and revision A at c82cdff and revision B at
b1fdf47 (revision B with ``TOP_FLOW=build/flow-b CHECKS_BUILD=build/checks-b``).
Every inferred clock gate takes ``scan_en`` as its test enable since the
scan swap joins them, so every chain shifts. A chain of odd length comes
out inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Length
     - Inverted
   * - 0, 2, 6, 8
     - ``u_slice0`` to ``u_slice3``
     - 1,489
     - yes
   * - 1, 3, 7, 9
     - ``u_slice0`` to ``u_slice3``
     - 1,488
     - no
   * - 4, 5
     - ``u_ctrl``
     - 1,324, 1,323
     - no, yes
   * - 10, 11
     - the top (both revisions)
     - 8, 7
     - no, yes

``scan-check-fault`` runs a slice copy, which passes, and then the same
copy with the scan input of ``u_fma0.port_data[41]`` re-tied to its
predecessor's, so that chain 0 skips flop 745 of 1,489. That chain then
measures 1,488 flops with the wrong polarity, and the check fails as it
must.

Flat timing
~~~~~~~~~~~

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

.. list-table:: Worst slack (ps), the layouts of release 1.2 (0c84453)
   :header-rows: 1

   * - Level
     - Setup func slow
     - Setup func fast
     - Hold func slow
     - Hold func fast
     - Setup shift slow
     - Hold shift fast
   * - ``wbf`` flat, revision A
     - 15.0
     - 219.3
     - 23.5
     - 10.2
     - 700.8
     - 10.5
   * - ``wbf`` flat, revision B
     - 15.0
     - 219.4
     - 25.8
     - 3.0
     - 610.3
     - 10.5
   * - ``wbf_slice`` alone
     - 12.9
     - 142.8
     - 13.4
     - 10.7
     - 9,439.4
     - 127.9
   * - ``wbf_ctrl`` alone
     - 10.0
     - 136.4
     - 19.7
     - 10.2
     - 8,948.4
     - 10.5

No session fails. Function mode now times ``scan_en``. Timed flat, the
port delays count from the mean clock of all the fabric's port registers,
which lies before the top's own registers, so the ECO pads the top's
registers' data and scan enable pins to 55 ps of hold (run records Top
ECO: setup repair first, and Top ECO on the release 1.2 partitions), and
its hold buffer recovery keeps, on every other path, the time by which
the top's registers stand after the slices'. Revision B's fast-corner
hold of 3.0 ps is at ``u_slice3``'s pipe-result and load inputs.

``flat-timing-fault`` times the control against
``tests/cases/checks/ctrl_short_period.sdc``, which cuts the period to
900 ps. On release 1.2's layout it reports -156.7 ps on 2,624 endpoints,
and the check fails as it must.

Targets
~~~~~~~

``scripts/check_targets.py`` measures the targets below on the copies of
the routed files and on the clock arrivals of the timing sessions.

* SLVT share: cells of each level's netlist whose master ends in ``_SL``,
  and of the whole fabric with the slice counted four times.
* Utilization: the area of every component except fill and decap cells
  (taps and SRAMs included) over the core of the rows in the final DEF,
  which must lie within 2 points of the target.
* Channels: the gaps between the partition outlines in the top's DEF, the
  north channel, the end margins and the band under the row. In revision A
  the band ends at the strip that revision B cedes. Widths are measured to
  5 nm.
* Clock: insertion delay and skew at every flop and at the port registers
  (flops reached from a data input or reaching a data output) of each
  level, at both corners. Across the hierarchy the port registers of
  every level are timed flat, and each level's mean arrival must lie
  within 15 ps of the clock plan in the floorplan guide: the slices at
  their mean, the control 25 ps and the top's own registers 15 ps after
  it.

.. list-table:: The layouts of release 1.2 (0c84453), revision A and revision B
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - SLVT, slice, control, top, fabric
     - 28%
     - 6.2%, 6.4%, 2.9% (B 3.7%), 6.0% (B 6.1%)
     - pass
   * - Utilization, slice
     - 46% +/- 2 points
     - 45.3%
     - pass
   * - Utilization, control
     - 58% +/- 2 points
     - 56.1%
     - pass
   * - Side channels
     - 12 um
     - 11.86, 11.91, 11.86, 11.91 um
     - pass
   * - North channel, band
     - 12 um
     - 11.79, 11.70 um
     - pass
   * - Control after the slices, slow and fast
     - 25 +/- 15 ps
     - A +18.8, +20.7 ps; B +41.2, +24.9 ps
     - fail in B at the slow corner (open)
   * - Top's own registers after the slices, slow and fast
     - 15 +/- 15 ps
     - A +15.6, +19.2 ps; B +11.0, +9.8 ps
     - pass
   * - Each slice from the slices' mean
     - 0 +/- 15 ps
     - A within 6.9 ps, B within 14.1 ps
     - pass

``targets-check-fault`` runs the four cases listed in
``tests/cases/checks/cases.txt``: a control netlist with 30% SLVT cells, a
crowded control DEF, a top DEF with a 14 um channel and clock arrivals with
the slices 40 ps behind the control. Each fails on its target.

Not checked
~~~~~~~~~~~

The scan simulation shifts only, with no capture cycle, and uses zero
delays. The timing sessions write clock arrivals in the function mode only.

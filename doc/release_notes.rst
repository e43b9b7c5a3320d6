Release notes
=============

Release 1.2
-----------

Release 1.2 mends a slice clock gate fault, times ``scan_en`` in function
mode, gives the top's abstracts their L-shaped outline and puts the scan
input checks into the top's timing models. Every level was laid out again
from an empty build folder. The sections below say what changed and what
you must do. Release 1.1 still builds from 4fec719.

Slice enabled for one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice enabled by one configuration packet and disabled by the next is
enabled for the results and groups presented four cycles after the first
packet, as the interface page states. The slice's clock gate left out the
third stage of the configuration delay line, so the slice was not
clocked for that cycle. Its write was lost and its lanes read zero. The
gate now keeps the clock while any stage from the new setting to the
setting in force enables the slice (specification, Slice clock gate). The
function at the pins is otherwise unchanged.

Scan timing
~~~~~~~~~~~

Function mode no longer holds ``scan_en`` at 0, so every scan flop's SE
pin and every clock gate's test enable is timed from the budget of
400 ps at the top (600 ps at the partitions). The tester must meet it
(integration notes, Test). The top's timing models now carry setup and
hold checks at ``scan_in`` and ``scan_en``, and the model comparison
covers them.

Abstracts
~~~~~~~~~

The top's LEF abstracts obstruct only the L, on M1 to M7 and the cuts
between them. The notch, revision B's strip and M8 and M9 over the whole
box are free. The abstracts of release 1.1 obstructed the whole bounding
box on every layer. The package check compares every abstract with its
die.

Pins
~~~~

The control's cells grew with the clock gate fix, and its derived width
grew by 0.108 um (two sites), so every pin east of the control moved. Of
the 3,353 pins of each revision, 1,650 moved against release 1.1: 1,583
by 0.2 um or less, 19 by 3.3 um or less, and the 48 upper mask pins
over the control (bits 31 to 16 of ``fma0_mask``, ``fma1_mask`` and
``perm_mask``) traded places by up to 34.8 um. The pin table gives the new positions. The two revisions still
share every outer pin.

The top's layout
~~~~~~~~~~~~~~~~

The top's ECO now times the port budgets from the register that sign-off
takes behind the clock plan's stages, and sizes the repeaters of the
result tags, the issue channel and ``scan_en`` for the setup that
sign-off reads. It takes out every hold buffer that the routed top does
not need, and pads the data and scan enable pins of the top's own
registers. Revision A places 7,005 cells in the top, 330 of them hold
buffers (100 pads), and revision B 6,781, 219 of them hold buffers
(69 pads). The function at the pins is unchanged (record Top ECO on the
release 1.2 partitions).

Release 1.1
-----------

Release 1.1 recovers area and power that hold repair spent in release 1.0
(fc2ee35), which still builds from that commit. The RTL, the function at
the pins, the pin positions and the outlines are unchanged. The sections
below say what changed in the layout flow, the constraints and the
hand-off, and why. The figures come from the records named with them.

Hold buffers at their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM's clock buffer is now fed from the tree net whose arrival
matches the registers that write the SRAM, and every partition's scan
chains are stitched again by clock leaf once the tree is built. The
partitions' minimum input delays are derived from the routed tops (the
constraints guide, Partition minimum budgets). These took the slice's
hold buffers from 1,769 to 1,199 and the control's from 1,037 to 660
(record Hold buffers fixed at their causes).

Hold repair in the slice and the top may now use the hold buffer cells
``HB1xp67`` to ``HB4xp67``, which the platform bars with the other
fractional-drive cells, and a step after global route takes out every
hold buffer whose paths keep the repair margin without it. The slice
then holds 365 hold buffers, 1.6% of its 22,216 placed cells, and the
top 181 in revision A and 160 in revision B (record Hold buffer
recovery). The control keeps its 660 (3.0%): with the same change its
cells fell under the specification's utilization band at its fixed
outline, so the release target of 2% stays open there.

Clock plan at the top
~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the top's own registers and the control
against the latest register of each partition's view. With the
partitions' new trees this put them off the clock plan. The top's ECO now
places the top's own registers by the plan, and sizes the repeaters
behind the result valids (and, in revision B, the tags and the issue
channel), which flat timing found slow. Flat timing is met in both modes,
both corners and both revisions. The clock plan is still missed by
revision A's control registers (+0.9 ps after the slices at the slow
corner, against +25 ps within 15) and revision B's top registers
(-3.7 ps, against +15 ps within 15). The record Clock tree depth gives
what was read and tried on the trees.

Hand-off
~~~~~~~~

The package's SDC no longer needs the sign-off helper. Each budget counts
from the clock source, and the reference register's early and late
arrival at every corner stands in the file as figures, which you select
by setting ``sdc_corner``. ``make release-check`` times every package's
SDC against the flow's on the routed level and fails on any difference
over 0.5 ps (function mode; shift mode is not compared, see the package
guide).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI runs the three levels' bench and early sign-off runs side by side. A
whole run took 24.7 minutes, against 63 minutes in release 1.0 (record CI
run time).

Release 1.0
-----------

Release 1.0 of Hosur-WBF is the writeback and bypass fabric as it is
handed to the SoC. It contains the lane slice ``wbf_slice``, placed four
times, the writeback control ``wbf_ctrl`` and the top ``wbf`` in revisions
A and B of its L-shaped outline, and it runs at 937.5 MHz in ASAP7. These
notes list what changed since commit d89f24b, whose delivery your team has
seen. At that commit every level and both revisions first gave SIGNOFF
PASS. Each figure is quoted from the record named with it. Every level
and both revisions give SIGNOFF PASS again under the release bars, on
layouts rebuilt from an empty build folder.

Function at the ports
---------------------

The top's port list, pin names and protocols are unchanged. What you see
at the pins changes in the operand latency, in ``iss_ready`` and in one
partial-cover case.

Bank order
~~~~~~~~~~

At d89f24b the reads of each bank were served in port order, two a pass.
A group that read a register written by a result of its own cycle as the
fifth or sixth read of one bank got that operand in cycle n + 6, one
cycle over the core's bound of 5 (DR-18), and the integration notes
asked the issue logic to keep such reads among the first four of their
bank. The fabric now serves these early reads first. A port is an early
read when its tag equals the ``c_tag`` of a result presented with
``c_valid`` in the group's acceptance cycle, whatever the result's mask.
Every register that early reads name gets one read ahead of the other
reads of its bank, and early ports that name the same register share it.
At most four results are presented in a cycle, so every early read falls
in pass 0 or 1 and every dependent operand comes within 5 cycles, unless
its group waits for a partial write or is accepted behind a waiting group.
Your issue logic no longer needs the port-order rule. The interface page
(Bank passes, Operand latency) and the specification (Bank order) give
the rule in full.

Before the change was built, a third review read it against the
requirements. Its nine findings (DR-21 to DR-29) are closed in the design
review, and they moved the early compare out of the slice's SRAM address
path, added the new bus fields to every budget and pin plan, and defined
their reset.

Operand latency now follows this table, in which the last three rows are
the cases that the interface page lists as late by design:

.. list-table::
   :header-rows: 1

   * - Case
     - Read to operand (cycles)
     - Result to dependent operand (cycles)
   * - Pass k, no wait
     - 4 + k
     - 4 + k, at most 5
   * - Seventh or eighth read of one bank (pass 3)
     - 7
     - at most 5, because early reads lie in pass 0 or 1
   * - Partial-cover wait
     - at least 2 after the awaited grant, plus 3
     - at least 6
   * - Accepted while the previous group waits
     - 1 more for every cycle of that wait
     - same

Every late operand is seen on ``opnd_valid``, as before.

Issue ready
~~~~~~~~~~~

The issue pins carry no tag compare, because the issue channel has no
time for one. ``iss_ready`` therefore still counts an undecided group's
passes from its tags at the pins, with every port a read of its own.
After a group whose early ports share a register, ``iss_ready`` can stay
0 for one cycle that the group does not need. A group accepted in every
cycle that allows it sees no extra delay.

Partial-cover wait on the group's own result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a group waits for a partial write of a result presented in its own
cycle, the waiting read is an early read, so the wait now holds pass 0
or 1 and later ports of the group come a cycle later than at d89f24b
(DR-28). For example, with a result to r0 that sets byte 0 only
presented in cycle n, a group accepted in cycle n that reads r4 and r8 on
ports 0 and 1 and r0 on port 2 gets r0 and r4 in cycle n + 6 and r8 in
cycle n + 7, when r0's bank is free.

Reset release
~~~~~~~~~~~~~

The reset release is unchanged. The logic leaves reset at edge 12 after
``rst_n`` rises, ``iss_ready`` and the first credit pulse are 1 from edge
13 on, and every producer's credit counter must be out of reset by edge
11. In test mode the release comes two edges earlier, as before. Only the
structure of the synchronizer's test-mode bypass changed (see Layout).

Partition pins
~~~~~~~~~~~~~~

The read-tag bus between the control and the slices carries nine more
bits, ``rd_fresh`` and ``rd_early[7:0]``, which hold each group's early
reads. They are outputs of ``wbf_ctrl`` and inputs of ``wbf_slice`` on
the south edges and do not reach the top's pins. They matter to you only
if you use the partitions' views.

Timing and the clock plan
-------------------------

Port budgets
~~~~~~~~~~~~

The top's budgets are unchanged. Result and load inputs arrive 430 ps
after the edge, issue inputs 570 ps, and operands leave with 480 ps.
Two budgets inside the fabric changed, and the constraints guide
(Partition budgets) derives both.

* The issue channel's top allowance is 155 ps instead of 125 ps, so the
  control's issue inputs are closed at 725 ps instead of 695 ps. At the
  top the input delay counts from the late arrival of a register at the
  end of a 640 ps tree, and the control captures on the early arrival of
  its own registers, with no pessimism removal between them. On the
  routed top the wire took 95 ps and the derates about 30 ps more than in
  the control alone. With 125 ps the channel missed at the top by 5.2 ps,
  and the top's ECO delayed the control's clock by three buffers (run
  record Clock plan and flat timing).
* The slice's command buses have a minimum input delay of 40 ps instead of
  0. The buses leave the control's registers, which the clock plan puts 25
  ps after the slices', so no bus changes before a clock-to-output after
  that clock. With 0 ps the slice paid the clock tree's early-to-late
  spread on every short bus path in hold buffers, and port paths held
  2,498 of its 2,831 hold buffers (run record Hold buffers by cause).

Clock plan
~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, so
the port registers of every level are meant to see the clock together.
Two levels are planned later on purpose, and ``make targets-check`` now
measures each level's mean against the slices' at both corners. At
d89f24b the check only bounded the spread of the levels, which the
ECO's delayed control clock put at 82.4 ps at the slow corner in
revision A.

.. list-table::
   :header-rows: 1

   * - Port registers
     - Plan (ps after the slices)
     - Revision A at 0489fc1, slow and fast (ps)
   * - Slices
     - 0 (reference)
     - within 9.6 of their mean
   * - Control
     - 25, within 15
     - +22.8, +20.0
   * - Top's own registers
     - 15, within 15
     - +20.3, +21.4

The figures are from the run record Clock plan and flat timing and the
README's Targets and results table. The top's tree balances each
partition against the latest register of its timing view, which places
the top's own registers and the control after the slices' mean. The
offset serves the issue channel, the longest wire into any register. The
floorplan guide (Clock plan) gives the paths that pay for it.

The top's ECO used to delay the control's clock by three buffers (80 to
110 ps) so that the issue channel met setup. With the wider allowance it
first sizes the control's clock leaf and adds delay stages only where no
leaf brings the issue inputs to the 20 ps margin. On revision A it added
no stage. On revision B it took a slower leaf (``BUFx4``), which put the
control 54.3 ps after the slices at the slow corner, off the plan.

With the release, the ECO repairs setup with cells before it sizes the
control's clock leaf. In revision B the repair took the issue inputs from
+0.8 to +19.7 ps, so the ECO kept a ``BUFx6f`` leaf, and the control now
sits +34.1 ps (slow) and +26.3 ps (fast) after the slices, within the plan
(run records Top ECO: setup repair first, and Timing views of the top,
timed flat). Revision A is unchanged at +22.8 and +20.0 ps.

The clock tree's leaves now aim at a 50 ps slew within a 62 ps bound,
where the builder aimed at 37.5 ps. The slice's tree came 8 to 12 ps
shorter and the control's 17 ps, and the worst clock pin reads 42 ps
(slice) and 47 ps (control) at the typical corner against the sign-off's
60 ps (run record Clock plan and flat timing). The insertion delays in
the timing views change accordingly.

Flat timing
~~~~~~~~~~~

Timed flat, as your SoC sees it, the fabric counts the port budgets from
the mean clock of all its registers. At d89f24b the flat run missed hold
on issue and result inputs by up to 10.2 ps in revision A and 28.9 ps in
revision B at the slow corner. After the changes above it met setup in
both modes and corners of both revisions (worst +34.4 ps) and hold in
shift mode. At 0489fc1 it still missed hold in function mode by 7.5 ps in
revision A (slow corner, the top's ``cfg_priority[1]``) and by 1.9 ps in
revision B (fast corner, an input of the control), because that mean lies
before the top's own registers and, in revision B, before the late
control. The figures are from the run record Clock plan and flat timing
and the README's Targets and results table.

With the release, the ECO pads the data inputs of the top's 17 own
registers to 55 ps of hold, and stops at any pin whose setup slack would
come within 40 ps. The flat fabric now meets setup and hold in both modes
at both corners in both revisions. Function-mode hold is +15.8 ps (slow)
and +9.4 ps (fast) in revision A, and +21.1 and +1.5 ps in revision B,
whose fast-corner minimum is a pipe result tag into the control
(``fma1_tag[6]``). Flat
setup is +37.2 ps (A) and +17.9 ps (B) at the slow corner (run record
Top ECO: setup repair first).

Timing views
~~~~~~~~~~~~

With the release, the top's Liberty models are written from the whole
routed fabric timed flat, from the partitions' routed netlists and
parasitics. Models written with the partitions as blocks read up to
9.7 ps more hold slack than the layout at the pipes' tag and mask inputs,
because the control's own view gives each pin one capacitance. The flat
models agree with flat timing within 1.53 ps at every port of revision A
at both corners. In revision B the issue pins now get port buffers, since
without them up to 14.2 fF of wire stood on a pin and its view read
4.4 ps optimistic. With them the largest optimism is 1.3 ps (run record
Timing views of the top, timed flat). Replace the top's models of the
d89f24b delivery with these. ``make model-compare`` repeats the
comparison.

Each scan output buffer now drives its port alone. Put on the whole net,
it also drove the last flop's functional loads, and when a control chain
ended on ``iss_ready``'s register, the control's timing view gave
``iss_ready`` a late arc of 655 ps against an early one of 337 ps (run
record Whole sign-off of every level, Runs after the closure changes).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at d89f24b (ps)
     - Setup now (ps)
     - Hold at d89f24b (ps)
     - Hold now (ps)
   * - ``wbf_slice``
     - +9.5
     - +7.4
     - +3.1
     - +11.0
   * - ``wbf_ctrl``
     - +11.8
     - +22.0
     - +9.4
     - +9.2
   * - ``wbf``, revision A
     - +15.4
     - +26.8
     - +12.9
     - +14.7
   * - ``wbf``, revision B
     - +6.5
     - +9.7
     - +15.2
     - +14.1

Setup is at the slow corner and hold at the fast one. The d89f24b figures
are from the run record Whole sign-off of every level, and the present
ones from the release runs at fc2ee35 (run record Release 1.0), each of
which gives SIGNOFF PASS.

Layout
------

Outline and die area
~~~~~~~~~~~~~~~~~~~~

The partitions grew, so the top's box is 14.31 um wider. The slice takes
the bank order's logic (synthesis 17,284 to 18,630 cells, run record
Synthesis: bank order for early reads), and the control is now sized for
its routed area. The box stays within the locked goal of 122,000 um2,
and the notch is still a quarter of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - d89f24b
     - Release 1.0
   * - Bounding box
     - 404.68 x 287.82 um (116,474 um2)
     - 418.99 x 286.47 um (120,027 um2)
   * - Notch, revision A
     - 285.71 x 102.10 um (25.0%)
     - 297.22 x 101.02 um (25.0%)
   * - Outline, revision A
     - 87,302 um2
     - 90,002 um2
   * - Outline, revision B
     - 83,302 um2
     - 85,841 um2
   * - ``wbf_slice``
     - 78.57 x 147.96 um
     - 80.73 x 147.96 um
   * - ``wbf_ctrl``
     - 32.94 x 147.96 um
     - 38.61 x 147.96 um
   * - Band under the row
     - 11.88 um
     - 11.61 um

The figures are from the README's Targets and results table and the
floorplan guide. The band is one row narrower, because placing the
partitions rounds their south edge up by as much as 0.13 um, and with 44
rows the band came out at 12.01 um, over the 12 um limit. Revision B
still cedes a 14 um strip (4,161 um2, 4.6% of revision A). The top's
pins were placed again on the new outline, so take their positions from
the release's LEF. Between the revisions the 3,053 outer pins keep their
places, and the notch pins move with the notch's edges in order (226 by
14 um and 72 by 6.9 um).

Utilization of the control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The control was floorplanned at 58% of its synthesized, scan and tap
area, and its clock tree, repair and hold buffers took it to 66.1% once
routed. Its core is now sized for the routed area, and it routes at
56.6%. The slice routes at 46.4% against its 46%. The targets check holds
each partition within 2 points of its target.

M7 grid pitch
~~~~~~~~~~~~~

Static analysis draws each partition's current at the middle of its box,
so the top's M7 straps must pass close to every slice's centre. With the
wider control, a pitch of an eighth of the slice spacing left the outer
slices' centres 2.3 um from the nearest strap, and revision A's drop
came out at 2.01% against 1.5%. The grid script now takes the largest
whole fraction of the slice spacing that puts a VDD and a VSS strap
within 0.4 um of every centre, an eleventh (8.417 um), with every centre
within 0.24 um (floorplan guide, Power grid). Revision A's whole run at
0489fc1 gave 0.96% on VDD and 0.95% on VSS, against 1.09% at d89f24b.

Reset bypass cell
~~~~~~~~~~~~~~~~~

The reset synchronizer's test-mode bypass is now a module of its own,
kept whole in synthesis, that places an inverter and an ``AO22x1`` cell.
Mapped as a multiplexer, it became an ``OA222`` whose consensus term
joined ``rst_n`` and the synchronizer without ``test_mode``, and the
top's sign-off carried a crossing entry that argued the term away. In
function mode ``test_mode`` now blocks ``rst_n`` by structure, so
``rst_n`` reaches the release stages only through the two synchronizer
stages, and both revisions' sign-off configurations drop the entry. The
top's netlist stays at 49 cells.

Issue port buffers in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every issue pin of revision B now has a ``BUFx2`` beside it, like the
other data ports, because the narrower band left up to 14.2 fF of wire
on those pins (see Timing views). Revision A's issue channel keeps the
repeaters of its long wires. Revision B's netlist still differs from
revision A's only in buffers and sizes, which its sign-off checks.

Hold buffers
~~~~~~~~~~~~

The minimum delay of the command buses and the slower leaf slew cut the
routed slice's hold buffers from 2,831 to 1,769 and the control's from
1,221 to 1,037 (run record Hold buffers by cause). Two classes remain,
which are listed under Open items.

Test
----

Testbench
~~~~~~~~~

The testbench still runs twelve runs at every level, on the RTL and the
netlists. The directed run now continues with ``bank_latency``, which
takes the DR-18 group, five to eight reads of one bank with the early read
at every port, shared early registers, masks over one, two and four
slices, and partial-cover waits, each with the exact cycle of every
operand. Every run checks each operand against the result bound of 5 and
the read bound of 6, allows only the cases listed as late by design, and
ends with a ``bounds:`` line. Operands whose bank the calendar may hold
are checked against a lower bound only. At d89f24b ``bank_latency`` was a
listed miss that passed only while it failed. ``make bench-known-misses``
now fails unless it passes. Each new check fails when its expectation is
broken on purpose with ``+inject`` (verification guide, Testbench).

With ``WBF_TB_PROBES`` defined, the ``disable`` run also checks that a
disabled slice's gated clock stops and restarts in the cycles that the
specification gives. Continuous integration runs this check with an
open-gate twin that must fail. It runs on the RTL only, because the
sign-off command refuses a testbench that reaches inside the design.

Mutants
~~~~~~~

The sign-off mutation check on the top catches 26 of 30 mutants over all
modules and 20 of 20 in control logic, against 27 of 30 and 20 of 20 at
d89f24b. The four survivors (12, 14, 15 and 17) cannot change any output
of the top, and the verification guide (Surviving mutants) shows why.
Mutants 15 and 17 fail the clock gate check. Mutant 102, which corrupted
copy B's read address behind two early registers in a slice, is now
caught by ``bank_latency``.

Models and equivalence
~~~~~~~~~~~~~~~~~~~~~~

The reference model and both Murphi models follow the bank order. The
messages model explores 5,570,057 states and the pipeline model 692,082,
both without error (models page, Results). Equivalence of each
synthesized netlist with the RTL passes at all three levels (run record
Synthesis: bank order for early reads). The reset check takes models of
the bypass cells.

Scan
~~~~

The twelve chains shift in simulation in both revisions (``make
scan-check``). Their scan outputs are buffered for their ports alone, as
described under Timing views.

Layout checks
~~~~~~~~~~~~~

``make targets-check`` compares each level's port registers with the
clock plan and holds utilization within 2 points of each target.
``make hold-report-LEVEL`` classes every hold buffer of a routed
partition by cause, with the slack that its paths would have without it.
Each of these checks has a twin that feeds it a bad input and must fail.

Deliverables
------------

At d89f24b the views were built by ``make handoff`` and ``make
handoff-b`` into ``build/``, and none was committed. With the release,
``release/`` holds the LEF, the Liberty models of every corner and the
SDC of every mode of each level and revision, with a manifest that gives
each file's size, its SHA-256 and the commit it was built from. GDS,
netlists and SPEF are rebuilt by make into ``build/release`` and listed
in the same manifest, because the project commits no GDS, netlist or
SPEF.

The integration notes gain a table of the top's pins in both revisions,
generated from their layouts. The specification, the interface page, the
integration notes, the constraints guide, the floorplan guide, the
verification guide, the models page and the design review follow the
changes above.

Open items
----------

The following are known and not fixed in Release 1.0.

* The slice's SRAM inputs carry 385 hold buffers. Four SRAMs are fed from
  clock leaves two levels deeper than the rest and are clocked about
  45 ps after the registers that write them. Feeding their clock buffers
  from the level above cleared the class when re-timed, but the clock
  tree script is not changed yet.
* The control's scan hops carry 407 hold buffers, every one on a hop
  between two clock leaves. Re-stitching each chain after the tree,
  grouped by leaf, would cut the crossings from 1,327 to about 383, but
  the stitch script is not changed yet.
* ASAP7 has no LVS deck, so the sign-off traces metal to cell pins
  without extracting devices. Device-level LVS is not done.
* The SRAM has a typical view only, which timing uses at every corner
  with a 10% derate. Every figure that rests on it (its timing, power and
  IR drop) is an estimate.

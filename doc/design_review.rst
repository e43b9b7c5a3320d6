Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and received only the requirements and the plan. Each finding below
came with a failing case, was accepted, and changed the plan as stated. A
row is closed only when the test or run named in it exists and passes;
the status column says which are closed and at which commit.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - A group stalled by bank conflicts is followed into the skid by the
       next group, so a dependent read reaches the pins 6 cycles after its
       result and a read 7 cycles after the group.
     - ``iss_ready`` for cycle n + 1 is computed in cycle n from the bank
       counts on the issue pins, so no group is accepted behind extra
       passes. The skid serves only partial-cover waits.
     - Bench run ``conflicts`` (groups of 3 to 8 reads per bank, latency
       of every operand asserted)
     - closed, ``conflicts`` passes at 315915e
   * - DR-2
     - high
     - A byte write to r20 and a read of r20 in cycle 0 make the group
       wait through the same-edge old data, so the operand comes in cycle
       6, over the limit of 5.
     - Accepted as a stall. The wait ends at best two decision cycles
       after the grant, the interface page states it, and the schedule's
       limits apply to operands that do not wait. No write-through SRAM
       wrapper, to keep the read path short.
     - Bench run ``partial`` (operand in cycle n + 6); Murphi pipeline
       model
     - closed, ``partial`` passes at 315915e; pipeline model clean at 99ef409
   * - DR-3
     - high
     - Two ``fma0`` results to r12 merge in one slot, so two credits fall
       due in one cycle on one wire and one is lost; after D such merges
       the channel deadlocks.
     - A counter of owed credits per channel (0 to D), loaded with D at
       reset, pulsing once per cycle while not zero.
     - Bench run ``credits``; Murphi message model
     - closed, ``credits`` passes at 315915e; message model clean at 99ef409
   * - DR-4
     - high
     - A group waiting on a partial write to r8 is served after a younger
       write merged into the same slot, and a stream of byte writes to r8
       keeps it waiting for ever.
     - Results and groups carry their age. Selects consider only sources
       no younger than the group, and no younger result is written or
       merged to a register that a waiting or split group still has to
       read.
     - Bench run ``partial`` (byte-write stream, split group with a later
       write); Murphi pipeline model
     - closed, ``partial`` passes at 315915e; pipeline model clean at 99ef409
   * - DR-5
     - high
     - With slice 2 disabled a full-mask result never gets its credit
       back, a read waits for a discarded byte, and after re-enable a
       stale entry is selected.
     - Each result's mask is ANDed once, at arrival, with the enables in
       force. Credits count enabled slices only.
     - Bench run ``disable``
     - closed, ``disable`` passes at 315915e
   * - DR-6
     - high
     - A disable never takes effect under a continuous stream, the gated
       slice keeps old operand lanes, its own enable and reset registers
       sit behind its gate, and in-flight reads are cut off.
     - The gate closes after the last write and read decided before the
       packet. Operand registers are cleared on the last enabled edge.
       Enable and reset registers stay on the free-running clock.
     - Bench run ``disable`` (including a reset while disabled and an
       access in the first cycle after)
     - closed, ``disable`` passes at 315915e
   * - DR-7
     - high
     - A reset of the fabric alone hands an idle producer D extra credits,
       a producer sends during reset, and ``iss_ready`` can be 1 in the
       first reset cycle.
     - Producers' credit counters and the issuing logic share the
       fabric's reset (integration notes). Credit and ``iss_ready``
       registers are held low while the reset is in force.
     - Bench run ``reset``; four-state reset simulation
     - closed, ``reset`` passes at 315915e; reset check passes at 9b9afd7
   * - DR-8
     - high
     - The write bus naming merged bytes' sources needed about 200 bits,
       and the revision B band reached 71% of M2, M4 and M6.
     - Slices keep each source's tag, mask bytes and age and merge bytes
       themselves, so the write bus names only the sources of each slot.
       Inner buses cross the channels beside the control.
     - Global-route congestion of the revision B band and channels, and
       the pin density of each edge (runs/)
     - closed, revision B band west of the control at 44.6% of M4 and M6 (runs, top global route)
   * - DR-9
     - medium
     - The binding revision B band was to be judged in revision A, where
       the 14 um strip lets the router spread.
     - The revision B outline itself, with the notch's north edge right
       under the band, was taken to global route, so that no strip lets
       the router spread.
     - That global-route run (runs/)
     - closed, revision B global route with no overflow (runs, top global route)
   * - DR-10
     - medium
     - A producer that registers its credit before use sends three
       results in four cycles, and a bank-spread stream stalls.
     - The interface states that a credit pulse in cycle m allows a result
       from cycle m + 1.
     - Bench runs ``turnaround`` and ``workload``
     - closed, ``turnaround`` and ``workload`` pass at 315915e
   * - DR-11
     - medium
     - The first L gave a notch of 281 x 83 um and a strip of 5.6% of the
       outline.
     - Notch of about 268 x 101 um (25% of the box), strip 4.6%.
     - Floorplan check of notch and strip shares
     - closed, notch 25.0% of the box, strip 4.6% of the outline (runs, top placement)
   * - DR-12
     - medium
     - SRAM hold buffers were missing from the slice estimate, which put
       the slice at 52% in 72 x 132 um.
     - Hold buffers counted, slice about 72 x 148 um with room along each
       macro's pin edge.
     - Placed and routed slice utilization after hold repair
     - closed, routed slice at 46.9% with 2,772 hold buffers (runs, scan order)
   * - DR-13
     - medium
     - A read delayed by a bank conflict or the skid picked up a write
       presented after it.
     - Covered by the age rule of DR-4, stated in the interface page.
     - The DR-4 runs
     - closed with DR-4
   * - DR-14
     - low
     - The plan claimed a spare latency cycle for an extra command-bus
       stage, which stalls remove.
     - Claim withdrawn. An extra stage needs a reason against the latency
       table.
     - Latency assertions of bench run ``conflicts``
     - closed, ``conflicts`` passes at 315915e
   * - DR-15
     - low
     - The issue channel's budget was quoted at 605 ps instead of 465 ps.
     - Corrected in the constraints.
     - Placed timing of the issue inputs of ``wbf_ctrl``
     - closed, issue inputs met in the control's sign-off (setup +11.8 ps) and at the top after its ECO (+1.6 ps)

Second review
-------------

A second review of the plan, by reading only, gave five more cases. Each
was worked through the design as built, with a directed run or a timing
figure.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-16
     - high
     - Slice 3 is stopped and re-enabled by a packet accepted in cycle n.
       A result presented in cycle n + 2 is granted a slot in slice 3
       before its gated registers run, so slice 3 never writes it and the
       credit still returns. Enabled by the packet of cycle n and
       disabled again by that of cycle n + 1, slice 3 must still write
       and read the results and groups presented in cycle n + 4.
     - The setting in force decides results and groups presented from
       cycle n + 4 on, and the first gated edge of the slice ends cycle
       n + 4, which captures exactly those. Results and groups presented
       earlier keep the old setting, so slice 3's bytes are dropped and
       its lanes read zero, as the interface page states. The clock gate
       keeps the clock while any stage from the new setting to the
       setting in force enables the slice, so a slice enabled for one
       presentation cycle is clocked for it (specification, Slice clock
       gate).
     - Bench runs ``directed`` (re-enable windows 1 to 120 cycles after
       the disable, results and groups in every cycle from n to n + 6)
       and ``enable_pulse`` (enabled for one presentation cycle, a whole
       result and a two-port group in it, read back after a re-enable)
     - closed, ``directed`` and ``enable_pulse`` pass at e9fa243
   * - DR-17
     - high
     - A producer whose credit counter leaves its own reset after the
       fabric's first credit pulses loses them and hangs its channel, or
       runs at two thirds of the rate with one pulse lost.
     - The top's reset pipeline releases nine edges after the
       synchronizer, so the first pulse comes at edge 13. Every producer's
       counter must be out of reset by edge 11, which the interface page
       and integration notes state.
     - Bench run ``directed`` (counters released at edges 5 and 11, 3 and
       9 in test mode, exactly D credits and one result per cycle after);
       four-state reset check (first pulse at edge 13)
     - closed, ``directed`` and ``reset-check`` pass at 0f32064
   * - DR-18
     - medium
     - A result to r0 and a group reading r4, r8, r12, r16 and r0 on
       ports 0 to 4 in one cycle put r0 in bank pass 2, so the dependent
       operand comes in cycle 6, over the core's bound of 5.
     - Reads of registers that results of the group's own cycle write
       (early reads) come first in their bank, one read for each such
       register, decided from registered tags in the control's decision
       cycle and in each slice's read-tag stage by one shared function.
       At most four results arrive in a cycle, so every early read falls
       in pass 0 or 1. The issue pins carry no compare: the pin pass
       count for ``iss_ready`` stays, and is conservative.
     - Bench run ``directed,bank_latency`` (the DR-18 group with r0 at
       n + 4; five to eight reads of one bank with the early read at every
       port; duplicates; masks over one, two and four slices; partial-
       cover waits); result and read bounds checked on every operand of
       every run; reference model and both Murphi models
     - closed, ``directed,bank_latency`` passes at 7ef9409
   * - DR-19
     - medium
     - After a disable, a group presented while slice 3 still drains
       queued writes reads data or zero in slice 3's lanes depending on
       queue occupancy.
     - None needed. Every group carries the setting in force at its
       presentation, and a group whose setting disables the slice gets
       the zero code for every element in it, while the slice keeps its
       clock for the pending writes.
     - Bench run ``directed`` (twelve bank-0 writes queued, groups in
       every cycle from the disable packet through the drain)
     - closed, ``directed`` passes at 0f32064
   * - DR-20
     - medium
     - The load channel's mask bytes enter the slices from the north, away
       from the notch, and cannot follow the notch in revision B.
     - None needed for the slices and the top. Every ``ld_`` pin of the
       top is on the notch edges and every load pin of the slice on its
       south edge. The control's copy of the load tag, valid and mask
       enters the control's north edge and is routed round it by the top.
     - Floorplan check (pin sides at every level); sign-off timing of the
       ``ld_`` inputs into ``u_ctrl`` (``ld_mask[2]``, slack +78.4 ps and
       slew 191 ps against 320 ps at the slow corner, revision A)
     - closed for the slices and the top; the control's route is timed

Third review
------------

The bank order of DR-18 was written into the specification and the
interface page first, and read against the requirements by a reviewer
who had no part in it, for ordinary operation, limits, mode changes and
budgets. Its findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
     - Status
   * - DR-21
     - high
     - A group whose first decision waits kept ``rd_fresh`` at 1 in the
       text, so its early reads would be found again against the next
       cycle's results.
     - The specification states that after the first decision
       ``rd_fresh`` is 0 and ``rd_early`` holds the early reads, whether
       the decision served or waited; the RTL loads ``rd_early`` in every
       cycle the group stays.
     - Bench run ``bank_latency`` (a wait in pass 0 and in pass 1)
     - closed at 7ef9409
   * - DR-22
     - high
     - The order sits ahead of the partial-cover wait in the control's
       decision cycle, on a path with 75.7 ps of slack.
     - The wait is found per source for every port and gated by the
       pass's ports only at the end. Synthesis gave the control +5.1 ps
       and its layout +18.1 ps.
     - Control synthesis and layout
     - closed
   * - DR-23
     - high
     - Four 8-bit compares and the order in front of the SRAM read address
       in the slice's read-tag stage, on a path with 189.6 ps of slack.
     - The slice compares the read tags arriving on the bus with its own
       copies of the results' tags in the cycle before and registers the
       early bits with the read tags. Only the order itself stays ahead of
       the address.
     - Slice synthesis (-10.7 ps before layout) and layout
     - closed
   * - DR-24
     - high
     - The read-tag bus grows by nine bits that no budget, pin plan or
       floorplan check names, and both partitions change.
     - ``rd_fresh`` and ``rd_early`` join the command-bus budgets, the
       south-edge pin plans, the floorplan check and both partitions'
       sign-off configurations; the specification lists the bus fields.
       Every level is laid out and signed off again.
     - Placed gate, floorplan check, sign-off ``constrained``
     - closed
   * - DR-25
     - medium
     - A skid group that becomes current in the cycle after its
       acceptance stores its compare in the same edge.
     - ``rd_early`` takes that cycle's compare directly; the
       specification says so.
     - Bench run ``bank_latency`` (skid group with one pass and a pin
       count of four)
     - closed at 7ef9409
   * - DR-26
     - medium
     - The slice's copies of the results' tags run on its gated clock, and
       reset of the new fields is not stated.
     - The specification states that a group whose snapshot enables the
       slice finds its clock running at the edges that end cycles n and
       n + 1, and that reset clears ``rd_valid``, ``rd_fresh`` and
       ``rd_early``.
     - Four-state reset check; bench run ``directed`` (re-enable windows)
     - closed
   * - DR-27
     - medium
     - The integration notes, the verification guide, the README and the
       models still describe the port order.
     - Updated with the change.
     - Reading
     - closed
   * - DR-28
     - low
     - A partial-cover wait now holds pass 0 when the awaited result is
       the group's own, so later ports of the group come a cycle later
       than before.
     - The interface page gives the example (r0 and r4 in n + 6, r8 in
       n + 7) among the exceptions.
     - Bench run ``bank_latency`` (the example itself)
     - closed at 7ef9409
   * - DR-29
     - low
     - Wording: an early read names a register by ``c_tag``, not by what
       the result writes; the pipeline table's read register; the groups'
       kept state; the latency table's result column.
     - Reworded.
     - Reading
     - closed

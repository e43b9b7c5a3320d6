Top ECO on the release 1.2 partitions
=====================================

The release 1.2 layouts are a new run of every level from an empty build
folder. The partitions' views now carry checks at ``scan_en``, and the
control has the clock gate fix, so the top was laid out again with the
flow of release 1.1. Two things in the top's ECO stage did not hold on
the new layouts.

Hold buffers the routed top does not need
-----------------------------------------

Revision A came out of its ECO with 1,737 hold buffers, 20.7% of its
placed cells, against 181 in release 1.1. ``make hold-report-wbf`` on
that layout:

.. code-block:: text

   class          buffers     hold eco_top_hold  area_um2 binds_fast binds_slow  neither
   partition_in        58       58            0       3.4        0        0       58
   partition_out     1630     1630            0     100.7        0        0     1630
   port                45        1           44       3.3        1        0       44
   inserted      954 at cts, 0 at global route, 210 at route, 525 at eco by repair,
                 0 taken out by the recovery after global route

Every repair buffer bound neither corner, and the slice outputs behind
them kept 61.9 ps of fast hold slack without any of them. Two causes put
them in. After the clock tree and at global route, the top's own
registers, which the port budgets count from, were timed on estimated
clock wires at 671.7 ps (slow corner), about 85 ps after the slices'
registers, so the operand outputs looked short of hold. The recovery
after global route judged by the same clock and took out none of its
954 buffers. In the ECO, with extracted wires, repair found no hold
violation at all and still padded 319 endpoints that met hold narrowly
(RSZ-9495), with 525 buffers.

The ECO now takes out, after its own repair and pads, every hold buffer
whose hold paths, less the buffer's own delay on each path, keep their
endpoint's margin at both corners: the top's pad margin into the top's
own registers, the repair's 10 ps elsewhere. The resizer refuses a
buffer in front of a port buffer, which is ``dont_touch``; the ECO joins
such a buffer's load to its input net by hand.

.. list-table::
   :header-rows: 1

   * - Revision A
     - Hold buffers
     - Placed cells
     - Setup (ps)
     - Hold, fast (ps)
   * - ECO of release 1.1
     - 1,737 (1,689 repair, 48 pads)
     - 8,406
     - +18.6
     - +15.8
   * - with the recovery
     - 49 (1 repair, 48 pads)
     - 6,718
     - +18.6
     - +14.1

The figures are the flow's routed report after the ECO. Flat timing of
that layout met setup by 12.1 ps and hold by 23.3 ps (slow) and 4.0 ps
(fast) in function mode.

Revision B's clock stages
-------------------------

Revision B's top registers stood 21 ps before the plan's target of 15 ps
after the slices, past the 20 ps that calls for a stage, so the ECO put
a BUFx2 stage in front of each of the six clock nets of the top's own
registers. A BUFx2 stage moves them about 41 ps, and they came out 35 ps
after the slices' registers in the ECO's timing and +30.8 ps in flat
timing, past the plan's far edge. Flat timing counts the port budgets
from the fabric's mean clock and sees little common clock path between
that register and the top's own, so the configuration registers, which
take the issue channel, missed flat hold at the slow corner. Their setup
in the ECO's timing, which counts from the top's own registers as
sign-off does, was only 20.8 to 36.3 ps, so no pad could mend both: at
``cfg_enable[0]`` flat hold needed about 33 ps of pad and the setup
allowed 33. Without stages, the flow's reference stood 41 ps earlier
and flat setup failed at the slices' clock gates from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Revision B ECO
     - Top registers, flat slow
     - Flat setup, slow (ps)
     - Flat hold, slow (ps)
     - Flat hold, fast (ps)
     - Worst endpoint
   * - six BUFx2 stages, pads to 55 ps
     - +30.8 ps
     - +15.0
     - -10.8
     - +10.2
     - ``cfg_priority[0]`` (hold)
   * - the same, pads to 55 ps plus the 32.5 ps past the plan
     -
     - +15.0
     - -7.3
     - +10.2
     - ``cfg_enable[1]`` (hold), 4 pads held back by setup
   * - no stage, pads to 55 ps
     -
     - -40.8
     - +25.8
     - +8.8
     - ``u_slice0`` clock gate ``SE`` from ``scan_en`` (setup)
   * - six BUFx2 stages, and a faster pad within the guard
     -
     - +15.0
     - -11.8
     - +10.2
     - ``cfg_enable[0]`` (hold)
   * - six BUFx12f SLVT stages
     -
     - +15.0
     - +13.6
     - -5.6
     - ``u_slice3`` load and permute inputs (hold)
   * - six BUFx12f SLVT stages, recovery margin plus the registers'
       lateness
     - +11.4 ps
     - +15.0
     - +13.6
     - +2.8
     - met

A BUFx12f stage in SLVT moves the registers about 20 ps, and the ECO put
them at 599.5 ps against the plan's 601.0 ps. With its own registers
13.5 ps after the slices', the ECO's timing counts the port budgets from
a later clock than flat timing does, so its recovery took out hold
buffers at the slices' inputs that flat timing still needed. The
recovery now holds every path other than those into the top's own
registers to the repair margin plus that lateness (23.5 ps in revision
B, 10 ps in revision A, whose registers stand before the slices'). The
final revision B places 6,750 cells, 150 of them hold buffers left by
repair, all at the slices' inputs, and 38 pads, with setup +8.1 ps and
hold +17.7 ps in the flow's routed report. With this stage the window that calls for one shrank to half a stage
(10 ps). Revision A's registers, 19.9 ps early, now take a stage too and
land at 602.4 ps against the plan's 602.9 ps. ``make targets-check``
then passes in revision A (top registers +14.3 ps after the slices at
the slow corner and +18.7 ps at the fast one, the control +20.7 and
+21.0 ps), and flat timing of revision A is met (function mode setup
+15.0 ps, hold +15.0 ps slow and +6.0 ps fast, against +4.0 ps fast
without the stage). Revision A then places 6,772 cells with 82 hold
buffers, 55 of them pads. Revision B takes the same stages with either
window.

Sign-off's reference behind the clock stages
--------------------------------------------

The whole layout was built again from an empty build folder, and the
partitions and both tops reproduced the layouts above to the byte (their
SPEF equal). Revision A's sign-off slack probe (``signoff run --only
slack``) then failed setup by 3.3 ps from ``scan_en`` into ``u_slice3``,
the slice view's check at its ``scan_en`` pin, where the ECO's own
timing read +20.8 ps. Two causes.

- The port budgets count from the top register nearest the mean clock
  arrival of the top's own registers. The ECO timed with the routed
  top's constraints, which name the register that the flow chose before
  the clock plan's stages (``u_reset_sync.stage2``); sign-off chooses on
  the final layout (``reset_stages[4]``). The ECO now reads the
  constraints again behind the stages.
- Sign-off extracts the top's clock tree slower than the router does: at
  the register that each takes as the reference, 623.7 ps against
  594.8 ps, at ``u_slice3``'s clock pin 223.5 ps against 213.7 ps (after
  a period), and at the control's 324.7 ps against 303.2 ps with the
  control's leaf in BUFx4. A port path into a slice loses about 19 ps to
  that, into the control about 7 ps, and the data paths read up to 5%
  longer.

Each fix below went through the ECO and one slack probe:

.. list-table::
   :header-rows: 1

   * - Revision A ECO
     - ECO's setup after repair (ps)
     - Sign-off setup (ps)
     - Worst endpoint in sign-off
   * - as built, the routed top's constraints
     - +21.2
     - -3.3
     - ``scan_en`` into ``u_slice3``
   * - constraints read again behind the stages
     - +20.7
     - -3.0
     - ``scan_en`` into ``u_slice3``
   * - ``scan_en`` timed 30 ps past its budget
     - +7.3 (with the 30 ps)
     - -3.3
     - ``fma0_tag[7]`` into ``u_slice3``, behind repeaters of 55 to
       125 ps; ``scan_en`` +12.3
   * - the result tags' repeaters sized to BUFx6f
     - +7.3
     - -2.7
     - ``iss_src_tag[47]`` into the control, behind three BUFx2 of 57
       to 69 ps
   * - the issue channel's repeaters sized too
     - +5.3
     - +10.5
     - ``scan_en`` into ``u_slice3``

With the issue channel sized, the control's clock leaf went back to
BUFx12f and the control landed 19.1 ps after the slices. The sized
``scan_en`` repeaters then reached the top's own registers sooner, and
flat timing missed hold at the slow corner by 2.5 ps at the ``SE`` pins
of ``cfg_enable[0]`` to ``cfg_enable[3]`` and ``cfg_priority[0]``: the
ECO padded the registers' data pins only. It now pads their scan enable
pins to the same margin, and the recovery keeps those pads.

The final ECO of revision A places 7,005 cells in the top, with 330 hold
buffers (230 of the repair, 100 pads), setup +14.7 ps and hold +14.4 ps
in the flow's routed report; revision B places 6,781 with 219 (150 and
69), setup +7.3 ps and hold +17.7 ps. Flat timing passes in both (record
Release 1.2: sign-off), and so does every level's whole sign-off run.
The flow's routed report still reads the routed top's constraints, with
the reference register of the flow, so its setup figure is not
sign-off's.

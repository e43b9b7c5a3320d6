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
after the slices, past the 20 ps that called for a stage, so the ECO put
one stage in front of each of the six clock nets of the top's own
registers. A stage moves them about 41 ps, and they came out 35 ps after
the slices' registers in the ECO's timing and +30.8 ps in flat timing,
past the plan's far edge. Flat timing counts the port budgets from the
fabric's mean clock, so the configuration registers, which take the
issue channel, then missed flat hold at the slow corner:

.. list-table::
   :header-rows: 1

   * - Revision B ECO
     - Pads on the top's registers
     - Flat hold, slow (ps)
     - Endpoint
   * - six stages, pads to 55 ps
     - 25
     - -10.8
     - ``cfg_priority[0]``
   * - six stages, pads to 55 ps plus the 32.5 ps lateness
     - 62, 4 registers held back by the setup guard
     - -7.3
     - ``cfg_enable[1]``
   * - no stage, pads to 55 ps
     - see the record Release 1.2
     -
     -

With larger pads the setup guard held back four configuration registers,
whose setup in the ECO's hierarchical timing, which sign-off shares, was
only 20.8 to 36.3 ps. A stage now goes in only where the registers are
more than 26 ps early, so that it lands them within the plan's 15 ps,
and the pads grow by any lateness that stages leave. Revision A keeps no
stage either way, and its layout is byte for byte the same.

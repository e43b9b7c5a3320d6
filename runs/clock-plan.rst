Clock plan and flat timing
==========================

At d89f24b the flat run of the routed hierarchy missed hold on issue and
result inputs by up to 10.2 ps (revision A) and 28.9 ps (revision B) at
the slow corner. The top's ECO delayed the control's clock by three
buffers, 80 to 110 ps, so that the issue channel met setup, and the flat
run counts the port budgets from the mean clock of all 14,384 registers,
which then lay well before the control's registers.

Where the offset came from
--------------------------

The issue inputs count from the late arrival of the top's reference
register, at the end of a 640 ps tree, and the control captures them on
the early arrival of its own registers, with no pessimism removal between
a port and a register. On the first routed top of this session the
channel's wire took 95 ps and the derates about 30 ps more than the
control sees alone, against a top allowance of 125 ps:

::

  eco before: setup slow -5.2, ..., control inputs setup -5.2, control outputs setup 84.8
  eco: ... as BUFx12f_ASAP7_75t_R, BUFx12f_ASAP7_75t_R, BUFx12f_ASAP7_75t_R give control inputs 31.5, outputs 42.9

The tree itself is deep because of its leaves, not its trunk. The
builder aimed at a 37.5 ps slew at the registers, so each leaf drove about
six flops, and the slice's 400 leaf clock gates each needed a buffer
behind them (``ICGx1`` is the only gate that scan insertion takes). At a
50 ps aim the slice's tree came 8 to 12 ps shorter and the control's
17 ps, with the worst clock pin at 42 and 47 ps at the typical corner.
The top's own registers sit at the end of a chain of 14 buffers that
matches the partitions' insertion delay, which no setting shortens.

Changes
-------

* The control's issue inputs are closed at 725 ps instead of 695 ps (a
  top allowance of 155 ps). The control met at +15.7 ps in its flow.
* The ECO sizes the control's clock leaf first and adds delay stages only
  where no leaf brings the issue inputs to the 20 ps margin.
* The tree's leaves aim at a 50 ps slew within a 62 ps bound.
* The clock plan puts the control's port registers 25 ps after the
  slices' (15 ps either way), which the targets check now compares.
* The ECO asks 15 ps more hold of the top's own registers, because the
  flat run's reference lies before them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO stages
     - Issue inputs before ECO (ps)
     - Flat hold, slow (ps)
     - Flat hold, fast (ps)
     - Control offset, slow and fast (ps)
   * - d89f24b's design, revision A, rebuilt this session
     - 2 (three buffers)
     - -12.7
     - -10.2
     - -3.5
     - +82.4, +52.2 (levels apart, previous record)
   * - 725 ps, trial top
     - 0
     - +38.5
     - +19.6
     - +5.5
     - +29.5, +21.9
   * - Revision A, first ECO (before the M7 pitch change)
     - 0
     - +48.0
     - -0.9 (``cfg_enable[0]``)
     - +9.4
     - +37.2, +26.1
   * - Revision A, final layout (0489fc1)
     - 0
     - +35.6
     - -7.5 (``cfg_priority[1]``)
     - +9.4
     - +22.8, +20.0
   * - Revision B, final layout (0489fc1)
     - 0, leaf ``BUFx4``
     - +0.8
     - +12.9
     - -1.9 (``u_ctrl`` ``input_valid[1]``)
     - +54.3, +29.7

The first remaining flat miss was the top's configuration register, whose
input delay counts flat from the fabric's mean clock (the top's registers
lay 11.7 ps after the slices' in the trial top). The ECO's 15 ps of extra
hold on the top's own registers cleared it, but after the M7 pitch change
the top was laid out again, and ``cfg_priority[1]`` came out 7.5 ps short
at the slow corner. In revision B the issue channel had only +0.8 ps
before the ECO, which took a slower leaf for the control's clock; the
control then sat 54.3 ps after the slices, outside the plan, and one of
its result inputs missed flat hold by 1.9 ps at the fast corner. A larger
pad, and a pad on the control's inputs from the pins, were not tried,
because both tops would have needed their whole sign-off again. Both
misses and revision B's offset are in the pending list.

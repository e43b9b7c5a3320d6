Hold buffers by cause
=====================

Each routed slice carried 2,831 hold buffers (12% of its cells) and the
control 1,221. ``make hold-report-LEVEL`` now finds every buffer that hold
repair inserted (the router names them ``hold<N>``), follows it to the
paths it serves and classes it by the worst hold path through it: scan
(flop ``QN`` to ``SI``), SRAM inputs, port to register, and register to
register. It times each class at both corners on the routed wires and
gives the slack that each path would have without its buffers.

Causes
------

Port paths took most of them: 2,498 of the slice's buffers and 813 of the
control's. A port's minimum input delay of 0 counts from the reference
register's early clock, while the capturing flop is checked on its late
clock, with no pessimism removal between the two, so every short port path
pays the tree's whole early-to-late spread (182.7 to 219.6 ps at the fast
corner and 310.2 to 381.9 ps at the slow one in the slice). On the
command buses this was paid twice, because the buses come from the
control's registers, which change a clock-to-output after a clock that the
clock plan puts 25 ps after the slices'. The slice now holds its command
buses from 40 ps after the reference. The inputs from the top's pins keep
a minimum of 0, which the top's own budget sets.

Four of the slice's SRAMs were clocked about 45 ps after the registers
that write them, because the clock-tree script feeds each SRAM's clock
buffer from the parent of the nearest leaf, which lay two levels deeper
for those four. Re-timing with the four buffers fed from the level above
cleared the SRAM class (44 buffers needed at the 10 ps margin, none
after). That change is not made yet.

Scan hops need buffers only where a chain crosses from one clock leaf to
another: 1,327 such hops in the control and 1,537 in the slice, with up to
29 ps (fast) and 54 ps (slow) of skew, against at most 3.5 ps within a
leaf. Re-stitching each chain after the tree, grouped by leaf, would cut
the crossings to about 383 and 460 and the scan buffers from about 407 to
117 in the control. That change is not made yet either.

Before and after
----------------

Before is the layout of this session's first partition run (the RTL of
d89f24b); after is the signed-off layout (9b57b33), with the bank order,
the slower leaf slew of the clock tree and the command buses held from
40 ps. The control's sizing for its routed area is in both.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice before
     - Slice after
     - Control before
     - Control after
   * - Port to register
     - 2,498
     - 1,196
     - 813
     - 629
   * - SRAM inputs
     - 201
     - 385
     - 0
     - 0
   * - Scan QN to SI
     - 128
     - 179
     - 407
     - 407
   * - Register to register
     - 4
     - 9
     - 1
     - 1
   * - Total
     - 2,831
     - 1,769
     - 1,221
     - 1,037
   * - Share of the level's cells
     - 12.3%
     - 7.5%
     - 5.4%
     - 4.6%

The fast corner binds most of them in both levels. At the fast corner,
after the change, the slice's port paths would still miss by up to
38.1 ps without their buffers (median -17.4 ps) and the control's by up
to 28.6 ps. The SRAM class grew from 201 to 385 with the new tree. Its
buffers still sit on the inputs of SRAMs fed from deep leaves, and the
feed above is the fix, but the new layout was not traced further.

``make hold-report-fault`` shows the report failing on a folder without a
database and on a wire file cut after 200 nets.

Hold buffers fixed at their causes
==================================

Release 1.0 left the slice with 1,769 hold buffers (7.5% of its cells)
and the control with 1,037 (4.6%). The record Hold buffers by cause split
them by class. This record covers the three fixes made for release 1.1
and what they left. Every figure is from ``make hold-report-LEVEL`` on a
routed partition.

SRAM inputs
-----------

The clock-tree script hung each SRAM's clock buffer on the register leaf
nearest the SRAM and fed the buffer from that leaf's parent net. For four
of the eight SRAMs the nearest leaf lay two levels deeper than the leaves
of the registers that write the SRAM, so those SRAMs took their clock
about 45 ps after their data was launched.

The script now finds the registers that write each SRAM by tracing the
fan-in of its data, address and enable pins back to their launching
registers (1,540 for every SRAM of the slice). It then feeds the SRAM's
buffer from the tree net whose late arrival, one buffer on, comes nearest
those registers' mean arrival, among the nets within 60 um of the SRAM::

  clock tree: u_bank3.u_copy_b.u_macro clocked through sram_clock3449 (BUFx6f_ASAP7_75t_R)
    from clknet_leaf_14__03490_, 389.0 ps against its 1540 writers' 373.1 ps

The SRAM clocks now arrive 7 to 18 ps after their writers' mean, where
the next level up would have put them about 30 ps before it. That earlier
net was not taken, because the write data's setup slack at the slow
corner was only 52 ps in release 1.0. The SRAMs' own hold time is 50 ps
at every corner, so some buffers stay on their inputs.

Scan hops
---------

Chains were stitched by location after the first global placement, before
the clock tree existed, so a chain crossed from one clock leaf to another
at almost every other flop. A hop within a leaf sees at most 3.5 ps of
skew. A hop between leaves sees up to 29 ps at the fast corner.

After the tree is built, a new step collects every chained flop, groups
the flops by the net at their clock pin, and shares the leaves out west to
east, one slab for each chain with equal flop counts. Within a chain, the
leaves run north through the slab's west half and back south through its
east half, so that both ends stay at the south edge with the scan ports.
Within a leaf, the flops follow a nearest-neighbour order. The buffers
and inverters that placement had put on the old links are removed. The
chains keep their ports and lengths (1,489 and 1,488 flops in the slice,
1,324 and 1,323 in the control), and ``make scan-check`` shifts them.

.. list-table::
   :header-rows: 1

   * - Level
     - Leaf crossings before
     - After
   * - ``wbf_slice``
     - 1,763
     - 416
   * - ``wbf_ctrl``
     - 1,224
     - 294

Port minimum budgets
--------------------

Each partition's minimum input delays are now derived from release 1.0's
routed tops, as the constraints guide describes. Only the tags, valids,
read buses and reset of the slice, and the load results, issue channel,
configuration and reset of the control, gained a budget. The pipe result
lanes of both partitions stay at 0, because revision B's top delivers
their bits only 2 to 8 ps after the reference at the fast corner.

Result
------

The partitions below are the release 1.1 layouts (build of 472fb08, with
the budgets of the constraints guide). The release 1.0 figures are from
its own layouts.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.0
     - Slice 1.1
     - Control 1.0
     - Control 1.1
   * - Port to register
     - 1,196
     - 985
     - 629
     - 549
   * - SRAM inputs
     - 385
     - 173
     - 0
     - 0
   * - Scan QN to SI
     - 179
     - 41
     - 407
     - 107
   * - Register to register
     - 9
     - 0
     - 1
     - 4
   * - Total
     - 1,769
     - 1,199
     - 1,037
     - 660
   * - Share of the level's placed cells
     - 7.5%
     - 5.2%
     - 4.6%
     - 3.0%

The port class is now most of what remains, and it sits on the pipe
result lanes: 769 of the slice's 985 buffers serve ``fma0_data``,
``fma1_data``, ``perm_data`` and ``ld_data``, and 447 of the control's 549
serve the masks of the same results and the issue tags. These inputs come from the top's
pins through one port buffer, and the SoC's minimum at those pins is 0
from the fabric's mean clock arrival. A short path from such a pin pays
the capturing register's early-to-late spread, so the delay that hold
needs must stand somewhere on the path, and the partitions hold it. The
2% target is therefore not met at either level; the pending list has the
row.

Clock tree: partitions
======================

Both partitions were taken from their placed databases through the clock
tree with the stock tree repair skipped. The tree is built from
``BUFx12f`` with skew bound to 30 ps, clock wires are estimated on M5, and
the constraints are read again behind the tree before setup and hold are
repaired at the slow and fast corners.

SRAM clocks
-----------

The slice's eight SRAMs share the gated clock of ``u_clock_gate`` with 955
registers. Left on that net, the tree builder puts macros on a tree of
their own, which clocks them apart from the registers that feed them and
costs hold buffers on every SRAM input. Their 16 clock pins were taken
off before the tree and each was then joined to the nearest leaf of the
gated tree:

::

  clock tree: 16 SRAM clock pins taken off the tree
  clock tree: u_bank0.u_copy_a.u_macro/rclk on clknet_leaf_1__03437_, driver 18.4 um away
  clock tree: u_bank3.u_copy_a.u_macro/rclk on clknet_leaf_20__03437_, driver 34.1 um away

The leaf drivers lie 6 to 34 um from the SRAM pins. The stock macro tree
was not built for comparison. The figures below are those of the final
placement (after the change of scan chain order).

.. list-table::
   :header-rows: 1

   * - Level
     - Sinks
     - Latency, slow (ps)
     - Skew (ps)
     - Tree buffers
     - Hold ends at the tree
     - Setup and hold after repair (ps)
   * - ``wbf_slice``
     - 2,924
     - 353.4 to 366.0
     - 12.6
     - 486
     - 849
     - -12.5 and +3.8
   * - ``wbf_ctrl``
     - 2,639
     - 265.7 to 290.7
     - 25.0
     - 280
     - 626
     - +3.6 and +10.0

The slice's setup miss on estimated wires was repaired at global route,
and the routed slice meets setup with +0.7 ps.

Utilization after hold repair
-----------------------------

The floorplan reserved 414.1 um2 for hold buffers in the slice. After
hold repair at the fast corner, at the tree, at global route and on the
routed wires, the slice holds 2,772 hold buffers (239.3 um2), 114 of them
(9.1 um2) on SRAM inputs. The rest were not broken down by endpoint.
Utilization is counted as in the
floorplan check, cells, taps and macros over the core box:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Placed with hold reserve
     - Routed, after hold repair
     - Target and allowance
   * - ``wbf_slice``
     - 43.5%
     - 47.2%
     - 46.9%
     - 46% + 6
   * - ``wbf_ctrl``
     - 61.4%
     - 61.4%
     - 66.1%
     - 58% + 6

The slice lands within its estimate. The control has no reserve and took
1,349 hold buffers (113.5 um2), which puts it 2.1 points over its
allowance. It still routed without a fault, but its next floorplan should
count a hold reserve too.

SRAM clock buffers and chain-end buffers
========================================

The first whole sign-off of ``wbf_slice`` failed its clock check at the
typical corner, and the first of ``wbf_ctrl`` failed its port buffer
check.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 71.674 ps (at most 60), u_queue_ld.alloc_valid_q$_DFF_P_/CLK; 88 of 2924 pins over
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

Clock slew
----------

The slowest clock pins all hung on a few leaves of 15 flops each, which
reached 85 to 102 ps at the typical corner. Those leaves also drove the
SRAM clock pins, which the flow hangs on the nearest register leaf after
the tree is built. Each SRAM has two clock pins of 25 fF, so two SRAMs
added about 100 fF to a leaf built for 10 fF of flops. Bounding the
tree's sink slew to 50 ps changed nothing, because the tree met it before
the SRAMs joined.

Each SRAM is now clocked through a BUFx6f of its own, placed at its clock
pins and driven from the nearest leaf.

.. list-table::
   :header-rows: 1

   * - Slice run
     - Clock slew at TT
     - Setup (ps)
     - Hold fast (ps)
     - Cells
   * - SRAMs on the leaves
     - 71.7 ps, 88 pins over 60
     - +0.7
     - +8.8
     - 22,749
   * - SRAM clock buffers
     - clocks check passes
     - +2.8
     - +5.2
     - 22,898

The SRAMs now take their clock one buffer later than the flops around
them. Their inputs needed more hold buffers at the fast corner, which
cost 3.6 ps of hold slack, and the read paths keep hundreds of
picoseconds of setup.

Chain ends
----------

The control's two chains ended on a flop whose output drove the scan
port directly. The slice's did not fail only because repair had put
slew buffers on its long chain-end wires. The stitch now inserts a
BUFx2 between every chain's last flop and its output port, at every
level. The control then placed and routed with +10.1 ps of setup and
+9.7 ps of hold at the fast corner.

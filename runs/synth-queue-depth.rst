Synthesis: queue depth
======================

The writeback queue depth per producer (``QUEUE_DEPTH``, D) moves the size
of both partitions most. The requirements accept 2 to 4 and plan 3. A depth
of 2 cannot sustain one result per channel per cycle, because the credit
loop takes three cycles, so only 3 and 4 were built. Each level was
synthesized with ``make synth-depth``, from a run-time copy of
``wbf_pkg.sv`` with the depth changed and otherwise the settings of
``make synth`` (SS libraries, register policy keep, inferred clock gates,
flow constraints).

.. list-table::
   :header-rows: 1

   * - D
     - Level
     - Cells
     - Logic cells
     - Flip-flops
     - SLVT
     - Worst slack (ps)
     - Estimate
     - Off the estimate
   * - 3
     - ``wbf_slice``
     - 17,284
     - 17,281
     - 2,924
     - 0.1%
     - +10.5
     - 20,000
     - -13.6%
   * - 3
     - ``wbf_ctrl``
     - 17,936
     - 17,933
     - 2,639
     - 16.6%
     - +21.4
     - 21,000
     - -14.6%
   * - 3
     - ``wbf``
     - 32
     - 28
     - 9
     - 0.0%
     - +364.5
     - 11,000
     - -99.7%
   * - 4
     - ``wbf_slice``
     - 21,073
     - 21,070
     - 3,376
     - 0.1%
     - +15.2
     - 20,000
     - +5.4%
   * - 4
     - ``wbf_ctrl``
     - 23,824
     - 23,821
     - 3,219
     - 12.8%
     - +6.0
     - 21,000
     - +13.4%
   * - 4
     - ``wbf``
     - 32
     - 28
     - 9
     - 0.0%
     - +364.5
     - 11,000
     - -99.7%

Cells are standard cells (the slice also holds its eight SRAMs), logic
cells leave out buffers and tie cells, and the slack is the worst setup
slack with an ideal clock at the slow corner. Every run stayed under the
SLVT limit of 28%.

Choice
------

D = 3 is kept. The estimates count placed cells, and a synthesized netlist
holds none of the buffers, tie cells and clock tree that layout adds. The
first global placements of the D = 3 netlists (``build/flow/LEVEL/views``)
show that growth:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed, taps and SRAMs aside
     - Added buffers
     - Estimate
     - Off the estimate
   * - ``wbf_slice``
     - 17,292
     - 20,150
     - 1,623
     - 20,000
     - +0.8%
   * - ``wbf_ctrl``
     - 17,703
     - 21,171
     - 1,990
     - 21,000
     - +0.8%

The placed counts also hold 401 and 252 tie cells, most of them on the
test enables of inferred clock gates, which scan insertion connects to
``scan_en``. On the same growth of 17 and 20%, D = 4 would place about
24,600 slice cells and 28,500 control cells, 23% and 36% over. On the
synthesized counts alone D = 4 looks nearer (+5.4% and +13.4% against
-13.6% and -14.6%), which is why the placed counts decide. D = 3 is also
the planned depth and the smallest that sustains the stream, and the
control keeps more slack with it.

The placed netlists came from earlier syntheses at the same depth (17,292
and 17,703 cells), a few RTL edits before the table above.

Top
---

The top is 99.7% under its estimate of 11,000 cells. The specification
registers every data port in the partition behind it, so the top holds only
the configuration registers, the reset synchronizer and pipeline and the
test control (9 flip-flops). The spine repeaters that the estimate counted
are added by the layout flow. Nothing was padded or cut.

What was not checked
--------------------

No layout was run on any of these netlists, hold is not timed by
synthesis, and the counts rest on the RTL as it stood at that synthesis.

Placement: partition sizes
==========================

The first placements of ``wbf_slice`` and ``wbf_ctrl`` sized each core from
the synthesized cell area alone (with the slice's SRAMs and hold buffer
reserve) at the utilization target. Both placed, met timing and passed
the floorplan check's keep-outs, pin sides, orientation, chains and
layers, but the control failed its utilization:

::

  utilization: 69.7% placed, 69.7% with hold room, target 58%, core 26.46 x 145.80 um
  FAIL utilization 69.7% with hold room is over 64%

The growth came from work that the flow does after the floorplan: every
flip-flop becomes a scan flop (``SDFHx1`` is 0.365 um2 against 0.292 for
``DFFHQNx1``), taps are added to every row, and placement repair resizes
and buffers. The floorplan generator now counts the scan growth and the
taps before it divides by the target, and leaves repair to the check's
allowance of 6 points. The slice grew from 72.04 to 76.41 um of core
width, and the control from 26.46 to 30.78 um (its netlist also grew from
17,001 to 17,936 cells between the runs).

.. list-table::
   :header-rows: 1

   * - Level
     - Sizing
     - Core (um)
     - Placed utilization
     - With hold reserve
     - Worst setup slack (ps)
   * - ``wbf_slice``
     - synthesized area
     - 72.04 x 145.80
     - 46.4%
     - 50.4%
     - +73.3
   * - ``wbf_slice``
     - with scan growth and taps
     - 76.41 x 145.80
     - 43.5%
     - 47.2%
     - +48.5
   * - ``wbf_ctrl``
     - synthesized area
     - 26.46 x 145.80
     - 69.7%
     - 69.7%
     - +25.5
   * - ``wbf_ctrl``
     - with scan growth and taps
     - 30.78 x 145.80
     - 61.4%
     - 61.4%
     - +46.4

Slack is at the slow corner after placement repair, with estimated wires,
the flow constraints' 5% derates and 32 ps of setup uncertainty, 2,924
(slice) and 2,639 (control) scan flops and 401 and 240 clock gates. The
second slice run's slack is lower although its core is larger, because
placement draws differ by a few tens of ps here. The worst paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ps)
   * - ``wbf_slice``
     - ``wr_sources[19]``
     - ``u_merge.same_slot[42]``
     - +48.5
   * - ``wbf_slice``
     - ``wr_sources[7]``
     - ``u_merge.same_slot[91]``
     - +48.5
   * - ``wbf_ctrl``
     - ``alloc_valid[10]`` register
     - ``alloc_valid[10]`` output
     - +46.4
   * - ``wbf_ctrl``
     - ``sel_code[220]`` register
     - ``sel_code[220]`` output
     - +55.8

Every slice path within 3 ps of the worst runs from the write bus into the
merge's same-slot registers, and the control's worst paths are its
command-bus outputs against their budget. Hold, the clock tree and routing
were not run. Utilization with the hold reserve holds only until the
reserve is replaced by the real hold buffers at the fast corner, which
were not inserted.

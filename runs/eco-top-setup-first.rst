Top ECO: setup repair first, and a larger pad on the top's registers
=====================================================================

At 0489fc1 two flat misses and one clock-plan miss remained after the
top's ECO (clock plan and flat timing record). Revision A's
``cfg_priority[1]`` missed flat hold by 7.5 ps at the slow corner, and
revision B's control sat 54.3 ps after the slices, so that its
``input_valid[1]`` missed flat hold by 1.9 ps at the fast corner.

Causes
------

Revision B's issue channel had +0.8 ps before the ECO. The ECO chose the
control's clock leaf first, and only a ``BUFx4`` leaf brought the issue
inputs to the 20 ps margin. The repair that followed would have found the
same slack in cells on the top's wires, because the worst issue paths run
through port buffers and repeaters that were sized for the placement's
estimate.

The top's own registers count their port budgets from their own clock in
the top's view, but flat from the mean clock of all the fabric's port
registers, which lies 15 to 25 ps before them. A pad of 15 ps beyond the
flow's 10 ps margin did not cover the layout after the M7 pitch change.

Changes
-------

* The ECO runs setup repair (sizing and buffering, no pin swaps, gate
  cloning or buffer removal) before it chooses the control's leaf.
* The pad on the data pins of the top's 17 registers aims at 45 ps beyond
  the flow's margin, in up to six ``BUFx2`` stages, and stops at any pin
  whose setup slack would fall within 20 ps of the setup margin. No pin
  reached that guard in either revision.

The ECO logs of the rebuilt tops (c82cdff) show the choice:

::

  A: eco before: setup slow 21.3, ..., control inputs setup 35.6, ...
  A: eco: clkbuf_leaf_4_clk as BUFx12f_ASAP7_75t_R give control inputs 35.6, outputs 89.0
  A: eco: 43 hold buffers on the data pins of 17 registers of the top's own, to 55 ps, 0 held back by setup
  B: eco before: setup slow 0.8, ..., control inputs setup 0.8, ...
  B: eco after setup repair, old wires: setup slow 19.7, ..., control inputs setup 19.7, ...
  B: eco: clkbuf_leaf_4_clk as BUFx6f_ASAP7_75t_R give control inputs 24.3, outputs 80.5
  B: eco: 34 hold buffers on the data pins of 17 registers of the top's own, to 55 ps, 0 held back by setup

Results
-------

Before is ``make flat-timing`` and ``make targets-check`` at 0489fc1;
after is the same on the layouts rebuilt from an empty build folder at
c82cdff.

.. list-table::
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - Control's leaf
     - ``BUFx12f``
     - ``BUFx12f``
     - ``BUFx4``
     - ``BUFx6f``
   * - Flat hold, slow (ps)
     - -7.5
     - +15.8
     - +12.9
     - +21.1
   * - Flat hold, fast (ps)
     - +9.4
     - +9.4
     - -1.9
     - +1.9
   * - Flat setup, slow (ps)
     - 
     - +37.2
     - 
     - +32.8
   * - Control after the slices, slow and fast (ps)
     - +22.8, +20.0
     - +22.8, +20.0
     - +54.3, +29.7
     - +36.8, +21.0
   * - Top after the slices, slow and fast (ps)
     - +20.3, +21.4
     - +20.3, +21.4
     - 
     - +26.8, +22.5
   * - Top's placed cells
     - 10,380
     - 10,488
     - 
     - 8,190

Both revisions now pass flat timing in both modes at both corners, and
both lie within the clock plan. The control's inputs no longer set
revision B's fast-corner flat hold. Its worst path is now a pipe result
lane into ``u_slice3`` (``perm_data[229]``, +1.9 ps), whose port registers
sit 8.9 ps after the slices' mean in that layout. No pad was added on the
partitions' inputs, so that margin stays thin.

Revision B was laid out again at b1fdf47 with a buffer at each issue pin
(run record Timing views of the top, timed flat). With the same ECO its
control sits +34.1 ps (slow) and +26.3 ps (fast) after the slices, and
flat hold at the fast corner is +1.5 ps, at ``fma1_tag[6]`` into the
control's ``u_track.input_tag[14]``.

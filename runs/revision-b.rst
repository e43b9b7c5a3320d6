Revision B: strip, pins and frozen netlist
==========================================

Revision B cedes the strip between the band and the notch (285.71 x 14 um)
to the load-store unit. It reuses the RTL and both partitions, and the top
may differ from revision A only in buffers and cell sizes, with every pin
off the notch on its track. ``make handoff-b`` builds it from the same
synthesized netlist and partition views as revision A, in folders of its
own, and ``signoff/wbf_b.toml`` holds its frozen check against revision
A's DEF (logic and pin order).

First attempts
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Frozen check, comparison
     - Cause
     - Fix
   * - Same flow, floorplan of revision B
     - logic: 14 registers differ; pin order: 6 pins on the south edge
     - The top's 15 scan flops are chained by location, and the placer
       orders the pins inside each stretch of an edge by wire length, so
       both followed the new placement
     - Chain the top's flops by name; place every pin off the notch
       where revision A has it
   * - Pins from revision A's pin file
     - comparison: 32 outer pins moved by 1 nm
     - The pin file rounds each place to 1 nm, and 32 west-edge pins came
       back 1 nm longer
     - Copy each pin's shape and place from revision A's DEF
   * - Pins from revision A's DEF
     - logic: 6 registers differ, from the clock gate's output on
     - Revision A's placed repair had rebuilt the clock gate's enable cone
       (an ``AO32`` into an ``AO21`` and an ``AND2``), which revision B
       kept
     - The top's repairs swap no pins, which also rebuilds no cones, in
       both revisions

Final run
---------

With those fixes the frozen check passes and ``make revision-compare``
gives:

::

  outline: revision A 87302.4 um2, revision B 83302.5 um2, ceded 4000.0 um2
  outer pins: 3053, unmoved 3053
  notch pins on M5 along x: 226, order kept yes, moved by (0.000, 14.000) um
  notch pins on M4 along y: 72, order kept yes, moved by (0.000, 7.008) um
  partitions: 5 in the same place and orientation
  gds wbf_slice: identical in A, B, slice (digest 60b74802aaab)
  gds wbf_ctrl: identical in A, B, control (digest 19d708db1984)
  compare: PASS

The west-edge lane of ``u_slice0`` stays centred on the notch's west
edge, which grows by 14 um, so it moves by 7 um.

Without the strip the issue channel's repeaters between the foot and the
control stand in the band alone, and the tree clocks the control earlier
than in revision A. The issue inputs came out of routing 30 ps worse
than revision A's, and the ECO stage took a longer delay for the
control's clock:

.. list-table::
   :header-rows: 1

   * - Revision
     - Issue inputs before the ECO
     - Leaf and stages
     - Issue inputs, control outputs after
     - Setup, hold (flow)
     - Cells
   * - A
     - -12.7
     - BUFx12f, BUFx12f, BUFx12f
     - +24.1, +73.3
     - +24.8, +12.4
     - 9,382
   * - B
     - -42.2
     - BUFx3, BUFx2, BUFx2
     - +19.6, +24.6
     - +15.9, +15.5
     - 8,453

The sign-off figures of both revisions are in ``signoff-levels.rst``.

Synthesis: port budgets and the ideal clock
===========================================

The first syntheses of ``wbf_slice`` and ``wbf_ctrl`` read the flow
constraints with their port budgets against ``at_mean_arrival clk``, which
is plain ``-clock clk`` before the clock tree. Synthesis reported both
levels as met by its own layout estimate, but timing the same netlists with
the ideal clock showed the control 130 ps short from ``iss_cfg`` to
``u_issue.rd_valid[7]``, with a fifth of its cells in SLVT. The report
lines are in ``tools/log-excerpts/synth-port-latency.txt``.

Cause
-----

With no latency given, synthesis counts port delays on a real clock from
the clock's source, as after the tree. Every input therefore gained the
estimated depth of the tree (``iss_cfg`` started at 531 ps in place of its
input delay of 695 ps) and every output lost it. Sign-off counts the budgets
from the mean clock arrival at the registers, where neither happens, so
the inputs were built too slow and the outputs too fast.

Fix
---

Each level's ``interface.sdc`` sets the clock latency to zero while
``::clock_tree_built`` is unset. Synthesis and the flow's steps before the
tree then see the budgets as sign-off does, and the flow sources the SDC
again after the tree with the variable set.

.. list-table::
   :header-rows: 1

   * - Level
     - Latency
     - Cells
     - SLVT
     - Worst slack, ideal clock (ps)
     - Synthesis estimate
   * - ``wbf_slice``
     - from the source
     - 16,691
     - 3.1%
     - -59.0
     - met, 18 ps
   * - ``wbf_slice``
     - zero
     - 17,284
     - 0.1%
     - +10.5
     - met, 33 ps
   * - ``wbf_ctrl``
     - from the source
     - 17,632
     - 20.8%
     - -130.3
     - met, 2 ps
   * - ``wbf_ctrl``
     - zero
     - 17,703
     - 20.1%
     - +29.0
     - met, 7 ps

Both rows of a level come from the same RTL and settings, with only the
latency line removed in a run-time copy of the constraints. Hold is not
timed by synthesis, and no layout has been run on either netlist.

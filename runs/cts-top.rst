Clock tree and timing: top, revision A
======================================

The top's tree drives the five partitions' clock pins and the top's own
nine registers (seven scan flops, six of them behind a clock gate, and
the two reset synchronizer stages). Each partition counts with the
insertion delay of its timing view (``max_clock_tree_path`` at the slow
corner: 378 to 435 ps in the slice, 279 to 337 ps in the control). On
the final routed top at the slow corner the slices' clock pins see the
clock at 228 to 241 ps, the control's at 332 ps, and the top's registers
at 608 to 618 ps, close to the partitions' registers (about 610 ps).

Issue channel
-------------

The issue inputs missed setup on four of the five placements of the top:

::

  570.0 1196.3 v input external delay        (reference register at 626.3, late)
  5.4 1307.7 v u_ctrl/iss_cfg (wbf_ctrl)
  315.1 1381.8   clock network delay (propagated)   (u_ctrl/clk, early)
  -65.6 1284.2   library setup time
  -23.5   slack (VIOLATED)

The budget's reference register sits at the end of the top's 600 ps tree,
and its late arrival carries the 5% derate against the early arrival at
the control, with no pessimism removal between a port and a register. That
costs about 60 ps here, against about 27 ps on the control's own
270 ps tree, when the 125 ps that the control's budget leaves for the top
wire already goes on three buffers and 190 um (86 to 111 ps). Letting the
tree come up to 40 ps late for late inputs changed nothing: the tree is
built while the constraints still hold an ideal clock, so it does not see
the budgets. That option was taken out again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ps)
     - Total (ps)
     - Failing ends
     - Hold, fast (ps)
   * - Notch pins on the edge
     - -27.9
     - -352.6
     - 25
     - +11.8
   * - Pins 0.048 um inside
     - -4.3
     - -14.5
     - 8
     - +6.1
   * - Pins 0.096 um inside
     - -23.5
     - -211.4
     - 20
     - +9.8
   * - Tree late for inputs by up to 40 ps
     - -23.5
     - -211.4
     - 20
     - +9.8
   * - Partitions with output slew limits
     - -4.9
     - -4.9
     - 1
     - +7.4
   * - Scan chains ending at the south edge
     - -3.7
     - -19.6
     - 9
     - +9.9
   * - Same, with an SLVT tree at the top
     - -4.5
     - -15.9
     - 7
     - +5.4

On the fifth placement the issue channel met with +0.2 ps and its one
failing end was a scan output (see the record on scan chain order). On
every other placement the issue inputs miss by 1 to 28 ps, so the few ps
that the layout can win here are chance rather than margin. A tree of
SLVT buffers at the top cut its latency by 80 ps (170 to 550 ps against
247 to 630 ps), but removed only a few ps of derate from the issue paths
and added 2,630 hold buffers at the fast corner, so it was not kept. A
lasting fix is outside the layout: a larger share of the 465 ps for the
top wire (the control's own budget for the issue inputs is 695 ps), or a
budget reference that shares more of its clock path with the control.

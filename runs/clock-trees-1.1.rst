Clock tree depth
================

Release 1.0's slice tree reached its registers 365 to 375 ps after the
clock pin at the slow corner, the control's 239 to 262 ps, and the top's
own registers up to 687 ps after the top's clock pin. The OCV derates
spread each of these by about a tenth, and a port path or a hop between
leaves pays that spread in hold buffers. This record says where the time
goes and what was tried.

Slice
-----

A clock path of the routed slice at the slow corner, from the timing of
its views::

     11.2 ^ clk (in)
     39.8 ^ clkbuf_0_clk/Y (BUFx12f)
     87.5 ^ clkbuf_leaf_0_clk/Y (BUFx12f)          108 um to the slice's gate
    114.3 ^ u_clock_gate.u_cell/GCLK (ICGx1)        the slice's own clock gate
    144.9 ^ clkbuf_0__03490_/Y (BUFx12f)
    174.7 ^ clkbuf_2_1_0__03490_/Y (BUFx12f)
    207.6 ^ clkbuf_3_4__f__03490_/Y (BUFx12f)
    248.0 ^ clkbuf_leaf_25__03490_/Y (BUFx12f)      drives 12 inferred gates
    281.8 ^ clockgate$_155/GCLK (ICGx1)
    307.9 ^ clkbuf_0__03645_/Y (BUFx12f)            drives the gate's 6 registers
    308.1 ^ u_queue_fma0.entry_data[0]$_DFFE_PP_/CLK

The clock pin sits at the south-west corner, 108 um from the slice's own
gate in the middle of the die, and two buffers bring it there (87 ps).
Four levels then spread the gated clock over the 401 gates that synthesis
inferred, each gate takes 30 to 45 ps, and the tree builder puts one
buffer behind every gate for its six or seven registers. The ungated
registers get two more levels, so that they meet the gated ones.

Each of these settings of the tree builder was tried on the placed slice,
in the tree step alone (the latency is the builder's own estimate):

.. list-table::
   :header-rows: 1

   * - Setting, beside the release's
     - Depth
     - Latency (ps)
     - Tree buffers
   * - none (release 1.0)
     - 9 to 13
     - 365.3 to 374.6
     - 479
   * - longest way between tree cells of 80 um
     - 10 to 14
     - 373.9 to 382.8
     - 480
   * - leaf clusters of 12 sinks
     - 8 to 12
     - 350.4 to 369.5
     - 501
   * - skew limit of 60 ps
     - 8 to 13
     - 352.0 to 372.4
     - 452
   * - slew aim of 58 ps
     - 9 to 13
     - 365.3 to 374.6
     - 479
   * - BUFx16f and BUFx24 allowed, BUFx24 at the root
     - 8 to 10
     - 390.2 to 406.0
     - 474
   * - skew on purpose of up to 25 ps, whole layout
     - 9 to 13
     - 347.3 to 362.1
     - 479

None gained more than 4%, and the routed slice with skew on purpose was
identical to the one without it, with the same 1,256 hold buffers. The
depth is set by the gates: the 401 inferred gates hold six to seven
registers each, and each brings one gate and one buffer into its
registers' path. A coarser grain would need fewer levels above the
gates, but it is a synthesis setting, it changes the netlist, and it would
have to be judged by the workload's power with equivalence proven again.
That trial was not run in this release.

Top
---

The top's tree reached the slices' clock pins after about 290 ps and the
control's after 436 ps, and its own 17 registers after 718 ps, all at the
slow corner. The tree builder balances a block's clock pin by the clock
tree path of its timing view, and it took the latest partition register
(388 ps in the slice's view) where the port budgets count from the mean
(344 ps). The top's registers, from which the flow's top-level budgets
count, thus came about 95 ps after the slices' registers. On the
operand outputs, whose hold the router checks against the reference's
late clock, this cost the top 4,010 hold buffers in release 1.0.

Laid out with copies of the views whose two clock tree paths both stood
at their mean, the top's registers came at 624 ps in a tree trial and the
control's pin at 374 ps. The routed and repaired top A then held 1,345
hold buffers. The flow's timing of the partitions' pins, however, moved
with the edited paths: the ECO read +21.2 ps of setup at the control's
inputs, while flat timing of the same layout read -37.3 ps at
``u_ctrl/u_issue.skid_single`` and failed 25 endpoints. That points to
the router taking a block's clock tree path into the timing of its pins,
which was not traced further. The top is laid out with the true views
again, and its hold buffers stay as before. A tree step that balances
the blocks by their mean while the blocks keep their true views is the
fix this needs.

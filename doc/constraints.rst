Constraints
===========

The fabric runs on the one clock ``clk`` at 1066.67 ps (937.5 MHz) in
function and at 10 ns in scan shift. Every level has its own constraints in
``constraints/LEVEL/``, in ps and fF as the ASAP7 libraries state them.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Clock
     - ``scan_en``, ``test_mode``
   * - ``flow.sdc``
     - synthesis and the layout flow
     - 1066.67 ps
     - free
   * - ``func.sdc``
     - sign-off, mode ``func``
     - 1066.67 ps
     - ``scan_en`` free, ``test_mode`` 0 by case analysis
   * - ``shift.sdc``
     - sign-off, mode ``shift``
     - 10 ns
     - 1 by case analysis
   * - ``views.sdc``
     - timing views of every level
     - 1066.67 ps
     - ``scan_en`` free, ``test_mode`` 0, no driving cells

Each of these sets the clock period and the scan budgets and then reads
``interface.sdc``, which holds the clock, derates, drivers, loads and port
budgets of the level. The flow file leaves the test controls free so that
the layout flow repairs hold on the shift paths too. The partitions have no
``test_mode`` port.

Clock and margins
-----------------

The setup uncertainty is 32 ps and the hold uncertainty 8 ps. Cells and
nets carry derates of 5% early and late. The register file SRAM
``fakeregfile_64x64`` has a typical view only, so its cells carry 10%.
Timing that rests on it is an estimate.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival clk``). Before the clock tree is built the clock is
ideal, with its latency held at zero, so synthesis gives no port a share of
the tree. In the layout flow you must set ``::clock_tree_built`` to 1 after
clock tree synthesis and read the SDC again before timing repair, so that
the budgets move with the tree. In the stock flow that takes
``SKIP_CTS_REPAIR_TIMING = 1`` and a ``POST_CTS_TCL`` hook that sets the
variable, sources the SDC, repairs timing and legalizes the placement.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads
10 fF. Write the timing views from ``views.sdc``, which sets no
driving cells, because the driver on ``clk`` would otherwise be counted
into every arc of the view.

Top budgets
-----------

The top takes its budgets from the specification's limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (ps)
     - Output (ps)
   * - Result channels (``fma0_*``, ``fma1_*``, ``perm_*``, ``ld_*``)
     - func
     - 430
     - 480
   * - Issue channel (``iss_*``)
     - func
     - 570
     - 480
   * - Operand ports (``opnd*``)
     - func
     - 
     - 480
   * - ``scan_in``, ``scan_out``
     - shift
     - 5000
     - 5000

Partition budgets
-----------------

A path that crosses a partition boundary runs from a register to a
register. What is left of the period after a top budget and the setup
uncertainty belongs to the partition and the top wire together:

* a pipe or load input lands in a partition register within
  1066.67 - 430 - 32 = 604.67 ps;
* an issue input lands within 1066.67 - 570 - 32 = 464.67 ps;
* an operand leaves its slice register with 1066.67 - 480 - 32 = 554.67 ps
  to reach the pin.

Each interface is given a top wire allowance from the floorplan: the pipe
lanes and operand lanes drop straight through the north channel, the load
lane comes from the notch edge (farthest for ``u_slice0``), the shared
result tags, valids and masks cross the top to all five partitions, and
the issue channel runs from the west edge to ``u_ctrl``. The partition's
port delay is the top budget plus that allowance. The issue channel's
allowance also holds what the top's derates cost on its clock: at the top
the input delay counts from the late arrival of a register at the end of
a 640 ps tree, and the control's capture from the early arrival of its
own, with no pessimism removal between them. On the routed top the wire
took 95 ps and the derates about 30 ps more than in the control alone,
so the allowance is 155 ps. With 125 ps the issue channel missed at the
top by 5 ps, and the top's ECO had to delay the control's clock.

A path from the control to a slice is split 25% inside the control, 45% on
the top and 30% inside the slice. The control's command outputs therefore
have an output delay of 800 ps and the slice's command inputs an input
delay of 746.67 ps. The top's own registers (reset pipeline and
configuration) reach the partitions under the same 746.67 ps.

Minimum delays are derived from the routed top, as the next section
describes. The top's hierarchical run and the flat run time the real
paths.

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Top budget (ps)
     - Top wire (ps)
     - Partition delay (ps)
     - Left inside (ps)
   * - Pipe result data and masks
     - slice
     - in 430
     - 100
     - in 530
     - 504.67
   * - Load return data and masks
     - slice
     - in 430
     - 150
     - in 580
     - 454.67
   * - Result tags and valids
     - slice, control
     - in 430
     - 175
     - in 605
     - 429.67
   * - Result masks
     - control
     - in 430
     - 175
     - in 605
     - 429.67
   * - Issue channel
     - control
     - in 570
     - 155
     - in 725
     - 309.67
   * - Operand lanes
     - slice
     - out 480
     - 100
     - out 580
     - 454.67
   * - Credits, ``opnd_valid``
     - control
     - out 480
     - 100
     - out 580
     - 454.67
   * - ``iss_ready``
     - control
     - out 480
     - 125
     - out 605
     - 429.67
   * - Command buses
     - control
     - 
     - 480
     - out 800
     - 234.67
   * - Command buses
     - slice
     - 
     - 480
     - in 746.67
     - 288.00
   * - Reset and configuration
     - slice, control
     - 
     - 
     - in 746.67
     - 288.00

The last column is the period less the port delay and the setup
uncertainty. The partitions' sign-off configurations hold their SDCs to
these delays.

In function mode the scan ports are timed at half the period (533.33 ps),
and ``scan_en`` at 400 ps on the top and 600 ps at the partitions, except
the top's scan inputs, which function mode does not time (see below).
``scan_en`` reaches every scan flop's SE pin and every clock gate's test
enable, and its changes into and out of shift are timed there at the
function clock. The top's timing views keep the checks at ``scan_in`` and
``scan_en`` (see Exceptions). In shift mode the partitions' scan ports take 6000 ps, the top's 5000 ps plus
1000 ps for the route of a chain end across the top.

Partition minimum budgets
-------------------------

A partition's minimum port delays count, like its maximum ones, from its
reference register, which is the register clock pin nearest the mean clock
arrival (``u_bypass.sel_code_q[142]$_DFF_P_/CLK`` in the slice,
``wr_sources[171]$_SDFF_PP0_/CLK`` in the control). A minimum input delay
of 0 says that a change can reach the pin as early as the reference's
earliest clock, so every short path from the pin pays the tree's whole
early-to-late spread in hold buffers. The minimum delays below are
therefore derived from the routed top, so that the partition alone sees no
earlier change and no easier hold check than the flat top gives it. The
top's own ports keep a minimum of 0, which is the SoC's budget.

For an input, the flat top gives the earliest arrival at each cell that the
pin drives inside the partition. Take away the early clock arrival at the
instance's reference pin, and then what the partition alone adds behind
its input delay, which is the driving cell's load-dependent delay and the
wire to that cell. A session of the partition alone, with every input
delay at 0 from the reference pin, gives the second part (0.6 ps to 38 ps
at the fast corner). The result is the input delay at which the partition
alone brings the change to every first cell no earlier than the flat top.

For an output, OpenSTA checks hold at the port against the reference's
early clock arrival plus the hold uncertainty, less the minimum output
delay. The slack of the partition alone is therefore A - E - 8 + D, where A
is the earliest arrival at the port and E the reference's early clock,
both from the partition alone, and D is the minimum output delay. D is
chosen so that this slack is no more than the worst flat hold slack S of
the paths through the pin, taken at the loads just beyond it, which gives
D = S - (A - E) + 8 for each of rise and fall. Note that the setup check
counts from the reference's late arrival, and the hold check from its
early one.

You can check the convention on ``u_slice2/opnd2_data[61]`` of revision A
at the fast corner. The flat top gives the pin hold slacks of 73.43 ps
rising and 71.98 ps falling (at the top port ``opnd2_data[189]``). The
slice alone has its reference clock at 171.20 ps and the port's earliest
arrivals 90.26 ps (rise) and 88.14 ps (fall) after it, so D is the lower of
73.43 - 90.26 + 8 = -8.83 ps and 71.98 - 88.14 + 8 = -8.16 ps. With
``set_output_delay -min -8.83`` the slice alone reports a required time of
188.03 ps (171.20 + 8 + 8.83) and a falling slack of 71.31 ps, no more than
the flat top's 71.98 ps.

Each figure in the table is the lowest over the pins of the group and the
partition's instances (four slices, one control) in one revision at one
corner. The flat top is timed with ``func.sdc`` and with ``flow.sdc``. The
flow's constraints are the only ones that time the top's scan inputs,
which function mode false-paths. Where both time a group, function mode
gives the same or the lower figure. Shift mode cannot be used, because with ``scan_en`` at 1 by
case analysis OpenSTA disables the rising arc from ``CLK`` to ``GCLK`` of
the clock gates (``ICGx1_ASAP7_75t_R``). The slices' gated registers,
their reference among them, then see only the falling clock edge.

The proposed minimum is the lowest figure over both revisions and both
corners, less a margin of 10 ps, rounded down to 5 ps. It is 0 where the
figure is 10 ps or less. The partition's own driving cell, wire and
10 fF output load are already in the figures, so the margin only has to
cover a later top. The two revisions have the same partitions, and their
figures still differ by up to 75 ps (``iss_ready``), mostly because
the control's clock arrives 23 ps later in revision B. Taking the lower of
the two absorbs that, and flat hold in both modes, both corners and both
revisions proves the budgets on every new layout. Note that the fast corner
does not bind every group. The slow corner gives the lowest figure for the
pipe lanes, the control's result tags and the issue channel.

Three figures are below 0, and their groups stay at 0, where every budget
started. The slice alone loads each operand port with 10 fF, while on the
top a lighter buffer sits at the pin, so the slice's output stage is 10 ps
slower alone than flat and its hold check at ``opnd2_data[61]`` is 8.8 ps
easier than the flat top's. The control's fma and perm result tags reach
the control up to 10.1 ps (slow corner, revision A) before its reference.
The flat run times both with their real delays.

.. list-table:: Minimum delays from the release 1.0 layouts of fc2ee35 (make budgets, budgets-check)
   :header-rows: 1

   * - Ports
     - Level
     - Delay
     - A fast (ps)
     - B fast (ps)
     - Slow (ps)
     - Proposed ``-min`` (ps)
   * - Pipe result lanes
     - slice
     - input
     - 23.3
     - 9.8
     - 7.3
     - 0
   * - Load return lane
     - slice
     - input
     - 32.9
     - 11.3
     - 22.4
     - 0
   * - Result tags and valids
     - slice
     - input
     - 53.5
     - 45.4
     - 48.5
     - 35
   * - Command buses (``command_buses``)
     - slice
     - input
     - 69.8
     - 72.6
     - 117.2
     - 55
   * - Read buses (``read_buses``)
     - slice
     - input
     - 104.7
     - 119.2
     - 182.8
     - 90
   * - ``reset_in``
     - slice
     - input
     - 170.5
     - 158.2
     - 289.7
     - 145
   * - Operand lanes
     - slice
     - output
     - -8.8
     - 9.1
     - 27.7
     - 0
   * - ``scan_en``
     - slice
     - input
     - 93.9
     - 58.9
     - 90.2
     - 45
   * - ``scan_in``
     - slice
     - input
     - 47.7
     - 33.5
     - 47.5
     - 20
   * - ``scan_out``
     - slice
     - output
     - 11.9
     - 35.9
     - 59.6
     - 0
   * - Result tags, valids and masks (``result_tags``)
     - control
     - input
     - 17.5
     - -0.4
     - -10.1
     - 0
   * - Load result tag, valid and mask (``load_tags``)
     - control
     - input
     - 63.9
     - 36.9
     - 66.4
     - 25
   * - Credits, ``opnd_valid``
     - control
     - output
     - 15.2
     - 38.5
     - 66.6
     - 5
   * - Issue channel
     - control
     - input
     - 41.7
     - 37.4
     - 33.4
     - 20
   * - ``iss_ready``
     - control
     - output
     - 43.2
     - 118.2
     - 99.4
     - 30
   * - Configuration and reset
     - control
     - input
     - 62.2
     - 43.8
     - 94.4
     - 30
   * - Command buses
     - control
     - output
     - 4.3
     - 2.8
     - 5.3
     - 0
   * - ``scan_en``
     - control
     - input
     - 160.0
     - 99.9
     - 171.0
     - 85
   * - ``scan_in``
     - control
     - input
     - 74.5
     - 67.2
     - 107.8
     - 55
   * - ``scan_out``
     - control
     - output
     - 71.0
     - 110.1
     - 149.7
     - 60

The constraints take the proposed minimum on every data input. The scan
inputs, ``scan_en`` and every output keep 0, which is never above what the
routed top gives. An output's minimum relaxes only the partition's own
hold check at the port, which has needed no buffers, and the scan ports'
hold is repaired at the top.

The slow column is the lower of the two revisions. ``make budgets`` derives
the table again from a build, by default the project's own
(``BUDGETS_FROM=build``), into ``build/budgets/budgets.rst``, with the
binding pin of every group and revision in ``build/budgets/groups.tsv``.
The derivation stops when a revision's partition netlist is not the one
that the views were written from, because the reference pins would then
name other registers. Set ``BUDGETS_FROM`` to another build folder, such as
a release's, to derive from its layouts. ``make budgets-check`` fails where
a partition's minimum delay is above its group's lowest figure, except that
0 always passes.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode``
     - top ``func.sdc``, ``views.sdc``
     - Test mode is off in function. ``test_mode`` is static within a mode,
       so the views carry no check at it.
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``
     - ``shift.sdc``
     - Shift holds the scan enable and test mode high.
   * - ``set_max_delay -ignore_clock_latency 1066.67`` and
       ``set_false_path -hold`` from ``rst_n``
     - top ``flow.sdc``, ``func.sdc``, ``shift.sdc``
     - ``rst_n`` is asynchronous at the pin and only reaches the reset
       synchronizer (or its bypass in test mode).
   * - ``set_false_path`` from ``scan_in*``
     - top ``func.sdc``
     - With ``scan_en`` at 0 the first flop of every chain takes D, so no
       scan input reaches a register in function, as equivalence of the
       netlist with the RTL (which reads no scan input) with ``scan_en``
       held at 0 proves. With ``scan_en`` at 1 the fabric shifts, and
       shift mode times ``scan_in`` at the shift clock. The partitions'
       timing views keep the arc from ``scan_in`` to SI all the same,
       which timed ``scan_in[8]`` over 400 um of band to ``u_slice3``
       against half a period. The top's ``views.sdc`` keeps the path, so
       that the top's views carry the checks at ``scan_in``.
   * - ``set_false_path -setup`` from ``scan_in*``
     - top ``flow.sdc``
     - The flow leaves ``scan_en`` free and times shift paths at the
       function clock, but scan data has the shift clock's period. Its
       hold check stays, for repair.

No other exception is used. The partitions' ``reset_in`` is a synchronous
input from the top's reset pipeline and is timed like a command bus.

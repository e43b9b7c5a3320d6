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
     - 0 by case analysis
   * - ``shift.sdc``
     - sign-off, mode ``shift``
     - 10 ns
     - 1 by case analysis
   * - ``views.sdc``
     - timing views of a partition
     - 1066.67 ps
     - ``scan_en`` 0, no driving cells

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
10 fF. Write the partitions' timing views from ``views.sdc``, which sets no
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

Minimum delays are 0 on every port but the slice's command buses, which
count from 40 ps. The buses change no sooner than a clock-to-output of the
control's registers after the control's clock, and the clock plan puts
that clock 25 ps (15 ps either way) after the slices'. With 0 ps the slice
padded more than a thousand short paths from the bus with hold buffers,
paying the tree's early-to-late spread once in the control and again in
the slice. The top's hierarchical run and the flat run time the real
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
the top's scan inputs, which function mode does not time (see below). In
shift mode the partitions' scan ports take 6000 ps, the top's 5000 ps plus
1000 ps for the route of a chain end across the top.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``, ``test_mode``
     - ``func.sdc``, ``views.sdc``
     - Scan shift and test mode are off in function.
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``
     - ``shift.sdc``
     - Shift holds the scan enable and test mode high.
   * - ``set_max_delay -ignore_clock_latency 1066.67`` and
       ``set_false_path -hold`` from ``rst_n``
     - top ``flow.sdc``, ``func.sdc``, ``shift.sdc``
     - ``rst_n`` is asynchronous at the pin and only reaches the reset
       synchronizer (or its bypass in test mode).
   * - ``set_false_path`` from ``scan_in*``
     - top ``func.sdc``, ``views.sdc``
     - With ``scan_en`` at 0 the first flop of every chain takes D, so no
       scan input reaches a register in function. Equivalence of the
       netlist with the RTL, which reads no scan input, proves it. The
       partitions' timing views keep the arc from ``scan_in`` to SI all
       the same, which timed ``scan_in[8]`` over 400 um of band to
       ``u_slice3`` against half a period.
   * - ``set_false_path -setup`` from ``scan_in*``
     - top ``flow.sdc``
     - The flow leaves ``scan_en`` free and times shift paths at the
       function clock, but scan data has the shift clock's period. Its
       hold check stays, for repair.

No other exception is used. The partitions' ``reset_in`` is a synchronous
input from the top's reset pipeline and is timed like a command bus.

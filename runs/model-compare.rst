Timing views of the top, timed flat
===================================

The top's Liberty views stand in for the routed fabric in the SoC, one
for each corner. Until this change each was written from the top's
routed database, in which the four slices and the control are blocks
timed by their own views. ``make model-compare`` now times each view as a
netlist of one instance and the whole routed fabric flat, both under the
function-mode constraints (``func.sdc`` with ``interface.sdc``), and
compares the worst setup and hold slack at every port. The figures below
were measured on the partition views and both tops rebuilt from an empty
build folder at c82cdff, with this change, at the slow and fast corners.

Cause
-----

Against flat timing, the view written from revision A's database read up
to 9.7 ps more hold slack than the layout has at the slow corner. The
tag and mask inputs of the three pipes and the load return's tags read
2.1 to 9.7 ps optimistic at 32 ports:

::

  interface       check  ports flat worst     model     diff  largest diff  port
  pipe results    hold     891      34.59     36.05    +1.46         +9.74  perm_mask[17]
  load return     hold     297      59.69     59.21    -0.47         +2.52  ld_tag[0]
  A slow, database: FAIL, 32 faults

These inputs reach the control. The control's own view, compared with the
control's own flat timing in the same way, is optimistic at the same pins
(up to 9.1 ps at ``perm_tag[3]`` at the slow corner, and 24 pins beyond
2 ps), so the error enters the top through the partition's view, not
through the top's wires. A view gives each pin one capacitance and folds
the wire behind the pin into its check tables, which are measured from an
ideal ramp at the pin. Flat timing drives the pin's extracted network from
the driving cell instead, and the network's resistance shields the driver,
so the data arrives earlier. The difference grows with the net behind the
pin, as the control's pins at the slow corner show:

.. list-table::
   :header-rows: 1

   * - Pin capacitance in the view (fF)
     - Pins
     - Median hold optimism (ps)
     - Largest hold optimism (ps)
   * - under 3
     - 212
     - 0.0
     - +0.2
   * - 3 to 5
     - 4
     - +0.1
     - +0.4
   * - 5 to 8
     - 2
     - +1.1
     - +1.9
   * - 8 to 12
     - 17
     - +2.5
     - +7.8
   * - 12 and more
     - 12
     - +4.8
     - +9.1

The top's database session drives the control's pins through the top's
wires into that one capacitance and takes the control's check tables as
they are, so the top's view inherits the control's error. The same error
reads as setup pessimism at these pins (up to 8.7 ps at ``perm_tag[3]``).

Fix
---

The top's timing views now come from ``flow/scripts/write_flat_view.tcl``,
one session for each corner, which the router runs through the flow's
``run`` target. It reads the corner's cell libraries and the slice's SRAM
view, links the routed top with the partitions' routed netlists, reads the
top's SPEF and each partition's SPEF at every instance of it, and writes
the model from ``views.sdc``. It stops without a model if an instance
stays unlinked or a driver has no extracted wires or only part of them.
The abstract still comes from a session on the top's database, which also
leaves its slow model in ``database_views`` beside the ECO's results. The
partitions' own views are unchanged. A flat view takes about 15 s for
127,758 instances.

Comparison
----------

``scripts/model_compare.tcl`` runs each session in OpenSTA and writes the
worst setup and hold slack of every port. The flat session counts the port
budgets from the register nearest the fabric's mean clock arrival
(604.25 ps late and 505.91 ps early for revision A at the slow corner),
and the model's session from the model's clock pin (10.39 and 7.41 ps,
the driving cell on ``clk``). ``scripts/model_compare.py`` moves the
model's slack by the difference of the two arrivals, the late one for
setup and the early one for hold, so that both count from the same
instant. It then groups the ports by interface and fails on any port
where the model reads more slack than flat timing by more than 2 ps. Ports
held by case analysis (``scan_en``, ``test_mode``) and the false path from
``scan_in`` are not compared.

The tolerance follows from revision A's flat view, whose inputs carry at
most 8.6 fF. It agrees with flat timing to within 1.53 ps at all of its
3,336 timed ports, both checks and both corners. That residue comes from
interpolating the view's tables (eight slew points from 0 to 320 ps) and
from the pins' own wires, and it stays under 1.5 ps for pins under 3 fF.
A tolerance of 2 ps sits above it and below a fifth of the 9.7 ps that the
database view showed.

Results
-------

Each figure is the largest optimism in ps over the interface's ports and
both checks, before (database view) and after (flat view). A negative
figure means that every port reads pessimistic.

.. list-table:: Revision A
   :header-rows: 1

   * - Interface
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Pipe results
     - +9.7 (``perm_mask[17]``)
     - +1.2
     - +5.9 (``fma0_mask[1]``)
     - +1.2
   * - Load return
     - +2.5 (``ld_tag[0]``)
     - +1.0
     - +1.9
     - +0.6
   * - Credits
     - +1.1
     - +0.5
     - +1.1
     - +0.4
   * - Issue channel
     - +0.6
     - +0.8
     - +1.4
     - +1.5
   * - Operands
     - +1.6
     - +1.5
     - +0.8
     - +0.6
   * - Configuration (``rst_n``)
     - -56.7
     - -56.7
     - -23.6
     - -23.6
   * - Scan
     - +0.1
     - +0.0
     - +0.2
     - +0.0
   * - Ports beyond 2 ps
     - 32
     - 0
     - 15
     - 0

.. list-table:: Revision B
   :header-rows: 1

   * - Interface
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Pipe results
     - +8.6 (``perm_tag[3]``)
     - +1.4
     - +5.3 (``fma0_mask[25]``)
     - +0.9
   * - Load return
     - +2.7 (``ld_tag[2]``)
     - +1.2
     - +0.4
     - +0.6
   * - Credits
     - +1.1
     - +0.6
     - +1.1
     - +0.4
   * - Issue channel
     - +4.3 (``iss_src_tag[42]``)
     - +4.4 (``iss_src_tag[42]``)
     - +4.3 (``iss_src_tag[42]``)
     - +4.4 (``iss_src_tag[42]``)
   * - Operands
     - +1.5
     - +1.3
     - +0.7
     - +0.4
   * - Configuration (``rst_n``)
     - -44.5
     - -44.5
     - -17.5
     - -17.5
   * - Scan
     - +0.1
     - +0.1
     - +0.1
     - +0.0
   * - Ports beyond 2 ps
     - 42
     - 8
     - 38
     - 14

Revision B's issue pins
-----------------------

Revision B failed the comparison on its issue inputs, by up to 4.4 ps of
hold at ``iss_src_tag[42]`` (8 ports at the slow corner, 14 at the fast
one). The issue channel had no port buffers, and in revision B 41 of its
75 pins carried 8 to 14.2 fF before their first repeater, against at most
8.6 fF in revision A. The database view read the same there, so the flat
view did not cause it, and no view with one capacitance for each pin can
remove it. Flat timing gave those pins at least 50 ps of hold slack.

Revision B's issue pins now get a ``BUFx2`` each beside the pin, like the
other data ports (``PORT_BUFFER_SKIP`` in the top's settings, commit
b1fdf47). Revision A keeps its layout. With the buffers, revision B:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without issue buffers (c82cdff)
     - With them (b1fdf47)
   * - Comparison, slow and fast
     - FAIL, 8 and 14 ports
     - PASS, largest optimism +1.3 ps
   * - Sign-off setup and hold (``--only slack``)
     - +9.6 ps, +13.4 ps
     - +9.7 ps, +14.1 ps
   * - Flat setup (slow) and hold (fast)
     - +32.8 ps, +1.9 ps
     - +17.9 ps, +1.5 ps
   * - Control and top after the slices, slow
     - +36.8 ps, +26.8 ps
     - +34.1 ps, +15.8 ps
   * - Top's placed cells
     - 8,190
     - 8,026

The flat setup margin fell by 14.9 ps, on the issue channel into the
control (``iss_src_tag[25]``), where the buffer adds its delay, and stays
positive. ``make model-compare`` on both revisions of
b1fdf47 passes at both corners.

Open points
-----------

The view reads ``rst_n`` 56.7 ps (slow) and 23.6 ps (fast) pessimistic
against the flat run, in both revisions and in both kinds of view. This
was not traced. The typical views are written but not compared, and the
tolerance rests on revision A alone.

``make model-compare-fault`` lowers the hold checks of ``fma0_tag`` and
``fma1_mask`` in revision A's slow view by 6 ps, as
``tests/cases/model/optimistic.txt`` says, and the comparison then fails
at those pins (+5.76 ps at ``fma0_tag[0]``, 40 ports). The report's own
cases run in ``make model-compare-self-test``, and ``make flat-view-fault``
shows the flat view stopping on the three bad partition lists of
``tests/cases/model/flat_view_faults.txt``.

Commands
--------

::

  make eco-views-wbf TOP_REVISION=A
  make handoff-b
  make model-compare
  make model-compare-fault
  make flat-view-fault
  make build/checks/model/control/slow_flat.ports build/checks/model/control/slow_model.ports
  python3 scripts/model_compare.py --case "control slow" build/checks/model/control/slow_flat.ports \
    build/checks/model/control/slow_model.ports

The database views for the "before" columns were written again at both
corners with ``flow/scripts/write_corner_view.tcl`` from each top's final
database, into a folder with a link to the top's netlist, and compared
with ``make model-compare TIMING_MODEL_VIEWS_A=FOLDER
TIMING_MODEL_VIEWS_B=FOLDER``.

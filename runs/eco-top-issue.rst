ECO: top, issue channel
=======================

The final revision A of the top met hold, DRC, antennas and limits, but
missed setup at the slow corner on nine issue inputs into the control
(``iss_src_tag[0]``, ``[40]``, ``[48]``, ``[41]``, ``[25]``,
``iss_src_valid[0]``, ``[2]``, ``[4]`` and ``iss_cfg``), by 0.4 to 3.7 ps.
The worst path, on extracted wires:

::

  608.0  608.0   clock network delay (propagated)     (reset_pipe, late)
  570.0 1178.0 ^ input external delay
   11.2 1189.2 ^ iss_src_tag[0] (in)                   3.0 fF  27.5 ps
   24.1 1213.9 ^ rebuffer173/Y (BUFx6f_ASAP7_75t_SL)  13.3 fF  30.2 ps
    8.6 1222.5 ^ rebuffer174/A                                 38.4 ps
   21.9 1244.4 ^ rebuffer174/Y (BUFx12f_ASAP7_75t_SL) 12.6 fF  19.2 ps
    7.1 1251.4 ^ rebuffer5472/A                                27.9 ps
   20.2 1271.6 ^ rebuffer5472/Y (BUFx12f_ASAP7_75t_SL) 10.8 fF 17.2 ps
    5.3 1277.0 ^ u_ctrl/iss_src_tag[0] (wbf_ctrl)              22.8 ps
  287.5 1354.2   clock network delay (propagated)     (u_ctrl/clk, early)
  -32.0 1322.2   clock uncertainty
    0.0 1322.2   clock reconvergence pessimism
  -48.9 1273.3   library setup time
          -3.7   slack (VIOLATED)

Cause
-----

The issue nets are not driven from the pin. Each of the nine already has
three SLVT repeaters, the first within 9 um of the pin on the west edge and
the others near x = 88 um and x = 150 um, on the way to the control's pins
near x = 199 um. The 99 ps from the port to the control's pin splits into
about 11 ps at the port, 66 ps in the three buffers and 21 ps of wire, and
every stage slew stays under 40 ps. Upsizing the buffers made the paths
slower, because the larger buffers have more intrinsic delay and load the
port harder. Trying each buffer cell in place on the extracted wires, on
four of the nine paths, found nothing better than +2.8 ps on one of them,
and three inverters in place of the buffers gained at most 6 ps while
needing a fourth stage to keep the polarity:

.. list-table::
   :header-rows: 1

   * - Repeaters on each of the nine nets
     - ``iss_src_tag[0]`` slack (ps)
     - Worst of the nine (ps)
   * - As routed (BUFx6f, BUFx12f, BUFx12f)
     - -3.7
     - -3.7
   * - BUFx16f, BUFx16f, BUFx16f
     - -10.4
     - -12.0
   * - BUFx24, BUFx24, BUFx24
     - -24.4
     - -28.9

The nine do not stand out by their wires. The control's timing view asks
36 to 49 ps of setup at their pins, and the rest of the issue channel runs
as close, with eleven more inputs passing by less than 6 ps. The budget's
reference register takes the clock at 608 ps with the late derate, against
287.5 ps at the control's clock pin with the early derate, and no
pessimism is removed between them, as the record "Clock tree and timing:
top, revision A" describes. The data path has no slack left to win, so the
ECO moves the capture edge.

Fix
---

The control's clock pin is the only load of the leaf buffer
``clkbuf_leaf_4_clk`` (BUFx12f_ASAP7_75t_R, 2.9 fF). The ECO swaps it for
BUFx4_ASAP7_75t_R. The control then takes the clock 11.7 ps later at the
slow corner, and the clock slew at its pin rises from 10 to 22 ps, which
lowers the view's setup time on these pins by about 3 ps. The control's
outputs give up the same time, and they had 150 ps of setup slack. The
swap was picked from every buffer size in place on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Setup, slow (ps)
     - Control outputs, setup (ps)
     - Control inputs, hold fast (ps)
   * - BUFx12f (as routed)
     - -3.7
     - +150.2
     - +31.9
   * - BUFx10
     - +3.4
     - +143.0
     - +28.8
   * - BUFx5
     - +7.1
     - +138.5
     - +27.2
   * - BUFx4
     - +12.6
     - +132.1
     - +24.0
   * - BUFx2
     - +9.3
     - +134.1
     - +26.3

``make eco-wbf`` runs the change as a stage of its own on the final
database of the top and writes the new final database, DEF, GDS, netlist
and SPEF into ``build/flow/wbf/eco``. The stage script swaps the cell,
removes the fill cells, legalizes the swapped cell with every other cell
locked, destroys the wires of the two clock nets on its pins, routes them
again incrementally, refills the rows and connects the supplies. The
stock final report then extracts the wires again and writes the netlist,
and the routed report times both corners on them. The netlist differs from
the routed one by exactly this cell, and the whole target takes about a
minute. ``make eco-views-wbf`` then writes the top's abstract and its
timing views at the three corners from the changed database into
``build/eco/views/wbf``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, slow (ps)
     - Total (ps)
     - Failing ends
     - Hold, fast (ps)
     - Hold, slow (ps)
     - DRC
     - Antennas
     - Limits
   * - Revision A, final
     - -3.7
     - -19.6
     - 9
     - +9.9
     - +23.5
     - 0
     - 0
     - 0
   * - After the ECO
     - +13.0
     - 0
     - 0
     - +10.1
     - +24.1
     - 0
     - 0
     - 0

The worst setup ends are still the issue inputs (+13.0 to +14.4 ps), and
hold at the fast corner is set by the top's own register ``reset_pipe``.
Detailed route left two markers after its first pass on the rerouted clock
nets and none at the end, and the final check found none. The incremental
global route prints no overflow table, so the routed report gives the
overflow as unknown.

The sign-off command was not run on the changed top. Its clock tree check
sees a control clock pin 11.7 ps later than before, and the control's own
paths are trusted to its timing view.

Scan enable
-----------

``scan_en`` has a buffer tree at every level, and it reaches every scan
flop and clock gate test pin. ``make scan-enable-report-LEVEL`` walks the
tree from the port and gives these figures, with the slew taken at the slow
corner under the shift constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Largest fanout
     - Loads reached
     - Worst slew at a load (ps)
   * - ``wbf_slice``
     - 560
     - 63
     - 2,924 flops, 401 gates
     - 26.8
   * - ``wbf_ctrl``
     - 167
     - 53
     - 2,639 flops, 240 gates
     - 64.0
   * - ``wbf``, after the ECO
     - 8
     - 8
     - 7 flops, 1 gate, 5 partitions
     - 43.8

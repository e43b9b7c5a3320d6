Routing: slew at partition outputs
==================================

The first routed top broke the slew limit at the control's scan output:

::

  wire6913/A                            320.00  454.50 -134.50 (VIOLATED)
  u_ctrl/scan_out[0]                    320.00  454.50 -134.50 (VIOLATED)

The top's buffer stood 2 um from the pin, so the slew came from inside the
control. There the last flop of chain 0 sits near the north edge, and its
buffer at (18, 141) um drove 38.6 fF of wire to the port at (17, 0) um on
the south edge, with a slew of 547 ps at the port. The partition run
checked no slew at its ports, so nothing repeated that wire, and the
timing view gave the pin 381 ps of transition at its least load.

Every level's output ports are now held to 320 ps, the slow library's
limit at the cells that receive them, before repair behind the clock
tree. Both partitions were taken again from placement through the views,
and the top after them.

.. list-table::
   :header-rows: 1

   * - Run
     - ``u_ctrl/scan_out[0]`` transition at least load (ps)
     - Top limit violations
     - Slice setup and hold, fast (ps)
     - Control setup and hold, fast (ps)
   * - No limit on outputs
     - 381.2
     - 2
     - +2.0 and +5.6
     - +12.0 and +9.3
   * - 320 ps on outputs
     - 88.8
     - 0
     - +2.1 and +6.8
     - +14.8 and +9.6

The chain order still ends each chain far from its scan output, so the
slice's scan outputs leave 636 ps after the clock pin at the slow corner.

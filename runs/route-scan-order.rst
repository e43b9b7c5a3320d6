Routing: scan chain order
=========================

After the port slew limit the top's one failing end was a scan output:

::

  -4.9      u_slice3/scan_out[0]                               scan_out[8]

The slice's scan output left 636 ps after its clock pin at the slow
corner, of which about 270 ps were spent inside the slice after the last
flop. Each chain was ordered in bands from the south edge to the north
edge, so it ended at the north edge while its scan output sits on the
south edge, 141 um away in the control. The top then needs 171 ps for the
460 um from ``u_slice3`` to the foot.

Each chain now runs north through the west half of its slab and back
south through the east half, so that both ends lie at the south edge
beside the scan ports. Both partitions and the top were placed and routed
again.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice scan output, clock to output (ps)
     - Control scan output, clock to output (ps)
     - Top scan ends failing
     - Slice setup (ps)
     - Control setup (ps)
   * - Chains end at the north edge
     - 560.3
     - 516.1
     - 1 (-4.9 ps)
     - +2.1
     - +14.8
   * - Chains end at the south edge
     - 481.9
     - 313.6
     - 0
     - +0.7
     - +11.1

Clock to output is the slow view's value at the least load. The slice's
global route overflow against the adjusted capacity fell from 1,032 to 92
tracks on the new placement, which was not looked into further. The
partitions' other figures moved within a few ps.

Floorplan
=========

Hosur-WBF is laid out as a row of five partitions under the north edge of
an L-shaped outline: ``u_slice0``, ``u_slice1``, ``u_ctrl``, ``u_slice2``
and ``u_slice3`` from west to east. The load-store unit takes the notch at
the southeast corner. Every size on this page is derived by the floorplan
generator (``flow/floorplan.py``) from the synthesized netlists each time
the flow runs. The figures quoted here come from the netlists at a queue
depth of 3.

Partition height
----------------

Both partitions are 147.96 um high (145.80 um of core in 540 rows and a
1.08 um margin). The height is set by the outline rather than by the
logic: the row of partitions, its 12 um north channel and the 12 um band
under it fill the box above the notch and the strip. Each partition's
width then follows from its area and its utilization target.

Lane slice
----------

The slice's core is sized so that everything known before placement fills
46% of it. Scan flops replace the synthesized flip-flops after the
floorplan, taps come one every 25 um of row and one at each end, and the
hold buffers that the SRAM inputs may need at the fast corner (up to five
on each of the 1,136 inputs) are counted as a reserve.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells (17,284)
     - 2,543.6
   * - Scan flop growth (``DFFHQNx*`` to ``SDFHx*``)
     - 213.2
   * - Taps
     - 79.6
   * - Hold buffer reserve (1,136 x 5 x ``BUFx2``)
     - 414.1
   * - Eight SRAMs (8.36 x 28 um)
     - 1,872.6
   * - Total at 46%, core
     - 76.41 x 145.80 um

The die is 78.57 x 147.96 um. The north and south edges would also set a
floor on the width (49.3 um for the 755 north pins), but the area binds.

The eight ``fakeregfile_64x64`` stand in two columns of four, flush with
the west and east core edges. Bank b's copy A is in the west column and
its copy B beside it in the east column, at the same height. Copy A is
mirrored (MY) and copy B is not (R0), so both pin edges face the central
datapath, which is 59.7 um wide. The write path fans out from the middle to
both copies. The banks stack from 4.32 um above the core's south edge with
2.16 um between them, which leaves a 23 um band at the north edge for the
element bypass and the operand registers that the read data runs to. The
placement script finds the SRAMs by master and pairs the two copies of
each bank by the write enable that they share, so it does not depend on
instance names.

Rows are cut 1.08 um around every SRAM, which is the keep-out. Along each
pin edge a soft placement blockage 1.89 um wide keeps the global placer
out of the strip where hold buffers will go, and the detailed placer may
still use it. Its width is the hold reserve of one SRAM spread over its
28 um edge.

Writeback control
-----------------

The control has no macros. Its core is sized for 58% in the same way:
2,358.0 um2 of synthesized cells, 192.4 um2 of scan growth and 50.9 um2 of
taps give a core of 30.78 x 145.80 um and a die of 32.94 x 147.96 um.

Top outline
-----------

The top's box width is the sum of the row: four slices, the control,
four 12 um channels between them and a 5 um margin at each end, which
gives 405.27 um. The notch runs from the east edge to 30% into
``u_slice1``. Its height is chosen so that the notch of revision A is a
quarter of the box, and the box height is the notch, the 14 um strip, the
12 um band, the row and the 12 um north channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Bounding box
     - 405.27 x 288.09 um
     - 405.27 x 288.09 um
   * - Notch
     - 286.15 x 102.13 um (25.0% of the box)
     - 286.15 x 116.13 um
   * - Strip between band and notch
     - 286.15 x 14 um, 4.6% of the outline
     - ceded to the load-store unit
   * - Outline area
     - 87,530 um2
     - 83,524 um2

The die is drawn as the L polygon itself, so the notch has neither rows
nor grid. Revision B moves the notch's north edge 14 um north, and the
notch-edge pins move with it. The partitions, the row and every other pin
keep their places.

The partitions enter the top as blocks from their placed databases, with
the LEF abstract and a slow timing view that the router writes.
``u_slice0``, ``u_slice1`` and ``u_ctrl`` stand R0. ``u_slice2`` and
``u_slice3`` are mirrored (MY), so that every slice's command edge faces
the control. The side channels and the edge margins beside the row have
no rows, because rows there would be too short for taps. Top cells go to
the north channel, the band and the foot under ``u_slice0``.

Pin plan
--------

Partition pins lie on M5 on the north and south edges and on M4 or M6 on
the side edges, with corners of 2 um left free. The slices' north and south
pins use one vertical layer only: with M3 as well, no position of a
mirrored slice puts both layers on the top's tracks. The placer orders the
pins within each stretch by wire length.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``wbf_slice``
     - north
     - operand lanes of ports 0 to 3 (west), pipe results with tags,
       valids and mask bytes (middle), operand lanes of ports 4 to 7
       (east)
   * - ``wbf_slice``
     - east, north half
     - select bus
   * - ``wbf_slice``
     - east, south half
     - write bus; ``gate_enable`` between the halves
   * - ``wbf_slice``
     - south
     - clock, reset and scan; read-tag bus; load lane with its tag,
       valid and mask bytes
   * - ``wbf_ctrl``
     - north
     - result tags, valids, masks and credits; ``opnd_valid``
   * - ``wbf_ctrl``
     - west and east
     - inner slice's select bus, then the outer slice's at the north
       corner; outer slice's write bus at the south corner, then the
       inner slice's
   * - ``wbf_ctrl``
     - south
     - issue channel; configuration, clock, reset and scan; read-tag bus
   * - ``wbf``
     - north
     - each slice's operand and pipe result lanes over it; pipe tags,
       valids, credits and ``opnd_valid`` over ``u_ctrl``
   * - ``wbf``
     - west
     - issue channel, at the band
   * - ``wbf``
     - notch
     - each slice's load lane under it (``u_slice0``'s on the notch's
       west edge); load tag, valid and credit under ``u_ctrl``
   * - ``wbf``
     - south of the foot
     - clock, reset, ``scan_en``, ``test_mode``, scan chains

The outer slices' select buses leave the control's side edges at the
north corner, so that they turn into the north channel, and their write
buses leave at the south corner into the band. The notch pins stand on
every second M5 track (M4 on the notch's west edge).

Power grid
----------

Each partition has M1 and M2 rails, M5 straps every 5.4 um and M6 straps
every 5.4 um, and its M6 straps are its supply pins. The slice adds M5
straps every 2.7 um over each SRAM, joined to the SRAM's M4 supply pins
and to the M6 straps above. The top has the same rails and M5 and M6
straps in its own areas, and 0.544 um M7 straps every 10.8 um that cross
every partition and join its M6 straps. The M6 to M7 vias are cut at a
0.08 um pitch, because the default 0.034 um breaks the via spacing rule.

Scan
----

Flip-flops are swapped for scan flops after the floorplan, except the two
stages of the reset synchronizer. After global placement each level's
chains are stitched by location: the flops are cut into one vertical slab
per chain of equal count and ordered in bands of ten rows, alternating
direction. Each partition has two chains and the top two of its own on
``scan_in[11:10]``.

Running the flow
----------------

``make place-wbf_slice`` and ``make place-wbf_ctrl`` place the partitions
and write their views. ``make place-wbf`` places the top from those views,
and ``make groute-wbf`` takes it through the clock tree to global route and
writes the channel congestion. ``make floorplan-check`` checks every placed
level and the checker's own cases. Each level's results are in
``build/flow/LEVEL/``: the floorplan report, the placed timing report, the
DEF and views, and a picture in ``build/flow/LEVEL.png``. Set
``TOP_REVISION=A`` to place revision A.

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
logic: the row of partitions, its 11.88 um north channel and the 11.61 um
band under it fill the box above the notch and the strip. Each partition's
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

The control has no macros. Its core is sized for 58% in the same way,
but from its routed cell area, because its clock tree, repair and hold
buffers took a core sized from the synthesized area to 66.1% once routed.
The 2,444.4 um2 of synthesized cells, 193.0 um2 of scan growth, 390.3 um2
of layout growth (the routed control's 1.148 times its placed area) and
54.5 um2 of taps give a core of 36.45 x 145.80 um and a die of 38.61 x
147.96 um, which routes at 56.6%.

Top outline
-----------

The top's box width is the sum of the row: four slices, the control,
four channels between them and a 4.97 um margin at each end. The
channels are 11.88 um, 44 rows and 220 sites, so that every partition
lands on the row and site grids and no channel exceeds the
specification's 12 um once placed (a 12 um channel came out at 12.01 to
12.13 um, because the partitions were snapped up to the grid). The band
is one row less (11.61 um), because placing the partitions rounds their
south edge up by as much as 0.13 um, and with 44 rows the band came out
at 12.01 um. The notch runs from the east edge to 30% into
``u_slice1``. Its height is chosen so that the notch of revision A is a
quarter of the box, and the box height is the notch, the 14 um strip, the
band, the row and the north channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Bounding box
     - 418.99 x 286.47 um (120,027 um2)
     - 418.99 x 286.47 um
   * - Notch
     - 297.22 x 101.02 um (25.0% of the box)
     - 297.22 x 115.02 um
   * - Strip between band and notch
     - 297.22 x 14 um, 4.6% of the outline
     - ceded to the load-store unit
   * - Outline area
     - 90,002 um2
     - 85,841 um2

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
every second M5 track (M4 on the notch's west edge), 0.096 um inside the
notch edge. The router takes the notch for a wide obstruction, which
needs 0.072 um of space on M4 and M5, and flagged all 298 notch pins when
they touched the edge.

Power grid
----------

Each partition has M1 and M2 rails, M5 straps every 5.4 um and M6 straps
every 5.4 um, and its M6 straps are its supply pins. The slice adds M5
straps every 2.7 um over each SRAM, joined to the SRAM's M4 supply pins
and to the M6 straps above. The top has the same rails and M5 and M6
straps in its own areas, and 0.544 um M7 straps that cross every
partition and join its M6 straps. The M6 to M7 vias are cut at a
0.08 um pitch, because the default 0.034 um breaks the via spacing rule.

Static analysis draws each partition's current at the middle of its box,
so the M7 grid is set by the slices. Its pitch is a whole fraction of
the distance between two neighbouring slices, and its offset puts a VDD
and a VSS strap within 0.4 um of every slice's centre.
``flow/scripts/pdn_top.tcl`` finds both from the placed partitions and
takes the largest pitch that reaches every centre, since the control
between the two pairs decides whether the outer slices fall on the grid.
With the present widths that is an eleventh of the slice spacing
(8.417 um), with every centre within 0.24 um. An eighth (11.574 um) left
the outer slices' centres 2.3 um from the nearest strap and the drop at
2.01%. Before that, with straps every 10.8 um, the centre of ``u_slice2``
stood 3.8 um from the nearest VDD strap and the drop was 2.33%.

Clock tree
----------

Every level builds its tree from ``BUFx12f`` (RVT) with the skew bound to
30 ps, the sign-off limit for registers on port paths at ASAP7. Without a
bound the tree builder spends skew on timing. The leaves aim at a 50 ps
slew within a 62 ps bound: at the builder's own aim of 37.5 ps a leaf
drove six flops and the slice's tree grew to 13 levels. The worst clock
pin reads 42 ps (slice) and 47 ps (control) at the typical corner, under
the sign-off's 60 ps. Clock wires are estimated with M5's resistance
(19 ohm/um) instead of the platform's average of all layers (51 ohm/um),
because the tree is routed on M4 to M6.

The slice's eight SRAMs take ``rclk`` and ``wclk`` from the same gated
clock as the registers behind ``u_clock_gate``. Their clock pins are
taken off that net before the tree is built, and afterwards each SRAM is
hung on the leaf buffer of the gated tree that lies nearest to its clock
pin. The SRAMs are then clocked together with the registers around them,
instead of on a tree of their own.

The constraints are read again once the tree stands, so that the port
budgets count from a register at the mean clock arrival, and only then
are setup (slow corner) and hold (fast corner) repaired. Hold is repaired
to 10 ps at the tree and, in the partitions, at global route, and to 5 ps
on the extracted routed wires. Output ports are held to 320 ps of slew,
the slow library's limit at the cells that receive them at the top, so
that a long wire to a port gets repeaters.

.. list-table::
   :header-rows: 1

   * - Level
     - Sinks
     - Latency at the slow corner (ps)
     - Skew (ps)
     - Tree buffers
   * - ``wbf_slice``
     - 2,977 clock pins, and 16 SRAM pins hung on after
     - 365 to 375
     - 9
     - 479
   * - ``wbf_ctrl``
     - 2,647 clock pins
     - 239 to 262
     - 23
     - 268
   * - ``wbf``
     - 5 partitions, 17 registers
     - 244 to 654
     - 410 (partitions' insertion counted)
     - 26

The figures are the tree builder's, on estimated wires. The slice's depth
comes from its root clock gate, the 400 leaf clock gates that synthesis
inferred and a buffer behind each of them, since ``ICGx1`` is the one
gate that scan insertion takes. The top's latency runs from the
partitions' clock pins to its own registers, which sit at the end of a
chain that matches the partitions' insertion delay. At the top each
partition counts as a sink with the insertion delay of its timing view
(``max_clock_tree_path``).

Clock plan
~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, so
every level's port registers are meant to see the clock together, within
15 ps of the slices' mean at both corners. Two levels are planned later.
The top's tree balances each partition's clock pin against the latest
register of its timing view, and its own registers against the same
latest arrival, so the top's registers come 15 ps after the slices' mean
port registers, and the control's, whose latest register lies closer to
its mean than the slice's does, 25 ps after them.

The offset serves the issue channel, whose wire from the west edge to the
control is the longest into any register. The paths out of the control
pay for it: the command buses to the slices, whose minimum delay the
slice's budget counts from 40 ps after the reference for that reason, and
the credits, ``opnd_valid`` and ``iss_ready``, which leave the control
with 70 ps or more to spare on the routed top. The issue channel's top
allowance (155 ps, see the constraints guide) is sized so that the
channel meets without more. The top's ECO sizes the control's clock leaf
first, and adds delay stages in front of it only where no leaf brings the
issue inputs to the flow's 20 ps margin. On revision A it kept the leaf,
and on revision B it took a smaller one. It also pads the data pins of
the top's own registers to 15 ps more hold than the rest: timed flat, the
port budgets count from the mean clock of all the fabric's registers,
which lies before the top's own registers (by 11.7 ps at the slow corner
on a trial top), and a configuration register missed hold by 0.9 ps
without the pad.

``make targets-check`` measures each level's mean port-register arrival
in the flat run of the routed fabric, against the slices' mean, and
compares it with this plan.

Routing
-------

The partitions route signals on M2 to M6 and keep their supply on M1 to
M6 as well, so that their abstracts close M1 to M6 over the whole block.
The top routes on M2 to M7 and crosses the partitions on M7 alone, between
its supply straps. Global route is followed by antenna repair with a 30%
margin on the ratio, and detailed route by timing repair on extracted
wires and a last pass over the router's own markers. Every row is then
filled with decap and filler cells. The taps come from the floorplan.

Each partition's GDS is merged with the cell layouts. The register-file
SRAM has no layout, so its cell stays empty in the slice's GDS. The top's
GDS is merged with both partitions' GDS.

Revision B
----------

Revision B cedes the strip between the band and the notch (297.22 x 14 um,
from x = 121.77 um east and from y = 101.02 to 115.02 um in revision A)
to the load-store unit. The notch's north edge moves to y = 115.02 um, and
its pins move with it: the load lanes on the north edge by 14 um, and
``u_slice0``'s lane on the west edge by 6.9 um, so that it stays centred
on the longer edge. Both keep their order.

In revision B the issue pins get a port buffer each, like the other data
ports. With the band 14 um narrower, the repeaters that repair gave the
issue channel's long wires stood up to 14.2 fF of wire from their pins,
and a timing view, which gives each pin one capacitance, read those pins
4.4 ps optimistic on hold against flat timing (run record Timing views
of the top, timed flat).

``make handoff-b`` builds revision B after revision A, from the same
synthesized netlist and partition views, in ``build/flow-b/`` and
``build/eco-b/``. Every pin off the notch takes its shape and place from
revision A's DEF, and the top's 15 scan flops are chained by name, so the
netlist of revision B differs from revision A's only in buffers and cell
sizes, which its sign-off configuration checks against revision A's DEF.
``make revision-compare`` then checks that both partitions' GDS are the
same in both tops and in their own files, that no outer pin moved and
that the notch pins kept their order.

Scan
----

Flip-flops are swapped for scan flops after the floorplan, except the two
stages of the reset synchronizer. After global placement each level's
chains are stitched by location: the flops are cut into one vertical slab
per chain of equal count. Each chain runs north through the west half of
its slab and back south through the east half, in bands of ten rows of
alternating direction, so that both its ends lie at the south edge beside
the scan ports. Each partition has two chains and the top two of its own
on ``scan_in[11:10]``.

Running the flow
----------------

``make place-wbf_slice`` and ``make place-wbf_ctrl`` place the partitions.
``make route-LEVEL`` builds the clock tree, repairs timing and routes,
``make gds-LEVEL`` adds fill, writes the final database, DEF, netlist,
SPEF and GDS, checks the wiring again and writes ``build/flow/LEVEL/routed.rpt``
and a picture in ``build/flow/LEVEL_routed.png``. ``make views-LEVEL``
copies the hand-off views into ``build/views/LEVEL/`` and, for a
partition, writes its abstract and one Liberty view for each corner
(slow, typical, fast), each in a session of its own. The top is placed
from those views with ``make place-wbf TOP_REVISION=A``. ``make handoff``
runs all of it, partitions first. ``make groute-wbf`` takes the top to
global route and writes the channel congestion, and
``make floorplan-check`` checks every placed level and the checker's own
cases. Each level's working files are in ``build/flow/LEVEL/``.

``FLOW_CORES`` sets the thread count of a run (8 by default). Two runs
side by side take 4 each, and a run repeats exactly only at the same
count.

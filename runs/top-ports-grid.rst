Top: port buffers and the M7 grid
=================================

The whole sign-off of revision A failed two checks at the top: the port
buffer check, because 1,872 ports met a partition pin with no top buffer
between, and the static IR drop, 2.33% on VDD and 2.11% on VSS against the
top's share of 1.5%.

Port buffers
------------

The stock flow buffers every port and lets the placer put the buffers
where it likes, which was the foot, and every north-edge lane then ran
into the foot and back (``place-top.rst``). The flow now inserts a
``BUFx2`` on each data port before global placement and places it in the
nearest free site of the rows beside its pin, then fixes it
(``flow/scripts/port_buffers.tcl``). The issue channel and the test ports
keep the repeaters that repair gives their long wires, and the clock port
is left to the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports without a buffer
     - Distance from pin to buffer
   * - Revision A before (sign-off)
     - 1,872
     -
   * - Port buffers, ``rst_n`` left out (sign-off ``--only timing``)
     - 1 (``rst_n``)
     - 1.9 um mean, 3.4 um at most
   * - Port buffers on every data port and ``rst_n``
     - 0 (whole sign-off run)
     - as above, 3,249 buffers

A buffer beside the pin costs the lanes about 15 ps, and the lanes into
the slices had over 50 ps to spare.

Static IR drop
--------------

The drop report put the worst point of each rail at the middle of a slice,
on M1 (``u_slice2`` at 270.0, 200.2 um), because static analysis draws each
partition's current at the middle of its box. The drop of each slice
followed the distance from that point to the nearest M7 strap of its net:

.. list-table::
   :header-rows: 1

   * - Slice
     - Centre x (um)
     - Nearest VDD strap
     - VDD drop
   * - ``u_slice3``
     - 360.4
     - under it
     - 0.68%
   * - ``u_slice1``
     - 134.7
     - 0.8 um away
     - 1.29%
   * - ``u_slice0``
     - 44.3
     - 2.7 um away
     - 2.08%
   * - ``u_slice2``
     - 270.0
     - 3.8 um away
     - 2.33%

The slices stand 90.432 um apart (135.294 um across the control), so no
offset of a 10.8 um pitch reaches all four. An eighth of the slice
spacing, 11.304 um, does: with the offset that
``flow/scripts/pdn_top.tcl`` finds from the placed partitions (8.612 um),
a VDD and a VSS strap stand within 0.4 um of every slice's centre. The
grid keeps its strap width, spacing and via pitch, and has one strap pair
fewer across the die.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Power (TT, workload)
   * - 10.8 um pitch, offset 2.0 um
     - 2.33% (16.3 mV)
     - 2.11% (14.8 mV)
     - 321.7 mW
   * - 11.304 um pitch, offset 8.612 um (sign-off ``--only power,ir``)
     - 1.09% (7.7 mV)
     - 1.09% (7.7 mV)
     - 323.5 mW

The figure rests on the static model's point of current at each
partition's centre and on the SRAM's power from its typical view, so it
is an estimate.

Placement: top
==============

The top was placed from the partitions' placed views (LEF abstracts and
slow timing views written after placement, so without their clock trees).
Four runs failed or missed timing before the one recorded last.

Mirrored slices off the tracks
------------------------------

The first run stopped at partition placement:

::

  [ERROR MPL-0005] Couldn't align pin u_slice2/ld_tag[0] from the RightWayOnGridOnly layer M5 with the track-grid.

The slices then had north and south pins on M3 and M5. M3's tracks lie at
9 nm plus a 36 nm pitch and M5's at 12 nm plus 48 nm, and no x position of
a mirrored slice puts both sets of pins on the top's tracks. The slices'
north and south pins now use M5 alone, one pin a track, and the floorplan
generator's width floor counts one layer.

Notch pins on the wrong edge
----------------------------

The load lanes were placed with ``place_pin -force_to_die_boundary``,
which moved them to the bounding box's west edge instead of the notch:

::

  [INFO PPL-0070] Pin ld_mask[0] placed at (0.04um, 54.64um) instead of (119.12um, 54.64um).

The pin plan now draws each notch pin's shape inside the die against the
notch edge, on every second track.

Rows beside the partitions
--------------------------

Detailed placement then failed its check on 6,588 end caps in the narrow
rows of the side channels and edge margins (``DPL-0004``). Rows that
cross the partition row are now removed after partition placement, so
top cells stay in the north channel, the band and the foot.

Port buffers in the foot
------------------------

The stock flow buffered every top port (1,275 input and 2,071 output
buffers). The placer put most of them in the foot, the largest free area,
and every north-edge lane then ran into the foot and back. Placed slack was
-1,365 ps, and global route overflowed by 1,299,499 with 6,178 nets
crossing into the foot over 2,494 tracks. Every data port lands in a
partition register right below its pin, so the top no longer buffers its
ports.

Repair after placement
----------------------

Without port buffers the worst path ran from ``u_ctrl`` to ``u_slice3``'s
select bus through 20 buffers that repair had placed wherever rows were,
and arrived at 1,970 ps:

::

  -1057.6   u_ctrl/sel_code[538]      u_slice3/sel_code[58]

The stock flow repairs only slew and capacitance at placement. Setup is now
repaired after detailed placement at every level, which removed 4,099
buffers from the top, inserted 128 and resized 13,230 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - Port buffers
     - -1,365.4
     - -1,236,263.5
   * - No port buffers
     - -1,057.6
     - -116,206.4
   * - Repair after placement
     - -98.3
     - -298.4

The remaining misses are scan paths, which the flow constraints time in
function mode with a budget of 533 ps, and the issue channel:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_slice3/scan_out[0]``
     - ``scan_out[8]``
     - -98.3
   * - ``u_slice3/scan_out[1]``
     - ``scan_out[9]``
     - -81.9
   * - ``u_ctrl/scan_out[0]``
     - ``scan_out[4]``
     - -31.0
   * - ``u_slice2/scan_out[0]``
     - ``scan_out[6]``
     - -22.1
   * - ``iss_src_valid[5]``
     - ``u_ctrl/iss_src_valid[5]``
     - -15.3
   * - ``iss_src_tag[40]``
     - ``u_ctrl/iss_src_tag[40]``
     - -10.3

The scan outputs of ``u_slice3`` cross the die from the northeast to the
foot's south edge, about 460 um, and shift runs at 10 ns. The issue inputs
travel about 190 um from the west edge to the control's south edge, and
feed its bank counts and ``iss_ready`` in the same cycle.

The clock was ideal, and the partitions' timing views carry no clock tree.
Hold was not timed at placement.

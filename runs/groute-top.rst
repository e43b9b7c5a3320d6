Global route: top, revision B
=============================

The top was taken to global route on the revision B outline, in which the
notch's north edge sits right under the band, so that the band is judged
without the strip. The route has no overflow and uses 8.4% of the
resources. Its tightest gcell, at (320.3, 277.0) um where the channel
between ``u_slice2`` and ``u_slice3`` meets the north channel, is at 90%
of what detailed routing can fill.

::

  M2   938352   79127   8.43%   0 / 0 / 0
  M4   845023  105932  12.54%   0 / 0 / 0
  M6   518399   66568  12.84%   0 / 0 / 0
  M7  1335835   56406   4.22%   0 / 0 / 0
  [INFO GRT-9011] Tightest area (320.3, 277.0) (322.6, 279.3) um: 90% of what detailed routing can fill

Channels
--------

The channel figures count the nets whose guides cross a cut through each
region, against the tracks that the cut meets. The horizontal regions are
cut across at the middle of the inner slice over them. The side channels
are cut across at their middle, and along at the height where most nets
cross, which is where they meet the north channel.

.. list-table::
   :header-rows: 1

   * - Region
     - Nets, plan
     - Nets
     - M4 and M6, plan
     - M4 and M6
     - M2
   * - North channel over ``u_slice1``
     - 245
     - 232
     - 56%
     - 36.6%
     - 25.5%
   * - North channel over ``u_slice2``
     - 245
     - 230
     - 56%
     - 36.8%
     - 26.1%
   * - Band west of the control
     - 265
     - 306
     - 61%
     - 44.6%
     - 36.9%
   * - Band east of the control
     - 190
     - 232
     - 43%
     - 35.2%
     - 24.3%
   * - Channel west of the control, across
     - 260
     - 330
     - 5%
     - 4.8%
     - 2.0%
   * - Channel east of the control, across
     - 260
     - 305
     - 5%
     - 4.2%
     - 2.1%

.. list-table::
   :header-rows: 1

   * - Region
     - Nets, plan
     - Nets
     - M3, M5 and M7, plan
     - M3
     - M5 and M7
   * - Channel west of the control, along
     - 168
     - 252
     - 22%
     - 35.0%
     - 31.9%
   * - Channel east of the control, along
     - 168
     - 264
     - 22%
     - 39.5%
     - 31.0%

The band west of the control carries the most, at half of M4, because the
outer write bus, the read-tag bus and the issue channel share it. The
plan's shares assumed M4 and M6 alone, and the router puts over a third
of each crossing on M2, so the measured shares are lower although the nets
are more. No region is above 60% of its M4 and M6 tracks.

Pins and outline
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Per um
   * - ``wbf``
     - north
     - 2,950
     - 7.3
   * - ``wbf``
     - notch
     - 298
     - 0.7
   * - ``wbf``
     - west
     - 75
     - 0.3
   * - ``wbf``
     - south of the foot
     - 28
     - 0.2
   * - ``wbf_slice``
     - north
     - 755
     - 9.6
   * - ``wbf_slice``
     - east
     - 249
     - 1.7
   * - ``wbf_slice``
     - south
     - 160
     - 2.0
   * - ``wbf_ctrl``
     - north
     - 176
     - 5.3
   * - ``wbf_ctrl``
     - west and east
     - 498 each
     - 3.4
   * - ``wbf_ctrl``
     - south
     - 160
     - 4.9

The slice's north edge is the densest, at 46% of its M5 tracks. The
bounding box is 405.27 x 288.09 um, with a revision A notch of
286.15 x 102.13 um (25.0% of the box) and a strip of 4.6% of the
revision A outline. The slice is at 43.5% after placement, and at 47.2%
with its hold buffer reserve.

Repair after global route
-------------------------

The first run without port buffers routed with no overflow too, but the
stock flow's repair after global route then found 9,066 long wires and
inserted 56,977 buffers in 31,211 nets, and the route that followed
overflowed by 2,584,561 (118.9% of the resources) after 18 minutes. That
repair is now skipped at the top, and timing repair after routing is left
to the routing stage.

Not checked
-----------

Hold repair at the clock tree stopped at its buffer limit after 1,217
buffers, with hold misses left. The partitions' views come from placement,
without their clock trees, so the tree and hold at the top are not yet
meaningful. Timing after global route was not read. Revision A with its
strip was not routed. All figures rest on the partitions' abstracts and on
the SRAM's typical-only view, and are estimates.

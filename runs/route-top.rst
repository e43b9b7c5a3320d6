Routing: top, revision A
========================

Revision A of the top was placed from the routed partitions' abstracts
and timing views and routed on M2 to M7. Global route had no overflow.
Detailed route converged everywhere but at the notch, where every notch
pin kept an end-of-line fault and a short against the notch (226 of each
on M5 and 72 of each on M4):

::

  violation type: Lef58SpacingEndOfLine
        srcs: net:ld_mask[0] obstruction:
        bbox = (119.1240, 47.5760) - (119.1240, 47.6800) on Layer M4

The notch pins were drawn from the notch edge inward. The die is the L
polygon, and the router treats the notch beyond it as an obstruction, so
each pin end touched a blocked area. Moving the pins one track (0.048 um)
inside the edge cleared the end-of-line rule but not the spacing to a wide
shape, which is 0.072 um on M4 and M5:

::

  violation type: Metal Spacing
        srcs: net:ld_mask[0] obstruction:
        bbox = (119.0760, 47.6160) - (119.1240, 47.6400) on Layer M4

The pins now stand two tracks (0.096 um) inside the edge.

.. list-table::
   :header-rows: 1

   * - Notch pins
     - Design rule violations
   * - On the edge
     - 596
   * - 0.048 um inside
     - 298
   * - 0.096 um inside
     - 0

The load-store unit's wires must reach 0.096 um past the notch edge to
meet these pins. This was not checked against the unit's own layout.

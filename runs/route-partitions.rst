Routing: partitions
===================

Both partitions were routed on M2 to M6 after global route and antenna
repair. Global route of the slice left 1,094 tracks over the adjusted
capacity on 1,043 gcell edges, every one of which still had free tracks,
and its tightest gcell, at (18.2, 91.2) um beside the west SRAM column,
was at 117% of what detailed routing can fill. Detailed routing took
32 s and converged to no violation, so the overflow against the adjusted
capacity was left as it is. The control (13 edges over) ended with two
markers that six rounds of detailed routing did not open:

::

  violation type: Lef58EolKeepOut
        srcs: net:net5373 inst:u_issue.skid_pass\[6\]$_DFFE_PP_
        bbox = (17.6990, 5.0040) - (17.7280, 5.0040) on Layer M2

Timing on the routed slice missed hold at the slow corner on one input,
since the flow repaired hold only on global-route estimates:

::

  hold slow: worst -1.1 ps, total -1.1 ps, 1 failing endpoints
    -1.1      wr_enable[0]                                       u_merge.same_slot[31]$_DFF_P_/D

The routing stage now ends with a timing repair on extracted wires (hold
aimed at 5 ps) and a pass that mends the markers left by detailed route.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Hold, slow (ps)
     - Router markers
   * - ``wbf_slice``
     - detailed route only
     - +2.8
     - +3.3
     - -1.1
     - 0
   * - ``wbf_slice``
     - with routed repair
     - +2.0
     - +5.6
     - +5.1
     - 0
   * - ``wbf_ctrl``
     - detailed route only
     - +12.0
     - +9.3
     - +19.0
     - 2
   * - ``wbf_ctrl``
     - with routed repair
     - +12.0
     - +9.3
     - +19.0
     - 0

The final check of the wiring on each database found no design rule or
antenna violation. Slew and capacitance limits were not checked in these
runs (see the record on port slew).

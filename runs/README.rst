Runs
====

Each run that decided something has a record beside this table. Slack is
the worst setup slack at the slow corner, in ps. Synthesis times with an
ideal clock and does not time hold. Area is standard-cell area in um2,
without the slice's eight SRAMs (1,834.6 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Synthesis, port latency from the source
     - ``wbf_slice``
     - synthesis
     - -59.0
     - -4,695.5
     - not timed
     - 
     - 
     - 2,517.5
     - ``synth-port-latency.rst``
   * - Synthesis, port latency from the source
     - ``wbf_ctrl``
     - synthesis
     - -130.3
     - -922.8
     - not timed
     - 
     - 
     - 2,323.3
     - ``synth-port-latency.rst``
   * - Synthesis, D = 3
     - ``wbf_slice``
     - synthesis
     - +10.5
     - 0
     - not timed
     - 
     - 
     - 2,543.6
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 3
     - ``wbf_ctrl``
     - synthesis
     - +21.4
     - 0
     - not timed
     - 
     - 
     - 2,358.0
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 3
     - ``wbf``
     - synthesis
     - +364.5
     - 0
     - not timed
     - 
     - 
     - 4.5
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 4
     - ``wbf_slice``
     - synthesis
     - +15.2
     - 0
     - not timed
     - 
     - 
     - 3,080.7
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 4
     - ``wbf_ctrl``
     - synthesis
     - +6.0
     - 0
     - not timed
     - 
     - 
     - 3,122.8
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 4
     - ``wbf``
     - synthesis
     - +364.5
     - 0
     - not timed
     - 
     - 
     - 4.5
     - ``synth-queue-depth.rst``
   * - Placement, sized with scan and taps
     - ``wbf_slice``
     - placement
     - +48.5
     - 0
     - not timed
     - 
     - 
     - 3,011
     - ``place-partitions.rst``
   * - Placement, sized with scan and taps
     - ``wbf_ctrl``
     - placement
     - +46.4
     - 0
     - not timed
     - 
     - 
     - 2,814
     - ``place-partitions.rst``
   * - Placement, port buffers
     - ``wbf``
     - placement
     - -1,365.4
     - -1,236,263.5
     - not timed
     - 1,299,499
     - 
     - 
     - ``place-top.rst``
   * - Placement, no port buffers, setup repair
     - ``wbf``
     - placement
     - -98.3
     - -298.4
     - not timed
     - 
     - 
     - 935
     - ``place-top.rst``
   * - Global route, repair after it
     - ``wbf``
     - global route (failed)
     - 
     - 
     - 
     - 2,584,561
     - 
     - 
     - ``groute-top.rst``
   * - Global route, revision B
     - ``wbf``
     - global route
     - not read
     - 
     - misses after 1,217 buffers
     - 0
     - 
     - 509
     - ``groute-top.rst``
   * - Detailed route only
     - ``wbf_slice``
     - detailed route
     - +2.8
     - 0
     - +3.3
     - 1,094
     - 0
     - 3,311.2
     - ``route-partitions.rst``
   * - Routed repair
     - ``wbf_slice``
     - detailed route
     - +2.0
     - 0
     - +5.6
     - 1,094
     - 0
     - 3,311.1
     - ``route-partitions.rst``
   * - Detailed route only
     - ``wbf_ctrl``
     - detailed route
     - +12.0
     - 0
     - +9.3
     - 13
     - 2
     - 2,934.4
     - ``route-partitions.rst``
   * - Routed repair
     - ``wbf_ctrl``
     - detailed route
     - +12.0
     - 0
     - +9.3
     - 13
     - 0
     - 2,934.4
     - ``route-partitions.rst``
   * - Output slew limit
     - ``wbf_slice``
     - detailed route
     - +2.1
     - 0
     - +6.8
     - 1,032
     - 0
     - 3,350.1
     - ``route-port-slew.rst``
   * - Output slew limit
     - ``wbf_ctrl``
     - detailed route
     - +14.8
     - 0
     - +9.6
     - 8
     - 0
     - 2,931.0
     - ``route-port-slew.rst``
   * - Chains north and back south
     - ``wbf_slice``
     - GDS
     - +0.7
     - 0
     - +8.8
     - 92
     - 0
     - 3,307.8
     - ``route-scan-order.rst``
   * - Chains north and back south
     - ``wbf_ctrl``
     - GDS
     - +11.1
     - 0
     - +9.8
     - 33
     - 0
     - 2,926.8
     - ``route-scan-order.rst``
   * - Revision A, notch pins on the edge
     - ``wbf``
     - detailed route
     - -27.9
     - -352.6
     - +11.8
     - 0
     - 596
     - 472.2
     - ``route-top.rst``
   * - Revision A, pins 0.048 um inside
     - ``wbf``
     - detailed route
     - -4.3
     - -14.5
     - +6.1
     - 0
     - 298
     - 465.6
     - ``route-top.rst``
   * - Revision A, pins 0.096 um inside
     - ``wbf``
     - detailed route
     - -23.5
     - -211.4
     - +9.8
     - 0
     - 0
     - 369.6
     - ``cts-top.rst``
   * - Revision A, partitions with output slew limit
     - ``wbf``
     - detailed route
     - -4.9
     - -4.9
     - +7.4
     - 0
     - 0
     - 463.4
     - ``cts-top.rst``
   * - Revision A, final
     - ``wbf``
     - GDS
     - -3.7
     - -19.6
     - +9.9
     - 0
     - 0
     - 443.8
     - ``cts-top.rst``
   * - Revision A, SLVT tree (rejected)
     - ``wbf``
     - detailed route
     - -4.5
     - -15.9
     - +5.4
     - 0
     - 0
     - 673.6
     - ``cts-top.rst``
   * - Revision A, ECO on the control's clock leaf
     - ``wbf``
     - GDS
     - +13.0
     - 0
     - +10.1
     - 
     - 0
     - 443.6
     - ``eco-top-issue.rst``
   * - SRAM clock buffers
     - ``wbf_slice``
     - GDS
     - +2.3
     - 0
     - +5.2
     - 130
     - 0
     - 3,328.8
     - ``cts-sram-clock.rst``
   * - Chain-end buffers (final)
     - ``wbf_slice``
     - GDS
     - +2.8
     - 0
     - +5.2
     - 125
     - 0
     - 3,327.8
     - ``cts-sram-clock.rst``
   * - Chain-end buffers (final)
     - ``wbf_ctrl``
     - GDS
     - +10.1
     - 0
     - +9.7
     - 39
     - 0
     - 2,928.8
     - ``cts-sram-clock.rst``
   * - Whole sign-off
     - ``wbf_slice``
     - SIGNOFF PASS
     - +9.5
     - 0
     - +3.1
     - 
     - 0
     - 3,325.8
     - ``signoff-levels.rst``
   * - Whole sign-off
     - ``wbf_ctrl``
     - SIGNOFF PASS
     - +11.8
     - 0
     - +9.4
     - 
     - 0
     - 2,928.8
     - ``signoff-levels.rst``
   * - Whole sign-off, revision A after its ECO
     - ``wbf``
     - SIGNOFF FAIL (port buffers, IR)
     - +1.6
     - 0
     - +16.1
     - 
     - 0
     - 482.0
     - ``signoff-levels.rst``
   * - Whole sign-off, partitions again for the new bench
     - ``wbf_slice``
     - SIGNOFF PASS
     - +9.5
     - 0
     - +3.1
     - 
     - 0
     - 3,325.8
     - ``signoff-levels.rst``
   * - Whole sign-off, partitions again for the new bench
     - ``wbf_ctrl``
     - SIGNOFF PASS
     - +11.8
     - 0
     - +9.4
     - 
     - 0
     - 2,928.8
     - ``signoff-levels.rst``
   * - Port buffers, aligned M7 grid, ECO with clock choice (revision A)
     - ``wbf``
     - GDS after the ECO
     - +24.8
     - 0
     - +12.4
     - 
     - 0
     - 749.2
     - ``top-ports-grid.rst``, ``eco-top-clock-choice.rst``
   * - Revision B after its ECO
     - ``wbf``
     - GDS after the ECO
     - +15.9
     - 0
     - +15.5
     - 
     - 0
     - 657.4
     - ``revision-b.rst``
   * - Whole sign-off, revision A
     - ``wbf``
     - SIGNOFF PASS
     - +15.4
     - 0
     - +12.9
     - 
     - 0
     - 749.2
     - ``signoff-levels.rst``
   * - Whole sign-off, revision B
     - ``wbf``
     - SIGNOFF PASS
     - +6.5
     - 0
     - +15.2
     - 
     - 0
     - 657.4
     - ``signoff-levels.rst``, ``revision-b.rst``
   * - Synthesis, bank order (DR-18)
     - ``wbf_slice``
     - synthesis
     - -10.7
     - 
     - not timed
     - 
     - 
     - 2,689.0
     - ``synth-bank-order.rst``
   * - Synthesis, bank order, issue channel at 725 ps
     - ``wbf_ctrl``
     - synthesis
     - +19.8
     - 0
     - not timed
     - 
     - 
     - 2,444.4
     - ``synth-bank-order.rst``
   * - Bank order, leaf slew 50 ps, command buses from 40 ps
     - ``wbf_slice``
     - GDS
     - +4.3
     - 0
     - +11.7
     - 8
     - 0
     - 3,389.5
     - ``hold-buffers.rst``, ``clock-plan.rst``
   * - Bank order, sized for its routed area
     - ``wbf_ctrl``
     - GDS
     - +15.7
     - 0
     - +9.4
     - 12
     - 0
     - 2,970.0
     - ``hold-buffers.rst``, ``clock-plan.rst``
   * - Revision A, no ECO delay stage
     - ``wbf``
     - GDS after the ECO
     - +32.2
     - 0
     - +19.9
     - 
     - 0
     - 811.1
     - ``clock-plan.rst``
   * - Revision B, leaf BUFx4 in the ECO
     - ``wbf``
     - GDS after the ECO
     - +19.8
     - 0
     - +14.2
     - 
     - 0
     - 610.8
     - ``clock-plan.rst``
   * - Whole sign-off, bank order
     - ``wbf_ctrl``
     - SIGNOFF PASS
     - +22.0
     - 0
     - +9.2
     - 
     - 0
     - 2,970.0
     - ``signoff-levels.rst``
   * - Whole sign-off, bank order
     - ``wbf_slice``
     - 27 passed, record failed
     - +7.4
     - 0
     - +11.0
     - 
     - 0
     - 3,389.5
     - ``signoff-levels.rst``
   * - Rebuilt from an empty build folder, ECO with setup repair first
     - ``wbf_slice``
     - GDS
     - +4.3
     - 0
     - +11.7
     - 8
     - 0
     - 3,389.5
     - ``eco-top-setup-first.rst``
   * - Rebuilt from an empty build folder, ECO with setup repair first
     - ``wbf_ctrl``
     - GDS
     - +15.7
     - 0
     - +9.4
     - 12
     - 0
     - 2,970.0
     - ``eco-top-setup-first.rst``
   * - Rebuilt from an empty build folder, ECO with setup repair first
     - ``wbf``, revision A
     - GDS after the ECO
     - +21.3
     - 0
     - +19.2
     - 
     - 0
     - 827.9
     - ``eco-top-setup-first.rst``
   * - Rebuilt from an empty build folder, ECO with setup repair first
     - ``wbf``, revision B
     - GDS after the ECO
     - +18.7
     - 0
     - +13.8
     - 
     - 0
     - 635.1
     - ``eco-top-setup-first.rst``
   * - Issue port buffers
     - ``wbf``, revision B
     - GDS after the ECO
     - +15.1
     - 0
     - +14.6
     - 
     - 0
     - 620.1
     - ``model-compare.rst``
   * - Release 1.0, clean checkout of fc2ee35
     - ``wbf_slice``
     - SIGNOFF PASS, release
     - +7.4
     - 0
     - +11.0
     - 
     - 0
     - 3,389.5
     - ``release-1.0.rst``
   * - Release 1.0, clean checkout of fc2ee35
     - ``wbf_ctrl``
     - SIGNOFF PASS, release
     - +22.0
     - 0
     - +9.2
     - 
     - 0
     - 2,970.0
     - ``release-1.0.rst``
   * - Release 1.0, clean checkout of fc2ee35
     - ``wbf``, revision A
     - SIGNOFF PASS, release
     - +26.8
     - 0
     - +14.7
     - 
     - 0
     - 827.9
     - ``release-1.0.rst``
   * - Release 1.0, clean checkout of fc2ee35
     - ``wbf``, revision B
     - SIGNOFF PASS, release
     - +9.7
     - 0
     - +14.1
     - 
     - 0
     - 620.1
     - ``release-1.0.rst``
   * - Release 1.1, working build of 4fec719
     - ``wbf_slice``
     - SIGNOFF PASS, release
     - +16.9
     - 0
     - +8.0
     - 
     - 0
     - 3,272.3
     - ``release-1.1.rst``
   * - Release 1.1, working build of 4fec719
     - ``wbf_ctrl``
     - SIGNOFF PASS, release
     - +21.6
     - 0
     - +8.6
     - 
     - 0
     - 2,944.8
     - ``release-1.1.rst``
   * - Release 1.1, working build of 4fec719
     - ``wbf``, revision A
     - SIGNOFF PASS, release
     - +14.6
     - 0
     - +16.0
     - 
     - 0
     - 523.7
     - ``release-1.1.rst``
   * - Release 1.1, working build of 4fec719
     - ``wbf``, revision B
     - SIGNOFF PASS, release
     - +18.2
     - 0
     - +15.7
     - 
     - 0
     - 622.1
     - ``release-1.1.rst``
   * - Top ECO on the release 1.2 partitions, as built
     - ``wbf``, revision A
     - sign-off ``slack`` alone
     - -3.3
     - 
     - +14.3
     - 
     - 
     - 
     - ``eco-top-1.2.rst``
   * - The same, scan_en guard, tags and issue channel sized
     - ``wbf``, revision A
     - sign-off ``slack`` alone
     - +10.5
     - 0
     - +14.2
     - 
     - 
     - 567.8
     - ``eco-top-1.2.rst``
   * - Release 1.2, build of 0c84453
     - ``wbf_slice``
     - SIGNOFF PASS, release
     - +16.9
     - 0
     - +8.0
     - 
     - 0
     - 3,272.3
     - ``release-1.2.rst``
   * - Release 1.2, build of 0c84453
     - ``wbf_ctrl``
     - SIGNOFF PASS, release
     - +14.0
     - 0
     - +10.1
     - 
     - 0
     - 2,950.9
     - ``release-1.2.rst``
   * - Release 1.2, build of 0c84453
     - ``wbf``, revision A
     - SIGNOFF PASS, release
     - +11.1
     - 0
     - +14.3
     - 
     - 0
     - 570.8
     - ``release-1.2.rst``
   * - Release 1.2, build of 0c84453
     - ``wbf``, revision B
     - SIGNOFF PASS, release
     - +17.4
     - 0
     - +17.7
     - 
     - 0
     - 638.0
     - ``release-1.2.rst``

Hold is the worst hold slack at the fast corner after routing. Overflow is
the global router's count against its adjusted capacity. DRC is the
router's own marker count after detailed routing; the sign-off deck's
count is in the sign-off records.

Release 1.0: sign-off from a clean checkout
===========================================

The release was judged by ``make signoff`` in a fresh clone of commit
fc2ee35 with an empty build folder. It synthesized and proved every
level, laid out both partitions and both revisions of the top with their
ECO stages, packed the hand-off package into the build folder and ran the
sign-off command with the release bars (``signoff run --release``) on
every level, the partitions side by side and then both tops, followed by
the project's own checks.

The rebuilt layouts equal those of the working tree that the committed
package was packed from. The routed reports of all four layouts are the
same, and so are the partitions' abstracts and the tops' timing views,
byte for byte. Each release run's ``rebuilt`` check then found the
committed LEF, Liberty and SDC files of ``release/`` equal to the rebuilt
ones.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop, worse rail
     - Run time (s)
   * - ``wbf_slice``
     - SIGNOFF PASS
     - 28
     - +7.4
     - +11.0
     - 77.0
     - 0.66%
     - 2,013
   * - ``wbf_ctrl``
     - SIGNOFF PASS
     - 27
     - +22.0
     - +9.2
     - 9.8
     - 0.32%
     - 2,220
   * - ``wbf``, revision A
     - SIGNOFF PASS
     - 30
     - +26.8
     - +14.7
     - 324.9
     - 0.96%
     - 3,622
   * - ``wbf``, revision B (``wbf-b``)
     - SIGNOFF PASS
     - 31
     - +9.7
     - +14.1
     - 324.2
     - 0.96%
     - 3,714

Each top's power is the whole fabric's at the workload, its four slices
and the control included. Both tops passed ``levels`` on the partitions'
release reports, ``record`` against ``runs/signoff.csv``, DRC with no
marker outside the classes that stock blocks break too, and the die-area
goal (120,027 um2 against 122,000). Revision B passed ``frozen`` against
revision A's layout with no change of logic or pin order.

Setup is the worst at the slow corner and hold the worst at the fast
corner, over both modes. The ``lock`` check compares the limits with a
locked copy that the clone's folder does not hold, so it reads N/A there. The working tree's runs of the same layouts
passed ``lock`` (``wbf_slice`` and ``wbf_ctrl`` whole runs, revision A's
release run).

Revision B's first run in the clone stopped 138 s in, when a command that
ended a second run of revision B in the working tree matched it as well.
Its fourteen checks up to then had passed. It was run again by the same
command in the same clone and build folder, after revision A's run had
started, and that run is the one in the table.

Own checks
----------

All on the layouts of the clean checkout, revision B with its own
check folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset-check``
     - PASS, every control output known, ready and credits from edge 13
   * - ``scan-check``
     - PASS, twelve chains in each revision
   * - ``flat-timing``
     - PASS in 12 sessions for each revision; function mode A setup
       +37.2 ps, hold +15.8 ps (slow) and +9.4 ps (fast); B setup
       +17.9 ps, hold +21.1 ps and +1.5 ps
   * - ``targets-check``
     - PASS for each revision (SLVT, utilization, channels, clock plan)
   * - ``revision-compare``
     - PASS, partition GDS identical, 3,053 outer pins unmoved, 226 and 72
       notch pins moved 14 and 6.9 um in order
   * - ``model-compare``
     - PASS on both revisions at both corners; the largest optimism of a
       view is +1.53 ps (A) and +1.32 ps (B), within the 2 ps tolerance

Worst paths
-----------

Listed by ``scripts/worst_paths.py`` from the release runs' timing reports
(function mode):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Mode, corner
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - wbf_slice
     - setup
     - func, SS
     - ``rd_tag[51]``
     - ``u_read.fresh_early[6]$_DFF_P_``
     - +7.4
   * - wbf_slice
     - hold
     - func, FF
     - ``u_fma1.port_address[1]$_DFFE_PP_``
     - ``u_read.port_tag[10]$_DFF_P_``
     - +11.0
   * - wbf_slice
     - hold
     - func, SS
     - ``rd_valid[3]``
     - ``u_read.rd_valid_q[3]$_DFF_P_``
     - +22.0
   * - wbf_ctrl
     - setup
     - func, SS
     - ``iss_src_tag[24]``
     - ``u_issue.skid_single$_DFFE_PP_``
     - +22.0
   * - wbf_ctrl
     - hold
     - func, FF
     - ``sel_code[491]$_SDFF_PP1_``
     - ``sel_code[480]$_SDFF_PP1_``
     - +9.2
   * - wbf_ctrl
     - hold
     - func, SS
     - ``iss_src_tag[16]``
     - ``u_issue.rd_tag[16]$_DFFE_PP_``
     - +15.3
   * - wbf, revision A
     - setup
     - func, SS
     - ``iss_src_tag[32]``
     - ``u_ctrl``
     - +26.8
   * - wbf, revision A
     - hold
     - func, FF
     - ``reset_stages[5]$_SDFF_PP1_``
     - ``reset_stages[6]$_SDFF_PP1_``
     - +19.7
   * - wbf, revision A
     - hold
     - func, SS
     - ``iss_src_tag[16]``
     - ``u_ctrl``
     - +55.3
   * - wbf, revision B
     - setup
     - func, SS
     - ``iss_src_tag[16]``
     - ``u_ctrl``
     - +9.7
   * - wbf, revision B
     - hold
     - func, FF
     - ``reset_stages[6]$_SDFF_PP1_``
     - ``reset_stages[7]$_SDFF_PP1_``
     - +14.1
   * - wbf, revision B
     - hold
     - func, SS
     - ``fma1_tag[6]``
     - ``u_ctrl``
     - +49.3

The worst setup and hold path of each level, as the reports give them
(times in ns):

::

  wbf_slice setup:
    Startpoint: rd_tag[51] (input port clocked by clk)
    Endpoint: u_read.fresh_early[6]$_DFF_P_
                                            1.3029   data arrival time
                                            1.3103   data required time
                                           -1.3029   data arrival time
                                            0.0074   slack (MET)
  wbf_slice hold:
    Startpoint: u_fma1.port_address[1]$_DFFE_PP_
    Endpoint: u_read.port_tag[10]$_DFF_P_
                                            0.2098   data arrival time
                                            0.1988   data required time
                                           -0.2098   data arrival time
                                            0.0110   slack (MET)
  wbf_ctrl setup:
    Startpoint: iss_src_tag[24] (input port clocked by clk)
    Endpoint: u_issue.skid_single$_DFFE_PP_
                                            1.2046   data arrival time
                                            1.2266   data required time
                                           -1.2046   data arrival time
                                            0.0220   slack (MET)
  wbf_ctrl hold:
    Startpoint: sel_code[491]$_SDFF_PP1_
    Endpoint: sel_code[480]$_SDFF_PP1_
                                            0.1517   data arrival time
                                            0.1425   data required time
                                           -0.1517   data arrival time
                                            0.0092   slack (MET)
  wbf setup:
    Startpoint: iss_src_tag[32] (input port clocked by clk)
    Endpoint: u_ctrl (rising edge-triggered flip-flop clocked by clk)
                                            1.3055   data arrival time
                                            1.3324   data required time
                                           -1.3055   data arrival time
                                            0.0268   slack (MET)
  wbf hold:
    Startpoint: reset_stages[5]$_SDFF_PP1_
    Endpoint: reset_stages[6]$_SDFF_PP1_
                                            0.3626   data arrival time
                                            0.3428   data required time
                                           -0.3626   data arrival time
                                            0.0197   slack (MET)
  wbf_b setup:
    Startpoint: iss_src_tag[16] (input port clocked by clk)
    Endpoint: u_ctrl (rising edge-triggered flip-flop clocked by clk)
                                            1.3433   data arrival time
                                            1.3531   data required time
                                           -1.3433   data arrival time
                                            0.0097   slack (MET)
  wbf_b hold:
    Startpoint: reset_stages[6]$_SDFF_PP1_
    Endpoint: reset_stages[7]$_SDFF_PP1_
                                            0.3609   data arrival time
                                            0.3468   data required time
                                           -0.3609   data arrival time
                                            0.0141   slack (MET)


What was not run
----------------

The DRC deck runs on a sample of each top's windows (244 of 1,218 in
revision A), as the sign-off command chooses it. ASAP7 has no LVS deck,
so ``lvs`` traces the GDS's metal and vias to the cells' pins without
extracting devices. The SRAM has a typical view only, so its paths,
power and IR drop are estimates.

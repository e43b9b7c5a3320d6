Whole sign-off of every level
=============================

Each level was run whole with the sign-off command, partitions first,
with ``--record`` on the final layouts. This record keeps what failed on
the way and what was changed for it.

First runs
----------

.. code-block:: text

   wbf_slice  FAIL  structure  8 unread inputs not listed: fma0_tag[0], fma0_tag[1], ...
   wbf_slice  FAIL  equiv      1 of 2925 registers' next states differ: u_read.port_copy[0]
   wbf_slice  FAIL  clocks     slew/func/TT: 71.674 ps (at most 60); 88 of 2924 pins over
   wbf_ctrl   FAIL  electrical port_buffers: scan_out[0], scan_out[1]

- The slice stores only a register's row, because the write bus names the
  bank, so the two bank bits of each result tag are unread. They are
  listed under ``[[allow]]`` with that reason.
- ``u_read.port_copy[0]`` is constant (port 0 always reads copy A) and
  shared a tie net with the scan outputs. When the stitch took
  ``scan_out[0]`` off that net, the net kept the port's name, and the
  final netlist read the constant as the chain's end. The stitch now
  renames such a net.
- The clock slew and the port buffers are in ``cts-sram-clock.rst``: each
  SRAM has a clock buffer of its own, and every chain ends in a buffer.

Runs of the first layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Power (mW)
     - Cells
     - Utilization
   * - ``wbf_slice``
     - PASS, 27 checks
     - +9.5
     - +3.1
     - 0.66%
     - 76.9
     - 23,090 and 8 SRAMs
     - 47.1%
   * - ``wbf_ctrl``
     - PASS, 26 checks
     - +11.8
     - +9.4
     - 0.27%
     - 9.8
     - 22,482
     - 66.1%
   * - ``wbf``, revision A after its ECO
     - FAIL on port buffers and IR drop, 25 checks passed
     - +1.6
     - +16.1
     - 2.33% VDD, 2.11% VSS
     - 321.7
     - 5,766 and 5 partitions
     -

The top's first whole run failed its port buffer check: 1,872 ports met
a partition pin with no buffer of the top between. Its grid dropped 2.33%
on VDD. Both are mended in ``top-ports-grid.rst``.

Final runs
----------

The reset release and the new bench runs changed what the partitions'
sign-off simulates, so both partitions were run whole again on their
unchanged layouts. The tops were laid out again with port buffers, the
aligned grid and the new ECO stage (``eco-top-clock-choice.rst``), and
revision B was built beside revision A (``revision-b.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Power (mW)
     - Cells
   * - ``wbf_slice``
     - PASS, 28 checks
     - +9.5
     - +3.1
     - 0.66%
     - 76.9
     - 23,090 and 8 SRAMs
   * - ``wbf_ctrl``
     - PASS, 27 checks
     - +11.8
     - +9.4
     - 0.27%
     - 9.8
     - 22,482
   * - ``wbf``, revision A
     - PASS, 29 checks
     - +15.4
     - +12.9
     - 1.09% on each rail
     - 324.1
     - 9,382 and 5 partitions
   * - ``wbf_b``, revision B
     - PASS, 30 checks
     - +6.5
     - +15.2
     - 1.09% on each rail
     - 323.7
     - 8,453 and 5 partitions

Power is from the workload run on the final netlist at the typical
corner, with 2.5 mW for each SRAM, and is an estimate because of the
SRAM's typical-only view. The top's mutants were 27 of 30 and 20 of 20,
its coverage 100% of lines and branches, and its DRC deck found no marker.

The first whole run of the new revision A failed ``crossings`` and was stopped there:

::

  fail unlisted/func: 10 crossings with no [[crossing]] entry: scan_in[9] (asynchronous) to u_slice3.scan_in[1] (clk)
  fail reset/rst_n: rst_n to reset_stages[1]: stage 1 of 2 (reset_stages[1]) must feed one flip-flop of its own clock and nothing else

The scan inputs became asynchronous in function mode once it stopped
timing them. ``rst_n`` reached the nine release stages through the mapped
test-mode bypass, an ``OA222`` whose consensus term (``~rst_n | stage2``)
still names ``rst_n`` after ``test_mode`` is held at 0, although the term
adds nothing to the function. Both are listed in the top's sign-off
configurations with their reasons, and the run was started again from the start.

The top times its partitions by their Liberty views, not flat; the flat
run of the project's own check is in the pending list with its hold miss.

Runs after the closure changes
------------------------------

Every level was laid out again from the bank order's RTL, the control
sized for its routed area, the 50 ps leaf slew, the slice's command buses
held from 40 ps, the scan outputs buffered for their ports alone and the
top's new M7 pitch, and run whole with ``--record``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Power (mW)
     - Cells
   * - ``wbf_slice`` (9b57b33)
     - 27 passed, ``record`` failed
     - +7.4
     - +11.0
     - 0.66%
     - 77.0
     - 23,675 and 8 SRAMs
   * - ``wbf_ctrl`` (6cc7da5)
     - PASS, 26 checks
     - +22.0
     - +9.2
     - 0.32%
     - 9.8
     - 22,533
   * - ``wbf``, revision A (0489fc1)
     - 28 passed, ``levels`` failed (the slice's report)
     - +26.8
     - +14.3
     - 0.96% VDD, 0.95% VSS
     - 324.9
     - 10,450 and 5 partitions
   * - ``wbf_b``, revision B (0489fc1)
     - not run
     - 
     - 
     - 
     - 
     - 8,014 and 5 partitions

The slice's ``record`` check failed on the four figures that the design
change moved (cells, die and core area, wire length), because the slice
was run without ``--record``. A recording run of its placement, size and
routing checks at 265876e renewed them. The slice owes a whole run.

Three whole runs were stopped or failed on the way:

::

  wbf_slice  FAIL  structure  8 [[allow]] names that match no finding: unread_input fma0_tag[0], ...
  wbf        FAIL  ir         drop/VDD: 2.0149 % (at most 1.5), 14.1 mV at u_slice0 (45.357, 198.897)

- The early compare reads the result tags' bank bits in the slice, so the
  allowance for them went.
- The control's timing view gave ``iss_ready`` a late arc of 655 ps
  (early 337 ps), because the scan output buffer also drove the flop's
  functional loads, and the top missed ``iss_ready`` by 150 ps. The
  buffer now takes the port alone.
- With the wider control the M7 straps stood 2.3 um from the outer
  slices' centres. The grid now takes a pitch of an eleventh of the slice
  spacing.

The worst paths of each run, listed by ``scripts/worst_paths.py``:

Generated by scripts/worst_paths.py from the sign-off runs' timing reports.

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
   * - wbf
     - setup
     - func, SS
     - ``iss_src_tag[32]``
     - ``u_ctrl``
     - +26.8
   * - wbf
     - hold
     - func, FF
     - ``reset_stages[5]$_SDFF_PP1_``
     - ``reset_stages[6]$_SDFF_PP1_``
     - +19.7
   * - wbf
     - hold
     - func, SS
     - ``iss_src_tag[5]``
     - ``cfg_priority[1]$_DFFE_PP_``
     - +28.5

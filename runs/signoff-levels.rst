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

Final runs
----------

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

Power is from the workload run on the final netlist at the typical
corner, with 2.5 mW for each SRAM, and is an estimate because of the
SRAM's typical-only view.

The top's first whole run failed its port buffer check: 1,872 ports meet
a partition pin with no buffer of the top between. A placement with port
buffers gave -298 ps on the operand outputs, because repair spread the
buffers away from their pins, so the top keeps none and the item is
pending.

The top times its partitions by their Liberty views, not flat; the flat
run of the project's own check is in the pending list with its hold miss.

The top's first whole run started while the control's was still going, so
its power, IR and levels checks found no control report; those three were
run again with ``--only`` afterwards. Levels then passed, and IR failed:

.. code-block:: text

   FAIL  ir  drop/VDD: 2.3293 % (at most 1.5), 16.3 mV at u_slice2 (270.003, 199.857)
             drop/VSS: 2.1104 % (at most 1.5), 14.8 mV at u_slice2 (270.003, 199.857)

The worst drop sits in the middle of ``u_slice2``, where the slices'
current enters their M6 grids from the top's M7 straps. The next top run
needs M7 straps at a tighter pitch over the partitions; it was not made in
this pass, and the item is pending.

Synthesis: bank order for early reads
=====================================

The bench run ``bank_latency`` showed DR-18: a result to r0 in cycle n and
a group in cycle n reading r4, r8, r12, r16 and r0 on ports 0 to 4 put r0
in bank pass 2, with the operand in cycle n + 6 against the core's bound
of 5. The specification now orders each bank's reads with the registers of
the group's own-cycle results first, one read for each (the bank order in
the specification), and the control and every slice evaluate that order
from registered tags with one package function.

The first synthesis after the change counted the reads of each bank with
adders and missed by 31 ps in the slice, from the read-tag registers
through four tag compares and the order to the SRAM read address:

::

  Endpoint u_bank2.u_copy_b.u_macro/raddr_in[3], slack -31.2523
  Startpoint u_read.rd_tag_q[11]$_DFF_P_/CLK, rising edge of clk
  ...
   90.6431   708.8618 ^      2     1.6667    97.1238  _20677_/CI -> SN (FAx1_ASAP7_75t_R) _05162_

The order was rewritten from pairwise compares and reductions, without
counts, and the slice's early compare moved one cycle earlier: the slice
compares the read tags arriving on the bus with its own copies of the
results' tags and registers the early bits with the read tags. Both
partitions then met after layout (``wbf_slice`` +4.3 ps, ``wbf_ctrl``
+15.7 ps in the flow's routed report).

All figures are at ``QUEUE_DEPTH`` 3, from the project's synthesis script.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Slice cells
     - Slice slack (ps)
     - Control cells
     - Control slack (ps)
   * - Before the change (d89f24b)
     - 17,284
     - +10.5
     - 17,936
     - +21.4
   * - First synthesis, order by counts
     - 18,923
     - -31.3
     - 18,906
     - -16.2
   * - Order by pairwise compares
     - 18,571
     - -16.0
     - 18,532
     - +15.7
   * - Early compare registered in the slice (6c8bb7a)
     - 18,630
     - -10.7
     - 18,577
     - +5.1
   * - Issue channel at 725 ps in the control (0f7ace7)
     - 18,630
     - -10.7
     - 18,641
     - +19.8

The slice gains 1,346 cells (7.8%), of which 53 are the registers that
copy the results' tags and the early bits, and the control 705 (3.9%).
The top's netlist stays at 49 cells, with the reset bypass as an AO22
and an inverter of its own.

Equivalence of each synthesized netlist with the RTL passes at all three
levels (scan enable held at 0). On the top's testbench the sign-off
command's coverage passes and its mutation check passes with five
survivors, which the verification guide discusses.

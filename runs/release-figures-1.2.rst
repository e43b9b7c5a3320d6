.. list-table:: Release 1.2
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Slice 1.2
     - Control 1.2
     - Top A 1.2
     - Top B 1.2
     - Fabric A 1.2
     - Fabric B 1.2
   * - Sign-off verdict (``verdict``)
     - PASS
     - PASS
     - PASS
     - PASS
     - n/a
     - n/a
   * - Placed cells (``placed_cells``)
     - 22216
     - 22407
     - 7005
     - 6781
     - 118276
     - 118052
   * - Hold buffers, class ``scan``
     - 29
     - 80
     - 0
     - 0
     - n/a
     - n/a
   * - Hold buffers, class ``sram_in``
     - 18
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Hold buffers, class ``sram_out``
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Hold buffers, class ``port``
     - 314
     - 551
     - 96
     - 44
     - n/a
     - n/a
   * - Hold buffers, class ``register``
     - 4
     - 21
     - 4
     - 25
     - n/a
     - n/a
   * - Hold buffers, class ``other``
     - 0
     - 0
     - 0
     - 0
     - n/a
     - n/a
   * - Hold buffers, class ``untimed``
     - 0
     - 0
     - 0
     - 0
     - n/a
     - n/a
   * - Hold buffers, class ``partition_in``
     - n/a
     - n/a
     - 0
     - 150
     - n/a
     - n/a
   * - Hold buffers, class ``partition_out``
     - n/a
     - n/a
     - 230
     - 0
     - n/a
     - n/a
   * - Hold buffers, total
     - 365
     - 652
     - 330
     - 219
     - 2442
     - 2331
   * - Clock insertion at SS (ps, ``clock_arrival_clk_func_SS_ns``)
     - 336.1
     - 266.7
     - 589.1
     - 573.0
     - n/a
     - n/a
   * - Clock insertion at TT (ps, ``clock_arrival_clk_func_TT_ns``)
     - 238.9
     - 191.9
     - 439.3
     - 418.4
     - n/a
     - n/a
   * - Clock insertion at FF (ps, ``clock_arrival_clk_func_FF_ns``)
     - 183.8
     - 149.4
     - 351.9
     - 330.7
     - n/a
     - n/a
   * - Clock tree depth at CTS (CTS-0102 path depth)
     - 8 to 13
     - 6 to 6
     - 5 to 15
     - 5 to 16
     - n/a
     - n/a
   * - Clock buffers made by CTS (CTS-0018)
     - 468
     - 233
     - 25
     - 30
     - 2130
     - 2135
   * - Clock tree buffers in the routed netlist (``clkbuf_*``, ``sram_clock*``)
     - 476
     - 233
     - 25
     - 30
     - 2162
     - 2167
   * - ECO clock delay stages in the routed netlist (``eco_ctrl_clock_delay*``)
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2
   * - Setup WNS (ps, ``setup_slack_ns``)
     - 16.9
     - 14.0
     - 11.1
     - 17.4
     - 11.1
     - 14.0
   * - Hold WNS (ps, ``hold_slack_ns``)
     - 8.0
     - 10.1
     - 14.3
     - 17.6
     - 8.0
     - 8.0
   * - Power at the workload (mW, ``power_mw``)
     - 76.58
     - 9.52
     - 6.18
     - 6.99
     - 322.00
     - 322.81

A top's column holds its own cells, so its power is ``power_mw`` less ``macro_power_mw``. A fabric
adds 4 slices and 1 control to its top, as the top's routed netlist places them. Its power is the
top's ``power_mw``, which counts every partition with the power of its own run, and its WNS is the
worst of the top's and the partitions' own runs. The top's ``all_levels_cells`` is the sum of the
levels' ``logic_cells`` of synthesis, so it cannot stand for the fabric's placed cells. n/a marks a
figure that a level or a fabric does not have.

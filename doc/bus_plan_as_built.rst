.. Written by flow/checks/bus_plan.py (make check-bus-plan) from the databases of run release-6, in run checks-8, and copied here unchanged below this comment.

Lane buses
==========

The buses between each lane and the top as routed, from the top's sign-off run ``build/signoff/dcmp_top``. Widths and the lane's ends come from the lane's routed netlist, the layers, the top's ends and the repeaters from the top's routed layout, and the slack from flat timing of both levels with their extracted parasitics (``func``, clocks propagated). A repeater is a buffer or inverter between the lane pin and the top's end, hold buffers included, and one that serves several lanes is counted in each. The lane's own port buffers are part of the lane end.

No bus has a feedthrough. No port of the lane reaches another of its ports through repeaters alone, and no lane output reaches another lane, because each lane's buses end at its own bay and at the top's units.

The inputs ``dict_rsp_count``, ``dict_rsp_data``, ``dict_rsp_last``, ``scan_en`` are driven once for all four lanes, so the repeaters of their trees are counted in every lane.

.. list-table:: Buses
   :header-rows: 1

   * - Bus
     - Out
     - In
     - Layers
     - Lane end
     - Top end
   * - ``stg_``
     - 9
     - 130
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers; in: logic, registers
     - out: logic of u_portsN, registers of u_portsN; in: registers of u_portsN
   * - ``tbl_``
     - 0
     - 30
     - M1, M2, M3, M4, M5, M6, M7
     - in: logic, registers
     - in: registers of u_portsN
   * - ``mb_``
     - 19
     - 46
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers; in: logic, registers
     - out: logic of u_portsN, registers of u_portsN, unconnected (mb_done_status); in: registers of u_portsN
   * - ``dict_``
     - 33
     - 70
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers; in: logic, registers
     - out: logic of u_portsN, registers of u_portsN; in: registers of u_dispatch
   * - ``win_``
     - 12
     - 66
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers; in: logic, registers
     - out: logic of u_bayN; in: logic, logic of u_bayN, registers of u_bayN
   * - ``out_``
     - 39
     - 1
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers; in: logic
     - out: logic of u_portsN, registers of u_portsN; in: registers of u_portsN
   * - ``clk``
     - 0
     - 1
     - M1, M2, M3, M4, M5, M6, M7
     - in: SRAM pins of u_decoder, registers, registers of u_cmd_fifo, registers of u_copy_engine, registers of u_decoder, registers of u_dict_port
     - in: top ports clk
   * - ``rst``
     - 0
     - 1
     - M1, M2, M3, M4, M5, M6
     - in: logic, logic of u_cmd_fifo, logic of u_copy_engine, logic of u_decoder, logic of u_dict_port
     - in: registers of u_reset_sync
   * - ``scan_``
     - 4
     - 5
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers of u_decoder; in: registers, registers of u_cmd_fifo, registers of u_copy_engine, registers of u_decoder, registers of u_dict_port
     - out: top ports scan_out; in: top ports scan_en, top ports scan_in

.. list-table:: Repeaters in the top
   :header-rows: 1

   * - Bus
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``
     - 1074: 1 BUFx12_R, 3 BUFx12f_SL, 181 BUFx2_L, 14 BUFx2_R, 375 BUFx2_SL, 18 BUFx3_L, 24 BUFx3_R, 285 BUFx3_SL, 1 BUFx4f_SL, 10 BUFx5_R, 12 BUFx5_SL, 13 BUFx6f_SL, 1 BUFx8_R, 3 BUFx8_SL, 1 HB1xp67_R, 2 HB2xp67_R, 66 INVx1_L, 12 INVx1_R, 41 INVx1_SL, 2 INVx2_L, 8 INVx2_SL, 1 INVx3_L
     - 1442: 1 BUFx10_R, 3 BUFx12f_SL, 31 BUFx2_L, 11 BUFx2_R, 147 BUFx2_SL, 2 BUFx3_L, 13 BUFx3_R, 896 BUFx3_SL, 27 BUFx4f_SL, 2 BUFx5_R, 7 BUFx5_SL, 1 BUFx6f_L, 168 BUFx6f_SL, 2 BUFx8_SL, 1 HB1xp67_R, 1 INVx1_L, 1 INVx1_R, 44 INVx1_SL, 40 INVx2_SL, 25 INVx3_SL, 10 INVx4_SL, 8 INVx5_SL, 1 INVx6_SL
     - 700: 117 BUFx2_L, 176 BUFx2_R, 125 BUFx2_SL, 1 BUFx3_L, 89 BUFx3_R, 24 BUFx3_SL, 4 BUFx4_R, 1 BUFx4f_L, 2 BUFx4f_R, 1 BUFx4f_SL, 8 BUFx5_R, 1 BUFx5_SL, 1 BUFx8_R, 9 HB1xp67_R, 6 HB2xp67_R, 4 HB3xp67_R, 1 HB4xp67_R, 18 INVx1_L, 88 INVx1_R, 15 INVx1_SL, 2 INVx2_L, 5 INVx2_R, 2 INVx2_SL
     - 900: 183 BUFx2_L, 69 BUFx2_R, 315 BUFx2_SL, 9 BUFx3_L, 63 BUFx3_R, 95 BUFx3_SL, 1 BUFx4_L, 1 BUFx4_R, 1 BUFx4_SL, 9 BUFx4f_R, 12 BUFx5_R, 9 BUFx5_SL, 2 BUFx6f_SL, 1 BUFx8_R, 36 INVx1_L, 38 INVx1_R, 37 INVx1_SL, 2 INVx2_L, 17 INVx2_SL
   * - ``tbl_``
     - 46: 1 BUFx2_L, 13 BUFx2_R, 2 BUFx3_R, 22 INVx1_R, 2 INVx1_SL, 6 INVx2_R
     - 59: 8 BUFx2_L, 10 BUFx2_R, 6 BUFx2_SL, 5 BUFx3_R, 2 INVx1_L, 21 INVx1_R, 1 INVx2_L, 6 INVx2_R
     - 50: 3 BUFx2_L, 13 BUFx2_R, 4 BUFx3_R, 24 INVx1_R, 6 INVx2_R
     - 117: 9 BUFx2_L, 54 BUFx2_R, 5 BUFx2_SL, 19 BUFx3_R, 3 INVx1_L, 17 INVx1_R, 7 INVx1_SL, 1 INVx2_R, 1 INVx4_R, 1 INVx8_SL
   * - ``mb_``
     - 138: 2 BUFx10_R, 14 BUFx2_L, 34 BUFx2_R, 10 BUFx2_SL, 15 BUFx3_R, 9 HB1xp67_R, 4 HB2xp67_R, 1 HB3xp67_R, 3 HB4xp67_R, 40 INVx1_R, 6 INVx2_R
     - 205: 2 BUFx12f_SL, 30 BUFx2_L, 12 BUFx2_R, 49 BUFx2_SL, 1 BUFx3_L, 9 BUFx3_R, 45 BUFx3_SL, 1 BUFx4_R, 1 BUFx4f_R, 1 BUFx5_R, 2 BUFx5_SL, 3 BUFx6f_SL, 1 BUFx8_SL, 2 HB1xp67_R, 39 INVx1_R, 1 INVx1_SL, 6 INVx2_R
     - 126: 2 BUFx2_L, 22 BUFx2_R, 7 BUFx3_R, 15 HB1xp67_R, 19 HB2xp67_R, 11 HB3xp67_R, 4 HB4xp67_R, 1 INVx1_L, 36 INVx1_R, 1 INVx1_SL, 8 INVx2_R
     - 239: 29 BUFx2_L, 105 BUFx2_R, 12 BUFx2_SL, 1 BUFx3_L, 30 BUFx3_R, 2 BUFx3_SL, 1 BUFx4_R, 2 BUFx5_R, 2 HB1xp67_R, 6 HB2xp67_R, 1 HB3xp67_R, 2 HB4xp67_R, 1 INVx1_L, 28 INVx1_R, 12 INVx1_SL, 1 INVx2_R, 2 INVx2_SL, 2 INVx3_R
   * - ``dict_``
     - 514: 1 BUFx12f_SL, 42 BUFx2_L, 41 BUFx2_R, 138 BUFx2_SL, 3 BUFx3_L, 23 BUFx3_R, 138 BUFx3_SL, 1 BUFx4_L, 3 BUFx4_SL, 5 BUFx5_SL, 32 BUFx6f_SL, 7 HB1xp67_R, 7 HB2xp67_R, 1 HB3xp67_R, 2 HB4xp67_R, 14 INVx1_L, 1 INVx1_R, 35 INVx1_SL, 19 INVx2_SL, 1 INVx3_SL
     - 822: 3 BUFx12f_SL, 79 BUFx2_L, 71 BUFx2_R, 277 BUFx2_SL, 7 BUFx3_L, 39 BUFx3_R, 216 BUFx3_SL, 1 BUFx4_L, 2 BUFx4_R, 3 BUFx4_SL, 8 BUFx5_R, 12 BUFx5_SL, 34 BUFx6f_SL, 15 INVx1_L, 35 INVx1_SL, 19 INVx2_SL, 1 INVx3_SL
     - 300: 50 BUFx2_L, 86 BUFx2_R, 21 BUFx2_SL, 5 BUFx3_L, 17 BUFx3_R, 30 BUFx3_SL, 4 BUFx4_R, 1 BUFx4_SL, 6 BUFx5_R, 8 BUFx5_SL, 2 BUFx6f_SL, 14 INVx1_L, 35 INVx1_SL, 1 INVx2_R, 19 INVx2_SL, 1 INVx3_SL
     - 619: 126 BUFx2_L, 123 BUFx2_R, 102 BUFx2_SL, 8 BUFx3_L, 73 BUFx3_R, 83 BUFx3_SL, 1 BUFx4_L, 4 BUFx4_R, 1 BUFx4_SL, 2 BUFx4f_R, 7 BUFx5_R, 17 BUFx5_SL, 2 BUFx6f_SL, 15 INVx1_L, 35 INVx1_SL, 19 INVx2_SL, 1 INVx3_SL
   * - ``win_``
     - 24: 3 BUFx2_L, 2 BUFx2_R, 2 BUFx2_SL, 1 BUFx3_L, 1 BUFx3_R, 1 BUFx6f_SL, 2 HB2xp67_R, 9 HB3xp67_R, 2 HB4xp67_R, 1 INVx1_R
     - 19: 5 BUFx2_L, 2 BUFx2_SL, 2 BUFx3_L, 3 BUFx3_R, 1 BUFx6f_SL, 4 HB1xp67_R, 1 INVx1_R, 1 INVx2_R
     - 24: 4 BUFx2_L, 2 BUFx2_R, 3 BUFx2_SL, 3 BUFx3_L, 1 BUFx3_R, 1 BUFx6f_SL, 4 HB1xp67_R, 4 HB2xp67_R, 1 HB3xp67_R, 1 INVx1_R
     - 40: 4 BUFx2_L, 1 BUFx2_R, 1 BUFx2_SL, 2 BUFx3_L, 2 BUFx3_R, 1 BUFx6f_SL, 7 HB1xp67_R, 8 HB2xp67_R, 1 HB3xp67_R, 11 HB4xp67_R, 2 INVx1_R
   * - ``out_``
     - 101: 2 BUFx2_L, 8 BUFx2_R, 2 BUFx5_R, 2 BUFx6f_R, 2 BUFx8_R, 31 HB1xp67_R, 42 HB2xp67_R, 9 HB3xp67_R, 2 HB4xp67_R, 1 INVx2_R
     - 4: 2 BUFx2_R, 1 BUFx5_R, 1 INVx2_R
     - 132: 26 BUFx2_L, 41 BUFx2_R, 11 BUFx2_SL, 1 BUFx3_L, 14 BUFx3_R, 5 BUFx4_R, 2 BUFx5_R, 1 BUFx6f_R, 17 HB1xp67_R, 13 HB2xp67_R, 1 INVx1_R
     - 149: 18 BUFx2_L, 33 BUFx2_R, 15 BUFx2_SL, 11 BUFx3_R, 4 BUFx3_SL, 2 BUFx5_R, 1 BUFx6f_R, 1 BUFx8_R, 22 HB1xp67_R, 35 HB2xp67_R, 5 HB3xp67_R, 1 HB4xp67_R, 1 INVx1_SL
   * - ``clk``
     - 6: 4 BUFx16f_L, 1 BUFx4_L, 1 BUFx6f_L
     - 5: 5 BUFx16f_L
     - 7: 2 BUFx16f_L, 1 BUFx3_L, 4 BUFx4_L
     - 7: 1 BUFx12f_L, 4 BUFx16f_L, 2 BUFx4_L
   * - ``rst``
     - 1: 1 INVx1_R
     - 2: 1 BUFx2_R, 1 INVx1_R
     - 1: 1 INVx1_R
     - 2: 1 BUFx6f_R, 1 INVx1_R
   * - ``scan_``
     - 25: 4 BUFx2_L, 11 BUFx2_R, 8 BUFx3_R, 1 BUFx5_R, 1 BUFx8_R
     - 72: 3 BUFx2_L, 20 BUFx2_R, 16 BUFx3_R, 9 BUFx3_SL, 1 BUFx4_R, 1 BUFx4f_SL, 4 BUFx5_R, 17 BUFx6f_SL, 1 BUFx8_R
     - 13: 8 BUFx2_R, 3 BUFx3_R, 1 BUFx5_R, 1 BUFx8_R
     - 21: 4 BUFx2_L, 4 BUFx2_R, 1 BUFx2_SL, 8 BUFx3_R, 1 BUFx4_R, 2 BUFx5_R, 1 BUFx8_R

The worst setup and hold slack of each bus over both directions, in ps. The clock row gives the mean clock arrival at the lane's registers less that at the top's ``clk`` registers.

.. list-table:: Slack across the boundary (setup / hold, ps)
   :header-rows: 1

   * - Bus
     - ``u_lane0`` SS
     - ``u_lane0`` FF
     - ``u_lane1`` SS
     - ``u_lane1`` FF
     - ``u_lane2`` SS
     - ``u_lane2`` FF
     - ``u_lane3`` SS
     - ``u_lane3`` FF
   * - ``stg_``
     - +229.9 / +133.9
     - +602.3 / +61.3
     - +192.6 / +176.5
     - +563.5 / +58.1
     - +251.6 / +170.9
     - +586.7 / +72.7
     - +286.4 / +220.3
     - +642.0 / +93.3
   * - ``tbl_``
     - +604.1 / +132.3
     - +811.4 / +66.9
     - +381.9 / +86.9
     - +694.2 / +17.2
     - +592.7 / +137.2
     - +808.5 / +80.1
     - +410.6 / +148.5
     - +729.1 / +74.3
   * - ``mb_``
     - +341.1 / +136.0
     - +665.4 / +65.2
     - +216.0 / +84.8
     - +555.7 / +17.2
     - +461.6 / +127.7
     - +777.0 / +57.4
     - +294.9 / +153.4
     - +675.7 / +76.7
   * - ``dict_``
     - +297.4 / +141.6
     - +645.1 / +61.8
     - +207.8 / +325.0
     - +593.8 / +177.8
     - +363.8 / +183.0
     - +707.5 / +71.9
     - +274.5 / +291.2
     - +630.7 / +124.4
   * - ``win_``
     - +179.7 / +205.0
     - +427.6 / +94.1
     - +200.9 / +115.4
     - +461.7 / +65.5
     - +177.8 / +84.8
     - +438.2 / +39.1
     - +197.6 / +176.8
     - +445.0 / +108.8
   * - ``out_``
     - +383.1 / +88.5
     - +720.5 / +41.6
     - +619.3 / +121.1
     - +806.0 / +33.5
     - +371.0 / +91.1
     - +692.7 / +38.9
     - +304.3 / +152.6
     - +644.7 / +66.9
   * - ``clk``
     - clock -11.5
     - clock -4.0
     - clock +37.3
     - clock +40.2
     - clock +0.5
     - clock -3.8
     - clock +18.5
     - clock +15.3
   * - ``rst``
     - +391.7 / +160.3
     - +702.4 / +70.6
     - +413.2 / +132.8
     - +722.0 / +43.8
     - +450.3 / +111.5
     - +726.2 / +53.2
     - +351.6 / +195.0
     - +687.8 / +82.5
   * - ``scan_``
     - +312.3 / +183.2
     - +504.2 / +100.3
     - +241.9 / +249.0
     - +439.1 / +136.1
     - +392.9 / +105.6
     - +542.3 / +48.8
     - +372.4 / +141.4
     - +534.9 / +74.0

.. Written by flow/checks/bus_plan.py (make check-bus-plan) from the databases of run release-2, in run checks-4, and copied here unchanged below this comment.

Lane buses
==========

The buses between each lane and the top as routed, from the top's sign-off run ``build/signoff/dcmp_top``. Widths and the lane's ends come from the lane's routed netlist, the layers, the top's ends and the repeaters from the top's routed layout, and the slack from flat timing of both levels with their extracted parasitics (``func``, clocks propagated). A repeater is a buffer or inverter between the lane pin and the top's end, hold buffers included, and one that serves several lanes is counted in each. The lane's own port buffers are part of the lane end.

No bus has a feedthrough. No port of the lane reaches another of its ports through repeaters alone, and no lane output reaches another lane, because each lane's buses end at its own bay and at the top's units.

The inputs ``dict_rsp_count``, ``dict_rsp_data``, ``scan_en`` are driven once for all four lanes, so the repeaters of their trees are counted in every lane.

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
     - out: logic of u_bayN; in: logic of u_bayN, registers of u_bayN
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
     - M1, M2, M3, M4, M5
     - in: logic, logic of u_cmd_fifo, logic of u_copy_engine, logic of u_decoder, logic of u_dict_port
     - in: registers of u_reset_sync
   * - ``scan_``
     - 4
     - 5
     - M1, M2, M3, M4, M5, M6, M7
     - out: registers of u_copy_engine, registers of u_decoder; in: registers, registers of u_cmd_fifo, registers of u_copy_engine, registers of u_decoder, registers of u_dict_port
     - out: top ports scan_out; in: top ports scan_en, top ports scan_in

.. list-table:: Repeaters in the top
   :header-rows: 1

   * - Bus
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``
     - 1032: 5 BUFx12f_SL, 259 BUFx2_L, 17 BUFx2_R, 439 BUFx2_SL, 20 BUFx3_L, 24 BUFx3_R, 99 BUFx3_SL, 11 BUFx5_R, 15 BUFx5_SL, 12 BUFx6f_SL, 1 BUFx8_SL, 65 INVx1_L, 11 INVx1_R, 39 INVx1_SL, 1 INVx2_L, 14 INVx2_SL
     - 1341: 7 BUFx12f_SL, 57 BUFx2_L, 16 BUFx2_R, 315 BUFx2_SL, 13 BUFx3_L, 12 BUFx3_R, 637 BUFx3_SL, 1 BUFx4_L, 21 BUFx4f_SL, 2 BUFx5_R, 9 BUFx5_SL, 118 BUFx6f_SL, 3 BUFx8_SL, 2 INVx1_R, 55 INVx1_SL, 1 INVx2_L, 39 INVx2_SL, 17 INVx3_SL, 1 INVx4_L, 12 INVx4_SL, 2 INVx5_SL, 1 INVx6_SL
     - 729: 110 BUFx2_L, 227 BUFx2_R, 136 BUFx2_SL, 6 BUFx3_L, 65 BUFx3_R, 33 BUFx3_SL, 3 BUFx5_R, 5 BUFx5_SL, 1 BUFx6f_SL, 2 HB1xp67_R, 9 HB2xp67_R, 2 HB3xp67_R, 39 INVx1_L, 47 INVx1_R, 30 INVx1_SL, 3 INVx2_L, 11 INVx2_R
     - 879: 215 BUFx2_L, 66 BUFx2_R, 276 BUFx2_SL, 14 BUFx3_L, 47 BUFx3_R, 89 BUFx3_SL, 1 BUFx4_L, 4 BUFx4f_R, 19 BUFx5_R, 15 BUFx5_SL, 3 BUFx6f_SL, 74 INVx1_L, 14 INVx1_R, 29 INVx1_SL, 6 INVx2_L, 2 INVx2_R, 5 INVx2_SL
   * - ``tbl_``
     - 33: 3 BUFx2_R, 1 INVx1_L, 25 INVx1_R, 4 INVx2_R
     - 52: 7 BUFx2_L, 5 BUFx2_R, 3 BUFx2_SL, 1 BUFx3_L, 5 BUFx3_R, 1 BUFx8_R, 1 INVx1_L, 24 INVx1_R, 3 INVx1_SL, 2 INVx2_R
     - 35: 4 BUFx2_R, 1 BUFx3_R, 1 INVx1_L, 25 INVx1_R, 2 INVx1_SL, 2 INVx2_R
     - 105: 6 BUFx2_L, 47 BUFx2_R, 1 BUFx2_SL, 21 BUFx3_R, 2 INVx1_L, 9 INVx1_R, 13 INVx1_SL, 2 INVx2_L, 3 INVx2_R, 1 INVx2_SL
   * - ``mb_``
     - 141: 12 BUFx2_L, 41 BUFx2_R, 3 BUFx2_SL, 1 BUFx3_L, 15 BUFx3_R, 3 BUFx4_R, 4 BUFx5_R, 3 HB1xp67_R, 10 HB2xp67_R, 3 HB3xp67_R, 39 INVx1_R, 1 INVx2_L, 6 INVx2_R
     - 178: 1 BUFx10_R, 35 BUFx2_L, 28 BUFx2_R, 22 BUFx2_SL, 19 BUFx3_R, 9 BUFx3_SL, 3 BUFx4_L, 1 BUFx4_SL, 1 BUFx4f_R, 1 BUFx4f_SL, 3 BUFx5_R, 5 BUFx5_SL, 4 BUFx6f_SL, 2 INVx1_L, 37 INVx1_R, 1 INVx1_SL, 6 INVx2_R
     - 122: 15 BUFx2_R, 3 BUFx3_R, 2 BUFx5_R, 10 HB1xp67_R, 27 HB2xp67_R, 16 HB3xp67_R, 3 HB4xp67_R, 40 INVx1_R, 6 INVx2_R
     - 246: 27 BUFx2_L, 109 BUFx2_R, 11 BUFx2_SL, 1 BUFx3_L, 45 BUFx3_R, 1 BUFx3_SL, 2 BUFx4_R, 4 BUFx5_R, 3 INVx1_L, 20 INVx1_R, 19 INVx1_SL, 4 INVx2_SL
   * - ``dict_``
     - 560: 41 BUFx2_L, 74 BUFx2_R, 194 BUFx2_SL, 5 BUFx3_L, 40 BUFx3_R, 86 BUFx3_SL, 2 BUFx4_R, 1 BUFx4_SL, 3 BUFx4f_SL, 2 BUFx5_R, 9 BUFx5_SL, 27 BUFx6f_SL, 1 HB1xp67_R, 4 HB2xp67_R, 1 HB4xp67_R, 8 INVx1_L, 1 INVx1_R, 39 INVx1_SL, 1 INVx2_L, 19 INVx2_SL, 2 INVx3_SL
     - 851: 3 BUFx12f_SL, 115 BUFx2_L, 61 BUFx2_R, 337 BUFx2_SL, 5 BUFx3_L, 47 BUFx3_R, 161 BUFx3_SL, 1 BUFx4_L, 1 BUFx4_SL, 4 BUFx4f_SL, 2 BUFx5_R, 10 BUFx5_SL, 1 BUFx6f_L, 33 BUFx6f_SL, 9 INVx1_L, 39 INVx1_SL, 1 INVx2_L, 19 INVx2_SL, 2 INVx3_SL
     - 288: 28 BUFx2_L, 24 BUFx2_R, 17 BUFx2_SL, 7 BUFx3_L, 9 BUFx3_R, 25 BUFx3_SL, 7 BUFx4_R, 1 BUFx4f_SL, 4 BUFx5_R, 5 BUFx5_SL, 7 BUFx6f_SL, 21 HB1xp67_R, 40 HB2xp67_R, 11 HB3xp67_R, 12 HB4xp67_R, 8 INVx1_L, 1 INVx1_R, 39 INVx1_SL, 1 INVx2_L, 19 INVx2_SL, 2 INVx3_SL
     - 564: 105 BUFx2_L, 115 BUFx2_R, 88 BUFx2_SL, 15 BUFx3_L, 71 BUFx3_R, 54 BUFx3_SL, 1 BUFx4_L, 9 BUFx4_R, 4 BUFx4f_R, 1 BUFx4f_SL, 10 BUFx5_R, 10 BUFx5_SL, 3 BUFx6f_R, 8 BUFx6f_SL, 8 INVx1_L, 1 INVx1_R, 39 INVx1_SL, 1 INVx2_L, 19 INVx2_SL, 2 INVx3_SL
   * - ``win_``
     - 26: 2 BUFx2_R, 1 BUFx3_R, 2 BUFx5_R, 1 BUFx6f_SL, 6 HB1xp67_R, 4 HB2xp67_R, 1 HB3xp67_R, 8 HB4xp67_R, 1 INVx1_R
     - 32: 1 BUFx2_L, 3 BUFx2_R, 1 BUFx3_R, 2 BUFx5_R, 1 BUFx6f_SL, 10 HB1xp67_R, 3 HB2xp67_R, 1 HB3xp67_R, 9 HB4xp67_R, 1 INVx1_R
     - 29: 2 BUFx2_R, 3 BUFx3_R, 1 BUFx5_R, 6 HB1xp67_R, 5 HB2xp67_R, 2 HB3xp67_R, 9 HB4xp67_R, 1 INVx1_R
     - 30: 3 BUFx3_R, 1 BUFx6f_R, 1 BUFx8_R, 7 HB1xp67_R, 8 HB2xp67_R, 1 HB3xp67_R, 8 HB4xp67_R, 1 INVx1_R
   * - ``out_``
     - 93: 1 BUFx10_R, 15 BUFx2_L, 47 BUFx2_R, 6 BUFx3_R, 1 BUFx4_R, 5 BUFx5_R, 6 HB1xp67_R, 8 HB2xp67_R, 3 HB3xp67_R, 1 INVx3_R
     - 85: 6 BUFx2_L, 26 BUFx2_R, 7 BUFx2_SL, 1 BUFx3_L, 1 BUFx3_R, 1 BUFx4f_R, 3 BUFx5_R, 12 HB1xp67_R, 23 HB2xp67_R, 4 HB3xp67_R, 1 INVx2_R
     - 125: 1 BUFx10_R, 1 BUFx12f_R, 16 BUFx2_L, 39 BUFx2_R, 3 BUFx2_SL, 15 BUFx3_R, 2 BUFx3_SL, 3 BUFx4_R, 2 BUFx4f_R, 6 BUFx5_R, 2 BUFx6f_R, 2 BUFx8_R, 13 HB1xp67_R, 13 HB2xp67_R, 2 HB3xp67_R, 4 HB4xp67_R, 1 INVx1_R
     - 170: 1 BUFx10_R, 1 BUFx12f_R, 1 BUFx12f_SL, 14 BUFx2_L, 56 BUFx2_R, 13 BUFx2_SL, 4 BUFx3_L, 21 BUFx3_R, 12 BUFx3_SL, 2 BUFx4_R, 1 BUFx4f_R, 2 BUFx5_R, 2 BUFx8_R, 14 HB1xp67_R, 17 HB2xp67_R, 5 HB3xp67_R, 3 HB4xp67_R, 1 INVx1_R
   * - ``clk``
     - 7: 4 BUFx16f_L, 3 BUFx4_L
     - 6: 5 BUFx16f_L, 1 BUFx2_L
     - 9: 1 BUFx12f_L, 2 BUFx16f_L, 6 BUFx4_L
     - 8: 3 BUFx16f_L, 4 BUFx4_L, 1 BUFx6f_L
   * - ``rst``
     - 1: 1 INVx1_R
     - 2: 1 BUFx2_R, 1 INVx1_R
     - 1: 1 INVx1_R
     - 2: 1 BUFx3_L, 1 INVx1_L
   * - ``scan_``
     - 21: 5 BUFx2_L, 4 BUFx2_R, 11 BUFx3_R, 1 BUFx5_R
     - 62: 1 BUFx12f_SL, 7 BUFx2_L, 16 BUFx2_R, 1 BUFx2_SL, 7 BUFx3_R, 10 BUFx3_SL, 1 BUFx4f_SL, 3 BUFx5_R, 5 BUFx6f_R, 11 BUFx6f_SL
     - 10: 7 BUFx2_R, 2 BUFx3_R, 1 BUFx5_R
     - 24: 5 BUFx2_L, 8 BUFx2_R, 2 BUFx2_SL, 8 BUFx3_R, 1 BUFx5_R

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
     - +231.3 / +136.2
     - +597.5 / +59.6
     - +217.6 / +230.2
     - +573.9 / +101.3
     - +341.2 / +146.5
     - +661.9 / +58.3
     - +294.5 / +208.5
     - +636.0 / +95.1
   * - ``tbl_``
     - +549.1 / +126.6
     - +784.0 / +63.1
     - +367.1 / +110.1
     - +688.8 / +43.1
     - +591.6 / +123.9
     - +791.2 / +62.9
     - +417.1 / +221.5
     - +718.9 / +111.3
   * - ``mb_``
     - +307.5 / +130.0
     - +671.0 / +64.7
     - +202.2 / +116.6
     - +558.1 / +44.6
     - +496.5 / +123.0
     - +789.3 / +60.0
     - +314.5 / +216.9
     - +666.6 / +90.6
   * - ``dict_``
     - +298.0 / +125.7
     - +634.0 / +43.4
     - +199.2 / +165.7
     - +579.3 / +74.7
     - +502.5 / +149.3
     - +759.4 / +62.9
     - +276.0 / +208.8
     - +630.4 / +96.4
   * - ``win_``
     - +150.3 / +144.7
     - +407.1 / +41.6
     - +187.1 / +159.1
     - +445.8 / +62.1
     - +166.5 / +134.0
     - +435.0 / +60.3
     - +192.6 / +165.9
     - +445.8 / +67.4
   * - ``out_``
     - +459.8 / +122.7
     - +762.7 / +40.4
     - +283.3 / +145.6
     - +627.8 / +63.0
     - +295.0 / +150.5
     - +666.6 / +58.3
     - +308.9 / +145.4
     - +658.5 / +67.9
   * - ``clk``
     - clock -14.9
     - clock -14.3
     - clock +11.9
     - clock +13.7
     - clock +8.9
     - clock -6.5
     - clock +13.2
     - clock +3.2
   * - ``rst``
     - +421.6 / +138.2
     - +678.6 / +65.1
     - +382.3 / +164.4
     - +668.9 / +68.1
     - +441.9 / +121.7
     - +689.9 / +58.1
     - +390.9 / +168.1
     - +665.9 / +79.2
   * - ``scan_``
     - +342.7 / +165.1
     - +491.5 / +94.0
     - +214.7 / +226.5
     - +407.7 / +132.6
     - +415.1 / +68.9
     - +543.0 / +40.7
     - +340.9 / +140.1
     - +495.6 / +77.5

.. Written by flow/checks/bus_plan.py (make check-bus-plan) from the databases of run release-1, in run checks-3, and copied here unchanged below this comment.

Lane buses
==========

The buses between each lane and the top as routed, from the top's sign-off run ``top-signoff-4``. Widths and the lane's ends come from the lane's routed netlist, the layers, the top's ends and the repeaters from the top's routed layout, and the slack from flat timing of both levels with their extracted parasitics (``func``, clocks propagated). A repeater is a buffer or inverter between the lane pin and the top's end, hold buffers included, and one that serves several lanes is counted in each. The lane's own port buffers are part of the lane end.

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
     - 1029: 1 BUFx10_R, 1 BUFx12_R, 2 BUFx12f_SL, 263 BUFx2_L, 229 BUFx2_R, 125 BUFx2_SL, 9 BUFx3_L, 196 BUFx3_R, 26 BUFx3_SL, 8 BUFx4_R, 2 BUFx4f_R, 29 BUFx5_R, 3 BUFx5_SL, 5 BUFx8_R, 24 INVx1_L, 83 INVx1_R, 17 INVx1_SL, 3 INVx2_L, 2 INVx2_R, 1 INVx2_SL
     - 1358: 1 BUFx10_L, 1 BUFx10_R, 1 BUFx10_SL, 2 BUFx12_R, 7 BUFx12f_SL, 2 BUFx16f_L, 233 BUFx2_L, 51 BUFx2_R, 277 BUFx2_SL, 65 BUFx3_L, 76 BUFx3_R, 420 BUFx3_SL, 1 BUFx4_R, 1 BUFx4f_L, 1 BUFx4f_R, 25 BUFx5_R, 35 BUFx5_SL, 22 BUFx6f_SL, 7 BUFx8_SL, 46 INVx1_L, 3 INVx1_R, 48 INVx1_SL, 8 INVx2_L, 20 INVx2_SL, 1 INVx3_L, 4 INVx3_SL
     - 745: 103 BUFx2_L, 394 BUFx2_R, 13 BUFx2_SL, 1 BUFx3_L, 66 BUFx3_R, 1 BUFx3_SL, 1 BUFx4_R, 2 BUFx5_R, 4 HB1xp67_R, 17 HB2xp67_R, 7 HB3xp67_R, 6 HB4xp67_R, 11 INVx1_L, 69 INVx1_R, 14 INVx1_SL, 2 INVx2_L, 34 INVx2_R
     - 959: 1 BUFx12f_L, 104 BUFx2_L, 346 BUFx2_R, 183 BUFx2_SL, 9 BUFx3_L, 148 BUFx3_R, 19 BUFx3_SL, 2 BUFx4_R, 2 BUFx4f_R, 10 BUFx5_R, 2 BUFx5_SL, 1 HB1xp67_R, 2 HB2xp67_R, 20 INVx1_L, 20 INVx1_R, 41 INVx1_SL, 7 INVx2_L, 38 INVx2_R, 3 INVx2_SL, 1 INVx3_R
   * - ``tbl_``
     - 33: 3 BUFx2_R, 1 INVx1_L, 25 INVx1_R, 1 INVx1_SL, 3 INVx2_R
     - 55: 7 BUFx2_L, 9 BUFx2_R, 1 BUFx2_SL, 8 BUFx3_R, 26 INVx1_R, 1 INVx1_SL, 3 INVx2_R
     - 36: 6 BUFx2_R, 2 INVx1_L, 26 INVx1_R, 1 INVx1_SL, 1 INVx2_R
     - 107: 10 BUFx2_L, 44 BUFx2_R, 1 BUFx2_SL, 21 BUFx3_R, 1 BUFx5_R, 5 INVx1_L, 8 INVx1_R, 9 INVx1_SL, 1 INVx2_L, 2 INVx2_R, 2 INVx2_SL, 1 INVx3_L, 2 INVx3_R
   * - ``mb_``
     - 126: 5 BUFx2_L, 50 BUFx2_R, 1 BUFx2_SL, 11 BUFx3_R, 1 BUFx3_SL, 4 BUFx4_R, 1 BUFx4f_R, 4 BUFx5_R, 2 HB1xp67_R, 1 HB4xp67_R, 1 INVx1_L, 40 INVx1_R, 5 INVx2_R
     - 186: 2 BUFx10_R, 29 BUFx2_L, 50 BUFx2_R, 11 BUFx2_SL, 1 BUFx3_L, 24 BUFx3_R, 4 BUFx3_SL, 1 BUFx4_R, 1 BUFx4f_R, 14 BUFx5_R, 1 BUFx5_SL, 2 BUFx8_R, 38 INVx1_R, 1 INVx1_SL, 7 INVx2_R
     - 151: 15 BUFx2_R, 3 BUFx3_R, 1 BUFx5_R, 18 HB1xp67_R, 23 HB2xp67_R, 32 HB3xp67_R, 13 HB4xp67_R, 41 INVx1_R, 5 INVx2_R
     - 262: 31 BUFx2_L, 117 BUFx2_R, 8 BUFx2_SL, 4 BUFx3_L, 42 BUFx3_R, 3 BUFx4_R, 4 BUFx5_R, 3 HB1xp67_R, 2 HB2xp67_R, 1 HB3xp67_R, 1 HB4xp67_R, 5 INVx1_L, 24 INVx1_R, 11 INVx1_SL, 1 INVx2_R, 4 INVx2_SL, 1 INVx3_R
   * - ``dict_``
     - 548: 85 BUFx2_L, 50 BUFx2_R, 146 BUFx2_SL, 16 BUFx3_L, 69 BUFx3_R, 69 BUFx3_SL, 2 BUFx4_R, 2 BUFx4_SL, 7 BUFx5_R, 12 BUFx5_SL, 17 BUFx6f_SL, 3 HB1xp67_R, 28 INVx1_L, 2 INVx1_R, 33 INVx1_SL, 5 INVx2_L, 1 INVx2_R, 1 INVx2_SL
     - 856: 3 BUFx12f_SL, 150 BUFx2_L, 98 BUFx2_R, 251 BUFx2_SL, 41 BUFx3_L, 89 BUFx3_R, 115 BUFx3_SL, 2 BUFx4_SL, 7 BUFx5_R, 13 BUFx5_SL, 17 BUFx6f_SL, 28 INVx1_L, 3 INVx1_R, 33 INVx1_SL, 5 INVx2_L, 1 INVx2_SL
     - 317: 27 BUFx2_L, 24 BUFx2_R, 20 BUFx2_SL, 8 BUFx3_L, 16 BUFx3_R, 25 BUFx3_SL, 7 BUFx4_R, 5 BUFx5_R, 3 BUFx5_SL, 1 BUFx6f_SL, 14 HB1xp67_R, 37 HB2xp67_R, 45 HB3xp67_R, 15 HB4xp67_R, 28 INVx1_L, 2 INVx1_R, 33 INVx1_SL, 5 INVx2_L, 1 INVx2_SL, 1 INVx3_R
     - 603: 94 BUFx2_L, 123 BUFx2_R, 83 BUFx2_SL, 18 BUFx3_L, 114 BUFx3_R, 39 BUFx3_SL, 18 BUFx4_R, 5 BUFx4f_R, 7 BUFx5_R, 2 BUFx5_SL, 7 HB1xp67_R, 23 HB2xp67_R, 28 INVx1_L, 3 INVx1_R, 33 INVx1_SL, 5 INVx2_L, 1 INVx2_SL
   * - ``win_``
     - 29: 2 BUFx2_R, 2 BUFx3_R, 1 BUFx5_R, 7 HB1xp67_R, 9 HB2xp67_R, 5 HB3xp67_R, 2 HB4xp67_R, 1 INVx1_R
     - 19: 1 BUFx2_L, 2 BUFx2_R, 1 BUFx3_R, 1 BUFx5_R, 1 HB1xp67_R, 6 HB2xp67_R, 3 HB3xp67_R, 3 HB4xp67_R, 1 INVx1_R
     - 20: 1 BUFx2_R, 3 BUFx3_R, 1 BUFx5_R, 2 HB1xp67_R, 4 HB2xp67_R, 8 HB3xp67_R, 1 INVx1_R
     - 48: 1 BUFx2_R, 3 BUFx3_R, 1 BUFx6f_R, 5 HB1xp67_R, 7 HB2xp67_R, 15 HB3xp67_R, 15 HB4xp67_R, 1 INVx1_R
   * - ``out_``
     - 77: 1 BUFx10_R, 1 BUFx12f_R, 14 BUFx2_L, 40 BUFx2_R, 9 BUFx3_R, 3 BUFx4_R, 2 BUFx5_R, 6 HB1xp67_R, 1 INVx1_R
     - 93: 3 BUFx2_L, 33 BUFx2_R, 9 BUFx3_R, 2 BUFx5_R, 21 HB1xp67_R, 20 HB2xp67_R, 4 HB3xp67_R, 1 INVx2_R
     - 166: 1 BUFx10_R, 5 BUFx12f_R, 17 BUFx2_L, 44 BUFx2_R, 1 BUFx2_SL, 11 BUFx3_R, 1 BUFx4_R, 4 BUFx5_R, 4 BUFx8_R, 9 HB1xp67_R, 39 HB2xp67_R, 21 HB3xp67_R, 8 HB4xp67_R, 1 INVx1_R
     - 214: 23 BUFx2_L, 84 BUFx2_R, 4 BUFx2_SL, 1 BUFx3_L, 15 BUFx3_R, 3 BUFx3_SL, 2 BUFx4_R, 5 BUFx5_R, 1 BUFx8_R, 16 HB1xp67_R, 29 HB2xp67_R, 22 HB3xp67_R, 8 HB4xp67_R, 1 INVx2_R
   * - ``clk``
     - 6: 4 BUFx16f_L, 1 BUFx4_L, 1 BUFx6f_L
     - 5: 5 BUFx16f_L
     - 7: 2 BUFx16f_L, 4 BUFx4_L, 1 BUFx5_L
     - 6: 1 BUFx12f_L, 3 BUFx16f_L, 2 BUFx4_L
   * - ``rst``
     - 1: 1 INVx1_R
     - 2: 1 BUFx2_R, 1 INVx1_R
     - 1: 1 INVx1_R
     - 3: 1 BUFx2_R, 1 BUFx3_R, 1 INVx1_R
   * - ``scan_``
     - 21: 4 BUFx2_R, 16 BUFx3_R, 1 BUFx5_R
     - 61: 8 BUFx2_L, 12 BUFx2_R, 12 BUFx2_SL, 9 BUFx3_R, 13 BUFx3_SL, 3 BUFx5_R, 4 BUFx6f_R
     - 20: 6 BUFx2_R, 9 BUFx3_R, 3 BUFx5_R, 2 BUFx8_R
     - 31: 1 BUFx2_L, 5 BUFx2_R, 17 BUFx3_R, 3 BUFx4_R, 3 BUFx5_R, 2 BUFx8_R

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
     - +158.4 / +110.6
     - +604.4 / +52.2
     - +166.1 / +176.2
     - +554.7 / +79.2
     - +225.2 / +182.2
     - +620.0 / +100.2
     - +162.2 / +181.2
     - +557.3 / +81.6
   * - ``tbl_``
     - +551.0 / +144.5
     - +790.2 / +63.1
     - +269.9 / +111.7
     - +677.3 / +42.9
     - +576.1 / +156.9
     - +781.4 / +83.3
     - +327.8 / +290.1
     - +673.2 / +146.8
   * - ``mb_``
     - +312.8 / +130.1
     - +665.5 / +52.8
     - +111.5 / +120.2
     - +541.8 / +43.1
     - +362.9 / +149.2
     - +737.6 / +85.6
     - +344.9 / +233.5
     - +672.1 / +93.1
   * - ``dict_``
     - +276.5 / +120.5
     - +627.4 / +51.5
     - +185.0 / +172.0
     - +574.6 / +82.1
     - +376.5 / +125.1
     - +735.8 / +55.8
     - +206.1 / +201.9
     - +588.6 / +78.7
   * - ``win_``
     - +64.1 / +106.5
     - +397.3 / +51.8
     - +120.7 / +153.0
     - +432.8 / +58.3
     - +88.0 / +163.5
     - +406.5 / +58.4
     - +127.0 / +216.9
     - +413.6 / +113.9
   * - ``out_``
     - +486.3 / +92.3
     - +765.5 / +34.6
     - +188.7 / +154.1
     - +587.3 / +68.3
     - +166.4 / +143.1
     - +640.3 / +55.9
     - +240.6 / +246.2
     - +642.8 / +104.3
   * - ``clk``
     - clock -13.8
     - clock -9.6
     - clock +30.5
     - clock +30.8
     - clock +3.2
     - clock -6.5
     - clock -10.6
     - clock -8.3
   * - ``rst``
     - +430.1 / +134.9
     - +687.5 / +60.1
     - +388.8 / +163.4
     - +681.9 / +58.2
     - +427.6 / +138.6
     - +680.7 / +69.3
     - +347.1 / +212.0
     - +642.0 / +103.4
   * - ``scan_``
     - +330.0 / +174.7
     - +493.5 / +95.8
     - +195.7 / +281.9
     - +416.7 / +149.2
     - +424.9 / +66.7
     - +544.7 / +44.2
     - +337.9 / +158.5
     - +500.9 / +88.8

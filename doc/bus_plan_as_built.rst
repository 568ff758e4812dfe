.. Written by flow/checks/bus_plan.py (make check-bus-plan) from the databases of run mends-1, in run checks-9, and copied here unchanged below this comment.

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
     - out: registers of u_copy_engine, registers of u_decoder, registers of u_dict_port; in: registers, registers of u_cmd_fifo, registers of u_copy_engine, registers of u_decoder, registers of u_dict_port
     - out: top ports scan_out; in: top ports scan_en, top ports scan_in

.. list-table:: Repeaters in the top
   :header-rows: 1

   * - Bus
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``
     - 992: 9 BUFx12f_SL, 139 BUFx2_L, 27 BUFx2_R, 493 BUFx2_SL, 16 BUFx3_L, 15 BUFx3_R, 112 BUFx3_SL, 1 BUFx4f_SL, 14 BUFx5_SL, 11 BUFx6f_SL, 1 BUFx8_SL, 5 HB1xp67_R, 11 HB2xp67_R, 2 HB3xp67_R, 6 HB4xp67_R, 48 INVx1_L, 25 INVx1_R, 42 INVx1_SL, 2 INVx2_L, 13 INVx2_SL
     - 1316: 1 BUFx10_SL, 1 BUFx12_R, 12 BUFx12f_SL, 122 BUFx2_L, 32 BUFx2_R, 244 BUFx2_SL, 10 BUFx3_L, 22 BUFx3_R, 606 BUFx3_SL, 1 BUFx4_L, 1 BUFx4f_L, 9 BUFx4f_SL, 3 BUFx5_R, 17 BUFx5_SL, 102 BUFx6f_SL, 1 BUFx8_R, 2 BUFx8_SL, 33 INVx1_L, 5 INVx1_R, 34 INVx1_SL, 1 INVx2_L, 36 INVx2_SL, 14 INVx3_SL, 6 INVx4_SL, 1 INVx5_SL
     - 743: 123 BUFx2_L, 164 BUFx2_R, 127 BUFx2_SL, 2 BUFx3_L, 72 BUFx3_R, 67 BUFx3_SL, 3 BUFx4_R, 3 BUFx4f_R, 5 BUFx5_R, 5 BUFx5_SL, 13 HB1xp67_R, 12 HB2xp67_R, 15 HB3xp67_R, 2 HB4xp67_R, 32 INVx1_L, 82 INVx1_R, 11 INVx1_SL, 1 INVx2_L, 2 INVx2_R, 2 INVx2_SL
     - 887: 202 BUFx2_L, 69 BUFx2_R, 323 BUFx2_SL, 10 BUFx3_L, 67 BUFx3_R, 65 BUFx3_SL, 1 BUFx4_SL, 1 BUFx4f_L, 7 BUFx4f_R, 3 BUFx5_R, 3 BUFx5_SL, 2 HB1xp67_R, 4 HB2xp67_R, 35 INVx1_L, 35 INVx1_R, 55 INVx1_SL, 2 INVx2_R, 3 INVx2_SL
   * - ``tbl_``
     - 33: 3 BUFx2_R, 1 INVx1_L, 26 INVx1_R, 2 INVx1_SL, 1 INVx2_R
     - 148: 2 BUFx12f_SL, 26 BUFx2_L, 38 BUFx2_R, 23 BUFx2_SL, 2 BUFx3_L, 12 BUFx3_R, 8 BUFx3_SL, 1 BUFx4_R, 1 BUFx4f_R, 2 BUFx5_R, 1 BUFx5_SL, 2 BUFx8_R, 6 INVx1_L, 18 INVx1_R, 3 INVx1_SL, 3 INVx2_L
     - 35: 5 BUFx2_R, 28 INVx1_R, 2 INVx2_R
     - 108: 7 BUFx2_L, 56 BUFx2_R, 3 BUFx2_SL, 12 BUFx3_R, 5 INVx1_L, 19 INVx1_R, 2 INVx1_SL, 1 INVx2_L, 2 INVx2_R, 1 INVx2_SL
   * - ``mb_``
     - 137: 21 BUFx2_L, 38 BUFx2_R, 5 BUFx2_SL, 18 BUFx3_R, 1 BUFx4f_R, 2 BUFx5_R, 2 BUFx8_R, 1 HB1xp67_R, 2 HB2xp67_R, 1 HB4xp67_R, 36 INVx1_R, 10 INVx2_R
     - 228: 1 BUFx12_R, 5 BUFx12f_SL, 25 BUFx2_L, 47 BUFx2_R, 65 BUFx2_SL, 10 BUFx3_R, 19 BUFx3_SL, 1 BUFx5_R, 1 BUFx5_SL, 1 BUFx6f_L, 3 BUFx6f_SL, 1 BUFx8_SL, 3 HB1xp67_R, 1 INVx1_L, 39 INVx1_R, 3 INVx1_SL, 3 INVx2_R
     - 117: 2 BUFx2_L, 26 BUFx2_R, 3 BUFx3_R, 10 HB1xp67_R, 21 HB2xp67_R, 7 HB3xp67_R, 2 HB4xp67_R, 1 INVx1_L, 33 INVx1_R, 1 INVx1_SL, 11 INVx2_R
     - 254: 32 BUFx2_L, 124 BUFx2_R, 19 BUFx2_SL, 1 BUFx3_L, 28 BUFx3_R, 2 BUFx3_SL, 2 BUFx5_R, 2 INVx1_L, 35 INVx1_R, 5 INVx1_SL, 3 INVx2_R, 1 INVx3_L
   * - ``dict_``
     - 516: 1 BUFx10_SL, 2 BUFx12f_SL, 69 BUFx2_L, 42 BUFx2_R, 159 BUFx2_SL, 4 BUFx3_L, 62 BUFx3_R, 45 BUFx3_SL, 1 BUFx4_R, 4 BUFx4_SL, 1 BUFx5_L, 9 BUFx5_R, 8 BUFx5_SL, 1 BUFx6f_L, 35 BUFx6f_SL, 1 HB1xp67_R, 1 HB2xp67_R, 1 HB3xp67_R, 23 INVx1_L, 2 INVx1_R, 34 INVx1_SL, 11 INVx2_SL
     - 799: 1 BUFx10_SL, 9 BUFx12f_SL, 116 BUFx2_L, 43 BUFx2_R, 305 BUFx2_SL, 9 BUFx3_L, 78 BUFx3_R, 84 BUFx3_SL, 10 BUFx4_R, 4 BUFx4_SL, 2 BUFx4f_R, 1 BUFx5_L, 15 BUFx5_R, 11 BUFx5_SL, 1 BUFx6f_L, 39 BUFx6f_SL, 1 BUFx8_SL, 23 INVx1_L, 2 INVx1_R, 34 INVx1_SL, 11 INVx2_SL
     - 257: 36 BUFx2_L, 48 BUFx2_R, 34 BUFx2_SL, 3 BUFx3_L, 17 BUFx3_R, 19 BUFx3_SL, 11 BUFx4_R, 6 BUFx5_R, 1 BUFx5_SL, 6 BUFx6f_SL, 2 HB1xp67_R, 4 HB2xp67_R, 23 INVx1_L, 1 INVx1_R, 35 INVx1_SL, 11 INVx2_SL
     - 674: 132 BUFx2_L, 92 BUFx2_R, 197 BUFx2_SL, 11 BUFx3_L, 62 BUFx3_R, 69 BUFx3_SL, 1 BUFx4_L, 12 BUFx4_R, 1 BUFx4f_R, 10 BUFx5_R, 10 BUFx5_SL, 7 BUFx6f_SL, 23 INVx1_L, 2 INVx1_R, 34 INVx1_SL, 11 INVx2_SL
   * - ``win_``
     - 17: 1 BUFx2_L, 1 BUFx2_R, 1 BUFx2_SL, 1 BUFx3_L, 1 BUFx3_R, 1 BUFx6f_SL, 2 HB1xp67_R, 7 HB2xp67_R, 1 INVx1_R, 1 INVx2_R
     - 5: 2 BUFx3_R, 1 HB1xp67_R, 2 INVx1_R
     - 22: 1 BUFx2_R, 1 BUFx2_SL, 1 BUFx3_R, 1 BUFx6f_SL, 3 HB1xp67_R, 6 HB2xp67_R, 4 HB3xp67_R, 4 HB4xp67_R, 1 INVx1_R
     - 36: 3 BUFx2_R, 2 BUFx2_SL, 1 BUFx3_L, 1 BUFx3_R, 1 BUFx6f_SL, 14 HB1xp67_R, 1 HB2xp67_R, 1 HB3xp67_R, 11 HB4xp67_R, 1 INVx1_R
   * - ``out_``
     - 89: 2 BUFx10_R, 1 BUFx12f_R, 3 BUFx2_L, 18 BUFx2_R, 5 BUFx3_R, 1 BUFx4_R, 8 BUFx5_R, 13 HB1xp67_R, 26 HB2xp67_R, 10 HB3xp67_R, 1 HB4xp67_R, 1 INVx1_R
     - 50: 6 BUFx2_L, 18 BUFx2_R, 14 BUFx2_SL, 1 BUFx3_R, 1 BUFx3_SL, 5 BUFx4_R, 3 BUFx5_R, 1 BUFx6f_R, 1 INVx2_R
     - 121: 15 BUFx2_L, 42 BUFx2_R, 1 BUFx2_SL, 8 BUFx3_R, 7 BUFx4_R, 4 BUFx5_R, 1 BUFx6f_R, 1 BUFx8_R, 13 HB1xp67_R, 26 HB2xp67_R, 2 HB3xp67_R, 1 INVx1_R
     - 169: 15 BUFx2_L, 47 BUFx2_R, 8 BUFx2_SL, 2 BUFx3_L, 10 BUFx3_R, 2 BUFx3_SL, 3 BUFx4_R, 2 BUFx5_R, 1 BUFx5_SL, 8 HB1xp67_R, 57 HB2xp67_R, 10 HB3xp67_R, 3 HB4xp67_R, 1 INVx1_R
   * - ``clk``
     - 8: 4 BUFx16f_L, 3 BUFx4_L, 1 BUFx5_L
     - 5: 5 BUFx16f_L
     - 8: 2 BUFx16f_L, 6 BUFx4_L
     - 8: 4 BUFx16f_L, 4 BUFx4_L
   * - ``rst``
     - 1: 1 INVx1_L
     - 1: 1 INVx1_L
     - 1: 1 INVx1_R
     - 2: 1 BUFx3_R, 1 INVx2_R
   * - ``scan_``
     - 32: 1 BUFx2_L, 10 BUFx2_R, 15 BUFx3_R, 4 BUFx5_R, 2 BUFx8_R
     - 68: 1 BUFx10_R, 5 BUFx2_L, 14 BUFx2_R, 9 BUFx2_SL, 14 BUFx3_R, 18 BUFx3_SL, 6 BUFx5_R, 1 BUFx6f_R
     - 19: 12 BUFx2_R, 6 BUFx3_R, 1 BUFx5_R
     - 30: 2 BUFx2_L, 8 BUFx2_R, 2 BUFx2_SL, 8 BUFx3_R, 1 BUFx3_SL, 1 BUFx4_R, 4 BUFx5_R, 3 BUFx6f_R, 1 BUFx8_R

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
     - +220.9 / +147.6
     - +585.1 / +57.6
     - +172.2 / +176.5
     - +551.9 / +64.3
     - +292.0 / +233.4
     - +640.8 / +105.2
     - +277.9 / +162.2
     - +626.7 / +64.4
   * - ``tbl_``
     - +605.0 / +154.4
     - +817.1 / +67.7
     - +298.3 / +162.9
     - +653.3 / +53.4
     - +583.7 / +148.1
     - +799.2 / +78.1
     - +443.8 / +245.2
     - +731.7 / +119.1
   * - ``mb_``
     - +282.6 / +107.4
     - +663.2 / +48.8
     - +233.4 / +126.3
     - +583.5 / +37.9
     - +475.4 / +133.1
     - +780.9 / +42.5
     - +356.2 / +200.6
     - +701.2 / +82.8
   * - ``dict_``
     - +300.2 / +124.9
     - +639.1 / +53.0
     - +139.4 / +168.9
     - +567.9 / +92.8
     - +417.3 / +120.8
     - +708.3 / +45.9
     - +251.7 / +203.3
     - +597.8 / +98.6
   * - ``win_``
     - +168.7 / +153.6
     - +429.7 / +50.6
     - +128.4 / +59.3
     - +434.9 / +33.1
     - +158.3 / +209.0
     - +418.8 / +93.6
     - +193.4 / +195.5
     - +439.7 / +116.2
   * - ``out_``
     - +334.6 / +119.1
     - +691.3 / +41.5
     - +254.0 / +75.2
     - +593.4 / +43.3
     - +322.4 / +131.7
     - +706.3 / +40.6
     - +288.7 / +174.6
     - +650.0 / +65.0
   * - ``clk``
     - clock -6.2
     - clock -8.5
     - clock +4.4
     - clock +17.6
     - clock -17.9
     - clock -22.0
     - clock -1.4
     - clock -6.0
   * - ``rst``
     - +383.4 / +206.0
     - +678.1 / +102.0
     - +396.7 / +196.9
     - +705.3 / +74.6
     - +447.1 / +154.4
     - +697.7 / +89.1
     - +372.4 / +216.2
     - +667.0 / +111.1
   * - ``scan_``
     - +331.1 / +142.5
     - +506.8 / +77.0
     - +169.7 / +289.5
     - +407.7 / +161.9
     - +370.9 / +118.4
     - +534.9 / +67.7
     - +325.8 / +129.1
     - +509.5 / +81.2

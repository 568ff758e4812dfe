.. Written by flow/checks/bus_plan.py (make check-bus-plan) from the databases of run release-3, in run checks-5, and copied here unchanged below this comment.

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
     - 1030: 4 BUFx12f_SL, 239 BUFx2_L, 17 BUFx2_R, 447 BUFx2_SL, 17 BUFx3_L, 29 BUFx3_R, 85 BUFx3_SL, 1 BUFx4_R, 6 BUFx5_R, 14 BUFx5_SL, 1 BUFx6f_L, 16 BUFx6f_SL, 15 HB1xp67_R, 3 HB2xp67_R, 4 HB3xp67_R, 2 HB4xp67_R, 52 INVx1_L, 11 INVx1_R, 54 INVx1_SL, 1 INVx2_L, 1 INVx2_R, 10 INVx2_SL, 1 INVx3_SL
     - 1380: 3 BUFx12f_SL, 50 BUFx2_L, 5 BUFx2_R, 317 BUFx2_SL, 5 BUFx3_L, 10 BUFx3_R, 711 BUFx3_SL, 20 BUFx4f_SL, 1 BUFx5_L, 3 BUFx5_R, 25 BUFx5_SL, 100 BUFx6f_SL, 2 INVx1_L, 42 INVx1_SL, 1 INVx2_R, 48 INVx2_SL, 30 INVx3_SL, 4 INVx4_SL, 1 INVx5_SL, 2 INVx6_SL
     - 723: 128 BUFx2_L, 236 BUFx2_R, 113 BUFx2_SL, 2 BUFx3_L, 75 BUFx3_R, 9 BUFx3_SL, 5 BUFx4_R, 2 BUFx4f_R, 5 BUFx5_R, 4 BUFx5_SL, 1 BUFx6f_R, 5 HB2xp67_R, 6 HB3xp67_R, 2 HB4xp67_R, 8 INVx1_L, 108 INVx1_R, 10 INVx1_SL, 3 INVx2_R, 1 INVx2_SL
     - 966: 238 BUFx2_L, 61 BUFx2_R, 370 BUFx2_SL, 18 BUFx3_L, 64 BUFx3_R, 45 BUFx3_SL, 1 BUFx4_R, 13 BUFx4f_R, 5 BUFx5_R, 1 BUFx5_SL, 1 BUFx6f_R, 5 HB1xp67_R, 9 HB2xp67_R, 5 HB3xp67_R, 42 INVx1_L, 27 INVx1_R, 57 INVx1_SL, 1 INVx2_L, 3 INVx2_SL
   * - ``tbl_``
     - 30: 22 INVx1_R, 1 INVx1_SL, 7 INVx2_R
     - 37: 3 BUFx2_L, 2 BUFx2_R, 2 BUFx2_SL, 24 INVx1_R, 5 INVx2_R, 1 INVx2_SL
     - 39: 1 BUFx2_L, 8 BUFx2_R, 24 INVx1_R, 6 INVx2_R
     - 114: 14 BUFx2_L, 39 BUFx2_R, 8 BUFx2_SL, 1 BUFx3_L, 18 BUFx3_R, 2 BUFx4_R, 1 BUFx4f_R, 1 BUFx6f_R, 2 INVx1_L, 16 INVx1_R, 10 INVx1_SL, 2 INVx2_SL
   * - ``mb_``
     - 145: 1 BUFx10_R, 1 BUFx12f_SL, 25 BUFx2_L, 41 BUFx2_R, 6 BUFx2_SL, 1 BUFx3_L, 21 BUFx3_R, 1 BUFx4_R, 1 BUFx4f_R, 1 BUFx5_SL, 37 INVx1_R, 9 INVx2_R
     - 192: 1 BUFx12_R, 34 BUFx2_L, 25 BUFx2_R, 49 BUFx2_SL, 3 BUFx3_L, 7 BUFx3_R, 17 BUFx3_SL, 7 BUFx5_SL, 2 BUFx6f_SL, 1 BUFx8_R, 2 INVx1_L, 37 INVx1_R, 1 INVx1_SL, 6 INVx2_R
     - 114: 4 BUFx2_L, 35 BUFx2_R, 1 BUFx2_SL, 9 BUFx3_R, 6 HB1xp67_R, 6 HB2xp67_R, 2 HB3xp67_R, 5 HB4xp67_R, 35 INVx1_R, 1 INVx1_SL, 10 INVx2_R
     - 263: 39 BUFx2_L, 89 BUFx2_R, 32 BUFx2_SL, 1 BUFx3_L, 38 BUFx3_R, 4 BUFx3_SL, 2 BUFx4_R, 3 BUFx5_R, 3 HB1xp67_R, 6 HB2xp67_R, 5 INVx1_L, 33 INVx1_R, 5 INVx1_SL, 2 INVx2_R, 1 INVx2_SL
   * - ``dict_``
     - 496: 39 BUFx2_L, 26 BUFx2_R, 158 BUFx2_SL, 5 BUFx3_L, 47 BUFx3_R, 76 BUFx3_SL, 8 BUFx4_R, 1 BUFx4_SL, 1 BUFx4f_SL, 9 BUFx5_SL, 1 BUFx6f_L, 30 BUFx6f_SL, 10 HB1xp67_R, 13 HB2xp67_R, 2 HB3xp67_R, 19 INVx1_L, 32 INVx1_SL, 1 INVx2_R, 16 INVx2_SL, 1 INVx3_SL, 1 INVx4_SL
     - 759: 3 BUFx12f_SL, 75 BUFx2_L, 51 BUFx2_R, 307 BUFx2_SL, 9 BUFx3_L, 49 BUFx3_R, 131 BUFx3_SL, 6 BUFx4_R, 1 BUFx4_SL, 1 BUFx4f_R, 2 BUFx4f_SL, 8 BUFx5_R, 10 BUFx5_SL, 1 BUFx6f_L, 32 BUFx6f_SL, 3 BUFx8_SL, 19 INVx1_L, 1 INVx1_R, 32 INVx1_SL, 16 INVx2_SL, 1 INVx3_SL, 1 INVx4_SL
     - 277: 31 BUFx2_L, 72 BUFx2_R, 41 BUFx2_SL, 2 BUFx3_L, 16 BUFx3_R, 21 BUFx3_SL, 5 BUFx4_R, 1 BUFx4f_SL, 4 BUFx5_R, 5 BUFx5_SL, 9 BUFx6f_SL, 19 INVx1_L, 1 INVx1_R, 32 INVx1_SL, 16 INVx2_SL, 1 INVx3_SL, 1 INVx4_SL
     - 671: 118 BUFx2_L, 86 BUFx2_R, 217 BUFx2_SL, 9 BUFx3_L, 46 BUFx3_R, 78 BUFx3_SL, 1 BUFx4_L, 9 BUFx4_R, 1 BUFx4f_L, 3 BUFx4f_R, 1 BUFx4f_SL, 10 BUFx5_R, 12 BUFx5_SL, 1 BUFx6f_R, 9 BUFx6f_SL, 20 INVx1_L, 32 INVx1_SL, 16 INVx2_SL, 1 INVx3_SL, 1 INVx4_SL
   * - ``win_``
     - 25: 9 BUFx2_L, 1 BUFx2_R, 2 BUFx3_R, 1 BUFx5_R, 1 BUFx6f_SL, 2 HB1xp67_R, 8 HB2xp67_R, 1 INVx1_R
     - 32: 7 BUFx2_L, 1 BUFx2_R, 1 BUFx2_SL, 1 BUFx3_L, 2 BUFx3_R, 1 BUFx6f_SL, 7 HB1xp67_R, 7 HB2xp67_R, 4 HB3xp67_R, 1 INVx1_R
     - 43: 1 BUFx2_R, 2 BUFx3_R, 1 BUFx5_R, 1 BUFx6f_SL, 3 HB1xp67_R, 11 HB2xp67_R, 11 HB3xp67_R, 12 HB4xp67_R, 1 INVx1_R
     - 64: 8 BUFx2_L, 3 BUFx2_SL, 1 BUFx3_L, 2 BUFx3_R, 1 BUFx5_R, 1 BUFx6f_SL, 4 HB1xp67_R, 15 HB2xp67_R, 11 HB3xp67_R, 17 HB4xp67_R, 1 INVx1_R
   * - ``out_``
     - 83: 2 BUFx10_R, 4 BUFx2_L, 15 BUFx2_R, 10 BUFx3_R, 3 BUFx5_R, 1 BUFx6f_R, 24 HB1xp67_R, 20 HB2xp67_R, 3 HB3xp67_R, 1 INVx2_R
     - 65: 7 BUFx2_L, 8 BUFx2_R, 6 BUFx2_SL, 10 BUFx3_R, 5 BUFx5_R, 18 HB1xp67_R, 10 HB2xp67_R, 1 INVx2_R
     - 193: 1 BUFx10_R, 26 BUFx2_L, 46 BUFx2_R, 3 BUFx2_SL, 17 BUFx3_R, 1 BUFx3_SL, 4 BUFx4_R, 1 BUFx4f_R, 3 BUFx5_R, 2 BUFx8_R, 22 HB1xp67_R, 35 HB2xp67_R, 26 HB3xp67_R, 5 HB4xp67_R, 1 INVx3_R
     - 195: 13 BUFx2_L, 49 BUFx2_R, 4 BUFx2_SL, 6 BUFx3_R, 2 BUFx3_SL, 1 BUFx4_L, 3 BUFx4_R, 2 BUFx4f_R, 4 BUFx5_R, 1 BUFx6f_R, 14 HB1xp67_R, 49 HB2xp67_R, 33 HB3xp67_R, 13 HB4xp67_R, 1 INVx1_R
   * - ``clk``
     - 7: 4 BUFx16f_L, 2 BUFx4_L, 1 BUFx8_L
     - 5: 5 BUFx16f_L
     - 8: 2 BUFx16f_L, 6 BUFx4_L
     - 7: 4 BUFx16f_L, 3 BUFx4_L
   * - ``rst``
     - 1: 1 INVx1_R
     - 1: 1 INVx1_R
     - 1: 1 INVx1_R
     - 3: 2 BUFx2_L, 1 INVx1_L
   * - ``scan_``
     - 25: 2 BUFx2_L, 6 BUFx2_R, 12 BUFx3_R, 5 BUFx5_R
     - 65: 2 BUFx10_R, 2 BUFx2_L, 10 BUFx2_R, 6 BUFx2_SL, 14 BUFx3_R, 6 BUFx3_SL, 1 BUFx4_R, 10 BUFx5_R, 14 BUFx6f_SL
     - 12: 2 BUFx2_R, 6 BUFx3_R, 1 BUFx4_R, 3 BUFx5_R
     - 22: 3 BUFx2_L, 5 BUFx2_R, 2 BUFx2_SL, 1 BUFx3_L, 4 BUFx3_R, 7 BUFx5_R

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
     - +223.1 / +103.5
     - +602.8 / +37.4
     - +196.2 / +197.4
     - +563.1 / +69.1
     - +234.9 / +255.7
     - +572.2 / +109.7
     - +246.6 / +239.9
     - +620.6 / +99.0
   * - ``tbl_``
     - +646.3 / +117.8
     - +846.0 / +49.1
     - +439.0 / +110.3
     - +719.4 / +30.4
     - +529.2 / +145.9
     - +762.9 / +76.2
     - +405.4 / +255.8
     - +710.9 / +126.8
   * - ``mb_``
     - +263.6 / +86.7
     - +650.5 / +44.5
     - +199.9 / +83.5
     - +573.3 / +25.2
     - +323.6 / +138.1
     - +719.8 / +75.1
     - +297.1 / +225.0
     - +688.8 / +94.8
   * - ``dict_``
     - +335.5 / +158.9
     - +654.6 / +72.8
     - +225.6 / +156.3
     - +583.6 / +87.3
     - +365.8 / +154.6
     - +725.7 / +90.2
     - +268.4 / +211.4
     - +617.8 / +125.4
   * - ``win_``
     - +170.6 / +94.1
     - +432.1 / +56.7
     - +178.0 / +108.8
     - +446.1 / +69.1
     - +208.2 / +202.4
     - +440.7 / +128.7
     - +214.3 / +188.8
     - +452.1 / +97.1
   * - ``out_``
     - +376.2 / +104.9
     - +713.3 / +41.2
     - +232.2 / +118.8
     - +585.3 / +57.6
     - +287.1 / +144.1
     - +675.4 / +79.4
     - +258.4 / +195.9
     - +662.0 / +82.9
   * - ``clk``
     - clock +3.2
     - clock +0.0
     - clock +16.4
     - clock +22.7
     - clock +4.1
     - clock -8.6
     - clock +4.2
     - clock -0.3
   * - ``rst``
     - +354.4 / +185.6
     - +679.0 / +80.8
     - +432.6 / +120.2
     - +723.3 / +37.5
     - +446.4 / +112.5
     - +707.0 / +59.8
     - +326.4 / +223.0
     - +648.6 / +108.6
   * - ``scan_``
     - +300.7 / +160.5
     - +502.4 / +87.2
     - +181.6 / +250.3
     - +422.0 / +149.9
     - +438.5 / +74.4
     - +567.7 / +45.0
     - +349.4 / +146.8
     - +517.5 / +84.2

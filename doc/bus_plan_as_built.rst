.. Written by flow/checks/bus_plan.py (make check-bus-plan) from the databases of run release-4, in run checks-6, and copied here unchanged below this comment.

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
     - 968: 1 BUFx10_L, 2 BUFx12_R, 3 BUFx12f_L, 7 BUFx12f_SL, 152 BUFx2_L, 13 BUFx2_R, 92 BUFx2_SL, 299 BUFx3_L, 27 BUFx3_R, 129 BUFx3_SL, 1 BUFx4f_L, 3 BUFx5_L, 17 BUFx5_R, 31 BUFx5_SL, 2 BUFx6f_L, 28 BUFx6f_SL, 2 BUFx8_SL, 9 HB1xp67_R, 11 HB2xp67_R, 8 HB3xp67_R, 1 HB4xp67_R, 46 INVx1_L, 12 INVx1_R, 53 INVx1_SL, 4 INVx2_L, 15 INVx2_SL
     - 1412: 5 BUFx12f_SL, 1 BUFx2_L, 2 BUFx2_R, 18 BUFx2_SL, 40 BUFx3_L, 8 BUFx3_R, 815 BUFx3_SL, 15 BUFx4f_SL, 6 BUFx5_R, 25 BUFx5_SL, 1 BUFx6f_L, 345 BUFx6f_SL, 1 BUFx8_SL, 1 INVx1_L, 42 INVx1_SL, 1 INVx2_R, 43 INVx2_SL, 1 INVx3_L, 28 INVx3_SL, 4 INVx4_L, 10 INVx4_SL
     - 706: 89 BUFx2_L, 238 BUFx2_R, 130 BUFx2_SL, 3 BUFx3_L, 79 BUFx3_R, 15 BUFx3_SL, 5 BUFx4_R, 3 BUFx4f_R, 6 BUFx5_R, 2 BUFx6f_SL, 6 HB2xp67_R, 17 INVx1_L, 101 INVx1_R, 7 INVx1_SL, 1 INVx2_L, 2 INVx2_R, 2 INVx2_SL
     - 783: 1 BUFx10_L, 2 BUFx12f_L, 1 BUFx12f_SL, 64 BUFx2_L, 47 BUFx2_R, 151 BUFx2_SL, 31 BUFx3_L, 76 BUFx3_R, 207 BUFx3_SL, 2 BUFx4_L, 1 BUFx4_SL, 2 BUFx4f_L, 4 BUFx4f_R, 2 BUFx5_L, 16 BUFx5_R, 27 BUFx5_SL, 2 BUFx6f_L, 12 BUFx6f_SL, 1 BUFx8_SL, 1 HB1xp67_R, 1 HB1xp67_SL, 1 HB2xp67_R, 1 HB4xp67_R, 49 INVx1_L, 24 INVx1_R, 43 INVx1_SL, 2 INVx2_L, 11 INVx2_SL, 1 INVx4_L
   * - ``tbl_``
     - 30: 23 INVx1_R, 1 INVx1_SL, 6 INVx2_R
     - 40: 8 BUFx2_L, 2 BUFx2_R, 23 INVx1_R, 1 INVx1_SL, 1 INVx2_L, 5 INVx2_R
     - 37: 1 BUFx2_L, 6 BUFx2_R, 23 INVx1_R, 7 INVx2_R
     - 116: 18 BUFx2_L, 43 BUFx2_R, 2 BUFx2_SL, 20 BUFx3_R, 1 BUFx4_R, 2 BUFx5_R, 3 INVx1_L, 20 INVx1_R, 5 INVx1_SL, 2 INVx2_L
   * - ``mb_``
     - 139: 1 BUFx12_R, 29 BUFx2_L, 46 BUFx2_R, 3 BUFx2_SL, 10 BUFx3_R, 1 BUFx4_R, 2 BUFx5_R, 1 BUFx6f_R, 38 INVx1_R, 8 INVx2_R
     - 185: 1 BUFx10_R, 1 BUFx12_R, 1 BUFx12f_SL, 23 BUFx2_L, 20 BUFx2_R, 11 BUFx2_SL, 37 BUFx3_L, 12 BUFx3_R, 18 BUFx3_SL, 3 BUFx5_R, 5 BUFx5_SL, 6 BUFx6f_SL, 1 BUFx8_L, 2 INVx1_L, 33 INVx1_R, 3 INVx1_SL, 8 INVx2_R
     - 102: 9 BUFx2_L, 33 BUFx2_R, 2 BUFx2_SL, 5 BUFx3_R, 1 BUFx5_R, 4 HB2xp67_R, 2 HB4xp67_R, 34 INVx1_R, 1 INVx1_SL, 11 INVx2_R
     - 265: 39 BUFx2_L, 109 BUFx2_R, 22 BUFx2_SL, 2 BUFx3_L, 40 BUFx3_R, 5 BUFx3_SL, 1 BUFx4_R, 1 BUFx5_R, 5 INVx1_L, 37 INVx1_R, 3 INVx1_SL, 1 INVx2_L
   * - ``dict_``
     - 505: 2 BUFx12f_SL, 51 BUFx2_L, 72 BUFx2_R, 30 BUFx2_SL, 76 BUFx3_L, 17 BUFx3_R, 84 BUFx3_SL, 3 BUFx4_R, 1 BUFx4f_SL, 1 BUFx5_L, 6 BUFx5_R, 6 BUFx5_SL, 1 BUFx6f_L, 58 BUFx6f_SL, 8 HB1xp67_R, 12 HB2xp67_R, 3 HB3xp67_R, 4 HB4xp67_R, 22 INVx1_L, 31 INVx1_SL, 4 INVx2_L, 11 INVx2_SL, 2 INVx3_SL
     - 783: 6 BUFx12f_SL, 104 BUFx2_L, 82 BUFx2_R, 60 BUFx2_SL, 153 BUFx3_L, 61 BUFx3_R, 147 BUFx3_SL, 2 BUFx4_R, 1 BUFx4f_SL, 1 BUFx5_L, 8 BUFx5_R, 6 BUFx5_SL, 1 BUFx6f_L, 81 BUFx6f_SL, 22 INVx1_L, 1 INVx1_R, 30 INVx1_SL, 4 INVx2_L, 11 INVx2_SL, 2 INVx3_SL
     - 286: 35 BUFx2_L, 78 BUFx2_R, 18 BUFx2_SL, 18 BUFx3_L, 14 BUFx3_R, 27 BUFx3_SL, 5 BUFx4_R, 7 BUFx5_R, 7 BUFx5_SL, 7 BUFx6f_SL, 22 INVx1_L, 1 INVx1_R, 30 INVx1_SL, 4 INVx2_L, 11 INVx2_SL, 2 INVx3_SL
     - 610: 2 BUFx12f_L, 95 BUFx2_L, 84 BUFx2_R, 96 BUFx2_SL, 34 BUFx3_L, 59 BUFx3_R, 107 BUFx3_SL, 3 BUFx4_L, 16 BUFx4_R, 5 BUFx4f_R, 16 BUFx5_R, 17 BUFx5_SL, 1 BUFx6f_R, 5 BUFx6f_SL, 23 INVx1_L, 30 INVx1_SL, 4 INVx2_L, 11 INVx2_SL, 2 INVx3_SL
   * - ``win_``
     - 32: 3 BUFx2_L, 1 BUFx2_R, 10 BUFx3_R, 1 BUFx5_R, 1 BUFx6f_SL, 10 HB1xp67_R, 5 HB2xp67_R, 1 INVx2_R
     - 48: 1 BUFx2_R, 6 BUFx3_L, 2 BUFx3_R, 1 BUFx6f_SL, 13 HB1xp67_R, 13 HB2xp67_R, 9 HB3xp67_R, 2 HB4xp67_R, 1 INVx1_R
     - 18: 2 BUFx3_R, 1 BUFx5_R, 1 BUFx6f_SL, 5 HB1xp67_R, 4 HB2xp67_R, 3 HB3xp67_R, 1 HB4xp67_R, 1 INVx1_R
     - 50: 4 BUFx2_L, 1 BUFx2_R, 2 BUFx2_SL, 5 BUFx3_L, 9 BUFx3_R, 1 BUFx4f_R, 1 BUFx5_R, 1 BUFx6f_SL, 4 HB1xp67_R, 10 HB2xp67_R, 5 HB3xp67_R, 6 HB4xp67_R, 1 INVx1_R
   * - ``out_``
     - 116: 1 BUFx10_R, 1 BUFx12f_R, 3 BUFx2_L, 21 BUFx2_R, 11 BUFx3_R, 4 BUFx5_R, 20 HB1xp67_R, 42 HB2xp67_R, 7 HB3xp67_R, 5 HB4xp67_R, 1 INVx2_R
     - 97: 7 BUFx2_L, 9 BUFx2_R, 5 BUFx3_L, 10 BUFx3_R, 4 BUFx5_R, 23 HB1xp67_R, 35 HB2xp67_R, 3 HB3xp67_R, 1 INVx2_R
     - 116: 1 BUFx10_R, 27 BUFx2_L, 58 BUFx2_R, 3 BUFx2_SL, 1 BUFx3_L, 11 BUFx3_R, 4 BUFx4_R, 5 HB1xp67_R, 4 HB2xp67_R, 1 HB3xp67_R, 1 INVx2_R
     - 143: 2 BUFx10_R, 1 BUFx12f_SL, 8 BUFx2_L, 49 BUFx2_R, 6 BUFx2_SL, 15 BUFx3_R, 6 BUFx3_SL, 3 BUFx4_R, 3 BUFx5_R, 1 BUFx6f_R, 9 HB1xp67_R, 31 HB2xp67_R, 7 HB3xp67_R, 1 HB4xp67_R, 1 INVx1_L
   * - ``clk``
     - 7: 4 BUFx16f_L, 2 BUFx4_L, 1 BUFx5_L
     - 5: 5 BUFx16f_L
     - 8: 2 BUFx16f_L, 6 BUFx4_L
     - 7: 4 BUFx16f_L, 3 BUFx4_L
   * - ``rst``
     - 1: 1 INVx1_R
     - 1: 1 INVx1_R
     - 1: 1 INVx1_R
     - 2: 1 BUFx3_L, 1 INVx1_L
   * - ``scan_``
     - 33: 2 BUFx2_L, 9 BUFx2_R, 12 BUFx3_R, 7 BUFx5_R, 3 BUFx8_R
     - 69: 1 BUFx10_R, 3 BUFx12f_SL, 6 BUFx2_L, 11 BUFx2_R, 12 BUFx3_R, 14 BUFx3_SL, 1 BUFx4_R, 8 BUFx5_R, 11 BUFx6f_SL, 2 BUFx8_R
     - 13: 1 BUFx2_R, 9 BUFx3_R, 1 BUFx4_R, 2 BUFx5_R
     - 23: 2 BUFx2_L, 2 BUFx2_R, 2 BUFx2_SL, 6 BUFx3_R, 2 BUFx3_SL, 1 BUFx4_R, 1 BUFx4f_L, 6 BUFx5_R, 1 BUFx6f_R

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
     - +255.9 / +135.0
     - +618.8 / +52.5
     - +248.6 / +193.9
     - +562.6 / +60.4
     - +329.8 / +204.1
     - +675.1 / +89.3
     - +265.2 / +163.8
     - +600.9 / +79.9
   * - ``tbl_``
     - +595.7 / +144.1
     - +819.7 / +59.3
     - +342.0 / +122.2
     - +679.3 / +22.3
     - +549.2 / +129.6
     - +796.2 / +55.7
     - +394.3 / +262.6
     - +726.4 / +100.7
   * - ``mb_``
     - +286.5 / +120.9
     - +656.9 / +60.3
     - +167.0 / +85.3
     - +552.5 / +17.4
     - +403.7 / +121.2
     - +732.3 / +55.0
     - +314.9 / +184.5
     - +680.5 / +93.6
   * - ``dict_``
     - +318.6 / +123.1
     - +665.2 / +57.6
     - +219.8 / +153.9
     - +608.3 / +93.5
     - +429.0 / +116.8
     - +730.6 / +56.3
     - +240.6 / +265.9
     - +615.9 / +147.1
   * - ``win_``
     - +176.0 / +131.1
     - +433.1 / +73.8
     - +215.8 / +174.5
     - +475.4 / +70.7
     - +200.2 / +86.8
     - +454.8 / +51.0
     - +215.0 / +132.3
     - +458.8 / +58.6
   * - ``out_``
     - +357.2 / +120.1
     - +702.3 / +49.5
     - +236.4 / +143.3
     - +577.0 / +63.6
     - +317.0 / +117.6
     - +685.1 / +46.5
     - +316.7 / +150.1
     - +676.3 / +69.8
   * - ``clk``
     - clock -13.0
     - clock -4.1
     - clock +23.8
     - clock +37.9
     - clock -1.2
     - clock -4.1
     - clock -10.6
     - clock -2.6
   * - ``rst``
     - +338.4 / +203.3
     - +670.6 / +89.5
     - +413.5 / +136.0
     - +724.4 / +34.2
     - +448.3 / +112.1
     - +713.2 / +54.5
     - +364.1 / +192.3
     - +670.1 / +90.6
   * - ``scan_``
     - +349.3 / +159.8
     - +509.2 / +90.2
     - +237.7 / +233.4
     - +427.3 / +125.7
     - +430.6 / +78.2
     - +560.0 / +46.3
     - +375.0 / +130.9
     - +525.3 / +77.7

.. Written by flow/checks/port_budgets.py (make check-budgets) from the databases of run release-6, in run checks-8, and copied here unchanged below this comment.

Lane port budgets as used
=========================

Each lane port group's outside share as the routed design uses it, from flat timing of both levels with their extracted parasitics (``func``, clocks propagated, the top's sign-off run ``build/signoff/dcmp_top``). Times count from the mean clock arrival at the lane's own registers, as the budgets do. For an input the share runs to the data's latest arrival at the first cell inside the lane, and for an output from the lane's driving pin to the capturing register, as 1,034.667 ps less the required time there. The wire between the lane's pin and its first cell counts outside. Each entry gives the share used, the budget's margin and the pin of the worst use. The clock, ``scan_en`` (held by case analysis) and ``scan_out`` (false in ``func``) have no budget.

.. list-table:: Outside shares at SS (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``, ``tbl_``, ``mb_``, ``out_`` inputs
     - 780
     - 615.4 (+164.6, ``stg_rsp_data[19]``)
     - 635.1 (+144.9, ``stg_rsp_data[12]``)
     - 578.1 (+201.9, ``stg_rsp_data[31]``)
     - 558.4 (+221.6, ``stg_rsp_data[44]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 506.6 (+193.4, ``mb_done_end``)
     - 609.3 (+90.7, ``mb_done_pos[9]``)
     - 464.1 (+235.9, ``out_data[19]``)
     - 564.2 (+135.8, ``dict_req_data[2]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 551.0 (+249.0, ``scan_in[1]``)
     - 641.5 (+158.5, ``scan_in[0]``)
     - 490.9 (+309.1, ``scan_in[0]``)
     - 562.7 (+237.3, ``dict_rsp_last``)
   * - ``win_rd_``
     - 850
     - 535.1 (+314.9, ``win_rd_valid``)
     - 434.9 (+415.1, ``win_rd_addr[1]``)
     - 524.1 (+325.9, ``win_rd_valid``)
     - 592.9 (+257.1, ``win_rd_addr[2]``)
   * - ``win_rsp_``
     - 880
     - 766.4 (+113.6, ``win_rsp_err``)
     - 746.3 (+133.7, ``win_rsp_err``)
     - 771.2 (+108.8, ``win_rsp_err``)
     - 750.0 (+130.0, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 193.8 (+306.2, ``rst``)
     - 170.2 (+329.8, ``rst``)
     - 137.8 (+362.2, ``rst``)
     - 232.7 (+267.3, ``rst``)

.. list-table:: Outside shares at FF (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``, ``tbl_``, ``mb_``, ``out_`` inputs
     - 780
     - 337.3 (+442.7, ``stg_rsp_data[19]``)
     - 357.7 (+422.3, ``stg_rsp_data[12]``)
     - 343.4 (+436.6, ``stg_rsp_data[31]``)
     - 301.9 (+478.1, ``stg_rsp_data[44]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 282.1 (+417.9, ``mb_done_end``)
     - 389.3 (+310.7, ``mb_done_end``)
     - 246.5 (+453.5, ``out_data[5]``)
     - 294.2 (+405.8, ``out_status[1]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 438.2 (+361.8, ``scan_in[1]``)
     - 508.4 (+291.6, ``scan_in[0]``)
     - 409.9 (+390.1, ``scan_in[0]``)
     - 412.4 (+387.6, ``scan_in[2]``)
   * - ``win_rd_``
     - 850
     - 265.3 (+584.7, ``win_rd_valid``)
     - 263.3 (+586.7, ``win_rd_addr[6]``)
     - 269.7 (+580.3, ``win_rd_addr[4]``)
     - 318.1 (+531.9, ``win_rd_addr[2]``)
   * - ``win_rsp_``
     - 880
     - 555.0 (+325.0, ``win_rsp_err``)
     - 520.4 (+359.6, ``win_rsp_err``)
     - 546.5 (+333.5, ``win_rsp_err``)
     - 538.1 (+341.9, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 89.3 (+410.7, ``rst``)
     - 67.2 (+432.8, ``rst``)
     - 67.2 (+432.8, ``rst``)
     - 102.0 (+398.0, ``rst``)

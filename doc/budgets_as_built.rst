.. Written by flow/checks/port_budgets.py (make check-budgets) from the databases of run release-2, in run checks-4, and copied here unchanged below this comment.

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
     - 612.7 (+167.3, ``stg_rsp_data[52]``)
     - 638.9 (+141.1, ``stg_rsp_data[48]``)
     - 514.1 (+265.9, ``stg_rsp_data[106]``)
     - 548.5 (+231.5, ``stg_rsp_data[74]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 519.4 (+180.6, ``mb_done_pos[11]``)
     - 618.3 (+81.7, ``mb_done_end``)
     - 534.0 (+166.0, ``out_data[8]``)
     - 527.6 (+172.4, ``out_valid``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 574.3 (+225.7, ``dict_rsp_data[2]``)
     - 676.7 (+123.3, ``dict_rsp_data[4]``)
     - 437.1 (+362.9, ``scan_in[3]``)
     - 604.9 (+195.1, ``dict_rsp_data[47]``)
   * - ``win_rd_``
     - 850
     - 509.1 (+340.9, ``win_rd_addr[5]``)
     - 539.4 (+310.6, ``win_rd_addr[3]``)
     - 533.5 (+316.5, ``win_rd_addr[8]``)
     - 635.4 (+214.6, ``win_rd_addr[9]``)
   * - ``win_rsp_``
     - 880
     - 796.8 (+83.2, ``win_rsp_err``)
     - 757.9 (+122.1, ``win_rsp_err``)
     - 777.4 (+102.6, ``win_rsp_err``)
     - 748.1 (+131.9, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 174.8 (+325.2, ``rst``)
     - 204.0 (+296.0, ``rst``)
     - 151.0 (+349.0, ``rst``)
     - 203.7 (+296.3, ``rst``)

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
     - 341.2 (+438.8, ``stg_rsp_data[52]``)
     - 371.4 (+408.6, ``stg_rsp_data[32]``)
     - 277.4 (+502.6, ``stg_rsp_data[22]``)
     - 300.1 (+479.9, ``stg_rsp_data[74]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 271.0 (+429.0, ``mb_done_pos[9]``)
     - 372.2 (+327.8, ``mb_done_end``)
     - 273.2 (+426.8, ``out_data[8]``)
     - 288.7 (+411.3, ``out_valid``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 429.9 (+370.1, ``scan_in[1]``)
     - 504.9 (+295.1, ``scan_in[0]``)
     - 378.4 (+421.6, ``scan_in[3]``)
     - 414.5 (+385.5, ``scan_in[0]``)
   * - ``win_rd_``
     - 850
     - 271.6 (+578.4, ``win_rd_addr[5]``)
     - 311.2 (+538.8, ``win_rd_addr[5]``)
     - 293.4 (+556.6, ``win_rd_addr[8]``)
     - 343.4 (+506.6, ``win_rd_addr[9]``)
   * - ``win_rsp_``
     - 880
     - 577.4 (+302.6, ``win_rsp_err``)
     - 536.9 (+343.1, ``win_rsp_err``)
     - 549.8 (+330.2, ``win_rsp_err``)
     - 537.1 (+342.9, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 90.3 (+409.7, ``rst``)
     - 96.6 (+403.4, ``rst``)
     - 79.2 (+420.8, ``rst``)
     - 104.5 (+395.5, ``rst``)

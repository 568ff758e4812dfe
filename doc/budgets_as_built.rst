.. Written by flow/checks/port_budgets.py (make check-budgets) from the databases of run release-3, in run checks-5, and copied here unchanged below this comment.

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
     - 634.4 (+145.6, ``stg_rsp_data[46]``)
     - 667.7 (+112.3, ``stg_rsp_data[105]``)
     - 619.4 (+160.6, ``stg_rsp_data[36]``)
     - 610.5 (+169.5, ``stg_rsp_data[126]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 550.8 (+149.2, ``mb_done_pos[5]``)
     - 636.3 (+63.7, ``stg_req_addr[7]``)
     - 558.1 (+141.9, ``out_data[23]``)
     - 574.2 (+125.8, ``out_valid``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 597.0 (+203.0, ``scan_in[2]``)
     - 722.0 (+78.0, ``scan_in[2]``)
     - 438.5 (+361.5, ``scan_in[1]``)
     - 620.0 (+180.0, ``dict_rsp_data[53]``)
   * - ``win_rd_``
     - 850
     - 522.5 (+327.5, ``win_rd_addr[10]``)
     - 503.6 (+346.4, ``win_rd_addr[0]``)
     - 646.4 (+203.6, ``win_rd_valid``)
     - 645.8 (+204.2, ``win_rd_addr[4]``)
   * - ``win_rsp_``
     - 880
     - 774.2 (+105.8, ``win_rsp_err``)
     - 767.7 (+112.3, ``win_rsp_err``)
     - 740.5 (+139.5, ``win_rsp_err``)
     - 732.9 (+147.1, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 218.3 (+281.7, ``rst``)
     - 148.0 (+352.0, ``rst``)
     - 136.6 (+363.4, ``rst``)
     - 257.5 (+242.5, ``rst``)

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
     - 342.4 (+437.6, ``stg_rsp_data[46]``)
     - 372.0 (+408.0, ``stg_rsp_data[105]``)
     - 374.5 (+405.5, ``stg_rsp_data[36]``)
     - 324.6 (+455.4, ``stg_rsp_data[126]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 272.2 (+427.8, ``mb_done_pos[5]``)
     - 372.0 (+328.0, ``stg_req_addr[7]``)
     - 271.7 (+428.3, ``out_data[23]``)
     - 280.6 (+419.4, ``dict_req_data[29]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 461.3 (+338.7, ``scan_in[2]``)
     - 545.2 (+254.8, ``scan_in[2]``)
     - 385.5 (+414.5, ``scan_in[1]``)
     - 447.7 (+352.3, ``scan_in[2]``)
   * - ``win_rd_``
     - 850
     - 292.9 (+557.1, ``win_rd_addr[6]``)
     - 295.9 (+554.1, ``win_rd_addr[4]``)
     - 330.2 (+519.8, ``win_rd_addr[6]``)
     - 341.4 (+508.6, ``win_rd_addr[4]``)
   * - ``win_rsp_``
     - 880
     - 554.0 (+326.0, ``win_rsp_err``)
     - 539.2 (+340.8, ``win_rsp_err``)
     - 547.7 (+332.3, ``win_rsp_err``)
     - 535.0 (+345.0, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 102.8 (+397.2, ``rst``)
     - 58.9 (+441.1, ``rst``)
     - 77.5 (+422.5, ``rst``)
     - 132.0 (+368.0, ``rst``)

.. Written by flow/checks/port_budgets.py (make check-budgets) from the databases of run release-4, in run checks-6, and copied here unchanged below this comment.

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
     - 609.7 (+170.3, ``stg_rsp_data[60]``)
     - 606.1 (+173.9, ``stg_rsp_data[52]``)
     - 532.3 (+247.7, ``stg_rsp_data[16]``)
     - 607.5 (+172.5, ``stg_rsp_data[27]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 526.5 (+173.5, ``stg_req_addr[4]``)
     - 674.5 (+25.5, ``mb_done_pos[1]``)
     - 516.4 (+183.6, ``out_data[16]``)
     - 557.4 (+142.6, ``dict_req_data[10]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 559.2 (+240.8, ``dict_rsp_data[17]``)
     - 673.6 (+126.4, ``dict_rsp_data[14]``)
     - 455.8 (+344.2, ``scan_in[1]``)
     - 630.3 (+169.7, ``dict_rsp_count[0]``)
   * - ``win_rd_``
     - 850
     - 551.8 (+298.2, ``win_rd_addr[9]``)
     - 511.9 (+338.1, ``win_rd_valid``)
     - 506.1 (+343.9, ``win_rd_valid``)
     - 549.6 (+300.4, ``win_rd_valid``)
   * - ``win_rsp_``
     - 880
     - 771.6 (+108.4, ``win_rsp_err``)
     - 730.0 (+150.0, ``win_rsp_err``)
     - 746.1 (+133.9, ``win_rsp_err``)
     - 732.3 (+147.7, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 236.0 (+264.0, ``rst``)
     - 165.7 (+334.3, ``rst``)
     - 134.5 (+365.5, ``rst``)
     - 221.7 (+278.3, ``rst``)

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
     - 326.0 (+454.0, ``stg_rsp_data[74]``)
     - 352.9 (+427.1, ``stg_rsp_data[113]``)
     - 274.3 (+505.7, ``stg_rsp_data[16]``)
     - 351.4 (+428.6, ``stg_rsp_data[27]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 265.2 (+434.8, ``stg_req_addr[4]``)
     - 386.2 (+313.8, ``mb_done_pos[1]``)
     - 261.9 (+438.1, ``out_data[23]``)
     - 276.1 (+423.9, ``dict_req_data[20]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 448.1 (+351.9, ``scan_in[1]``)
     - 530.3 (+269.7, ``scan_in[1]``)
     - 395.0 (+405.0, ``scan_in[1]``)
     - 435.0 (+365.0, ``scan_in[1]``)
   * - ``win_rd_``
     - 850
     - 307.3 (+542.7, ``win_rd_addr[9]``)
     - 295.0 (+555.0, ``win_rd_addr[4]``)
     - 283.2 (+566.8, ``win_rd_addr[1]``)
     - 287.5 (+562.5, ``win_rd_valid``)
   * - ``win_rsp_``
     - 880
     - 554.3 (+325.7, ``win_rsp_err``)
     - 509.5 (+370.5, ``win_rsp_err``)
     - 532.6 (+347.4, ``win_rsp_err``)
     - 528.3 (+351.7, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 111.5 (+388.5, ``rst``)
     - 56.8 (+443.2, ``rst``)
     - 71.0 (+429.0, ``rst``)
     - 110.8 (+389.2, ``rst``)
